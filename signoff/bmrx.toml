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
