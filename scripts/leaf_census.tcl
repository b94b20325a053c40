# ------------------------------------------------------------------------------
# leaf_census.tcl  Every clock leaf net: sinks, spread, wire and clock pin slew
# ------------------------------------------------------------------------------

# Reads one database in func mode at one corner and lists each leaf net of the
# clock trees (a clock net that drives register clock pins) with its driver,
# its number of register sinks, the half perimeter of its pins' bounding box,
# its routed length where it has a wire, its total capacitance, and the worst
# and mean rise slew at its register clock pins. With CENSUS_SPEF the
# parasitics are the extracted ones; without, they are estimated from the
# placement with clock wires on M5, as the tree stage estimates them.
#
# Environment: CENSUS_DB, CENSUS_CORNER (ss, tt or ff), CENSUS_SPEF (optional),
# CENSUS_OUT (the table, one line a leaf, worst slew first).

source flow/settings.tcl
source scripts/timing_session.tcl

foreach name {CENSUS_DB CENSUS_CORNER CENSUS_OUT} {
    if {![info exists ::env($name)]} {
        error "missing environment variable $name"
    }
}
if {[info exists ::env(CENSUS_SPEF)]} {
    set spef $::env(CENSUS_SPEF)
    set source "extracted"
} else {
    set spef placement
    set source "placement estimate"
}
open_timing_session $::env(CENSUS_DB) func $::env(CENSUS_CORNER) $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Routed length of a net in um, or empty where it has no wire yet.
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return ""
    }
    lindex [net_routing $net] 0
}

set rows {}
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "no timing pin $name"
        }
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "leaf net [$net getName] has no driver"
    }
    set worst 0.0
    set sum 0.0
    foreach pin $sinks {
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]: '$slew'"
        }
        set worst [expr {max($worst, $slew)}]
        set sum [expr {$sum + $slew}]
    }
    set hpwl [pin_half_perimeter $net]
    set length [routed_length $net]
    set sta_net [get_nets [$net getName]]
    set cap [sta::Net_capacitance $sta_net [sta::cmd_scene] "max"]
    lappend rows [list $worst [format "%-40s %-28s %-22s %4d %7.1f %7s %7.2f %6.1f %6.1f" \
        [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
        [llength $sinks] $hpwl [expr {$length eq "" ? "-" : [format %.1f $length]}] \
        [expr {$cap * 1e15}] $worst [expr {$sum / [llength $sinks]}]]]
    incr leaves
}
if {$leaves == 0} {
    error "no clock leaf net found"
}

set out [open $::env(CENSUS_OUT) w]
puts $out "# leaf census: $::env(CENSUS_DB), func, $::env(CENSUS_CORNER), $source"
puts $out [format "# %-38s %-28s %-22s %4s %7s %7s %7s %6s %6s" net driver master regs hpwl_um \
               route_um cap_fF worst mean]
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [lindex $row 1]
}
close $out
puts "leaf census: $leaves leaf nets written to $::env(CENSUS_OUT)"
