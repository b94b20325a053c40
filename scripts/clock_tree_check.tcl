# ------------------------------------------------------------------------------
# clock_tree_check.tcl  Skew and insertion delay of the controlled trees
# ------------------------------------------------------------------------------

# Reads one mode at one corner, since a session with both corners loaded mixes
# their latencies. Insertion delay is the latest arrival at a register clock
# pin, counted from the clock port through the controller. Skew is the spread
# of late arrivals over every register and SRAM clock pin of the clock, which
# is never less than the skew between any launch and capture pair. The
# derates' spread between early and late arrivals is left to timing.

source flow/settings.tcl
source scripts/timing_session.tcl

# CLOCK_SPEF names the extracted parasitics. Before routing, the value
# "placement" estimates them from the placement instead, for a look at the
# tree alone.
set database $::env(CLOCK_DB)
set spef     $::env(CLOCK_SPEF)
set mode     $::env(CLOCK_MODE)
set corner   $::env(CLOCK_CORNER)

set skew_limit      80.0
set insertion_limit 350.0

open_timing_session $database $mode $corner $spef

# ------------------------------------------------------------------------------
# Arrivals at the clock pins
# ------------------------------------------------------------------------------

foreach clock {clk_core clk_rx} {
    set arrivals($clock) {}
}
# The controllers' and the fabric mux's own flops sit at the clock root,
# ahead of the output mux, and time only paths inside the controller, so
# they are no sinks of the tree.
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
            if {![info exists arrivals($name)]} {
                continue
            }
            lassign [rise_arrival $pin $name] early arrival
            lappend arrivals($name) [list [get_full_name $pin] $early $arrival]
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set failed 0
foreach clock {clk_core clk_rx} {
    if {[llength $arrivals($clock)] == 0} {
        error "$clock reaches no register in $mode mode"
    }
    set late     [lsort -real -index 2 $arrivals($clock)]
    set count    [llength $late]
    set latest   [lindex $late end]
    set earliest [lindex $late 0]
    set insertion [lindex $latest 2]
    set skew [expr {$insertion - [lindex $earliest 2]}]
    set verdict PASS
    if {$skew > $skew_limit || $insertion > $insertion_limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "CLOCK %-8s mode %-7s corner %s  sinks %5d  insertion %6.1f ps  skew %6.1f ps  %s" \
        $clock $mode $corner [llength $arrivals($clock)] $insertion $skew $verdict]
    puts [format "      latest   %6.1f ps at %s" $insertion [lindex $latest 0]]
    puts [format "      earliest %6.1f ps at %s" [lindex $earliest 2] [lindex $earliest 0]]
    puts -nonewline "      late arrival percentiles"
    foreach percent {1 10 50 90 99} {
        set index [expr {min($count - 1, int($count * $percent / 100.0))}]
        puts -nonewline [format "  %d%%: %.1f" $percent [lindex $late $index 2]]
    }
    puts ""
    puts [format "      early arrival of the latest pin %.1f ps" [lindex $latest 1]]
}
if {$failed} {
    error "clock tree targets missed in $mode mode at $corner"
}
