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
# Test inputs
# ------------------------------------------------------------------------------

# The placer's port buffering and every repair skip inputs under case
# analysis. On run 9 the three pulse inputs reached the controllers
# unbuffered, and test_mode's net to the clock muxes and reset bypasses was
# left as one long wire: sign-off read slews up to 0.92 ns against 0.32.
# Each pulse input gets a buffer beside its pin, and repair runs on all four
# inputs with their case analysis lifted. scan_clk's net to the controllers'
# test selects, which no tree covers, gets repeaters as a long clock wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pulse_inputs {test_pulse_core test_pulse_rx test_pulse_double}
unset_case_analysis [get_ports [concat test_mode $pulse_inputs]]
foreach port $pulse_inputs {
    set bterm [$block findBTerm $port]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] \
        -buffer_name ${port}_buffer -location [list $x $y]
}
estimate_parasitics -placement
repair_design
repair_clock_nets
detailed_placement
set_case_analysis 0 [get_ports [concat test_mode $pulse_inputs]]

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

# Hold is repaired here to 7 ps above the flow's margin, as in the test
# modes' stages. From global route to sign-off's extraction, func hold at FF
# lost 10.4 ps on run 9, 9.9 ps on run 13 and 7.2 ps on run 15, and the ECO
# stage repairs what falls under the margin on extracted figures. With
# 12 ps above, this repair met 3,891 endpoints after hold stages that stop
# at 7 ps above, and ran for over 40 minutes.
set routed_hold_margin [expr {$hold_margin + 7}]
# Extraction read slews up to 28% above these estimates at the 99th
# percentile of pins over 0.2 ns, and up to 59% on single nets (runs 13 and
# 15), so repair keeps 30% below the limit. The ECO stage takes the rest.
repair_design -slew_margin 30

# Case analysis keeps that repair off the scan enable tree, which placement
# built before the tree stage hung 216 clock gate copies on it. Sign-off
# read its clock gate SE pins at up to 0.44 ns on run 12 (0.32 allowed).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]

# Extraction read setup up to 10 ps below these estimates over the worst
# 1,000 endpoints at SS (runs 13 and 15, 99th percentile 2 ps), and run 15
# missed by 0.17 ps after a repair to zero.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_buffer_percent 3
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
