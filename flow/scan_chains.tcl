# ------------------------------------------------------------------------------
# scan_chains.tcl  Stitch scan chains by location within each domain
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/3_place.odb
source $platform_dir/liberty_suppressions.tcl
read_timing_views
read_sdc constraints/bmrx_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

array set domain [register_clocks]

foreach {clock chains} $chain_plan {
    set members($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![info exists domain($name)] || [llength $domain($name)] != 1 || ![info exists members($domain($name))]} {
        error "scan flop $name is not in exactly one functional domain"
    }
    lappend members($domain($name)) $inst
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A flop whose D cone, within a few gates, starts at a register of another
# domain is the first stage of a synchronizer, which must not drive a scan
# output.
proc first_stage {inst clock} {
    global domain
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set name [$driver getName]
                if {[info exists domain($name)]} {
                    if {$clock ni $domain($name)} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Height of the scan output pin of a chain.
proc output_height {chain} {
    global block dbu
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "port scan_out\[$chain\] not found"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

# A domain is cut into vertical stripes of equal count, one a chain. Each
# stripe is walked in bands of 10 um, alternately left and right, toward the
# band level with its scan output pin, and the last band runs leftward, so
# that the chain ends as near the left-edge pin as the stripe allows.
set band 10.0
set chain 0
foreach {clock chains} $chain_plan {
    set located {}
    foreach inst $members($clock) {
        lappend located [list $inst {*}[centre $inst]]
    }
    set located [lsort -real -index 1 $located]
    set total   [llength $located]
    set length  [expr {($total + $chains - 1) / $chains}]
    puts [format "%-8s %5d scan flops in %2d chains of at most %d" $clock $total $chains $length]
    if {$length > $chain_limit} {
        error "$clock needs chains of $length flops, over the limit of $chain_limit"
    }
    for {set stripe 0} {$stripe < $chains} {incr stripe} {
        set part [lrange $located [expr {$stripe * $length}] [expr {($stripe + 1) * $length - 1}]]
        set rows {}
        foreach item $part {
            lappend rows [expr {int([lindex $item 2] / $band)}]
        }
        set rows [lsort -integer -unique $rows]
        set pin_row [expr {int([output_height $chain] / $band)}]
        set upward [expr {abs([lindex $rows end] - $pin_row) <= abs([lindex $rows 0] - $pin_row)}]
        set keyed {}
        foreach item $part {
            lassign $item inst x y
            set row [expr {int($y / $band)}]
            set rank [expr {$upward ? $row : -$row}]
            set from_end [expr {$upward ? [lindex $rows end] - $row : $row - [lindex $rows 0]}]
            lappend keyed [list $inst $rank [expr {$from_end % 2 ? $x : -$x}]]
        }
        set order [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]

        # Swap the last flop with the nearest earlier one that is no first stage.
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0 && [first_stage [lindex $order $index] $clock]} {incr index -1} {}
        if {$index < 0} {
            error "chain $chain has only synchronizer first stages"
        }
        if {$index != $last} {
            set keep [lindex $order $index]
            lset order $index [lindex $order $last]
            lset order $last $keep
        }
        set chain_flops($chain) $order
        set chain_clock($chain) $clock
        incr chain
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Net of a port, made if the netlist left the port unconnected.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Net on an output pin, made if the pin drives nothing yet.
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The chains run on SDFH's inverting QN. The RTL ties scan_out low, so each
# output loses its tie cell and gets a buffer beside the last flop and a
# second at its port. A chain ends up to 220 um from its left-edge port, and
# with one buffer at the chain's end that wire hung on the port's driver:
# the hand-off timing models of release 1.1.1 then read hold at 15 of the 16
# scan outputs up to 8.97 ps better than flat timing (the models scale the
# driver's delay with the port load, not the wire's), and scan_out[3]
# reached its port with a 447 ps transition at SS. The port buffer leaves
# the port one short wire; the long one lies between the two buffers, where
# global routing's design repair sees it.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < [array size chain_flops]} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $chain_flops($chain) {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst QN]
    }

    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set wire   [odb::dbNet_create $block "scan_out_wire_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $wire
    set tail [lindex $chain_flops($chain) end]
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED

    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_port_buffer_$chain"]
    [$port_buffer findITerm A] connect $wire
    [$port_buffer findITerm Y] connect $out_net
    $port_buffer setLocation [$core xMin] [expr {round([output_height $chain] * $dbu)}]
    $port_buffer setPlacementStatus PLACED
    puts [format "chain %2d  %-8s  %4d flops  ends at %s" $chain $chain_clock($chain) \
        [llength $chain_flops($chain)] [$tail getName]]
}

# Legalize the output buffers beside the chain ends and the ports.
detailed_placement
global_connect
write_db $build_dir/3_scan.odb
