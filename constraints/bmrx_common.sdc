# ------------------------------------------------------------------------------
# bmrx_common.sdc  Clocks, environment and derates of every mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every clock keeps its port name through the controllers and the fabric mux.
create_clock -name clk_core -period 1000.0  [get_ports clk_core]
create_clock -name clk_rx   -period 1607.5  [get_ports clk_rx]
create_clock -name clk_fab  -period 2500.0  [get_ports clk_fab]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_rx]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]

# The tester clock has a hold figure only, and gets the fabric's setup margin.
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_rx clk_fab scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the on-chip margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
