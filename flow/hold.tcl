# ------------------------------------------------------------------------------
# hold.tcl  Hold repair in a test mode after the tree
# ------------------------------------------------------------------------------

source flow/settings.tcl

# Each test mode is read in a session of its own, since the constraints of
# one mode cannot be unloaded for the next. Shift times the chains on
# scan_clk, capture the controllers' pulses.
set mode    $::env(HOLD_MODE)
set corners $::env(HOLD_CORNERS)
set input   $::env(HOLD_INPUT)
set output  $::env(HOLD_OUTPUT)

# Shift is timed at FF alone, as sign-off times it. With SS loaded as well,
# a scan input port's path into its chain's first flop read +6.2 ps of hold
# where sign-off read -0.75 ps (run 13), and shift has some 350 ps of setup
# to spare. Capture keeps SS beside FF, so that its hold buffers stay
# off paths with little setup.
read_db $build_dir/$input
source $platform_dir/liberty_suppressions.tcl
read_timing_views $corners
set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/bmrx_$mode.sdc
set_dont_use $dont_use_cells

estimate_parasitics -placement
puts "$mode mode before hold repair"
report_worst_slack -max
report_worst_slack -min

# The test modes get no later repair, so their hold is taken 12 ps above
# the flow's margin here. Sign-off read run 9's shift and capture hold at
# -6.2 ps at FF after extraction, repaired to +5 ps here. An extra 25 ps
# took 12,775 buffers in shift and still left -52.8 ps (run 11), since most
# scan links have less natural slack than that.
repair_timing -hold -hold_margin [expr {$hold_margin + 12}] -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "$mode mode after hold repair"
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/$output
