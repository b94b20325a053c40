# ------------------------------------------------------------------------------
# clock_segments.tcl  Clock path delay by tree segment, clock pin slews
# ------------------------------------------------------------------------------

# Reads one mode at one corner, as clock_tree_check.tcl does. The latest and
# the median register of clk_core and clk_rx get their clock path split into
# segments, each stage with its cell delay, the wire delay of the net it
# drives and that net's routed length by layer. Every clock pin whose slew is
# above CLOCK_SLEW_FLOOR follows with its driver.

source flow/settings.tcl
source scripts/timing_session.tcl

set database $::env(CLOCK_DB)
set spef     $::env(CLOCK_SPEF)
set mode     $::env(CLOCK_MODE)
set corner   $::env(CLOCK_CORNER)
set slew_floor 50.0
if {[info exists ::env(CLOCK_SLEW_FLOOR)]} {
    set slew_floor $::env(CLOCK_SLEW_FLOOR)
}

open_timing_session $database $mode $corner $spef

# On a placed database (CLOCK_SPEF=placement) no net has a wire yet: the
# length column then gives the half perimeter of the net's pins, marked
# "pins" in the layer column.
proc stage_routing {net} {
    global spef
    if {$spef ne "placement"} {
        return [net_routing $net]
    }
    list [pin_half_perimeter $net] pins
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_rule {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $rule eq ""} {
        return "-"
    }
    $rule getName
}

# The path report prints names without their escapes, and a tree buffer's
# name can hold an escaped divider (clkbuf_0_u_fec_in\/...), so instances
# with escapes are also looked up by their printed name.
array set printed_inst {}
foreach inst [$block getInsts] {
    if {[string first "\\" [$inst getName]] >= 0} {
        set printed_inst([string map {\\ ""} [$inst getName]]) $inst
    }
}

# Net driven by a stage: the port's net for the clock port.
proc stage_net {name is_port} {
    global block printed_inst
    if {$is_port} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            error "no port $name"
        }
        return [$term getNet]
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $instance]
    if {$inst eq "NULL" && [info exists printed_inst($instance)]} {
        set inst $printed_inst($instance)
    }
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    [$inst findITerm $pin] getNet
}

# ------------------------------------------------------------------------------
# Arrivals at the register clock pins
# ------------------------------------------------------------------------------

