# ------------------------------------------------------------------------------
# compare_model.tcl  A hand-off timing model against flat timing, port by port
# ------------------------------------------------------------------------------

# Two sessions, each with one corner loaded, run by scripts/compare_model.sh:
#
#   COMPARE_STEP=flat   the final database with its extracted parasitics and
#                       the hand-off func SDC without set_driving_cell, as the
#                       model was written from. Writes each port's worst setup
#                       and hold slack, and the clock arrival at each
#                       reference register that the port budgets count from.
#   COMPARE_STEP=model  the corner's late and early timing models alone (read
#                       for late and early paths), in a wrapper with the
#                       block's ports, under the same SDC with each
#                       -reference_pin budget turned into a plain delay plus
#                       that register's arrival from the flat session, and
#                       internal objects left out. The models carry the
#                       SDC's derates, so COMPARE_DERATE=none drops them;
#                       COMPARE_DERATE=exempt keeps the SDC's global derates
#                       and sets the models' cell to 1.0, as the SoC is told
#                       to (doc/integration.rst, section 7); COMPARE_DERATE=top
#                       keeps the global derates alone, as a top that derates
#                       the models again would. The clocks
#                       stay propagated, as at the SoC's top after its tree
#                       (with ideal clocks OpenSTA adds the model's clock
#                       tree path arcs as a macro clock tree delay on top of
#                       arcs that already hold the insertion). Writes the
#                       same table.
#
# Inputs from the environment: COMPARE_STEP, COMPARE_CORNER (ss, tt or ff),
# COMPARE_DERATE (none, exempt or top, model step only),
# COMPARE_VIEWS (the hand-off folder), COMPARE_RESULTS (the flow's results)
# and COMPARE_WORK (a scratch folder for the derived files and tables).

source flow/settings.tcl
source scripts/timing_session.tcl

foreach name {COMPARE_STEP COMPARE_CORNER COMPARE_VIEWS COMPARE_RESULTS COMPARE_WORK} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set step    $::env(COMPARE_STEP)
set corner  $::env(COMPARE_CORNER)
set views   $::env(COMPARE_VIEWS)
set results $::env(COMPARE_RESULTS)
set work    $::env(COMPARE_WORK)
if {$step ni {flat model}} {
    error "COMPARE_STEP is $step, not flat or model"
}
foreach file [list $views/bmrx_func.sdc $views/bmrx_$corner.lib $views/bmrx_${corner}_early.lib \
                  $views/bmrx_logic.v \
                  $results/6_final.odb $results/6_final.spef] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
file mkdir $work

# The SDC's commands, one a line, with backslash continuations joined.
proc sdc_commands {path} {
    set input [open $path]
    set text [read $input]
    close $input
    set commands {}
    foreach line [split [regsub -all {\\\n\s*} $text " "] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend commands $line
        }
    }
    return $commands
}

proc write_lines {path lines} {
    set output [open $path w]
    foreach line $lines {
        puts $output $line
    }
    close $output
}

# Worst slack of the paths from or to a port, or "none" where no path is
# constrained.
proc worst_slack {direction port delay} {
    set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

# Every port that a budget names, with its direction.
proc budget_ports {commands} {
    set ports [dict create]
    foreach command $commands {
        if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $command -> kind port]} {
            dict set ports $port $kind
        }
    }
    if {[dict size $ports] == 0} {
        error "no set_input_delay or set_output_delay in the SDC"
    }
    return $ports
}

proc write_slacks {path ports} {
    set lines {}
    dict for {port kind} $ports {
        set direction [expr {$kind eq "input" ? "-from" : "-to"}]
        lappend lines [join [list $port $kind [worst_slack $direction $port max] \
                                 [worst_slack $direction $port min]] \t]
    }
    write_lines $path $lines
    puts "wrote $path: [llength $lines] ports"
}

source $platform_dir/liberty_suppressions.tcl
set commands [sdc_commands $views/bmrx_func.sdc]
set flat_sdc {}
set dropped 0
foreach command $commands {
    if {[string match set_driving_cell* $command]} {
        incr dropped
        continue
    }
    lappend flat_sdc $command
}
if {$dropped == 0} {
    error "no set_driving_cell in $views/bmrx_func.sdc"
}
set ports [budget_ports $flat_sdc]

# ==============================================================================
# Flat timing of the final database
# ==============================================================================

