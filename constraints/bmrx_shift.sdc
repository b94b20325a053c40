# ------------------------------------------------------------------------------
# bmrx_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] bmrx_common.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift passes scan_clk to every domain through the controllers' output gates
# and the fabric mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Case analysis stops at the enable flops of the glitch-free muxes, so the
# arcs from each output gate's other clocks are cut to leave scan_clk alone.
set_disable_timing -from A1 -to Y [get_cells {u_fab_mux/u_gate u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]
set_disable_timing -from B1 -to Y [get_cells {u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate}]

# ------------------------------------------------------------------------------
# Functional data inputs
# ------------------------------------------------------------------------------

# With scan_en held at 1 every scan flop loads SI, so no functional D input is
# captured in shift. The storage flops off the chains do load D, but nothing
# that shift leaves in them is used: the capture that follows takes them as
# unknown. Hold into D inputs is therefore cut in this mode alone, which kept
# the flow from filling the domain crossings with 4,000 hold buffers (run 8).
# The cut names only its endpoints: the same cut from every register as well
# (runs 8 to 10) held each sign-off timing session of this mode for over an
# hour, since the timer carries an exception state from each of 20,000
# startpoints, while this form reads in under a minute (run 11). D inputs
# that an input port reaches keep their hold check, so that every port stays
# timed for hold. Setup stays timed, hold into SI stays timed, and the
# controllers' own flops keep both checks. The scan shift simulation drives
# every D input unknown while it flushes the chains, and every chain still
# passes.
set port_fed {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_fed [get_full_name $pin] 1
}
set functional_inputs {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] \
    -filter "direction == input && name == D && full_name !~ u_occ_* && full_name !~ u_fab_mux/*"] {
    if {![dict exists $port_fed [get_full_name $pin]]} {
        lappend functional_inputs $pin
    }
}
set_false_path -hold -to $functional_inputs

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

set rx_clock   scan_clk
set core_clock scan_clk
set fab_clock  scan_clk
set test_clock scan_clk
source [file join [file dirname [info script]] bmrx_ports.sdc]
source [file join [file dirname [info script]] bmrx_crossings.sdc]
