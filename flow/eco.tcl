# ------------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed database
# ------------------------------------------------------------------------------

source flow/settings.tcl

# The stage runs as a chain of sessions. A trim session first slows the
# earliest leaves of clk_core and clk_rx at SS. Each repair session loads one
# mode and one corner, since neither can be unloaded for the next: setup and
# slew are repaired at SS, hold at FF. A route session then routes the nets
# that the repairs opened, and check sessions time the routed result.
set step   $::env(ECO_STEP)
set input  $build_dir/$::env(ECO_INPUT)
set report $report_dir/5_3_eco.rpt

set modes   {func capture shift}
set corners {ss ff}
if {[regexp {^(check_)?([a-z]+)_([a-z]+)$} $step -> check mode corner]
    && $mode in $modes && $corner in $corners} {
    set kind [expr {$check ne "" ? "check" : "repair"}]
} elseif {$step in {extract trim route}} {
    set kind $step
} else {
    error "ECO_STEP is $step, not extract, trim, route, MODE_CORNER or check_MODE_CORNER"
}
if {![file readable $input]} {
    error "cannot read the ECO input $input"
}

# Extraction orders every wire of the block in place: the paths are merged
# and the router's patches dropped. The detailed router reads such wires back
# on the wrong layers (run 16: 1.7 million violations), so a database is
# never written after extraction. Each session reads the parasitics that the
# previous one extracted from its input after writing it.
proc spef_of {database} {
    return [file rootname $database].spef
}

read_db $input
set block [ord::get_db_block]
set channel [open $report [expr {$kind eq "extract" ? "w" : "a"}]]

proc record {text} {
    puts $text
    puts $::channel $text
    flush $::channel
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Parasitics of the routed input
# ------------------------------------------------------------------------------

if {$kind eq "extract"} {
    set output $build_dir/$::env(ECO_OUTPUT)
    source $platform_dir/liberty_suppressions.tcl
    read_timing_views
    set_wire_estimates
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $output
    record "extract  [file tail $input] -> [file tail $output]"
    close $channel
    exit
}

# ------------------------------------------------------------------------------
# Routing of the opened nets
# ------------------------------------------------------------------------------

proc open_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend names [$net getName]
        }
    }
    return $names
}

# A pin without access point (DRT-1231) can stop the router on a net that no
# repair touched. That net's wires are removed and the route is run again in
# a new session, since a router stopped by an error leaves its state behind:
# in run 28 the third route in one session began with the 87 markers of the
# second and ended at 87 violations. The nets are listed in blocked_file for
# the following sessions, which flow/flow.mk starts.
if {$kind eq "route"} {
    set output $build_dir/$::env(ECO_OUTPUT)
    if {![grt::have_routes]} {
        error "$input holds no global routes"
    }
    set blocked_file $build_dir/5_3_eco_blocked.txt
    set blocked {}
    if {[file exists $blocked_file]} {
        set handle [open $blocked_file]
        set blocked [split [read -nonewline $handle] \n]
        close $handle
    }
    foreach name $blocked {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name, listed in $blocked_file"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        record "route    wires of $name removed (pin without access point)"
    }
    record "route    [llength [open_nets]] nets to route"
    set route_log $report_dir/5_3_eco_route.log
    set failed [catch {
        tee -file $route_log [list detailed_route \
            -or_seed 42 \
            -droute_end_iter 64 \
            -drc_report_iter_step 8 \
            -output_drc $report_dir/5_3_eco_drc.rpt \
            -verbose 1]
    } message]
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$pins eq ""} {
            error "detailed_route stopped: $message"
        }
        set handle [open $blocked_file a]
        foreach {match pin} $pins {
            set separator [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
            puts $handle [$net getName]
            record "route    DRT-1231 at $pin, [$net getName] listed for the next session"
        }
        close $handle
        error "detailed_route stopped at a pin without access point"
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    if {$counts eq ""} {
        error "no violation count in $route_log"
    }
    set violations [lindex $counts end]
    set unrouted [llength [open_nets]]
    record "route    $violations violations, $unrouted nets without wires, [llength $blocked] net(s) listed by earlier sessions"
    if {$violations > 0 || $unrouted > 0} {
        error "ECO routing left $violations violations and $unrouted open nets"
    }
    write_db $output

    # The routed result is extracted for the check sessions.
    source $platform_dir/liberty_suppressions.tcl
    read_timing_views
    set_wire_estimates
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [spef_of $output]
    close $channel
    exit
}

# ------------------------------------------------------------------------------
# Timing views and parasitics
# ------------------------------------------------------------------------------

if {$kind eq "trim"} {
    set mode   func
    set corner ss
}
source $platform_dir/liberty_suppressions.tcl
read_timing_views $corner
set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/bmrx_$mode.sdc
set_dont_use $dont_use_cells

