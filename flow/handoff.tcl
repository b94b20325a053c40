# ------------------------------------------------------------------------------
# handoff.tcl  Hand-off views of the final database
# ------------------------------------------------------------------------------

source flow/settings.tcl

# One session for the physical views and parasitics, one for each mode's SDC
# and one for each corner's timing model, so that no two corners or modes
# share a session.
set step    $::env(HANDOFF_STEP)
set results $::env(HANDOFF_RESULTS)
set out     $::env(HANDOFF_DIR)
set stamp   "run $::env(HANDOFF_RUN), commit $::env(HANDOFF_COMMIT) ($::env(HANDOFF_TREE))"
set raw     $out/raw
file mkdir $raw

if {$step ni {views sdc liberty}} {
    error "HANDOFF_STEP is $step, not one of views, sdc, liberty"
}
if {![file readable $results/6_final.odb]} {
    error "cannot read $results/6_final.odb"
}

# A view with its header in the format's own comment syntax
proc write_view {source target prefix lines} {
    if {![file exists $source] || [file size $source] == 0} {
        error "$source was not written"
    }
    set output [open $target w]
    foreach line $lines {
        puts $output [string trimright [expr {$prefix eq "" ? $line : "$prefix $line"}]]
    }
    set input [open $source]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    fcopy $input $output
    close $input
    close $output
    puts "wrote $target"
}

proc block_comment {source target lines} {
    set text [list "/*"]
    foreach line $lines {
        lappend text " * $line"
    }
    lappend text " */"
    write_view $source $target "" $text
}

read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The notch is the M1 routing obstruction in the die's lower-right corner.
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

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ==============================================================================
# Physical views, netlists and parasitics
# ==============================================================================

if {$step eq "views"} {

    set handle [open $raw/notch.txt w]
    puts $handle "[um $notch_x0] [um $notch_y0] [um $notch_x1] [um $notch_y1]"
    close $handle

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------

    set pins [open $out/bmrx_pins.csv w]
    puts $pins "port,direction,use,layer,side,x_um,y_um"
    set misplaced {}
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    set side over
                } elseif {[$box xMin] == [$die xMin]} {
                    set side left
                } elseif {[$box yMax] == [$die yMax]} {
                    set side top
                } elseif {[$box xMax] == [$die xMax]} {
                    set side right
                } elseif {[$box yMin] == [$die yMin]} {
                    set side bottom
                } elseif {[$box xMax] == $notch_x0 && [$box yMax] <= $notch_y1} {
                    set side notch_vertical
                } elseif {[$box yMin] == $notch_y1 && [$box xMin] >= $notch_x0} {
                    set side notch_horizontal
                } else {
                    set side none
                    lappend misplaced [$bterm getName]
                }
                puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] \
                    [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $side [um $x] [um $y]] ,]
            }
        }
    }
    close $pins
    if {[llength $misplaced]} {
        error "pins off the outline: [lrange $misplaced 0 9]"
    }

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------

    # The abstract writer obstructs each occupied layer over the whole bounding
    # box, the notch included, and the kit's technology has no overlap layer to
    # describe an L. Each routing layer below the supply pins' is therefore
    # obstructed over the two arms only, and the notch is left empty on every
    # layer for the quad PHY's macro. M9 carries only the supply pins.
    write_abstract_lef -bloat_occupied_layers $raw/bmrx.lef

    set arms [list \
        [list [um [$die xMin]] [um [$die yMin]] [um $notch_x0] [um [$die yMax]]] \
        [list [um $notch_x0] [um $notch_y1] [um [$die xMax]] [um [$die yMax]]]]
    set obstruct {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 9} {
            lappend obstruct [$layer getName]
        }
    }

    set input [open $raw/bmrx.lef]
    set lef   [read $input]
    close $input
    set begin [string first "\n  OBS\n" $lef]
    set end   [string first "\n  END\nEND bmrx" $lef]
    if {$begin < 0 || $end < 0} {
        error "no obstruction section in the written abstract"
    }
    set section "\n  OBS\n"
    foreach name $obstruct {
        append section "    LAYER $name ;\n"
        foreach arm $arms {
            append section "      RECT [join $arm { }] ;\n"
        }
    }
    set lef "[string range $lef 0 [expr {$begin - 1}]]$section[string range $lef [expr {$end + 1}] end]"
    set output [open $raw/bmrx_l.lef w]
    puts -nonewline $output $lef
    close $output

    write_view $raw/bmrx_l.lef $out/bmrx.lef # [list \
        "bmrx abstract, $stamp" \
        "Written by write_abstract_lef from 6_final.odb, obstructions redrawn over the L." \
        "SIZE is the bounding box. The notch, x >= [um $notch_x0] and y <= [um $notch_y1] um," \
        "holds no pin and no obstruction on any layer and belongs to the quad PHY macro."]

    # --------------------------------------------------------------------------
    # Netlists
    # --------------------------------------------------------------------------

    # Fill, decap and tap cells carry no logic. Their masters are found by type.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    set physical_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            incr physical_count
        }
    }
    puts "instances [llength [$block getInsts]], physical only $physical_count"

    write_verilog $raw/bmrx.v
    write_verilog -remove_cells $physical $raw/bmrx_logic.v
    write_view $raw/bmrx.v $out/bmrx.v // [list \
        "bmrx final netlist with fill, decap and tap cells, $stamp" \
        "Written by write_verilog from 6_final.odb."]
    write_view $raw/bmrx_logic.v $out/bmrx_logic.v // [list \
        "bmrx final netlist without fill, decap and tap cells, $stamp" \
        "Written by write_verilog from 6_final.odb; $physical_count physical-only instances removed."]

    # --------------------------------------------------------------------------
    # Parasitics
    # --------------------------------------------------------------------------

    # The kit has a single extraction rules file, so one extraction serves
    # the three corners.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $raw/bmrx.spef
    foreach corner {SS TT FF} {
        write_view $raw/bmrx.spef $out/bmrx_[string tolower $corner].spef // [list \
            "bmrx parasitics for the $corner corner, $stamp" \
            "Extracted from 6_final.odb with the platform's rcx_patterns.rules. The kit has one" \
            "rules file at one process point, so the SS, TT and FF files hold the same" \
            "extraction and the corners differ only in their cell libraries."]
    }
    exit
}

