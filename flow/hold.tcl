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

# In capture mode the delay cells, which the flow bars elsewhere, serve as
# hold buffers, since SS setup is timed at the functional clocks beside them.
# Shift mode keeps BUFx2: its setup checks run at scan_clk's 10 ns, so they
# cannot guard the functional paths that its buffers land on. With delay
# cells in shift, capture mode read -141 ps of setup at SS after the shift
# stage, where run 15 read -31 ps.
if {$mode eq "capture"} {
    unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

# The test modes get no later repair before the ECO stage, so their hold is
# taken 7 ps above the flow's margin. Repaired to +17 ps here, no endpoint
# that run 15's hold buffers served read less than +10 ps in shift or
# capture at FF after extraction. Most of the 15,539 hold buffers of run 15
# served scan links, and the margin sets how many links need one.
repair_timing -hold -hold_margin [expr {$hold_margin + 7}] -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "$mode mode after hold repair"
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/$output
