# ------------------------------------------------------------------------------
# bmrx_ports.sdc  Port budgets by interface
# ------------------------------------------------------------------------------

# The mode file names the clock of each interface in rx_clock, core_clock,
# fab_clock and test_clock before sourcing this file.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Lane samples
# ------------------------------------------------------------------------------

set lane_inputs [get_ports {lane0_samples[*] lane1_samples[*] lane2_samples[*] lane3_samples[*]}]

set outside [at_mean_arrival $rx_clock]
set_input_delay {*}$outside -max 560 $lane_inputs
set_input_delay {*}$outside -min 0   $lane_inputs

# ------------------------------------------------------------------------------
# Bandwidth map and MAC
# ------------------------------------------------------------------------------

set bwmap_inputs  [get_ports {bwmap_valid bwmap_port[*] bwmap_onu[*] bwmap_alloc[*] bwmap_frame_start}]
set bwmap_outputs [get_ports {bwmap_ready[*]}]
set mac_inputs    [get_ports {mac_ready}]
set mac_outputs   [get_ports {mac_valid mac_data[*] mac_sideband[*]}]

set outside [at_mean_arrival $core_clock]
set_input_delay  {*}$outside -max 450 $bwmap_inputs
set_input_delay  {*}$outside -min 0   $bwmap_inputs
set_output_delay {*}$outside -max 450 $bwmap_outputs
set_output_delay {*}$outside -min 0   $bwmap_outputs
set_input_delay  {*}$outside -max 500 $mac_inputs
set_input_delay  {*}$outside -min 0   $mac_inputs
set_output_delay {*}$outside -max 500 $mac_outputs
set_output_delay {*}$outside -min 0   $mac_outputs

# ------------------------------------------------------------------------------
# AHB-Lite
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set outside [at_mean_arrival $fab_clock]
set_input_delay  {*}$outside -max 1250 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 1375 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------

# The tester moves test_mode and scan_en only while scan_clk is low, from its
# falling edge to 2 ns before the next rising edge. The pulse programming
# ports are static through a pattern and are bounded with the crossings
# instead.
set test_inputs [get_ports {test_mode scan_en}]

set outside [at_mean_arrival $test_clock]
set_input_delay  {*}$outside -max 8000 $test_inputs
set_input_delay  {*}$outside -min 5000 $test_inputs

# Chains 0 to 4 hold clk_rx flops, 5 to 14 clk_core flops and 15 clk_fab
# flops, so each chain's ports are timed against the clock of its flops in
# this mode, with half its period outside.
foreach {first last clock} [list 0 4 $rx_clock 5 14 $core_clock 15 15 $fab_clock] {
    set chain_inputs  {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs  [get_ports "scan_in\[$chain\]"]
        lappend chain_outputs [get_ports "scan_out\[$chain\]"]
    }
    set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $half $chain_inputs
    set_input_delay  {*}$outside -min 0     $chain_inputs
    set_output_delay {*}$outside -max $half $chain_outputs
    set_output_delay {*}$outside -min 0     $chain_outputs
}
