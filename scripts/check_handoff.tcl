# ------------------------------------------------------------------------------
# check_handoff.tcl  Hand-off SDC, abstract and timing models read back
# ------------------------------------------------------------------------------

source flow/settings.tcl

set step    $::env(CHECK_STEP)
set results $::env(HANDOFF_RESULTS)
set out     $::env(HANDOFF_DIR)

if {$step ni {sdc views}} {
    error "CHECK_STEP is $step, not one of sdc, views"
}
read_db $results/6_final.odb
set block [ord::get_db_block]

# ==============================================================================
# SDC
# ==============================================================================

# The written file is read alone in a fresh session, and its slacks and
# unconstrained endpoints must equal those that the mode file gave in the
# writing session.
if {$step eq "sdc"} {
    set mode $::env(CHECK_MODE)
    set sdc  $out/bmrx_$mode.sdc

    set handle [open $sdc]
    set text   [read $handle]
    close $handle
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        # Object names in braces may hold slashes and dollar signs.
        set words [regsub -all {\{[^{}]*\}} $line {}]
        if {[regexp {^\s*(source|read_sdc|include)\M} $words] ||
            [regexp {(^|[\s"])(/|~/|\./|\.\./)} $words] ||
            [regexp {\$} $words]} {
            error "$sdc:$line_number does not stand alone: [string range $line 0 119]"
        }
    }

    source $platform_dir/liberty_suppressions.tcl
    read_timing_views ss
    read_spef $out/bmrx_ss.spef
    read_sdc $sdc
    source flow/handoff_figures.tcl

    set handle [open $out/raw/bmrx_${mode}_figures.txt]
    set expected [read $handle]
    close $handle
    set found [timing_figures]
    puts "read back $sdc:\n$found"
    if {[string trim $found] ne [string trim $expected]} {
        error "bmrx_$mode.sdc read back differs from constraints/bmrx_$mode.sdc:\n$expected\nagainst\n$found"
    }
    puts "PASS bmrx_$mode.sdc reads back to the same timing"
    exit
}

# ==============================================================================
# Abstract
# ==============================================================================

# The notch, taken from the database's obstructions, must hold no pin and no
# obstruction of the abstract on any layer, every signal pin must sit on the
# L's outline, and M1 to M7 must be obstructed over both arms.
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" &&
        [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$notch eq ""} {
    error "no M1 obstruction in the die's lower-right corner"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

read_lef -library $out/bmrx.lef
set master ""
foreach library [[ord::get_db] getLibs] {
    if {[$library getName] eq "bmrx"} {
        set master [$library findMaster bmrx]
    }
}
if {$master eq "" || $master eq "NULL"} {
    error "no macro bmrx in $out/bmrx.lef"
}

set failures {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures "SIZE [$master getWidth] x [$master getHeight] differs from the die"
}

proc in_notch {box} {
    global notch_x0 notch_y0 notch_x1 notch_y1
    return [expr {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 &&
                  [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1}]
}

set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[in_notch $box]} {
        lappend failures "obstruction on $layer in the notch"
    }
    dict incr covered $layer [expr {[$box getDX] * [$box getDY]}]
}
set arms_area [expr {[$die dx] * [$die dy] - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer] || [dict get $covered $layer] != $arms_area} {
        lappend failures "$layer not obstructed over exactly the two arms"
    }
}

set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[in_notch $box]} {
                lappend failures "pin [$mterm getName] in the notch"
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict incr supplies "[$mterm getName] [[$box getTechLayer] getName]"
                continue
            }
            if {[$box xMin] == 0} {
                set side left
            } elseif {[$box yMax] == [$die yMax]} {
                set side top
            } elseif {[$box xMax] == $notch_x0 && [$box yMax] <= $notch_y1} {
                set side notch_vertical
            } elseif {[$box yMin] == $notch_y1 && [$box xMin] >= $notch_x0} {
                set side notch_horizontal
            } else {
                set side off
                lappend failures "pin [$mterm getName] off the outline"
            }
            dict incr sides "$side [[$box getTechLayer] getName]"
        }
    }
}
foreach supply {VDD VSS} {
    if {[llength [dict filter $supplies key "$supply *"]] == 0} {
        lappend failures "no $supply pin"
    }
}

dict for {key count} $sides {
    puts [format "pins  %-20s %4d" $key $count]
}
dict for {key count} $supplies {
    puts [format "supply shapes  %-12s %4d" $key $count]
}
# ==============================================================================
# Timing models
# ==============================================================================

# Each corner's late and early model must read, hold one cell with every
# signal port of the database, and carry arcs against each functional clock.
set port_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set port_names [$bterm getName] 1
    }
}
set ports [dict size $port_names]
foreach library {ss ss_early tt tt_early ff ff_early} {
    set model $out/bmrx_$library.lib
    read_liberty $model
    set cell [get_lib_cells bmrx_$library/bmrx]
    # Bus pins come with their bits, and only the bits are counted.
    set pins 0
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[dict exists $port_names [get_name $pin]]} {
            incr pins
        }
    }
    if {$pins != $ports} {
        lappend failures "bmrx_$library.lib has $pins pins, the database $ports ports"
    }
    set handle [open $model]
    set text [read $handle]
    close $handle
    foreach clock {clk_core clk_rx clk_fab} {
        set arcs [regexp -all "related_pin\\s*:\\s*\"?$clock\\M" $text]
        puts [format "model %-8s %-9s %5d arcs" $library $clock $arcs]
        if {$arcs == 0} {
            lappend failures "bmrx_$library.lib has no arc against $clock"
        }
    }
}

if {[llength $failures]} {
    puts "FAIL [llength $failures] problems in the abstract and timing models"
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    error "view check failed"
}
puts "PASS abstract: notch empty on every layer, pins on the outline, M1 to M7 obstructed over the arms"
puts "PASS timing models, late and early: $ports pins each, arcs against clk_core, clk_rx and clk_fab"
