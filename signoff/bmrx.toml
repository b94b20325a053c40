# ------------------------------------------------------------------------------
# bmrx.toml  Sign-off configuration of the flat bmrx level
# ------------------------------------------------------------------------------

include = "signoff/bmrx.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# The platform's fakeram model ORs writes and its fakeregfile model has the
# wrong ports, so both are simulated from the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bmrx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bmrx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bmrx_capture.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched on the placed database"

# ------------------------------------------------------------------------------
# Clocks and ports outside the specification's named entries
# ------------------------------------------------------------------------------

# Test modes and the scan, test and reset ports have no budget of their own in
# the specification. The driver and load are the ones the interface assumes.
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Inputs that the interface ignores
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["bwmap_alloc[44]", "bwmap_alloc[45]", "bwmap_alloc[46]", "bwmap_alloc[47]",
          "bwmap_alloc[48]", "bwmap_alloc[49]", "bwmap_alloc[50]", "bwmap_alloc[51]",
          "bwmap_alloc[52]", "bwmap_alloc[53]", "bwmap_alloc[54]", "bwmap_alloc[55]",
          "bwmap_alloc[56]", "bwmap_alloc[57]", "bwmap_alloc[58]", "bwmap_alloc[59]",
          "bwmap_alloc[60]", "bwmap_alloc[61]", "bwmap_alloc[62]", "bwmap_alloc[63]"]
reason = "bits 63:44 of an allocation are reserved and ignored (interface 4.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike and IDLE and BUSY get the same zero-wait OKAY, so only htrans[1] decides (interface 3)"

# ------------------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------------------

