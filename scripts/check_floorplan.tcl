# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/settings.tcl

set failures {}

proc result {name value verdict} {
    global failures
    puts [format "%-44s %-24s %s" $name $value $verdict]
    if {$verdict ni {ok info}} {
        lappend failures $name
    }
}

proc judge {condition} {
    expr {[uplevel 1 [list expr $condition]] ? "ok" : "FAIL"}
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "ERROR: set CHECK_DB to a placed database"
    exit 1
}
if {[catch {

read_db $::env(CHECK_DB)
source $platform_dir/liberty_suppressions.tcl
read_timing_views
read_sdc constraints/bmrx_func.sdc

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    global dbu
    expr {$value / $dbu}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
set rectangle  [[$block getDieAreaPolygon] isRect]
result "die bounding box um" [format "%.2f x %.2f" $die_width $die_height] [judge {$die_width > 0}]
result "die outline" [expr {$rectangle ? "rectangle" : "rectilinear"}] [judge {!$rectangle}]

# The notch is the lower-right quarter of the bounding box. Its core edge lies
# one margin inside the die edge.
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set margin  [microns [$core xMin]]
set rows_in_notch 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMax]] > $notch_x - $margin + 0.001 && [microns [$box yMin]] < $notch_y + $margin - 0.001} {
        incr rows_in_notch
    }
}
result "rows in the notch" $rows_in_notch [judge {$rows_in_notch == 0}]
set core_l_area [expr {[microns [$core dx]] * [microns [$core dy]] \
    - ([microns [$core xMax]] - ($notch_x - $margin)) * ($notch_y + $margin - [microns [$core yMin]])}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]
result "L core area um2" [format %.1f $core_l_area] [judge {$core_l_area > 0}]
result "cell and tap area um2" [format %.1f $cell_area] [judge {$cell_area > 0}]
result "macro area um2" [format %.1f $macro_area] [judge {[llength $macros] == 9}]
# The 52% target holds at the start of placement. On a routed database the
# figure, fill and decap left out, is reported as it stands.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage eq "placed"} {
    result "utilization of L core %" [format %.1f $utilization] [judge {abs($utilization - 52.0) <= 2.0}]
} elseif {$stage eq "final"} {
    result "utilization of L core %" [format %.1f $utilization] info
} else {
    result "check stage" $stage FAIL
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Orientation R0 or MY, fixed, and a channel of 10 um free of other macros in
# front of the M4 pins on the left (R0) or right (MY) edge.
set halo 2.0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    result "macro $name orientation" $orientation [judge {$orientation in {R0 MY}}]
    result "macro $name status" $status [judge {$status in {FIRM LOCKED COVER}}]
    if {$orientation eq "R0"} {
        set front_left  [expr {[microns [$box xMin]] - 10.0}]
        set front_right [microns [$box xMin]]
    } else {
        set front_left  [microns [$box xMax]]
        set front_right [expr {[microns [$box xMax]] + 10.0}]
    }
    set blocked 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst
            && [microns [$other_box xMax]] > $front_left && [microns [$other_box xMin]] < $front_right
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            set blocked 1
        }
    }
    set inside [expr {$front_left >= [microns [$core xMin]] - 0.001 && $front_right <= [microns [$core xMax]] + 0.001}]
    result "macro $name pin channel 10 um" [expr {$blocked || !$inside ? "blocked" : "free"}] [judge {!$blocked && $inside}]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set in_halo 0
set in_notch 0
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {$x1 > $notch_x - $margin + 0.001 && $y0 < $notch_y + $margin - 0.001} {
        incr in_notch
    }
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {$x1 > [microns [$mbox xMin]] - $halo + 0.001 && $x0 < [microns [$mbox xMax]] + $halo - 0.001
            && $y1 > [microns [$mbox yMin]] - $halo + 0.001 && $y0 < [microns [$mbox yMax]] + $halo - 0.001} {
            incr in_halo
        }
    }
}
result "unplaced cells" $unplaced [judge {$unplaced == 0}]
result "cells in the notch" $in_notch [judge {$in_notch == 0}]
result "cells inside a 2 um macro halo" $in_halo [judge {$in_halo == 0}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each port: left, top, notch_left (the notch's vertical edge) or
# notch_top (its horizontal edge).
proc edge_of {bterm} {
    global notch_x notch_y die_width die_height
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set near 0.2
    if {abs($x) < $near} { return left }
    if {abs($y - $die_height) < $near} { return top }
    if {abs($x - $notch_x) < $near && $y <= $notch_y + $near} { return notch_left }
    if {abs($y - $notch_y) < $near && $x >= $notch_x - $near} { return notch_top }
    return other
}

set pin_rules {
    lane0_*    notch_left
    lane1_*    notch_left
    lane2_*    notch_top
    lane3_*    notch_top
    clk_rx     {notch_left notch_top}
    rst_rx_n   {notch_left notch_top}
    bwmap_*    top
    mac_*      top
    clk_core   top
    rst_core_n top
    ahb_*      left
    test_*     left
    scan_*     left
    clk_fab    left
    rst_fab_n  left
}
set layers_ok 1
foreach {pattern sides} $pin_rules {
    set total 0
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr total
        if {[edge_of $bterm] ni $sides} {
            incr wrong
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    set layers_ok 0
                }
            }
        }
    }
    result "pins $pattern on $sides" "$total ports, $wrong off" [judge {$total > 0 && $wrong == 0}]
}

