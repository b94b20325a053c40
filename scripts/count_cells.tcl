# ------------------------------------------------------------------------------
# count_cells.tcl  Cells and flops by unit and clock domain
# ------------------------------------------------------------------------------

source flow/settings.tcl

set netlist $build_dir/1_synth.v
if {![file exists $netlist]} {
    puts "ERROR: $netlist not found"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
read_timing_views
read_verilog $netlist
link_design bmrx
read_sdc constraints/bmrx_func.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells and flops by unit
# ------------------------------------------------------------------------------

set domains [register_clocks]
foreach name [dict keys $domains] {
    if {![[[$block findInst $name] getMaster] isBlock]} {
        set register($name) 1
    }
}

set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set unit   [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    incr unit_cells($unit)
    incr unit_flops($unit) 0
    if {[info exists register($name)]} {
        incr unit_flops($unit)
    }
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

puts "Cells and flops by unit"
puts [format "  %-16s %8s %8s" unit cells flops]
foreach unit [lsort -dictionary [array names unit_cells]] {
    puts [format "  %-16s %8d %8d" $unit $unit_cells($unit) $unit_flops($unit)]
}
set all_cells 0
foreach unit [array names unit_cells] {
    incr all_cells $unit_cells($unit)
}
puts [format "  %-16s %8d %8d" total $all_cells [array size register]]

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

# A flop belongs to the clock that reaches its clock pin in functional mode.
puts "Flops by clock domain (func)"
foreach name [array names register] {
    set clocks [dict get $domains $name]
    incr domain_flops([expr {[llength $clocks] == 0 ? "unclocked" : [join $clocks +]}])
}
foreach clock [lsort [array names domain_flops]] {
    puts [format "  %-16s %8d" $clock $domain_flops($clock)]
}

# ------------------------------------------------------------------------------
# Totals
# ------------------------------------------------------------------------------

puts [format "standard cells          %8d" $cells]
puts [format "standard cell area um2  %10.1f" $area]
puts [format "SLVT share of cells     %8.1f %%" [expr {100.0 * $slvt / $cells}]]
