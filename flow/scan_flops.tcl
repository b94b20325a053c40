# ------------------------------------------------------------------------------
# scan_flops.tcl  Swap mission flops for scan flops
# ------------------------------------------------------------------------------

source flow/settings.tcl

read_db $build_dir/2_floorplan.odb

# The flow's scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of
# the same drive and threshold voltage here. swapMaster refuses masters with
# more pins, so the flop is made again under its name, on its D, CLK and QN
# nets. The clock controllers and the fabric clock mux keep their own flops,
# and the reset synchronizers and clock mux enables use flops with an
# asynchronous input, which no scan flop has.
set block      [ord::get_db_block]
set db         [ord::get_db]
set scan_en    [$block findNet scan_en]
set unscanned  {u_occ_core/* u_occ_rx/* u_fab_mux/*}
set swapped    0
set kept       0
set stored     0

if {$scan_en eq "NULL"} {
    error "net scan_en not found"
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]

    # Register-file rows (instances named u_store*) are storage arrays behind
    # their own clock gates and stay off the chains, as the SRAMs do.
    if {[storage_group $name] ne ""} {
        incr stored
        continue
    }

    set excluded 0
    foreach pattern $unscanned {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_${vt} for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

global_connect
puts [format "scan flops %d, storage flops kept %d, mission flops kept in clock controllers %d" \
    $swapped $stored $kept]
write_db $build_dir/2_scan_flops.odb
