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

# OpenSTA passes no rising edge through an ICG whose SE is held high, so in
# shift every gated register would go untimed. The gates' SE pins are taken
# low here instead: with the enable left free, a gate then passes the clock
# as SE high does in the tester's shift.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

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

# ------------------------------------------------------------------------------
# Failing paths by unit pair
# ------------------------------------------------------------------------------

# Units are named by their first two levels, so the decoder's stages show apart.
puts $report "\nfailing setup endpoints at ss by unit pair"
puts $report [format "%-40s %-40s %8s %10s" from to paths worst_ps]
array unset pair_count
array unset pair_worst
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set units {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $point]
        if {![regexp {^(u_[^/]+/u_[^/]+|u_[^/]+)/} $name -> unit]} {
            set unit $name
        }
        lappend units $unit
    }
    set slack [get_property $path slack]
    incr pair_count($units)
    if {![info exists pair_worst($units)] || $slack < $pair_worst($units)} {
        set pair_worst($units) $slack
    }
}
foreach units [lsort -command {apply {{a b} {
    global pair_worst
    expr {$pair_worst($a) < $pair_worst($b) ? -1 : $pair_worst($a) > $pair_worst($b)}
}}} [array names pair_count]] {
    puts $report [format "%-40s %-40s %8d %10.1f" {*}$units $pair_count($units) $pair_worst($units)]
}
close $report

report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    > $report_dir/placed_paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/placed_paths_$mode.txt