# Each rail is fed at the SoC's bumps over the block, on a 50 um pitch. The
# SRAM power comes from the specification's limits.
[power]
mode = "func"
# Bump feed points, written by scripts/ir_sources.tcl
sources.VDD = [["M9", 30.960, 18.000], ["M9", 30.960, 20.000], ["M9", 30.960, 22.000], ["M9", 30.960, 24.000], ["M9", 30.960, 26.000], ["M9", 30.960, 28.000], ["M9", 30.960, 30.000], ["M9", 30.960, 32.000], ["M9", 20.160, 18.000], ["M9", 20.160, 20.000], ["M9", 20.160, 22.000], ["M9", 20.160, 24.000], ["M9", 20.160, 26.000], ["M9", 20.160, 28.000], ["M9", 20.160, 30.000], ["M9", 20.160, 32.000], ["M9", 74.160, 18.000], ["M9", 74.160, 20.000], ["M9", 74.160, 22.000], ["M9", 74.160, 24.000], ["M9", 74.160, 26.000], ["M9", 74.160, 28.000], ["M9", 74.160, 30.000], ["M9", 74.160, 32.000], ["M9", 128.160, 18.000], ["M9", 128.160, 20.000], ["M9", 128.160, 22.000], ["M9", 128.160, 24.000], ["M9", 128.160, 26.000], ["M9", 128.160, 28.000], ["M9", 128.160, 30.000], ["M9", 128.160, 32.000], ["M9", 117.360, 18.000], ["M9", 117.360, 20.000], ["M9", 117.360, 22.000], ["M9", 117.360, 24.000], ["M9", 117.360, 26.000], ["M9", 117.360, 28.000], ["M9", 117.360, 30.000], ["M9", 117.360, 32.000], ["M9", 30.960, 68.000], ["M9", 30.960, 70.000], ["M9", 30.960, 72.000], ["M9", 30.960, 74.000], ["M9", 30.960, 76.000], ["M9", 30.960, 78.000], ["M9", 30.960, 80.000], ["M9", 30.960, 82.000], ["M9", 20.160, 68.000], ["M9", 20.160, 70.000], ["M9", 20.160, 72.000], ["M9", 20.160, 74.000], ["M9", 20.160, 76.000], ["M9", 20.160, 78.000], ["M9", 20.160, 80.000], ["M9", 20.160, 82.000], ["M9", 74.160, 68.000], ["M9", 74.160, 70.000], ["M9", 74.160, 72.000], ["M9", 74.160, 74.000], ["M9", 74.160, 76.000], ["M9", 74.160, 78.000], ["M9", 74.160, 80.000], ["M9", 74.160, 82.000], ["M9", 128.160, 68.000], ["M9", 128.160, 70.000], ["M9", 128.160, 72.000], ["M9", 128.160, 74.000], ["M9", 128.160, 76.000], ["M9", 128.160, 78.000], ["M9", 128.160, 80.000], ["M9", 128.160, 82.000], ["M9", 117.360, 68.000], ["M9", 117.360, 70.000], ["M9", 117.360, 72.000], ["M9", 117.360, 74.000], ["M9", 117.360, 76.000], ["M9", 117.360, 78.000], ["M9", 117.360, 80.000], ["M9", 117.360, 82.000], ["M9", 30.960, 118.000], ["M9", 30.960, 120.000], ["M9", 30.960, 122.000], ["M9", 30.960, 124.000], ["M9", 30.960, 126.000], ["M9", 30.960, 128.000], ["M9", 30.960, 130.000], ["M9", 30.960, 132.000], ["M9", 20.160, 118.000], ["M9", 20.160, 120.000], ["M9", 20.160, 122.000], ["M9", 20.160, 124.000], ["M9", 20.160, 126.000], ["M9", 20.160, 128.000], ["M9", 20.160, 130.000], ["M9", 20.160, 132.000], ["M9", 74.160, 118.000], ["M9", 74.160, 120.000], ["M9", 74.160, 122.000], ["M9", 74.160, 124.000], ["M9", 74.160, 126.000], ["M9", 74.160, 128.000], ["M9", 74.160, 130.000], ["M9", 74.160, 132.000], ["M9", 128.160, 118.000], ["M9", 128.160, 120.000], ["M9", 128.160, 122.000], ["M9", 128.160, 124.000], ["M9", 128.160, 126.000], ["M9", 128.160, 128.000], ["M9", 128.160, 130.000], ["M9", 128.160, 132.000], ["M9", 117.360, 118.000], ["M9", 117.360, 120.000], ["M9", 117.360, 122.000], ["M9", 117.360, 124.000], ["M9", 117.360, 126.000], ["M9", 117.360, 128.000], ["M9", 117.360, 130.000], ["M9", 117.360, 132.000], ["M9", 182.160, 122.000], ["M9", 182.160, 124.000], ["M9", 182.160, 126.000], ["M9", 182.160, 128.000], ["M9", 182.160, 130.000], ["M9", 182.160, 132.000], ["M9", 171.360, 122.000], ["M9", 171.360, 124.000], ["M9", 171.360, 126.000], ["M9", 171.360, 128.000], ["M9", 171.360, 130.000], ["M9", 171.360, 132.000], ["M9", 225.360, 122.000], ["M9", 225.360, 124.000], ["M9", 225.360, 126.000], ["M9", 225.360, 128.000], ["M9", 225.360, 130.000], ["M9", 225.360, 132.000], ["M9", 279.360, 122.000], ["M9", 279.360, 124.000], ["M9", 279.360, 126.000], ["M9", 279.360, 128.000], ["M9", 279.360, 130.000], ["M9", 279.360, 132.000], ["M9", 268.560, 122.000], ["M9", 268.560, 124.000], ["M9", 268.560, 126.000], ["M9", 268.560, 128.000], ["M9", 268.560, 130.000], ["M9", 268.560, 132.000], ["M9", 30.960, 168.000], ["M9", 30.960, 170.000], ["M9", 30.960, 172.000], ["M9", 30.960, 174.000], ["M9", 30.960, 176.000], ["M9", 30.960, 178.000], ["M9", 30.960, 180.000], ["M9", 30.960, 182.000], ["M9", 20.160, 168.000], ["M9", 20.160, 170.000], ["M9", 20.160, 172.000], ["M9", 20.160, 174.000], ["M9", 20.160, 176.000], ["M9", 20.160, 178.000], ["M9", 20.160, 180.000], ["M9", 20.160, 182.000], ["M9", 74.160, 168.000], ["M9", 74.160, 170.000], ["M9", 74.160, 172.000], ["M9", 74.160, 174.000], ["M9", 74.160, 176.000], ["M9", 74.160, 178.000], ["M9", 74.160, 180.000], ["M9", 74.160, 182.000], ["M9", 128.160, 168.000], ["M9", 128.160, 170.000], ["M9", 128.160, 172.000], ["M9", 128.160, 174.000], ["M9", 128.160, 176.000], ["M9", 128.160, 178.000], ["M9", 128.160, 180.000], ["M9", 128.160, 182.000], ["M9", 117.360, 168.000], ["M9", 117.360, 170.000], ["M9", 117.360, 172.000], ["M9", 117.360, 174.000], ["M9", 117.360, 176.000], ["M9", 117.360, 178.000], ["M9", 117.360, 180.000], ["M9", 117.360, 182.000], ["M9", 182.160, 168.000], ["M9", 182.160, 170.000], ["M9", 182.160, 172.000], ["M9", 182.160, 174.000], ["M9", 182.160, 176.000], ["M9", 182.160, 178.000], ["M9", 182.160, 180.000], ["M9", 182.160, 182.000], ["M9", 171.360, 168.000], ["M9", 171.360, 170.000], ["M9", 171.360, 172.000], ["M9", 171.360, 174.000], ["M9", 171.360, 176.000], ["M9", 171.360, 178.000], ["M9", 171.360, 180.000], ["M9", 171.360, 182.000], ["M9", 225.360, 168.000], ["M9", 225.360, 170.000], ["M9", 225.360, 172.000], ["M9", 225.360, 174.000], ["M9", 225.360, 176.000], ["M9", 225.360, 178.000], ["M9", 225.360, 180.000], ["M9", 225.360, 182.000], ["M9", 279.360, 168.000], ["M9", 279.360, 170.000], ["M9", 279.360, 172.000], ["M9", 279.360, 174.000], ["M9", 279.360, 176.000], ["M9", 279.360, 178.000], ["M9", 279.360, 180.000], ["M9", 279.360, 182.000], ["M9", 268.560, 168.000], ["M9", 268.560, 170.000], ["M9", 268.560, 172.000], ["M9", 268.560, 174.000], ["M9", 268.560, 176.000], ["M9", 268.560, 178.000], ["M9", 268.560, 180.000], ["M9", 268.560, 182.000], ["M9", 30.960, 218.000], ["M9", 30.960, 220.000], ["M9", 30.960, 222.000], ["M9", 30.960, 224.000], ["M9", 30.960, 226.000], ["M9", 30.960, 228.000], ["M9", 30.960, 230.000], ["M9", 30.960, 232.000], ["M9", 20.160, 218.000], ["M9", 20.160, 220.000], ["M9", 20.160, 222.000], ["M9", 20.160, 224.000], ["M9", 20.160, 226.000], ["M9", 20.160, 228.000], ["M9", 20.160, 230.000], ["M9", 20.160, 232.000], ["M9", 74.160, 218.000], ["M9", 74.160, 220.000], ["M9", 74.160, 222.000], ["M9", 74.160, 224.000], ["M9", 74.160, 226.000], ["M9", 74.160, 228.000], ["M9", 74.160, 230.000], ["M9", 74.160, 232.000], ["M9", 128.160, 218.000], ["M9", 128.160, 220.000], ["M9", 128.160, 222.000], ["M9", 128.160, 224.000], ["M9", 128.160, 226.000], ["M9", 128.160, 228.000], ["M9", 128.160, 230.000], ["M9", 128.160, 232.000], ["M9", 117.360, 218.000], ["M9", 117.360, 220.000], ["M9", 117.360, 222.000], ["M9", 117.360, 224.000], ["M9", 117.360, 226.000], ["M9", 117.360, 228.000], ["M9", 117.360, 230.000], ["M9", 117.360, 232.000], ["M9", 182.160, 218.000], ["M9", 182.160, 220.000], ["M9", 182.160, 222.000], ["M9", 182.160, 224.000], ["M9", 182.160, 226.000], ["M9", 182.160, 228.000], ["M9", 182.160, 230.000], ["M9", 182.160, 232.000], ["M9", 171.360, 218.000], ["M9", 171.360, 220.000], ["M9", 171.360, 222.000], ["M9", 171.360, 224.000], ["M9", 171.360, 226.000], ["M9", 171.360, 228.000], ["M9", 171.360, 230.000], ["M9", 171.360, 232.000], ["M9", 225.360, 218.000], ["M9", 225.360, 220.000], ["M9", 225.360, 222.000], ["M9", 225.360, 224.000], ["M9", 225.360, 226.000], ["M9", 225.360, 228.000], ["M9", 225.360, 230.000], ["M9", 225.360, 232.000], ["M9", 279.360, 218.000], ["M9", 279.360, 220.000], ["M9", 279.360, 222.000], ["M9", 279.360, 224.000], ["M9", 279.360, 226.000], ["M9", 279.360, 228.000], ["M9", 279.360, 230.000], ["M9", 279.360, 232.000], ["M9", 268.560, 218.000], ["M9", 268.560, 220.000], ["M9", 268.560, 222.000], ["M9", 268.560, 224.000], ["M9", 268.560, 226.000], ["M9", 268.560, 228.000], ["M9", 268.560, 230.000], ["M9", 268.560, 232.000]]
sources.VSS = [["M9", 49.360, 18.000], ["M9", 49.360, 20.000], ["M9", 49.360, 22.000], ["M9", 49.360, 24.000], ["M9", 49.360, 26.000], ["M9", 49.360, 28.000], ["M9", 49.360, 30.000], ["M9", 49.360, 32.000], ["M9", 103.360, 18.000], ["M9", 103.360, 20.000], ["M9", 103.360, 22.000], ["M9", 103.360, 24.000], ["M9", 103.360, 26.000], ["M9", 103.360, 28.000], ["M9", 103.360, 30.000], ["M9", 103.360, 32.000], ["M9", 92.560, 18.000], ["M9", 92.560, 20.000], ["M9", 92.560, 22.000], ["M9", 92.560, 24.000], ["M9", 92.560, 26.000], ["M9", 92.560, 28.000], ["M9", 92.560, 30.000], ["M9", 92.560, 32.000], ["M9", 49.360, 68.000], ["M9", 49.360, 70.000], ["M9", 49.360, 72.000], ["M9", 49.360, 74.000], ["M9", 49.360, 76.000], ["M9", 49.360, 78.000], ["M9", 49.360, 80.000], ["M9", 49.360, 82.000], ["M9", 103.360, 68.000], ["M9", 103.360, 70.000], ["M9", 103.360, 72.000], ["M9", 103.360, 74.000], ["M9", 103.360, 76.000], ["M9", 103.360, 78.000], ["M9", 103.360, 80.000], ["M9", 103.360, 82.000], ["M9", 92.560, 68.000], ["M9", 92.560, 70.000], ["M9", 92.560, 72.000], ["M9", 92.560, 74.000], ["M9", 92.560, 76.000], ["M9", 92.560, 78.000], ["M9", 92.560, 80.000], ["M9", 92.560, 82.000], ["M9", 49.360, 118.000], ["M9", 49.360, 120.000], ["M9", 49.360, 122.000], ["M9", 49.360, 124.000], ["M9", 49.360, 126.000], ["M9", 49.360, 128.000], ["M9", 49.360, 130.000], ["M9", 49.360, 132.000], ["M9", 103.360, 118.000], ["M9", 103.360, 120.000], ["M9", 103.360, 122.000], ["M9", 103.360, 124.000], ["M9", 103.360, 126.000], ["M9", 103.360, 128.000], ["M9", 103.360, 130.000], ["M9", 103.360, 132.000], ["M9", 92.560, 118.000], ["M9", 92.560, 120.000], ["M9", 92.560, 122.000], ["M9", 92.560, 124.000], ["M9", 92.560, 126.000], ["M9", 92.560, 128.000], ["M9", 92.560, 130.000], ["M9", 92.560, 132.000], ["M9", 157.360, 122.000], ["M9", 157.360, 124.000], ["M9", 157.360, 126.000], ["M9", 157.360, 128.000], ["M9", 157.360, 130.000], ["M9", 157.360, 132.000], ["M9", 146.560, 122.000], ["M9", 146.560, 124.000], ["M9", 146.560, 126.000], ["M9", 146.560, 128.000], ["M9", 146.560, 130.000], ["M9", 146.560, 132.000], ["M9", 200.560, 122.000], ["M9", 200.560, 124.000], ["M9", 200.560, 126.000], ["M9", 200.560, 128.000], ["M9", 200.560, 130.000], ["M9", 200.560, 132.000], ["M9", 254.560, 122.000], ["M9", 254.560, 124.000], ["M9", 254.560, 126.000], ["M9", 254.560, 128.000], ["M9", 254.560, 130.000], ["M9", 254.560, 132.000], ["M9", 243.760, 122.000], ["M9", 243.760, 124.000], ["M9", 243.760, 126.000], ["M9", 243.760, 128.000], ["M9", 243.760, 130.000], ["M9", 243.760, 132.000], ["M9", 49.360, 168.000], ["M9", 49.360, 170.000], ["M9", 49.360, 172.000], ["M9", 49.360, 174.000], ["M9", 49.360, 176.000], ["M9", 49.360, 178.000], ["M9", 49.360, 180.000], ["M9", 49.360, 182.000], ["M9", 103.360, 168.000], ["M9", 103.360, 170.000], ["M9", 103.360, 172.000], ["M9", 103.360, 174.000], ["M9", 103.360, 176.000], ["M9", 103.360, 178.000], ["M9", 103.360, 180.000], ["M9", 103.360, 182.000], ["M9", 92.560, 168.000], ["M9", 92.560, 170.000], ["M9", 92.560, 172.000], ["M9", 92.560, 174.000], ["M9", 92.560, 176.000], ["M9", 92.560, 178.000], ["M9", 92.560, 180.000], ["M9", 92.560, 182.000], ["M9", 157.360, 168.000], ["M9", 157.360, 170.000], ["M9", 157.360, 172.000], ["M9", 157.360, 174.000], ["M9", 157.360, 176.000], ["M9", 157.360, 178.000], ["M9", 157.360, 180.000], ["M9", 157.360, 182.000], ["M9", 146.560, 168.000], ["M9", 146.560, 170.000], ["M9", 146.560, 172.000], ["M9", 146.560, 174.000], ["M9", 146.560, 176.000], ["M9", 146.560, 178.000], ["M9", 146.560, 180.000], ["M9", 146.560, 182.000], ["M9", 200.560, 168.000], ["M9", 200.560, 170.000], ["M9", 200.560, 172.000], ["M9", 200.560, 174.000], ["M9", 200.560, 176.000], ["M9", 200.560, 178.000], ["M9", 200.560, 180.000], ["M9", 200.560, 182.000], ["M9", 254.560, 168.000], ["M9", 254.560, 170.000], ["M9", 254.560, 172.000], ["M9", 254.560, 174.000], ["M9", 254.560, 176.000], ["M9", 254.560, 178.000], ["M9", 254.560, 180.000], ["M9", 254.560, 182.000], ["M9", 243.760, 168.000], ["M9", 243.760, 170.000], ["M9", 243.760, 172.000], ["M9", 243.760, 174.000], ["M9", 243.760, 176.000], ["M9", 243.760, 178.000], ["M9", 243.760, 180.000], ["M9", 243.760, 182.000], ["M9", 49.360, 218.000], ["M9", 49.360, 220.000], ["M9", 49.360, 222.000], ["M9", 49.360, 224.000], ["M9", 49.360, 226.000], ["M9", 49.360, 228.000], ["M9", 49.360, 230.000], ["M9", 49.360, 232.000], ["M9", 103.360, 218.000], ["M9", 103.360, 220.000], ["M9", 103.360, 222.000], ["M9", 103.360, 224.000], ["M9", 103.360, 226.000], ["M9", 103.360, 228.000], ["M9", 103.360, 230.000], ["M9", 103.360, 232.000], ["M9", 92.560, 218.000], ["M9", 92.560, 220.000], ["M9", 92.560, 222.000], ["M9", 92.560, 224.000], ["M9", 92.560, 226.000], ["M9", 92.560, 228.000], ["M9", 92.560, 230.000], ["M9", 92.560, 232.000], ["M9", 157.360, 218.000], ["M9", 157.360, 220.000], ["M9", 157.360, 222.000], ["M9", 157.360, 224.000], ["M9", 157.360, 226.000], ["M9", 157.360, 228.000], ["M9", 157.360, 230.000], ["M9", 157.360, 232.000], ["M9", 146.560, 218.000], ["M9", 146.560, 220.000], ["M9", 146.560, 222.000], ["M9", 146.560, 224.000], ["M9", 146.560, 226.000], ["M9", 146.560, 228.000], ["M9", 146.560, 230.000], ["M9", 146.560, 232.000], ["M9", 200.560, 218.000], ["M9", 200.560, 220.000], ["M9", 200.560, 222.000], ["M9", 200.560, 224.000], ["M9", 200.560, 226.000], ["M9", 200.560, 228.000], ["M9", 200.560, 230.000], ["M9", 200.560, 232.000], ["M9", 254.560, 218.000], ["M9", 254.560, 220.000], ["M9", 254.560, 222.000], ["M9", 254.560, 224.000], ["M9", 254.560, 226.000], ["M9", 254.560, 228.000], ["M9", 254.560, 230.000], ["M9", 254.560, 232.000], ["M9", 243.760, 218.000], ["M9", 243.760, 220.000], ["M9", 243.760, 222.000], ["M9", 243.760, 224.000], ["M9", 243.760, 226.000], ["M9", 243.760, 228.000], ["M9", 243.760, 230.000], ["M9", 243.760, 232.000]]
# End of bump feed points

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Synthesis merges the top Gray bit with the equal top binary bit, so the
# synchronizer's last bit is fed from wr_bin_q or rd_bin_q.
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo*.wr_gray_q", "u_rx_fifo*.wr_bin_q[4]",
          "u_rx_fifo*.rd_gray_q", "u_rx_fifo*.rd_bin_q[4]"]
