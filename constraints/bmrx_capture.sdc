# ------------------------------------------------------------------------------
# bmrx_capture.sdc  At-speed capture mode constraints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] bmrx_common.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture passes the controllers' ICG pulses of clk_core and clk_rx, and
# scan_clk to the clk_fab domain through the fabric mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Case analysis stops at the enable flops of the glitch-free muxes, so the
# arcs from each output gate's other clocks are cut to leave the capture
# clock alone: the pulse gate's output in the controllers, scan_clk in the
# fabric mux.
set_disable_timing -from A1 -to Y [get_cells {u_fab_mux/u_gate u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]
set_disable_timing -from C1 -to Y [get_cells {u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set rx_clock   clk_rx
set core_clock clk_core
set fab_clock  scan_clk
set test_clock scan_clk
source [file join [file dirname [info script]] bmrx_ports.sdc]
source [file join [file dirname [info script]] bmrx_crossings.sdc]
