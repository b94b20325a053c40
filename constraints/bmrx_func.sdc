# ------------------------------------------------------------------------------
# bmrx_func.sdc  Functional mode constraints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] bmrx_common.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Mission mode selects the functional clock in both controllers and the fabric mux.
set_case_analysis 0 [get_ports test_mode]

# Scan enable and the pulse programming are held low by the SoC outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {test_pulse_core test_pulse_rx test_pulse_double}]

# Case analysis stops at the enable flops of the glitch-free muxes, so the
# arcs from each output gate's test clocks are cut to leave the functional
# clock alone.
set_disable_timing -from B1 -to Y [get_cells u_fab_mux/u_gate]
set_disable_timing -from B1 -to Y [get_cells {u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]
set_disable_timing -from C1 -to Y [get_cells {u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set rx_clock   clk_rx
set core_clock clk_core
set fab_clock  clk_fab
set test_clock scan_clk
source [file join [file dirname [info script]] bmrx_ports.sdc]
source [file join [file dirname [info script]] bmrx_crossings.sdc]
