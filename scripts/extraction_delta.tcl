# ------------------------------------------------------------------------------
# extraction_delta.tcl  Setup slack and slew per pin, estimated or extracted
# ------------------------------------------------------------------------------

source flow/settings.tcl

set run      $::env(DELTA_RUN)
set source   $::env(DELTA_SOURCE)
set database $::env(DELTA_DATABASE)
set output   $::env(DELTA_OUTPUT)

# SS alone, func mode
read_db $database
source $platform_dir/liberty_suppressions.tcl
read_timing_views ss
set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/bmrx_func.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$source eq "extracted"} {
    set spef $::env(DELTA_SPEF)
    read_spef $spef
    set origin "[file tail $database] with [file tail $spef]"
} elseif {$source eq "estimated"} {
    # A database read back holds no global routes for the estimator, so they
    # are routed again with the settings of the global routing stage.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-M7 0.25
    if {![grt::have_routes]} {
        puts "no global routes in [file tail $database]: global_route rerun"
        pin_access
        global_route -congestion_iterations 50
        set origin "[file tail $database], global routes rerun"
    } else {
        set origin "[file tail $database], its own global routes"
    }
    estimate_parasitics -global_routing
} else {
    error "DELTA_SOURCE must be estimated or extracted, not $source"
}
puts "run $run, func mode, SS, $origin"
report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Endpoint slack
# ------------------------------------------------------------------------------

set channel [open $output.slack w]
puts $channel "# run $run func SS setup $origin"
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts $channel "[get_full_name $pin]\t[format %.2f $slack]"
        incr count
    }
}
close $channel
if {$count == 0} {
    error "no timed endpoint"
}
puts "endpoints timed: $count"

# ------------------------------------------------------------------------------
# Signal pin slew
# ------------------------------------------------------------------------------

# Pins on the clock network carry clocks and are left out.
set channel [open $output.slew w]
puts $channel "# run $run func SS max slew (ps) $origin"
set count 0
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
        puts $channel "[get_full_name $pin]\t[format %.2f $slew]"
        incr count
    }
}
close $channel
if {$count == 0} {
    error "no signal pin slew"
}
puts "signal pins: $count"