if {$step eq "flat"} {
    write_lines $work/flat.sdc $flat_sdc
    read_db $results/6_final.odb
    read_timing_views $corner
    read_spef $results/6_final.spef
    set ::clock_tree_built 1
    read_sdc $work/flat.sdc
    set_clock_latency -source 0 [all_clocks]

    # Reference registers and their arrivals
    set references [dict create]
    foreach command $flat_sdc {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                 $command -> clock pin]} {
            dict set references $pin $clock
        }
    }
    set lines {}
    dict for {pin clock} $references {
        lassign [rise_arrival [get_pins $pin] $clock] early late
        lappend lines [join [list $pin $clock $early $late] \t]
    }
    write_lines $work/references_$corner.tsv $lines
    puts "wrote $work/references_$corner.tsv: [llength $lines] reference registers"
    write_slacks $work/flat_$corner.tsv $ports
    exit
}

# ==============================================================================
# The timing model in a wrapper
# ==============================================================================

set arrival [dict create]
set input [open $work/references_$corner.tsv]
foreach line [split [string trim [read $input]] \n] {
    lassign [split $line \t] pin clock early late
    dict set arrival $pin [list $early $late]
}
close $input
if {[dict size $arrival] == 0} {
    error "no reference arrivals in $work/references_$corner.tsv"
}

# The wrapper has the block's ports, each joined to the model's pin of the
# same name.
set input [open $views/bmrx_logic.v]
set declarations {}
set names {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> kind range name]} {
        lappend declarations [string trim $line]
        lappend names $name
    } elseif {[llength $names] > 0 && ![regexp {^\s*(input|output|wire)\s} $line]} {
        break
    }
}
close $input
if {[llength $names] == 0} {
    error "no port declarations in $views/bmrx_logic.v"
}
set connections {}
foreach name $names {
    lappend connections ".$name\($name\)"
}
write_lines $work/wrapper.v [list \
    "module bmrx_wrapper ([join $names {, }]);" \
    {*}[lmap declaration $declarations {string cat "  " $declaration}] \
    "  bmrx u_bmrx ([join $connections {, }]);" \
    "endmodule"]

if {![info exists ::env(COMPARE_DERATE)] || $::env(COMPARE_DERATE) ni {none exempt top}} {
    error "COMPARE_DERATE must be none, exempt or top"
}
set derate $::env(COMPARE_DERATE)
set model_sdc {}
set turned 0
set derates 0
foreach command $flat_sdc {
    if {[string match set_timing_derate* $command]} {
        if {$derate in {exempt top} && ![string match "*get_lib_cells*" $command]} {
            lappend model_sdc $command
            incr derates
        }
        continue
    }
    if {[regexp {^(current_design|set_disable_timing)} $command]
        || [regexp {get_pins|get_cells|get_nets|get_lib_cells} $command] && ![string match "*-reference_pin*" $command]} {
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
             $command -> verb value middle pin rest]} {
        if {![dict exists $arrival $pin]} {
            error "no arrival for reference register $pin"
        }
        # An input's data leaves at the budget after the reference register's
        # clock; an output's data is captured the budget before it. Hold
        # (-min) counts from the early arrival, setup (-max) from the late.
        lassign [dict get $arrival $pin] early late
        set shift [expr {[string match "*-min*" $middle] ? $early : $late}]
        set sign  [expr {$verb eq "set_input_delay" ? 1 : -1}]
        set command "$verb [format %.4f [expr {$value + $sign * $shift}]] $middle $rest"
        incr turned
    }
    lappend model_sdc $command
}
if {$turned == 0} {
    error "no -reference_pin budget in the SDC"
}
if {$derate in {exempt top} && $derates == 0} {
    error "no global set_timing_derate in the SDC to apply at the top"
}
if {$derate eq "exempt"} {
    foreach library [list bmrx_$corner bmrx_${corner}_early] {
        foreach side {early late} {
            lappend model_sdc "set_timing_derate -cell_delay -$side 1.0 \[get_lib_cells $library/bmrx\]"
        }
    }
}
write_lines $work/model.sdc [linsert $model_sdc 0 "current_design bmrx_wrapper"]

# OpenROAD links a netlist only against a technology: the kit's, and the
# block's own abstract for the model's cell.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/bmrx.lef
read_liberty -max $views/bmrx_$corner.lib
read_liberty -min $views/bmrx_${corner}_early.lib
read_verilog $work/wrapper.v
link_design bmrx_wrapper
read_sdc $work/model.sdc
write_slacks $work/model_${corner}_$derate.tsv $ports