to     = ["u_rx_fifo*.u_wr_gray_sync.stage_q", "u_rx_fifo*.u_rd_gray_sync.stage_q"]
reason = "receive FIFO Gray pointers through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo*.u_store.g_row[*].row_q"]
to     = ["u_rx_fifo*.rdata"]
reason = "a row is written before its pointer is synchronized, and is loaded only behind it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_grant*.wr_gray_q", "u_grant*.wr_bin_q[6]",
          "u_grant*.rd_gray_q", "u_grant*.rd_bin_q[6]"]
to     = ["u_grant*.u_wr_gray_sync.stage_q", "u_grant*.u_rd_gray_sync.stage_q"]
reason = "grant FIFO Gray pointers through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_grant_align.frame_toggle"]
to     = ["u_frame_sync.u_toggle_sync.stage_q"]
reason = "frame-start toggle into the receive clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_frame_sync.ready"]
to     = ["u_ready_core_sync.stage_q", "u_ready_fab_sync.stage_q"]
reason = "receive-side ready level into the core and fabric clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_bus.lane_enable"]
to     = ["u_enable_sync.stage_q"]
reason = "one lane enable level per lane into the receive clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_bus.req", "u_regs.u_core.ack"]
to     = ["u_regs.u_req_sync.stage_q", "u_regs.u_ack_sync.stage_q"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bus.req_write", "u_regs.u_bus.req_index", "u_regs.u_bus.req_wdata",
          "u_regs.u_bus.req_port", "u_regs.u_bus.req_onu", "u_regs.u_bus.req_eqd",
          "u_regs.u_bus.req_eqd_profile"]
