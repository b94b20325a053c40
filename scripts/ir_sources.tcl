# ------------------------------------------------------------------------------
# ir_sources.tcl  Bump feed points for the static IR analysis
# ------------------------------------------------------------------------------

# The SoC's bumps over the block stand on a 50 um grid for each rail, VDD at
# (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 25 + 50j) um, half a pitch
# to the right.
# A bump's pad is taken as 16 um square. It feeds every M9 strap of its rail
# that runs under the pad, at points 2 um apart along the strap within the
# pad, as long as the bump lies over the L-shaped core. The points are
# written between the markers of the sign-off configuration.

set database $::env(IR_DB)
set config   signoff/bmrx.toml
set pitch    50.0
set pad      16.0

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc straps {net_name} {
    global block dbu
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $found] == 0} {
        error "$net_name has no M9 straps"
    }
    return $found
}

set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set lines {}
foreach {net offset_x} {VDD 25.0 VSS 50.0} {
    set rails [straps $net]
    set points {}
    set bumps 0
    for {set y 25.0} {$y < $height} {set y [expr {$y + $pitch}]} {
        for {set x $offset_x} {$x < $width} {set x [expr {$x + $pitch}]} {
            set fed 0
            foreach rail $rails {
                lassign $rail x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2.0}]
                if {abs($centre - $x) > $pad / 2.0} {
                    continue
                }
                for {set py [expr {$y - $pad / 2.0 + 1.0}]} {$py < $y + $pad / 2.0} {set py [expr {$py + 2.0}]} {
                    if {$py >= $y0 + 1.0 && $py <= $y1 - 1.0} {
                        lappend points [format {["M9", %.3f, %.3f]} $centre $py]
                        set fed 1
                    }
                }
            }
            incr bumps $fed
        }
    }
    if {[llength $points] == 0} {
        error "no bump of $net lands on the grid"
    }
    puts "$net: $bumps bumps, [llength $points] feed points"
    lappend lines "sources.$net = \[[join $points {, }]\]"
}

set text [read [set channel [open $config]]]
close $channel
set begin "# Bump feed points, written by scripts/ir_sources.tcl\n"
set end   "# End of bump feed points\n"
set first [string first $begin $text]
set last  [string first $end $text]
if {$first < 0 || $last < $first} {
    error "markers for the feed points not found in $config"
}
set text [string replace $text $first [expr {$last + [string length $end] - 1}] \
    "$begin[join $lines \n]\n$end"]
set channel [open $config w]
puts -nonewline $channel $text
close $channel