set clocks {clk_core clk_rx}
foreach clock $clocks {
    set arrivals($clock) {}
}
foreach cell [all_registers -cells] {
    if {[regexp {^(u_occ_core|u_occ_rx|u_fab_mux)/} [get_full_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[info exists arrivals($name)]} {
                lassign [rise_arrival $pin $name] early late
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                lappend arrivals($name) [list [get_full_name $pin] $late $x $y]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock path rows
# ------------------------------------------------------------------------------

# The register's clock path, expanded, read up to its own clock pin: from
# the launch side of a path that starts at the register, or else from the
# capture side of a hold check that ends there, which also takes the late
# arrival. Paths under set_max_delay carry no clock and are passed over.
# Each row is a pin with its edge, incremental delay, arrival and slew, and
# for a driver its load and fanout.
proc clock_rows {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    set cell [get_cells -of_objects $pin]
    set fields {slew cap input_pins fanout}
    set text ""
    foreach command [list \
        [list report_checks -rise_from $pin -path_delay max -group_path_count 20 -endpoint_path_count 1] \
        [list report_checks -to $cell -path_delay min -group_path_count 20 -endpoint_path_count 1]] {
        sta::redirect_string_begin
        set failed [catch {{*}$command -format full_clock_expanded -fields $fields -digits 1} message]
        append text [sta::redirect_string_end]
        if {$failed} {
            error "no path at $pin_name: $message"
        }
        set rows {}
        set started 0
        foreach line [split $text \n] {
            if {[string match Startpoint:* $line]} {
                set started 0
                continue
            }
            if {[regexp "clock $clock \\(rise edge\\)" $line]} {
                set started 1
                set rows {}
                continue
            }
            if {!$started} {
                continue
            }
            if {![regexp {^(.*?)\s([\^v])\s(\S+)\s\((\S+)\)\s*$} $line -> numbers edge name master]} {
                continue
            }
            set values [regexp -all -inline {[-\d.]+} $numbers]
            switch [llength $values] {
                5 {lassign $values fanout cap slew delay time; set driver 1}
                3 {lassign $values slew delay time; set fanout ""; set cap ""; set driver 0}
                default {error "unparsed path row at $pin_name: $line"}
            }
            set name [string map {\\ ""} $name]
            lappend rows [dict create name $name edge $edge cell $master driver $driver \
                fanout $fanout cap $cap slew $slew delay $delay time $time]
            if {$name eq $pin_name} {
                return [list $rows $text]
            }
        }
    }
    error "clock path to $pin_name not found in the reports: $text"
}

# Segment of a stage, from its instance, master and place on the path.
proc stage_segment {instance master last gated} {
    if {$instance eq ""} {
        return port
    }
    if {[regexp {_root[0-9]*$} $instance]} {
        return root
    }
    if {[regexp {^(u_occ_core|u_occ_rx|u_fab_mux)/} $instance]} {
        return controller
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {$last} {
        return leaf
    }
    if {[regexp {^(BUF|INV)} $master]} {
        if {$gated} {
            return gated
        }
        return trunk
    }
    return other
}

# One stage a driver row: its input wire comes before it, its output net and
# the wire delay to the next pin on the path after it.
proc report_segments {clock label pin_name arrival} {
    lassign [clock_rows $pin_name $clock] rows text
    puts ""
    puts [format "PATH %-8s %-7s %s  arrival %.1f ps" $clock $label $pin_name $arrival]
    puts [format "  %-10s %-64s %-22s %7s %7s %6s %6s %7s %8s  %-36s %s" \
        segment stage cell "cell ps" "slew" "cap" fanout "wire ps" "length" layers rule]

    set count [llength $rows]
    set drivers {}
    for {set index 0} {$index < $count} {incr index} {
        if {[dict get [lindex $rows $index] driver]} {
            lappend drivers $index
        }
    }
    set last_driver [lindex $drivers end]
    set gated 0
    array set cell_sum {}
    array set wire_sum {}
    set order {}
    set start [dict get [lindex $rows 0] time]
    set start [expr {$start - [dict get [lindex $rows 0] delay]}]
    foreach index $drivers {
        set row  [dict get [lindex $rows $index]]
        set next [lindex $rows [expr {$index + 1}]]
        set name [dict get $row name]
        set is_port [expr {[dict get $row cell] eq "in"}]
        set instance [expr {$is_port ? "" : [file dirname $name]}]
        set segment [stage_segment $instance [dict get $row cell] [expr {$index == $last_driver}] $gated]
        if {$segment eq "gate"} {
            set gated 1
        }
        set net [stage_net $name $is_port]
        lassign [stage_routing $net] length layers
        set wire [dict get $next delay]
        set cell_delay [dict get $row delay]
        puts [format "  %-10s %-64s %-22s %7.1f %7.1f %6.1f %6s %7.1f %8.1f  %-36s %s" \
            $segment $name [dict get $row cell] $cell_delay [dict get $row slew] [dict get $row cap] \
            [dict get $row fanout] $wire $length $layers [net_rule $net]]

        # The leaf buffer's net is counted apart as the leaf wire.
        set wire_segment $segment
        if {$segment eq "leaf"} {
            set wire_segment "leaf wire"
        }
        foreach {key value sum} [list $segment $cell_delay cell_sum $wire_segment $wire wire_sum] {
            if {[lsearch -exact $order $key] < 0} {
                lappend order $key
                set cell_sum($key) 0.0
                set wire_sum($key) 0.0
            }
            set ${sum}($key) [expr {[set ${sum}($key)] + $value}]
        }
    }
    set end [dict get [lindex $rows end] time]
    puts [format "  %-10s %7s %7s %7s" segment cell wire total]
    set total 0.0
    foreach key $order {
        set sum [expr {$cell_sum($key) + $wire_sum($key)}]
        set total [expr {$total + $sum}]
        puts [format "  %-10s %7.1f %7.1f %7.1f" $key $cell_sum($key) $wire_sum($key) $sum]
    }
    puts [format "  %-10s %23.1f  (path %.1f ps, arrival report %.1f ps)" sum $total $end $arrival]
    if {abs($end - $arrival) > 0.5 || abs($total + $start - $end) > 1.0} {
        error "segments of $pin_name do not add up: path $end, arrival $arrival, sum $total"
    }
    return $text
}

# ------------------------------------------------------------------------------
# Segments of the latest and the median register
# ------------------------------------------------------------------------------

set reports {}
foreach clock $clocks {
    if {[llength $arrivals($clock)] == 0} {
        error "$clock reaches no register in $mode mode"
    }
    set late [lsort -real -index 1 $arrivals($clock)]
    set count [llength $late]
    puts ""
    puts [format "CLOCK %-8s mode %-7s corner %s  sinks %5d  insertion %6.1f ps  median %6.1f ps" \
        $clock $mode $corner $count [lindex $late end 1] [lindex $late [expr {$count / 2}] 1]]
    foreach {label index} [list latest [expr {$count - 1}] median [expr {$count / 2}]] {
        lassign [lindex $late $index] pin arrival
        lappend reports $clock $label [report_segments $clock $label $pin $arrival]
    }
}

# ------------------------------------------------------------------------------
# Controller and sinks in place
# ------------------------------------------------------------------------------

proc location {name} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

puts ""
foreach {clock controller} {clk_core u_occ_core clk_rx u_occ_rx} {
    set xs {}
    set ys {}
    foreach entry $arrivals($clock) {
        lassign $entry name arrival x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [location $controller/u_mode_mux/u_gate] gx gy
    puts [format "PLACE %-8s port (%.1f, %.1f)  output gate (%.1f, %.1f)  sink centroid (%.1f, %.1f)  sinks x %.1f..%.1f y %.1f..%.1f" \
        $clock $px $py $gx $gy $cx $cy [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    puts [format "      output gate to sink centroid %.1f um (Manhattan)" [expr {abs($gx - $cx) + abs($gy - $cy)}]]
}

# ------------------------------------------------------------------------------
# Clock pin slews
# ------------------------------------------------------------------------------

# Every input pin on the clock networks, found forward from the clock ports
# through buffers, gates and clock gates up to the registers and SRAMs.
set clock_pins {}
array set visited {}
foreach port {clk_core clk_rx clk_fab scan_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists visited([$net getName])]} {
            continue
        }
        set visited([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend clock_pins [list $port $iterm]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

proc pin_slew {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        set pin [sta::find_pin [string map {\\ ""} $name]]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        error "no timing pin $name"
    }
    get_property $pin slew_max
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set over {}
foreach entry $clock_pins {
    lassign $entry port iterm
    set slew [pin_slew $iterm]
    if {$slew > $slew_floor} {
        lappend over [list $port $iterm $slew]
    }
}
puts ""
puts [format "SLEW mode %s corner %s  clock network input pins %d  over %.0f ps %d" \
    $mode $corner [llength $clock_pins] $slew_floor [llength $over]]
puts [format "  %-8s %-52s %-22s %6s  %-36s %-22s %6s %6s %7s %6s  %s" \
    clock pin cell slew driver "driver cell" "drv sl" fanout length dist layers]
foreach entry [lsort -real -decreasing -index 2 $over] {
    lassign $entry port iterm slew
    set inst   [$iterm getInst]
    set net    [$iterm getNet]
    set driver [net_driver $net]
    set fanout 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr fanout
        }
    }
    lassign [stage_routing $net] length layers
    if {$driver eq ""} {
        set driver_name "[$net getName] (port)"
        set driver_cell "-"
        set driver_slew 0.0
        set distance 0.0
    } else {
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set driver_cell [[[$driver getInst] getMaster] getName]
        set driver_slew [pin_slew $driver]
        lassign [$driver getAvgXY] found dx dy
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    }
    puts [format "  %-8s %-52s %-22s %6.1f  %-36s %-22s %6.1f %6d %7.1f %6.1f  %s" \
        $port "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] $slew \
        $driver_name $driver_cell $driver_slew $fanout $length $distance $layers]
}

# ------------------------------------------------------------------------------
# Full path reports
# ------------------------------------------------------------------------------

foreach {clock label text} $reports {
    puts ""
    puts "REPORT $clock $label"
    puts $text
}
