# ------------------------------------------------------------------------------
# port_reference_probe.tcl  Port reference register before and after parasitics
# ------------------------------------------------------------------------------

# Times the worst hold path from the lane-sample inputs in one mode at one
# corner twice: with the SDC read before the SPEF, as the ECO stage did up
# to run 32, and with the port budgets set again after it, as sign-off
# orders them. Prints the reference register of clk_rx and the slack each
# time.

source flow/settings.tcl

set database $::env(PROBE_DB)
set spef     $::env(PROBE_SPEF)
set mode     $::env(PROBE_MODE)
set corner   $::env(PROBE_CORNER)
foreach file [list $database $spef constraints/bmrx_$mode.sdc] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

read_db $database
source $platform_dir/liberty_suppressions.tcl
read_timing_views $corner
set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/bmrx_$mode.sdc

proc show {label} {
    set chosen [lsort [array names ::clock_arrival::chosen clk_rx,*]]
    if {$chosen eq ""} {
        error "no reference register of clk_rx was chosen"
    }
    set paths [find_timing_paths -path_delay min -from [get_ports {lane*_samples[*]}] \
                   -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq ""} {
        error "no hold path from the lane-sample inputs"
    }
    set path [lindex $paths 0]
    puts [format "PROBE %-22s reference %s  worst lane input hold %.2f ps at %s" $label \
        [lindex [split [lindex $chosen end] ,] 1] [expr {[$path slack] * 1e12}] \
        [get_full_name [[$path path] pin]]]
    array unset ::clock_arrival::chosen
}

read_spef $spef
show "SDC before SPEF"
uplevel #0 [list source constraints/bmrx_ports.sdc]
show "ports again after SPEF"