# The receive clock and reset enter within 5 um of the notch's inner corner.
foreach name {clk_rx rst_rx_n} {
    set box [[$block findBTerm $name] getBBox]
    set distance [expr {hypot([microns [$box xMin]] - $notch_x, [microns [$box yMin]] - $notch_y)}]
    result "pin $name from notch corner um" [format %.2f $distance] [judge {$distance <= 5.0}]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_signal [lindex [split $signal_layers -] end]
set top_level  [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
result "flow signal layers" $signal_layers [judge {$top_level <= 7}]
set max_layer [[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]]
result "database max routing layer" [$max_layer getName] [judge {[$block getMaxRoutingLayer] <= 7}]
result "pins at or below M7" [expr {$layers_ok ? "yes" : "no"}] [judge {$layers_ok}]

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

# Taps, fill and decap have no function and are left out of the share.
set counted 0
set slvt    0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / max($counted, 1)}]
result "SLVT share of cells %" [format "%.1f of %d" $slvt_share $counted] [judge {$counted > 0 && $slvt_share <= 35.0}]

# ------------------------------------------------------------------------------
# Scan flops and storage
# ------------------------------------------------------------------------------

array set domain [register_clocks]

# Every flop that is no scan flop is either a register-file row or one of the
# few flops with an asynchronous input or in the clock controllers.
set scan_flops 0
set other_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        continue
    }
    set name  [$inst getName]
    set group [storage_group $name]
    set scan  [string match SDF* $master]
    if {$group ne ""} {
        incr storage_flops($group)
        if {$scan} {
            incr storage_scan($group)
        }
    } elseif {$scan} {
        incr scan_flops
    } else {
        regexp {^([^/]+)} $name -> unit
        incr unscanned($unit)
        incr other_flops
    }
}
puts "Non-scan storage flops by register file"
set storage_total 0
foreach group [lsort -dictionary [array names storage_flops]] {
    set swapped [expr {[info exists storage_scan($group)] ? $storage_scan($group) : 0}]
    result "  [string map {\\ {}} $group]" "$storage_flops($group) flops, $swapped scan" [judge {$swapped == 0}]
    incr storage_total $storage_flops($group)
}
result "non-scan storage flops" $storage_total [judge {$storage_total > 0}]
puts "Other non-scan flops by unit"
foreach unit [lsort -dictionary [array names unscanned]] {
    puts [format "  %-42s %d" $unit $unscanned($unit)]
}
result "scan flops outside register files" $scan_flops [judge {$scan_flops > 0}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follow each chain from scan_in through SI and QN to scan_out, and hold it to
# the domain that chain_plan and the port constraints give it.
set planned {}
foreach {clock count} $chain_plan {
    lappend planned {*}[lrepeat $count $clock]
}
result "chain plan" [join $chain_plan " "] [judge {[llength $planned] == 16}]

set chains  0
# Repair puts buffers between a flop and the next one's SI: hold buffers,
# and on a routed database the slew and timing repairs' buffers too. The
# chain is followed through any buffers, breadth first, to the first net
# that feeds an SI pin, an output port or a scan output buffer.
proc chain_stop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI"
            || [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

proc has_port {name net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    return 0
}

# The first net, from start and breadth first through buffers, for which the
# command prefix stop holds, or nothing within 20 buffer levels.
proc buffer_search {start stop} {
    set pending [list $start]
    for {set step 0} {$step < 20 && [llength $pending] > 0} {incr step} {
        set next_level {}
        foreach net $pending {
            if {[{*}$stop $net]} {
                return $net
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next_level [$out getNet]
                        }
                    }
                }
            }
        }
        set pending $next_level
    }
    return ""
}

proc through_buffers {start} {
    set net [buffer_search $start chain_stop]
    expr {$net eq "" ? $start : $net}
}

# The chain's last flop reaches its scan_out port through the port buffer
# and any repair buffers after it.
proc reaches_port {start name} {
    expr {[buffer_search $start [list has_port $name]] ne ""}
}

set longest 0
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result "chain $chain" missing FAIL
        continue
    }
    set net     [$bterm getNet]
    set length  0
    set clocks  {}
    set ended   0
    while {$length <= 2000} {
        set next ""
        set net [through_buffers $net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            set ended [reaches_port $net "scan_out\[$chain\]"]
            break
        }
        incr length
        set name [$next getName]
        set reached [expr {[info exists domain($name)] && [llength $domain($name)] > 0 ? $domain($name) : "unclocked"}]
        foreach clock $reached {
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
        }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    incr chains $ended
    incr stitched $length
    set longest [expr {max($longest, $length)}]
    set expected [lindex $planned $chain]
    result "chain $chain length, domain" "$length [join $clocks ,]" \
        [judge {$ended && $length > 0 && $length <= 900 && $clocks eq [list $expected]}]
}
result "scan chains" $chains [judge {$chains == 16}]
result "longest chain" $longest [judge {$longest <= 900}]
result "scan flops on chains" "$stitched of $scan_flops" [judge {$stitched == $scan_flops}]

} message]} {
    puts "ERROR: $message"
    exit 2
}

if {[llength $failures] > 0} {
    puts "FAIL: [llength $failures] floorplan or scan figures miss their targets"
    exit 1
}
puts "PASS: floorplan and scan targets held"
