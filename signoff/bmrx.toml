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
sources.VDD = [["M9", 30.960, 25.000], ["M9", 74.160, 25.000], ["M9", 117.360, 25.000], ["M9", 30.960, 75.000], ["M9", 74.160, 75.000], ["M9", 117.360, 75.000], ["M9", 30.960, 125.000], ["M9", 74.160, 125.000], ["M9", 117.360, 125.000], ["M9", 182.160, 125.000], ["M9", 225.360, 125.000], ["M9", 268.560, 125.000], ["M9", 30.960, 175.000], ["M9", 74.160, 175.000], ["M9", 117.360, 175.000], ["M9", 182.160, 175.000], ["M9", 225.360, 175.000], ["M9", 268.560, 175.000], ["M9", 30.960, 225.000], ["M9", 74.160, 225.000], ["M9", 117.360, 225.000], ["M9", 182.160, 225.000], ["M9", 225.360, 225.000], ["M9", 268.560, 225.000]]
sources.VSS = [["M9", 49.360, 25.000], ["M9", 92.560, 25.000], ["M9", 49.360, 75.000], ["M9", 92.560, 75.000], ["M9", 49.360, 125.000], ["M9", 92.560, 125.000], ["M9", 157.360, 125.000], ["M9", 200.560, 125.000], ["M9", 243.760, 125.000], ["M9", 49.360, 175.000], ["M9", 92.560, 175.000], ["M9", 157.360, 175.000], ["M9", 200.560, 175.000], ["M9", 243.760, 175.000], ["M9", 49.360, 225.000], ["M9", 92.560, 225.000], ["M9", 157.360, 225.000], ["M9", 200.560, 225.000], ["M9", 243.760, 225.000]]
# End of bump feed points
