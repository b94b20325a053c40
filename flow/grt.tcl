# ------------------------------------------------------------------------------
# grt.tcl  Global routing and repair on routed parasitics
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/4_hold.odb
source $platform_dir/liberty_suppressions.tcl
read_timing_views
set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/bmrx_func.sdc
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Case analysis holds scan_en in func mode, so the repairs before this stage
# left its 11,907 loads on one net. It is freed here so that repair_design
# builds it a buffer tree before routing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7 as the specification allows, clocks on M4 to M7.
# M2 and M3 lose half their capacity to pin access in the rows.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold is repaired here to 25 ps above the flow's margin. On run 9, func
# hold read +4.2 ps on global-route parasitics. Routed, it read -6.2 ps in
# sign-off's timing at FF, and -21.5 ps with 1,254 endpoints below zero in
# the flow's own extraction with both corners loaded.
set routed_hold_margin [expr {$hold_margin + 25}]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 3
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build_dir/5_1_grt.odb
