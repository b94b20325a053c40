# ------------------------------------------------------------------------------
# place.tcl  Timing-driven global placement
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/2_scan_flops.odb
source $platform_dir/liberty_suppressions.tcl

# Placement weighs nets by setup slack alone, so the slow corner suffices.
read_timing_views ss
set_wire_estimates
read_sdc constraints/bmrx_func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The L core starts at 52% utilization, so a target density of 0.62 spreads
# cells evenly and leaves room for the tree and repair buffers. Placement is
# wirelength-driven: at 60,000 cells the timing-driven mode spent over a
# quarter of an hour in its own repair passes, past the time CI allows, and
# timing is repaired after the tree.
global_placement -density 0.62 -pad_left 0 -pad_right 0

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

# Buffer the high-fanout nets (scan enable, synchronized resets, decoder
# controls) and fix slew and capacitance, so that placed timing is not read
# through unbuffered wires.
estimate_parasitics -placement
repair_design

# The global placer lets cells overlap blockages by its overflow, so the
# placement is legalized into the rows, which end at the halos and the notch.
detailed_placement

# ------------------------------------------------------------------------------
# Core clock pin
# ------------------------------------------------------------------------------

# clk_core and rst_core_n move onto the top edge above the centroid of the
# clk_core flops, so that the clock does not run down to controller A and
# back. Each takes the free track nearest the centroid, clear of the
# bandwidth-map and MAC pins.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set sum_x  0.0
set count  0
dict for {name clocks} [register_clocks] {
    set inst [$block findInst $name]
    if {"clk_core" ni $clocks || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + ($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    incr count
}
if {$count == 0} {
    error "no clk_core flop found"
}
set centroid [expr {$sum_x / $count}]
set die_top  [expr {[[$block getDieArea] yMax] / double($dbu)}]

set taken {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core rst_core_n}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] / double($dbu) > $die_top - 0.5} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}

# Nearest track to x at least 0.2 um from every taken pin.
proc free_track {x taken} {
    set base [expr {round(($x - 0.012) / 0.048)}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach sign {1 -1} {
            set track [expr {0.012 + ($base + $sign * $step) * 0.048}]
            set clear 1
            foreach other $taken {
                if {abs($other - $track) < 0.2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return [format %.3f $track]
            }
        }
    }
    error "no free track near $x"
}

set clock_x [free_track $centroid $taken]
lappend taken $clock_x
set reset_x [free_track [expr {$clock_x + 0.5}] $taken]
place_pin -pin_name clk_core   -layer $pin_layer_top -location [list $clock_x [expr {$die_top - 0.048}]] \
    -pin_size {0.024 0.096} -placed_status
place_pin -pin_name rst_core_n -layer $pin_layer_top -location [list $reset_x [expr {$die_top - 0.048}]] \
    -pin_size {0.024 0.096} -placed_status
puts [format "clk_core flops %d, centroid x %.2f um, clk_core pin x %.3f um, rst_core_n x %.3f um" \
    $count $centroid $clock_x $reset_x]

write_db $build_dir/3_place.odb
