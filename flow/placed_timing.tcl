# ------------------------------------------------------------------------------
# placed_timing.tcl  Setup at SS and hold at FF after placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

set mode $::env(TIMING_MODE)
read_db $build_dir/3_scan.odb
source $platform_dir/liberty_suppressions.tcl
read_timing_views
set_wire_estimates
read_sdc constraints/bmrx_$mode.sdc
estimate_parasitics -placement

set report [open $report_dir/placed_timing_$mode.txt w]

# Worst slack and total negative slack of one path group at one corner.
proc group_slack {group delay corner} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    list $worst $total $count
}

# ------------------------------------------------------------------------------
# Slack by clock
# ------------------------------------------------------------------------------

# Paths under set_max_delay form the group "path delay" and are shown apart.
puts $report "mode $mode, placed, estimated wires"
puts $report [format "%-12s %-6s %-6s %10s %12s %8s" group check corner wns_ps tns_ps failing]
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
lappend groups {path delay} asynchronous
foreach group $groups {
    foreach {delay check corner} {max setup ss min hold ff min hold ss} {
        if {[catch {group_slack $group $delay $corner} result]} {
            continue
        }
        lassign $result worst total count
        if {$worst eq ""} {
            continue
        }
        puts $report [format "%-12s %-6s %-6s %10.1f %12.1f %8d" $group $check $corner $worst $total $count]
    }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Start, end and logic depth of the worst setup paths, for the RTL owners.
puts $report "\nworst setup paths at ss"
puts $report [format "%10s %6s  %-60s %s" slack_ps depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    puts $report [format "%10.1f %6d  %-60s %s" [get_property $path slack] [expr {$depth - 1}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    > $report_dir/placed_paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/placed_paths_$mode.txt