to     = ["u_regs.u_core.state", "u_regs.u_core.ack", "u_regs.u_core.ack_rdata",
          "u_regs.u_core.cmd_*", "u_regs.u_core.commit", "u_regs.u_core.frame_len",
          "u_regs.u_core.frame_len_write"]
reason = "command fields are held while the request is high and sampled behind its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bus.delimiter_low", "u_regs.u_bus.delimiter_high", "u_regs.u_bus.threshold",
          "u_regs.u_bus.window", "u_regs.u_bus.fec"]
to     = ["u_regs.u_core.profiles"]
reason = "the profile shadow is held during a PROF_COMMIT request and copied behind its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.ack_rdata", "u_regs.u_core.ack_context"]
to     = ["u_regs.u_bus.ahb_hrdata", "u_regs.u_bus.context_word"]
reason = "read data and status are held while the acknowledge is high and sampled behind its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx_n", "rst_fab_n"]
to     = ["u_rst_*.stage_q"]
reason = "each reset is released through a two-stage synchronizer in the clock it resets"

[[crossing]]
scheme = "static"
from   = ["test_pulse_core", "test_pulse_rx", "test_pulse_double"]
to     = ["u_occ_core.pulses_left_q", "u_occ_rx.pulses_left_q"]
modes  = ["capture"]
reason = "clock controller pulse settings are static during a pattern"