# ==============================================================================
# Constraints of one mode
# ==============================================================================

source $platform_dir/liberty_suppressions.tcl

if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_timing_views ss
    read_spef $out/bmrx_ss.spef
    set ::clock_tree_built 1
    read_sdc constraints/bmrx_$mode.sdc

    # The port budgets are written out against the reference register that
    # the mode file chose at SS, so the file sources nothing.
    write_sdc -no_timestamp -digits 4 $raw/bmrx_$mode.sdc
    source flow/handoff_figures.tcl
    set figures [open $raw/bmrx_${mode}_figures.txt w]
    puts $figures [timing_figures]
    close $figures

    write_view $raw/bmrx_$mode.sdc $out/bmrx_$mode.sdc # [list \
        "bmrx $mode mode constraints, $stamp" \
        "Written by write_sdc after reading constraints/bmrx_$mode.sdc on 6_final.odb" \
        "with SS parasitics. Times in ps, capacitances in fF."]
    exit
}

# ==============================================================================
# Timing models of one corner
# ==============================================================================

# The models are written from the func constraints without the ports'
# driving cells, which belong to the top: write_timing_model would count the
# clock ports' driving cell into every arc.
set corner $::env(HANDOFF_CORNER)
set python $::env(HANDOFF_PYTHON)
set input  [open $out/bmrx_func.sdc]
set output [open $raw/bmrx_func_model.sdc w]
set dropped 0
foreach line [split [read $input] \n] {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped == 0} {
    error "no set_driving_cell in $out/bmrx_func.sdc"
}