# The placement estimate first clears the estimator's record of edited nets
# (else EST-0104). Reading the SPEF leaves every net that it lacks without
# parasitics, which read hold 7 to 10 ps short at FF in a trial, so each net
# without wires is estimated again from its global route.
proc load_parasitics {spef_file} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    read_spef -corner $::corner $spef_file
    est::set_parasitics_src global_routing
    foreach name [open_nets] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "no timing net for $name"
        }
        est::estimate_parasitic_net $net
    }
    est::set_parasitics_src detailed_routing
    budget_ports
}

# A port's budget counts from the register whose clock arrives nearest the
# mean, chosen as the constraints are read, which is before the parasitics
# are in. The port budgets are set again once they are, as sign-off sets
# them on its own extraction.
proc budget_ports {} {
    foreach name {rx_clock core_clock fab_clock test_clock} {
        if {![info exists ::$name]} {
            error "constraints/bmrx_$::mode.sdc sets no $name"
        }
    }
    uplevel #0 [list source constraints/bmrx_ports.sdc]
}

proc record_slack {label} {
    record [format "%-16s %-14s setup %8.2f ps  hold %8.2f ps" $::step $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {![grt::have_routes]} {
    error "$input holds no global routes"
}
if {![file readable [spef_of $input]]} {
    error "cannot read the parasitics [spef_of $input]"
}

# ------------------------------------------------------------------------------
# Skew trim at SS
# ------------------------------------------------------------------------------

# The sinks are those of the own clock check (scripts/clock_tree_check.tcl),
# whose limit is 80 ps. While a tree's spread of late arrivals exceeds
# skew_target, each leaf buffer that clocks a sink earlier than the latest
# arrival less skew_target is swapped for the same cell in the next slower
# flavour, which has the same footprint and pins, so no wire changes. The
# repair sessions that follow see the trimmed tree.
if {$kind eq "trim"} {
    source scripts/timing_session.tcl
    load_parasitics [spef_of $input]
    set output $build_dir/$::env(ECO_OUTPUT)
    set skew_target 74.0
    set step_room   10.0
    set slower      {SL L L R}

    proc clock_sinks {clock} {
        set found {}
        foreach cell [all_registers -cells] {
            if {[regexp {^(u_occ_core|u_occ_rx|u_fab_mux)/} [get_full_name $cell]]} {
                continue
            }
            foreach pin [get_pins -of_objects $cell] {
                if {![get_property $pin is_clock]} {
                    continue
                }
                foreach sink_clock [get_property $pin clocks] {
                    if {[get_name $sink_clock] eq $clock} {
                        dict set found [get_full_name $pin] [lindex [rise_arrival $pin $clock] 1]
                    }
                }
            }
        }
        if {[dict size $found] == 0} {
            error "$clock reaches no register"
        }
        return $found
    }

    foreach clock {clk_core clk_rx} {
        for {set round 1} {$round <= 6} {incr round} {
            set sinks  [clock_sinks $clock]
            set times  [lsort -real [dict values $sinks]]
            set latest [lindex $times end]
            set skew   [expr {$latest - [lindex $times 0]}]
            record [format "trim     %-8s round %d  insertion %6.1f ps  skew %6.1f ps" $clock $round $latest $skew]
            if {$skew <= $skew_target} {
                break
            }

            # Leaf buffers of the early sinks, each swapped for its next slower
            # flavour only if it drives sinks alone and all of them stay
            # step_room clear of the latest arrival
            set leaves {}
            dict for {name time} $sinks {
                if {$time >= $latest - $skew_target} {
                    continue
                }
                set net [get_nets -of_objects [get_pins $name]]
                foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                    dict set leaves [get_full_name [get_cells -of_objects $driver]] $net
                }
            }
            set swapped 0
            dict for {leaf net} $leaves {
                set master [get_property [get_cells $leaf] ref_name]
                if {![regexp {^(BUF\S+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
                    record "trim     $leaf ($master) left alone: not a buffer of a faster flavour"
                    continue
                }
                set last 0.0
                set inner 0
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set load_name [get_full_name $load]
                    if {[dict exists $sinks $load_name]} {
                        set last [expr {max($last, [dict get $sinks $load_name])}]
                    } else {
                        set inner 1
                    }
                }
                if {$inner} {
                    record "trim     $leaf left alone: it drives more than the tree's sinks"
                    continue
                }
                if {$last + $step_room > $latest} {
                    record [format "trim     %s left alone: a sink at %.1f ps" $leaf $last]
                    continue
                }
                set target $stem[dict get $slower $flavour]
                replace_cell $leaf $target
                record [format "trim     %s %s -> %s, latest sink %.1f ps" $leaf $master $target $last]
                incr swapped
            }
            if {$swapped == 0} {
                record "trim     $clock: no leaf buffer can be slowed"
                break
            }
        }
    }
    write_db $output
    file copy -force [spef_of $input] [spef_of $output]
    close $channel
    exit
}

if {$kind eq "check"} {
    load_parasitics [spef_of $input]
    record_slack "routed"
    report_check_types -max_slew -max_capacitance -violators
    close $channel
    exit
}

remove_fillers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
load_parasitics [spef_of $input]
record_slack "before repair"

# ------------------------------------------------------------------------------
# Changes since the input
# ------------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}

foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set location_before([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

proc new_or_resized {inst} {
    global master_before
    set name [$inst getName]
    expr {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]}
}

# Buffers go in by database edits: insert_buffer stopped with a floating
# point exception on run 12's routed database.
proc add_buffer {master name input_net loads x y} {
    global block
    set cell [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Slew, capacitance and setup at SS
# ------------------------------------------------------------------------------

# The scan enable's case analysis is lifted so that its nets are seen too.
set setup_margin 5.0
set setup_room   50.0
if {$corner eq "ss"} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# ------------------------------------------------------------------------------
# Hold at FF
# ------------------------------------------------------------------------------

# Each endpoint under the margin gets BUFx2 cells of the R flavour at its pin,
# about 8 ps each at FF, unless the SS sessions listed it with less than
# setup_room of setup slack: two such buffers add well under that at SS. The
# shift session reads the func and capture lists too. Its own setup checks
# run at scan_clk's 10 ns, but its buffers can land on functional nets.
#
# The margin here is 2 ps above the flow's: in run 20 the FF sessions left
# hold at +5.08 ps, and the same endpoints read +4.71 ps once the opened nets
# were routed again (check sessions, and sign-off alike).
set eco_hold_margin [expr {$hold_margin + 2.0}]
set hold_buffer     [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_delay    7.0
set buffers_allowed 2
if {$corner eq "ff"} {
    set setup_tight {}
    foreach listed_mode [lrange {func capture} 0 [lsearch $modes $mode]] {
        set list_file $build_dir/5_3_eco_${listed_mode}_setup.txt
        if {![file readable $list_file]} {
            error "cannot read the setup list $list_file"
        }
        set handle [open $list_file]
        foreach {pin slack} [read $handle] {
            dict set setup_tight $pin $slack
        }
        close $handle
    }

    # Endpoints are collected before any other query or edit, either of which
    # can invalidate the timer's paths.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend misses [[$path_end path] pin] [expr {[$path_end slack] * 1e12}]
    }
    set endpoints {}
    foreach {pin slack} $misses {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            record "$step  $name left alone: output port"
            continue
        }
        if {[dict exists $setup_tight $name]} {
            record [format "%s  %s left alone: hold %.2f ps, setup %.2f ps at SS" \
                $step $name $slack [dict get $setup_tight $name]]
            continue
        }
        set count [expr {min($buffers_allowed, int(ceil(($eco_hold_margin - $slack) / $buffer_delay)))}]
        lappend endpoints [list [sta::sta_to_db_pin $pin] $count $name $slack]
    }
    set serial 0
    foreach endpoint $endpoints {
        lassign $endpoint iterm count name slack
        lassign [$iterm getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            set cell_name hold_eco_[incr serial]
            while {[$block findInst $cell_name] ne "NULL"} {
                set cell_name hold_eco_[incr serial]
            }
            add_buffer $hold_buffer $cell_name [$iterm getNet] [list $iterm] $x $y
        }
        record [format "%s  %s hold %.2f ps, %d buffer(s)" $step $name $slack $count]
    }
}

# ------------------------------------------------------------------------------
# Legalization and opened nets
# ------------------------------------------------------------------------------

# New and resized cells are legalized with every other cell held, and each
# net whose pins changed or whose cells moved loses its wires.
set changed_cells {}
set held {}
foreach inst [$block getInsts] {
    if {[new_or_resized $inst]} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
if {$changed_cells ne ""} {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set added 0
set resized 0
foreach inst $changed_cells {
    if {[info exists master_before([$inst getName])]} {
        incr resized
    } else {
        incr added
    }
}
set stripped {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set changed [expr {![info exists pins_before([$net getName])]
                       || $pins_before([$net getName]) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[new_or_resized $inst] || $location_before([$inst getName]) ne [$inst getLocation]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        lappend stripped [$net getName]
    }
}
global_route -end_incremental
record "$step  $added cells added, $resized resized, [llength $stripped] nets stripped, [llength [open_nets]] nets without wires"
write_db $build_dir/$::env(ECO_OUTPUT)

# ------------------------------------------------------------------------------
# Parasitics of the result
# ------------------------------------------------------------------------------

set output $build_dir/$::env(ECO_OUTPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [spef_of $output]
load_parasitics [spef_of $output]
record_slack "after repair"
report_check_types -max_slew -max_capacitance -violators

# Endpoints within setup_room of a setup miss at SS, kept from hold buffers
# in the FF sessions
if {$corner eq "ss"} {
    set handle [open $build_dir/5_3_eco_${mode}_setup.txt w]
    set count 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_room \
                          -group_path_count 100000 -endpoint_path_count 1] {
        puts $handle [format "%s %.2f" [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]]
        incr count
    }
    close $handle
    record "$step  $count endpoints within $setup_room ps of setup at SS"
}
close $channel
