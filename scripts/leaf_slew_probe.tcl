# ------------------------------------------------------------------------------
# leaf_slew_probe.tcl  Clock pin slew of one leaf with its driver resized
# ------------------------------------------------------------------------------

# A probe, not a repair: it reads the final database in func mode at TT with
# its extracted parasitics, reports the worst and the mean slew at the
# register clock pins of one leaf net, then swaps the leaf buffer for each
# master of PROBE_MASTERS in turn and reports again. The wire and its
# parasitics stay as routed, so only the driver's strength and its input pin
# load change. Nothing is written back.
#
# Environment: PROBE_DB, PROBE_SPEF, PROBE_LEAF (the leaf buffer's instance),
# PROBE_MASTERS (space-separated masters to try).

source flow/settings.tcl
source scripts/timing_session.tcl

foreach name {PROBE_DB PROBE_SPEF PROBE_LEAF PROBE_MASTERS} {
    if {![info exists ::env($name)]} {
        error "missing environment variable $name"
    }
}
open_timing_session $::env(PROBE_DB) func tt $::env(PROBE_SPEF)

set leaf [get_cells $::env(PROBE_LEAF)]
if {[llength $leaf] != 1} {
    error "no single instance $::env(PROBE_LEAF)"
}
set out_pin [get_pins -of_objects $leaf -filter "direction == output"]
set net [get_nets -of_objects $out_pin]
set sinks {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    error "leaf net [get_full_name $net] drives no register clock pin"
}

proc report_leaf {label} {
    global sinks
    set worst 0.0
    set sum 0.0
    set over 0
    foreach pin $sinks {
        set value [get_property $pin slew_max_rise]
        if {![string is double -strict $value]} {
            error "no slew at [get_full_name $pin]: '$value'"
        }
        # get_property gives the command time unit, the Liberty's ps.
        set slew $value
        set worst [expr {max($worst, $slew)}]
        set sum [expr {$sum + $slew}]
        if {$slew > 55.0} {
            incr over
        }
    }
    puts [format "PROBE %-24s pins %3d  worst %6.1f ps  mean %6.1f ps  over 55 ps %3d" \
              $label [llength $sinks] $worst [expr {$sum / [llength $sinks]}] $over]
}

set original [get_property $leaf ref_name]
report_leaf $original
foreach master $::env(PROBE_MASTERS) {
    replace_cell $leaf $master
    report_leaf $master
}
replace_cell $leaf $original
report_leaf "$original again"
