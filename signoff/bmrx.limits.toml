# ------------------------------------------------------------------------------
# bmrx.limits.toml  Fiesole-BMRX specification limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 292000                          # twice the 146,000-cell planned size, corrected at first synthesis

[limits]
ir_drop_pct = 3                         # per rail

[routing]
top_layer = "M7"

# SRAM power for IR drop
[power]
macro_mw.fakeram_256x64     = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_rx"
modes          = ["func", "capture"]
period_ns      = 1.6075
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# The specification gives the tester clock a hold figure only.
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.0]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "lane*"
modes    = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name      = "bwmap_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "mac_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.375]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Decoder sustained rate from the workload run, against 39.8 Gb/s of line
[[goal]]
figure = "bench_fec_gbps"
min    = 39.8

# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------------------------

# Bounding box of the L-shaped die, 285.768 x 238.140 um
[[goal]]
figure = "die_area_um2"
max    = 68053
