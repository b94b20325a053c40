# ------------------------------------------------------------------------------
# hold_census.tcl  Hold buffers by endpoint class and slack
# ------------------------------------------------------------------------------

source flow/settings.tcl

set run      $::env(CENSUS_RUN)
set mode     $::env(CENSUS_MODE)
set database $::env(CENSUS_DATABASE)
set spef     $::env(CENSUS_SPEF)
set output   $::env(CENSUS_OUTPUT)

# Only the fast corner is loaded, since a second corner mixes the latencies
# that hold slack rests on.
read_db $database
source $platform_dir/liberty_suppressions.tcl
read_timing_views ff
set ::clock_tree_built 1
read_sdc constraints/bmrx_$mode.sdc
read_spef $spef
puts "run $run, $mode mode, FF, [file tail $database] with [file tail $spef]"
report_worst_slack -min

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

# Buffers, delay cells and inverters are walked through, the inverters
# because scan flops give QN alone. Clock tree buffers drive clock nets and
# never sit on a data path.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Load pins and output ports reached from a net through buffers.
proc net_endpoints {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend found [list pin [$iterm getName] $iterm]
            }
        }
    }
    return $found
}

# Driver of a net, found back through buffers: a port, a flop output, or a
# logic output.
proc net_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none -]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            set kind [expr {[[$inst getMaster] isSequential] ? "flop" : "logic"}]
            return [list $kind [$driver getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none -]
        }
    }
}

# Clocks whose data arrive at a pin, from its arrival report.
proc data_clocks {pin} {
    sta::redirect_string_begin
    set failed [catch {sta::report_arrival $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "no arrival report at [get_full_name $pin]: $message"
    }
    set clocks {}
    foreach {all clock} [regexp -all -inline {\((\S+) [\^v]\)} $text] {
        lappend clocks $clock
    }
    lsort -unique $clocks
}

# Clocks at the clock pins of the instance.
proc capture_clocks {inst} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_clock]} {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    lsort -unique $clocks
}

proc hold_slack {kind name} {
    if {$kind eq "port"} {
        set object [get_ports $name]
    } else {
        set object [sta::find_pin $name]
    }
    if {$object eq "" || $object eq "NULL"} {
        error "no timing object $name"
    }
    set slack [get_property $object slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return untimed
    }
    format %.2f $slack
}

# ------------------------------------------------------------------------------
# Buffers and their endpoints
# ------------------------------------------------------------------------------

# repair_timing names each hold buffer holdN, under the hierarchy of the
# net that it splits.
set buffers 0
set channel [open $output w]
puts $channel "# run $run mode $mode corner FF database [file tail $database] parasitics [file tail $spef]"
puts $channel "buffer\tmaster\tsource_kind\tsource\tclass\tendpoints\tendpoint\tendpoint_kind\tslack\tthrough"
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        continue
    }
    incr buffers
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        error "hold buffer [$inst getName] drives no net"
    }
    set endpoints [net_endpoints $net]
    lassign [net_source [[$inst findITerm A] getNet]] source_kind source
    if {[llength $endpoints] == 0} {
        error "hold buffer [$inst getName] reaches no endpoint"
    }

    # Endpoint kinds
    set kinds {}
    foreach endpoint $endpoints {
        lassign $endpoint type name iterm
        if {$type eq "port"} {
            set kind output_port
        } else {
            set sink  [$iterm getInst]
            set mterm [[$iterm getMTerm] getName]
            if {[[$sink getMaster] isBlock]} {
                set kind sram
            } elseif {$mterm eq "SI"} {
                set kind scan_in
            } elseif {[[$sink getMaster] isSequential] && $mterm eq "D"} {
                set kind data
            } elseif {[[$sink getMaster] isSequential]} {
                set kind register_other
            } else {
                set kind logic
            }
        }
        lappend kinds $kind
    }

    # Class, in order of precedence
    if {"sram" in $kinds} {
        set class sram_input
    } elseif {"scan_in" in $kinds} {
        set class [expr {$source_kind eq "flop" ? "scan_link" : "scan_input"}]
    } elseif {$source_kind eq "port"} {
        set class input_port
    } elseif {"data" in $kinds} {
        set class functional_d
        set arriving [data_clocks [sta::find_pin [[$inst findITerm A] getName]]]
        foreach endpoint $endpoints kind $kinds {
            if {$kind ne "data"} {
                continue
            }
            set captured [capture_clocks [[lindex $endpoint 2] getInst]]
            foreach clock $arriving {
                if {$clock ni $captured} {
                    set class crossing
                }
            }
        }
    } else {
        set class other
    }

    # Worst hold slack of the paths through the buffer itself
    set through [hold_slack pin [[$inst findITerm Y] getName]]
    foreach endpoint $endpoints kind $kinds {
        lassign $endpoint type name
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $source_kind $source \
            $class [llength $endpoints] $name $kind [hold_slack $type $name] $through] \t]
    }
}
close $channel
if {$buffers == 0} {
    error "no hold buffer found in $database"
}
puts "hold buffers: $buffers, written to $output"
