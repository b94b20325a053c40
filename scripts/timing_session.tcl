# ------------------------------------------------------------------------------
# timing_session.tcl  One mode at one corner, pin spreads and routed lengths
# ------------------------------------------------------------------------------

# Sourced by the own checks and probes that time a database after the tree
# (clock_tree_check.tcl, clock_segments.tcl, leaf_census.tcl,
# leaf_slew_probe.tcl, compare_model.tcl), after flow/settings.tcl.

# Reads a database in one mode at one corner, with propagated clocks. The
# parasitics come from an extracted SPEF, or, where spef is "placement", are
# estimated from the placement with clock wires on M5 as the tree stage
# estimates them. Every input must exist, and the command time unit must be
# the Liberty's ps, since the callers print ps as read.
proc open_timing_session {database mode corner spef} {
    global platform_dir
    set inputs [list $database constraints/bmrx_$mode.sdc]
    if {$spef ne "placement"} {
        lappend inputs $spef
    }
    foreach file $inputs {
        if {![file exists $file]} {
            error "missing input $file"
        }
    }
    read_db $database
    source $platform_dir/liberty_suppressions.tcl
    read_timing_views $corner
    set ::clock_tree_built 1
    read_sdc constraints/bmrx_$mode.sdc
    if {$spef eq "placement"} {
        set_wire_estimates
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "command time unit is not ps"
    }
}

# Early and late arrival at a clock pin (a pin object) of the clock's rising
# edge. The pin properties give the latest arrival over every edge, and the
# falling edge also reaches the pins through the glitch-free muxes' enable
# flops, so the rising edge's entry is read from the arrival report instead.
proc rise_arrival {pin clock} {
    sta::redirect_string_begin
    set failed [catch {sta::report_arrival $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "no arrival report at [get_full_name $pin]: $message"
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] \
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    list $early $late
}

# Half perimeter in um of the bounding box of a net's placed pins, instance
# pins and ports alike. A net with fewer than two placed pins is an error.
proc pin_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        error "net [$net getName] has fewer than two placed pins"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# Routed length of a net in um, in total and by layer ("M2:26 M3:32", layers
# with at least 0.5 um), from the centre lines of its wire. A branch starts
# at the point that its junction names. A net without a wire is an error.
proc net_routing {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        error "net [$net getName] has no routed wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    array set lengths {}
    array set points {}
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
                  || $op == $odb::dbWireDecoder_VWIRE} {
            set id [$decoder getJunctionValue]
            if {![info exists points($id)]} {
                error "net [$net getName]: junction $id before its point"
            }
            set last $points($id)
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {[llength $last] == 2} {
                set layer [[$decoder getLayer] getName]
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) \
                              + abs([lindex $point 1] - [lindex $last 1])}]
                if {![info exists lengths($layer)]} {
                    set lengths($layer) 0
                }
                incr lengths($layer) $step
            }
            set last $point
            set points([$decoder getJunctionId]) $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set points([$decoder getJunctionId]) $last
        }
    }
    set total 0.0
    set layers {}
    foreach layer [lsort [array names lengths]] {
        set length [expr {$lengths($layer) / double($dbu)}]
        set total [expr {$total + $length}]
        if {$length >= 0.5} {
            lappend layers [format "%s:%.0f" $layer $length]
        }
    }
    list $total [join $layers " "]
}
