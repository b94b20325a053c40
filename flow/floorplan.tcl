# ------------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, pins, macros, taps and grid
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
read_timing_views
read_verilog $build_dir/1_synth.v
link_design bmrx

proc snap {value pitch {offset 0}} {
    format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The quad PHY takes the lower-right quarter of the bounding box, so the core
# is an L of three quarters of it. The bounding box keeps 1.2:1 and is sized
# from the synthesized netlist so that cells, scan flops, taps and macros fill
# 52% of the L. Register-file rows stay mission flops and are not counted as
# scan flops.
#
#   synthesized cells, 145,703                      20,098 um2
#   scan flops, 11,598 x 0.0729 um2 more               845 um2
#   taps and end caps, about 5,900 x 0.0292 um2        172 um2
#   macros, 4 x 16.72 x 42.0 + 5 x 8.36 x 33.6       4,213 um2
#   total                                           25,328 um2
#
#   L core = (W - 2m)(H - 2m) - (W/2)(H/2) = 25,328 / 0.52 = 48,708 um2
#   with W = 1.2 H and m = 2.16 um:  0.9 H^2 - 9.5 H - 48,689 = 0,  H = 237.9 um
#
# W is a multiple of 0.108 um and H of 0.54 um, so that the notch corner
# lies on the site and row grid.
set die_width  285.768
set die_height 238.140
set margin     2.160
set notch_x    [expr {$die_width / 2}]
set notch_y    [expr {$die_height / 2}]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list \
        0 0  $notch_x 0  $notch_x $notch_y  $die_width $notch_y  $die_width $die_height  0 $die_height] \
    -core_area [list \
        $core_left $core_bottom \
        [expr {$notch_x - $margin}] $core_bottom \
        [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
        $core_right [expr {$notch_y + $margin}] \
        $core_right $core_top \
        $core_left $core_top]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Spread ports in name order along one edge, each on a routing track. Pins on
# vertical edges use the horizontal layer, and pins on horizontal edges the
# vertical one. A pin is centred half its length inside the die, on the side
# given by inward (+1 or -1).
proc spread_ports {patterns edge fixed inward from to} {
    global pin_layer_side pin_layer_top
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]
    set count [llength $names]
    if {$count == 0} {
        error "no port matches $patterns"
    }
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set fixed [expr {$fixed + $inward * 0.048}]
    set index 0
    foreach name $names {
        set position [snap [expr {$from + $index * $step}] 0.048 0.012]
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer $pin_layer_side -location [list $fixed $position] \
                -pin_size {0.096 0.024} -placed_status
        } else {
            place_pin -pin_name $name -layer $pin_layer_top -location [list $position $fixed] \
                -pin_size {0.024 0.096} -placed_status
        }
        incr index
    }
}

# Lanes on the notch's inner edges, lane 0 lowest and lane 3 rightmost, with
# clk_rx and rst_rx_n at the inner corner beside the receive clock root.
set quarter_y [expr {$notch_y / 2}]
set quarter_x [expr {$notch_x + $notch_x / 2}]
spread_ports lane0_samples* vertical $notch_x -1 4.0 [expr {$quarter_y - 2.0}]
spread_ports lane1_samples* vertical $notch_x -1 [expr {$quarter_y + 2.0}] [expr {$notch_y - 4.0}]
spread_ports rst_rx_n       vertical $notch_x -1 [expr {$notch_y - 1.5}] [expr {$notch_y - 1.5}]
spread_ports clk_rx         horizontal $notch_y +1 [expr {$notch_x + 1.5}] [expr {$notch_x + 1.5}]
spread_ports lane2_samples* horizontal $notch_y +1 [expr {$notch_x + 4.0}] [expr {$quarter_x - 2.0}]
spread_ports lane3_samples* horizontal $notch_y +1 [expr {$quarter_x + 2.0}] [expr {$die_width - 4.0}]

# Bandwidth map above the grant aligner and MAC output above the formatter.
# clk_core and rst_core_n start mid-edge, and the placement stage moves them
# above the centroid of the clk_core flops.
set top_gap_left  [expr {0.30 * $die_width}]
set top_gap_right [expr {0.70 * $die_width}]
spread_ports {bwmap_*} horizontal $die_height -1 4.0 $top_gap_left
spread_ports {mac_*}   horizontal $die_height -1 $top_gap_right [expr {$die_width - 4.0}]
spread_ports clk_core   horizontal $die_height -1 [expr {0.45 * $die_width}] [expr {0.45 * $die_width}]
spread_ports rst_core_n horizontal $die_height -1 [expr {0.45 * $die_width + 1.0}] [expr {0.45 * $die_width + 1.0}]

