# ------------------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clock pins and timing repair
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/3_scan.odb
source $platform_dir/liberty_suppressions.tcl
read_timing_views
set_wire_estimates
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Controllers beside their clock pins
# ------------------------------------------------------------------------------

# Each controller's cells are pulled next to its clock pin so that the tree
# starts at the controller output and not across the die. Legalization then
# finds them free sites.
proc pin_centre {name} {
    global block dbu
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pull_cells {pattern pin dx dy} {
    global block dbu
    lassign [pin_centre $pin] x y
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts [format "%-12s %3d cells moved beside %s" [string trimright $pattern /*] $moved $pin]
}

# clk_core enters on the top edge, clk_rx at the notch corner (its pin sits on
# the notch's top edge), clk_fab on the left edge.
pull_cells u_occ_core/* clk_core 0.0 -3.0
pull_cells u_occ_rx/*   clk_rx   3.0  3.0
pull_cells u_fab_mux/*  clk_fab  3.0  0.0

# ------------------------------------------------------------------------------
# Clock cells in SLVT
# ------------------------------------------------------------------------------

# The RTL instantiates the smallest RVT clock gate and controller cells. On
# the clock path they take SLVT, and the gates the x2 drive, since each gate
# feeds a subtree of up to 64 flops and its delay sets the latency that the
# ungated branches are padded to.
proc swap_master {inst name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    $inst swapMaster $master
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG*_ASAP7_75t_* $master]} {
        swap_master $inst ICGx2_ASAP7_75t_SL
        incr swapped
    } elseif {[regexp {^(u_occ_core|u_occ_rx|u_fab_mux)/} [$inst getName]] \
        && [regexp {^(AO222x2|AO22x2|INVx1|BUFx2)_ASAP7_75t_(R|L)$} $master -> base]} {
        swap_master $inst ${base}_ASAP7_75t_SL
        incr swapped
    }
}
puts "clock cells swapped to SLVT: $swapped"

# ------------------------------------------------------------------------------
# Clock gates split by location
# ------------------------------------------------------------------------------

# The tree builder gives each clock gate a subtree of its own and then pads
# every other branch to the latency of the slowest. In run 9 the slowest
# were the four syndrome-store gates, each with 256 flops behind a subtree
# three buffers deep (110 ps from gate to flop); the other 225 clk_core
# gates carried two to four delay buffers to match them, and the register
# tree three more. A gate with more than 32 flops is therefore split into
# copies that share its inputs, each clocking one group of its flops, the
# groups cut by location so that each copy stands among its own flops.
set gate_limit 32

# Groups of at most $limit clock pins, by halving the pins' spread along
# its longer side.
proc split_pins {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach pin $pins x $xs y $ys {
        lappend keyed [list $pin [expr {$dx >= $dy ? $x : $y}]]
    }
    set sorted {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend sorted [lindex $entry 0]
    }
    set half [expr {[llength $sorted] / 2}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_pins [lrange $sorted $half end] $limit]
}

set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] <= $gate_limit} {
        continue
    }
    set groups [split_pins $pins $gate_limit]
    # The first group stays on the gate itself; the gate moves to its centre.
    set index 0
    foreach group $groups {
        set sx 0
        set sy 0
        foreach pin $group {
            lassign [$pin getAvgXY] found x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $cx $cy
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block "[$output getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach pin $group {
                $pin disconnect
                $pin connect $net
            }
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr index
    }
    puts [format "%-60s %4d flops in %d groups" [$gate getName] [llength $pins] [llength $groups]]
}
puts "clock gate copies added: $copies"
global_connect
detailed_placement

# The tree builder moves a clock's root driver to its sinks' centre, which
# left each controller's output gate 110 um from its clock pin. The
# controllers are fixed where they stand, so the trunk starts beside the pin.
foreach inst [$block getInsts] {
    if {[regexp {^(u_occ_core|u_occ_rx|u_fab_mux)/} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that read them. Their clock pins are taken off the
# net here and hung on the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lappend macro_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# ------------------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5, where the trunks mostly run, instead of the
# platform's average layer. Buffers are SLVT to keep insertion delay through
# the controller inside 350 ps.
set_wire_rc -clock -layer M5
read_sdc constraints/bmrx_cts.sdc

# Registers are clustered up to 40 to a leaf, each leaf a BUFx12f. With
# BUFx8 leaves, the 40 flops and up to 107 um of M2 and M3 wire behind one
# leaf read 67.1 ps of clock slew at TT (run 15, 60 allowed).
#
# Tree branches get a buffer every 100 um. Without, the last trunk level
# drove 10 to 18 leaves over 146 to 217 um of wire, up to 46 ps of wire
# delay and 145 ps of slew into a leaf (run 15). On run 15's placement,
# estimated in capture mode at SS, clk_core's insertion read 387.8 ps with
# BUFx8 leaves, 377.7 ps with BUFx16f leaves and the controller registers
# behind buffers of their own, and 360.5 ps with BUFx12f leaves and this
# limit (skew 54.7 ps; clk_rx 82.0 ps of skew before, 49.2 ps after). At
# 70 um the extra level cost more than it saved (372.3 ps).
#
# With 24 to a leaf, the last level of the clk_core register tree drove up to 16 leaf buffers over 136 um, and the
# grant FIFO write flops beside the notch came 40 ps after the median flop.
#
# The clock gates are the sinks of the builder's macro tree. Their clock pins
# load a leaf no more than flops do, so they are clustered 16 to a leaf within
# 40 um, not 4 within 84 um as for SRAMs, and the gate tree has two levels
# instead of three.
#
# Obstruction awareness is off. It pulled every branch point back to its
# level's wire length from the parent and out of the notch, so the clk_rx
# leaves of lanes 2 and 3 were driven from a branch point in the other arm,
# 100 um away behind a repeater, and arrived up to 100 ps after the median.
# Without it the branch points stay at the centres of their sink clusters,
# and detailed placement moves a buffer that lands in the notch to its edge.

clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 40 \
    -sink_clustering_max_diameter 40 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
    -distance_between_buffers 100 \
    -macro_clustering_size 16 \
    -macro_clustering_max_diameter 40 \
    -apply_ndr none \
    -no_obstruction_aware \
    -dont_use_dummy_load \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# Register tree top buffers
# ------------------------------------------------------------------------------

# Buffers of the tree: the builder's own, its latency-balancing delay
# buffers and the root buffers, all of which drive clock nets.
proc is_tree_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}
}

# The tree builder starts the register tree of clk_core and of clk_rx with a
# top buffer that stands beside the tree's first buffer and drives only that
# buffer, so every register on it paid about 20 ps for a few um of wire. It
# sits on the controller's output net or at the end of the chain of delay
# buffers that balances the register tree against the clock gates' tree.
# Along each such chain, a buffer whose one load is a tree buffer within
# 10 um is taken out. The balancer's delay buffers stand further apart and
# stay.
proc single_tree_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_tree_buffer [[lindex $loads 0] getInst]]} {
        return [lindex $loads 0]
    }
    return ""
}

set controller_gates {u_occ_core/u_mode_mux/u_gate u_occ_rx/u_mode_mux/u_gate u_fab_mux/u_gate}
set bypassed 0
foreach gate $controller_gates {
    set root_net [[[$block findInst $gate] findITerm Y] getNet]
    set chain_starts {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
            lappend chain_starts [$iterm getInst]
        }
    }
    foreach inst $chain_starts {
        while {[set load [single_tree_load $inst]] ne ""} {
            set next [$load getInst]
            lassign [[$inst findITerm Y] getAvgXY] found x y
            lassign [$load getAvgXY] found lx ly
            if {abs($lx - $x) + abs($ly - $y) <= 10.0 * $dbu} {
                set input  [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                $load disconnect
                $load connect $input
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr bypassed
            }
            set inst $next
        }
    }
}
puts "register tree top buffers taken out: $bypassed"
if {$bypassed == 0} {
    error "no register tree top buffer found on the controllers' output nets"
}

# ------------------------------------------------------------------------------
# Wide leaves split in two
# ------------------------------------------------------------------------------

# Run 20's worst register clock pin slew at TT, extracted, was 57.6 ps, on a
# leaf of 37 flops whose pins spread over 46.6 um (half perimeter); its wire
# ran 58 of its 73 um on M2 and M3, and the far pins read 25.7 ps of wire
# delay against 13 to 15 ps for the near ones. A larger leaf buffer alone
# left 55.0 to 55.8 ps (scripts/leaf_slew_probe.tcl), so the wire must
# shorten. Of run 20's 212 sink-cluster leaves, the 40 with at least 30
# register sinks spread over at least 35 um read up to 57.6 ps; every other
# leaf read at most 48.6 ps (scripts/leaf_census.tcl). Such a leaf is cut in
# two halves by location, as the clock gates are above: the leaf buffer
# moves to the centre of its half, and a copy of it, fed from the same
# parent net, stands at the centre of the other. The level count stays, so
# the insertion delay does not grow; the parent net gains one load a split.
set leaf_split_sinks 30
set leaf_split_spread 35.0

proc register_sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_spread {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc pins_centre {pins} {
    set sx 0
    set sy 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
}

set wide_leaves {}
foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
        continue
    }
    set net  [[$inst findITerm Y] getNet]
    set pins [register_sink_pins $net]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {[llength $pins] >= $leaf_split_sinks && [llength $pins] == $sinks \
        && [pin_spread $net] >= $leaf_split_spread} {
        lappend wide_leaves $inst
    }
}
set leaf_copies 0
foreach inst $wide_leaves {
    set net    [[$inst findITerm Y] getNet]
    set parent [[$inst findITerm A] getNet]
    set spread [pin_spread $net]
    set pins   [register_sink_pins $net]
    set half   [expr {([llength $pins] + 1) / 2}]
    lassign [split_pins $pins $half] first second
    set copy     [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_half"]
    set copy_net [odb::dbNet_create $block "[$net getName]_half"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach pin $second {
        $pin disconnect
        $pin connect $copy_net
    }
    $inst setLocation {*}[pins_centre $first]
    $copy setLocation {*}[pins_centre $second]
    $copy setPlacementStatus PLACED
    incr leaf_copies
    puts [format "%-40s %3d flops over %5.1f um split %d + %d, spreads %5.1f and %5.1f um" \
        [$inst getName] [llength $pins] $spread [llength $first] [llength $second] \
        [pin_spread $net] [pin_spread $copy_net]]
}
puts "wide leaves split: $leaf_copies"
if {$leaf_copies == 0} {
    error "no leaf with $leaf_split_sinks register sinks over $leaf_split_spread um found"
}

# ------------------------------------------------------------------------------
# Root buffers
# ------------------------------------------------------------------------------

# Each controller's output gate (an AO22 at the time) drove the wire to the
# tree's first buffers with a 130 ps slew. A root buffer beside each gate,
# added once the tree is built so that the builder does not take it for a
# tree of its own, cut the median clk_core latency from 386 to 360 ps in a
# trial (runs/r10).
foreach {gate root} {u_occ_core/u_mode_mux/u_gate clk_core_root \
                     u_occ_rx/u_mode_mux/u_gate   clk_rx_root \
                     u_fab_mux/u_gate             clk_fab_root} {
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    set net [[$inst findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [$net getName] -buffer_name $root \
        -net_name ${root}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    # The new net is a clock net like the rest of the tree.
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
        }
    }
}
# ------------------------------------------------------------------------------
# Controller registers off the clock inputs
# ------------------------------------------------------------------------------

# Each controller clocks a few registers (scan enable synchronizer, pulse
# counter, the functional side's arm and enable flops, the latter through an
# inverter) from the same nets that feed its output gate, the clock port
# among them; the fabric mux clocks both sides' flops so. The controllers'
# test-side flops hang on the test select's output and stay where they are.
# They go behind one buffer for each net, so that no register hangs on a
# port without a tree, and the output gate and the pulse gate, which carry
# the tree's edge, see a lighter net (run 15: 24.8 ps from the clk_core port
# with eight loads, 17.9 ps on clk_rx with fewer).
proc register_clock_load {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin is_register_clock
}

proc clock_inverter_load {iterm} {
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![register_clock_load $load]} {
            return 0
        }
    }
    return 1
}

set register_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set moved_registers 0
foreach gate $controller_gates {
    set gate_inst [$block findInst $gate]
    foreach input {A1 B1} {
        set clock_net [[$gate_inst findITerm $input] getNet]
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$clock_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[register_clock_load $iterm] || [clock_inverter_load $iterm]} {
                lappend loads $iterm
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {$loads eq ""} {
            continue
        }
        set count  [llength $loads]
        set name   [lindex [split $gate /] 0]_${input}_registers
        set buffer [odb::dbInst_create $block $register_buffer ${name}_buffer]
        set net    [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        puts [format "%-32s %2d loads of %s behind %s_buffer" $gate $count [$clock_net getName] $name]
        incr moved_registers $count
    }
}
if {$moved_registers == 0} {
    error "no controller register found on the clock inputs"
}

# ------------------------------------------------------------------------------
# Registers off the trunk nets
# ------------------------------------------------------------------------------

# The builder can hang a register on a trunk net beside the leaf buffers that
# the net drives. On run 24's first tree one such clk_core flop arrived 13 ps
# before every other register and set the skew (69.7 ps estimated, 56.7 ps
# without it). Each register on a net that also drives tree buffers moves to
# the output of the nearest of them, one level down behind the same gates.
set lowered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers   {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[is_tree_buffer $inst]} {
            lappend buffers $inst
        } elseif {[$master isSequential] && ![$master isBlock] \
                  && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {$buffers eq "" || $registers eq ""} {
        continue
    }
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set nearest  ""
        set shortest 1e30
        foreach buffer $buffers {
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $shortest} {
                set shortest $distance
                set nearest  $buffer
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts [format "%-60s off %s onto %s, %.1f um" [[$iterm getInst] getName] \
            [$net getName] [$nearest getName] [expr {$shortest / double($dbu)}]]
        incr lowered
    }
}
puts "registers moved off trunk nets: $lowered"

global_connect
detailed_placement

write_db $build_dir/4_1_tree.odb

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Leaf nets of the register tree below a root net: nets whose sinks are
# mostly flops, at least four. The macro tree's nets drive clock gates and
# are no leaves, nor are nets behind a clock gate, whose enable would stop
# an SRAM's clock.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr sinks
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                incr flops
            }
        }
        if {$flops >= 4 && 2 * $flops >= $sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Distance from a point to the nearest pin of a net, which bounds the length
# of a new branch to that point.
proc branch_length {net x y} {
    set shortest 1e30
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            set shortest [expr {min($shortest, abs($px - $x) + abs($py - $y))}]
        }
    }
    return $shortest
}

# Each SRAM clock pin gets a buffer of its own beside the pin. Hung directly
# on a leaf, the pins arrived 15 to 70 ps after the median flop (run 9,
# routed): a leaf net's stub of up to 70 um to the pin, loaded by the flops
# and the macro's pin, was the latest path of clk_core. The buffer's input
# joins either a leaf net or the net that drives leaf buffers, whichever,
# among those within 20 um of the nearest, brings the pin closest to the
# median flop latency. The buffer and its stub are counted as 45 ps, since
# with 20 ps the pins arrived 10 to 42 ps later than expected (25 ps on
# average over the 14 pins) and were among the latest of both clocks.
set ::clock_tree_built 1
read_sdc constraints/bmrx_func.sdc
estimate_parasitics -placement

proc driver_input_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    $input getNet
}

# Late arrival of the rising edge of the pin's clock at a sink of the net,
# or nothing where it has none (falling-edge flops).
proc net_latency {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "no timing pin $name"
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        sta::redirect_string_begin
        set failed [catch {sta::report_arrival -scene ss $pin} message]
        set text [sta::redirect_string_end]
        if {$failed} {
            error "no arrival report at $name: $message"
        }
        if {[regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double -strict $late]} {
            return $late
        }
    }
    return ""
}

set sram_buffer_delay 45.0
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if {$sram_buffer eq "NULL"} {
    error "no master BUFx12f_ASAP7_75t_SL"
}
set index 0
foreach entry $macro_clocks {
    lassign $entry name pin root_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set root  [$block findNet $root_name]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
        error "$name/$pin has no pin shape"
    }
    if {![info exists candidates($root_name)]} {
        set candidates($root_name) {}
        set latencies {}
        foreach net [leaf_nets $root] {
            set latency [net_latency $net]
            if {$latency eq ""} {
                continue
            }
            lappend latencies $latency
            lappend candidates($root_name) [list $net [expr {$latency + $sram_buffer_delay}]]
            set parent [driver_input_net $net]
            if {$parent ne "" && ![info exists seen($parent)]} {
                set seen($parent) 1
                set latency [net_latency $parent]
                if {$latency ne ""} {
                    lappend candidates($root_name) [list $parent [expr {$latency + $sram_buffer_delay}]]
                }
            }
        }
        if {[llength $latencies] == 0} {
            error "no leaf of $root_name found for $name/$pin"
        }
        set latencies [lsort -real $latencies]
        set median($root_name) [lindex $latencies [expr {[llength $latencies] / 2}]]
    }
    set near {}
    foreach candidate $candidates($root_name) {
        lassign $candidate net expected
        lappend near [list $net $expected [expr {[branch_length $net $px $py] / double($dbu)}]]
    }
    set near [lsort -real -index 2 $near]
    set limit [expr {[lindex $near 0 2] + 20.0}]
    set best ""
    set best_gap 1e30
    foreach candidate $near {
        lassign $candidate net expected distance
        if {$distance > $limit} {
            break
        }
        set gap [expr {abs($expected - $median($root_name))}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
            set best_distance $distance
            set best_expected $expected
        }
    }

    # The buffer stands just outside the macro's edge that carries the pin.
    set box [$inst getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
        set bx [expr {[$box xMin] - round(3.0 * $dbu)}]
    } else {
        set bx [expr {[$box xMax] + round(1.0 * $dbu)}]
    }
    incr index
    set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
    set net    [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    puts [format "%-28s %-5s by sram_clkbuf_%d on %-40s %5.1f um away, expected %5.1f ps, median %5.1f ps" \
        $name $pin $index [$best getName] $best_distance $best_expected $median($root_name)]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Trunk nets (tree nets that drive only tree buffers) get double spacing,
# which lowers their coupling. Double width as well left 2,091 RECTONLY
# markers on M4 and M5 after five detailed-routing passes (run 9), where
# the standard vias meet the wider wires.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[is_tree_buffer [$iterm getInst]]} {
                incr buffers
            }
        }
    }
    if {$sinks > 0 && $sinks == $buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "trunk nets under clock_trunk: $trunks"

# ------------------------------------------------------------------------------
# Timing repair with propagated clocks
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/4_cts.odb