read_timing_views $corner
read_spef $out/bmrx_$corner.spef
read_sdc $raw/bmrx_func_model.sdc
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the SDC's derates aside, so the delays go out as an
# SDF, derated by scripts/derate_sdf.py, and come back as annotations, which
# the model keeps. The model's output tables add the Liberty's change of the
# output driver's delay with the load to the delay at the session's load, so
# the delays are written without the output ports' loads, and once more
# with them for the wires to those ports, whose change with the load the
# tables miss. The model is then written without the loads, which would
# otherwise count twice: in the annotated arrival and in the tables. The
# script needs each instance's database name, since the SDF writer's
# escapes do not read back.
#
# The annotation is checked on the worst setup and hold slack at the
# registers' data pins, with the derates and without the loads against the
# annotated delays; paths to the outputs change with the loads' handling.
proc slacks {} {
    set worst {}
    foreach delay {max min} {
        set ends [find_timing_paths -to [all_registers -data_pins] -path_delay $delay \
                      -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            error "no $delay path to a register"
        }
        lappend worst [get_property [lindex $ends 0] slack]
    }
    return $worst
}
# write_sdf writes the delays last computed
sta::worst_slack -max
write_sdf -digits 6 -no_timestamp -no_version $raw/bmrx_${corner}_loaded.sdf
# The parasitics are reduced with the pin loads that they first meet, so
# they are read again once the loads are gone.
set_load -pin_load 0 [all_outputs]
read_spef $out/bmrx_$corner.spef
set derated [slacks]
write_sdf -digits 6 -no_timestamp -no_version $raw/bmrx_$corner.sdf
set names [open $raw/instances_$corner.txt w]
foreach inst [$block getInsts] {
    puts $names [$inst getName]
}
close $names
puts [exec $python scripts/derate_sdf.py --sdc $raw/bmrx_func_model.sdc \
          --names $raw/instances_$corner.txt --loaded $raw/bmrx_${corner}_loaded.sdf \
          --late $raw/bmrx_${corner}_late.sdf --early $raw/bmrx_${corner}_early.sdf \
          $raw/bmrx_$corner.sdf]

# The reader matches no Liberty arc to some conditional entries (STA-0191);
# the unconditional entry written before each covers those arcs, as the
# annotation report and the equal slacks below show.
suppress_message STA 191
read_sdf $raw/bmrx_${corner}_late.sdf
report_annotated_delay -cell -net
unset_timing_derate
set annotated [slacks]
foreach check {setup hold} before $derated after $annotated {
    puts [format "worst %s slack at the registers: %.3f ps with the derates, %.3f ps annotated" \
              $check $before $after]
    # Run 23's TT session read 0.015 ps more setup slack annotated on its
    # worst path (178.334 against 178.319 ps); a separate session that read
    # the same SDF after the same constraints, load removal and second
    # read_spef, but wrote no SDF first, timed that path at 178.319 ps
    # annotated. The cause was not found; 0.05 ps is allowed.
    if {abs($before - $after) > 0.05} {
        error "annotated $check slack differs from the derated one"
    }
}
write_timing_model -library_name bmrx_$corner -cell_name bmrx $raw/bmrx_$corner.lib

# The early model: every delay at its derated minimum for the clock-to-output
# arcs, the input pins' checks from the late model (scripts/early_model.py).
read_sdf $raw/bmrx_${corner}_early.sdf
write_timing_model -library_name bmrx_${corner}_early -cell_name bmrx $raw/bmrx_${corner}_all_early.lib
puts [exec $python scripts/early_model.py $raw/bmrx_$corner.lib $raw/bmrx_${corner}_all_early.lib \
          $raw/bmrx_${corner}_early.lib]

set common [list \
    "Written by write_timing_model from 6_final.odb with its extracted parasitics and" \
    "the func constraints without set_driving_cell, one corner in the session, from" \
    "delays annotated with the SDC's on-chip derates (scripts/derate_sdf.py), since" \
    "write_timing_model leaves set_timing_derate out. An output table's change with" \
    "the load comes from the driver's Liberty, not derated; the wire to the port is" \
    "annotated at the SDC's 5 fF." \
    "The SRAM macros have a typical view only, so every arc that passes them, and the" \
    "model as a whole, is an estimate."]
block_comment $raw/bmrx_$corner.lib $out/bmrx_$corner.lib [list \
    "bmrx timing model, func mode, [string toupper $corner] corner, late, $stamp" \
    "For late (setup) analysis; bmrx_${corner}_early.lib serves early (hold) analysis." \
    {*}$common]
block_comment $raw/bmrx_${corner}_early.lib $out/bmrx_${corner}_early.lib [list \
    "bmrx timing model, func mode, [string toupper $corner] corner, early, $stamp" \
    "For early (hold) analysis beside bmrx_$corner.lib: clock-to-output arcs at the" \
    "derated minimum delays, input checks as in bmrx_$corner.lib (scripts/early_model.py)." \
    {*}$common]
