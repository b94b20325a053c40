# ------------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist and parasitics
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/5_3_eco.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every empty site gets a filler or decap, so that the wells and rails run
# through each row unbroken. The placer matches each gap's threshold-voltage
# implant, so every flavour's fill is offered.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

source $platform_dir/liberty_suppressions.tcl
read_timing_views
set_wire_estimates
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