# AHB-Lite and the fabric clock above, test and scan below, on the left edge.
set left_split [expr {0.50 * $die_height}]
spread_ports {ahb_*}              vertical 0 +1 [expr {$left_split + 4.0}] [expr {$die_height - 4.0}]
spread_ports clk_fab              vertical 0 +1 [expr {$left_split + 2.0}] [expr {$left_split + 2.0}]
spread_ports rst_fab_n            vertical 0 +1 [expr {$left_split + 1.0}] [expr {$left_split + 1.0}]
spread_ports scan_clk             vertical 0 +1 [expr {$left_split - 2.0}] [expr {$left_split - 2.0}]
spread_ports {test_* scan_en scan_in* scan_out*} vertical 0 +1 4.0 [expr {$left_split - 4.0}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instance names of one master, found in the netlist.
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Every macro has its pins on the left edge in R0, so MY turns them right.
# Macros stand flush with the core edge or 16 um and more from any other, to
# leave no row too short for a tap.
set halo       2.0
set ctx_width  16.72
set ctx_height 42.0
set reg_width  8.36
set reg_height 33.6

# Context SRAMs in two back-to-back pairs at the top, pins facing out. The
# grant aligner reads them from the left and the formatter from the right,
# and the middle channel holds the hold buffers of both inner macros.
set ctx_channel 20.0
set ctx_left    [snap [expr {0.20 * $die_width}] 0.054]
set ctx_bottom  [format %.3f [expr {floor(($core_top - $ctx_height) / 0.048) * 0.048}]]
set place(u_ctx0) [list $ctx_left R0]
set place(u_ctx1) [list [expr {$ctx_left + $ctx_width}] MY]
set place(u_ctx2) [list [expr {$ctx_left + 2 * $ctx_width + $ctx_channel}] R0]
set place(u_ctx3) [list [expr {$ctx_left + 3 * $ctx_width + $ctx_channel}] MY]
foreach unit {u_ctx0 u_ctx1 u_ctx2 u_ctx3} {
    lappend place($unit) $ctx_bottom
}

# Grant SRAMs between their lanes and the core. Lanes 0 and 1 run up the
# notch's left edge, so their SRAMs stand left of them, pins facing the lane.
# Lanes 2 and 3 run along the notch's top edge, so theirs stand above them,
# pins facing the core logic to their left.
set grant_low_x [snap [expr {$notch_x - $margin - 20.0 - $reg_width}] 0.054]
set place(u_grant0) [list $grant_low_x MY $core_bottom]
set place(u_grant1) [list $grant_low_x MY [snap [expr {$core_bottom + $reg_height + 10.0}] 0.048]]
set grant_high_y [snap [expr {$notch_y + $margin + $halo + 0.1}] 0.048]
set place(u_grant2) [list [snap [expr {0.72 * $die_width}] 0.054] R0 $grant_high_y]
set place(u_grant3) [list [expr {$core_right - $reg_width}] R0 $grant_high_y]

# Codeword SRAM at the left of the decoder, pins facing it.
set place(u_cw) [list [snap [expr {0.15 * $die_width}] 0.054] MY [snap [expr {$notch_y - $reg_height / 2}] 0.048]]

foreach master {fakeram_256x64 fakeregfile_128x64} {
    foreach name [instances_of $master] {
        if {![regexp {^(u_[a-z]+[0-9]*)/} $name -> unit] || ![info exists place($unit)]} {
            error "no place planned for macro $name"
        }
        lassign $place($unit) x orientation y
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts [format "macro %-24s %-18s %8.3f %8.3f %s" $name $master $x $y $orientation]
        unset place($unit)
    }
}
if {[array size place] > 0} {
    error "planned macros missing from the netlist: [array names place]"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows, taps and the grid follow the L outline, but the global placer spreads
# cells over the core's bounding box. The notch and its margin therefore get a
# hard placement blockage, and routing obstructions on every layer guard the
# notch from a router that reads only the bounding box.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
create_blockage -region [list [expr {$notch_x - $margin}] 0 $die_width [expr {$notch_y + $margin}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]
    }
}

# Each macro's halo is a hard placement blockage too, so that the global
# placer leaves it empty and not only the legalizer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
}

# ------------------------------------------------------------------------------
# Rows, taps and ties
# ------------------------------------------------------------------------------

# Rows within the halo of a macro are cut, which keeps cells out of it, and a
# row segment under 14 um is dropped because it could not be tapped.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 14

repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/pdn.tcl

write_db $build_dir/2_floorplan.odb
