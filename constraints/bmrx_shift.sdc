# ------------------------------------------------------------------------------
# bmrx_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] bmrx_common.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift passes scan_clk to every domain through the controllers' AND-OR select.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Case analysis stops at the enable flops of the glitch-free muxes, so the arc
# from each mux's functional side is cut to leave the test clock alone.
set_disable_timing -from A1 -to Y [get_cells {u_fab_mux/u_gate u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set rx_clock   scan_clk
set core_clock scan_clk
set fab_clock  scan_clk
set test_clock scan_clk
source [file join [file dirname [info script]] bmrx_ports.sdc]
source [file join [file dirname [info script]] bmrx_crossings.sdc]
