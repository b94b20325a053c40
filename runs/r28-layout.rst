.. -----------------------------------------------------------------------------
.. r28-layout.rst  Run 28: layout of the receive path mends
.. -----------------------------------------------------------------------------

======================================
Run 28: Layout of the Receive Path RTL
======================================

Run 28 is ``make gds FLOW_THREADS=12`` from a clean clone of ff496da, whose
stage inputs are those of 7053c2e: the receive path mends and the register
core's request flag, with the controllers' output stage of run 24. It ran
alone on the machine beside short bench simulations. It stopped in the ECO
stage's routing session with 87 router violations, so no final database,
GDS or sign-off exists for it. Section 3 gives the cause and the mend of
the stop.

1. Flow
=======

Started at 10:17 UTC. Each stage ended as follows:

=======================================  ===========  ==========
Stage                                    Ended (UTC)  Took
=======================================  ===========  ==========
Synthesis to scan chains                 10:28        11 min
Tree, shift and capture hold             10:40        12 min
Global routing and repairs               10:59        19 min
Detailed routing                         11:46        47 min
ECO extraction and five repair sessions  12:11        25 min
ECO routing session (stopped)            12:53        42 min
=======================================  ===========  ==========

Every step took about half of run 23's time on the same twelve threads
(run 23: detailed routing 1 h 49 min, ECO stage 2 h 08 min). The router's
figures are of the same kind, so the difference lies in the machine.

The stage figures, against run 26 (30ff93f, one register core flop and
its gating fewer):

=======================================  ==================  ==================
Figure                                   Run 26              Run 28
=======================================  ==================  ==================
cells and area at synthesis              n/a                 148,786, 20,442.3 um2
SLVT share at synthesis                  n/a                 34.3%
placed utilization, floorplan check      53.97%              54.0% (22,111.6 um2)
setup after the tree stage               -37.35 ps           -33.36 ps
hold buffers: tree, shift, capture       2,542, 3,070, 2,561 2,496, 2,636, 2,267
global routing overflow, capacity        0, 25.33%           0, 25.32%
setup at global routing, before/after    -75.08/+16.57 ps    -73.54/+12.59 ps
hold at global routing, buffers          +12.00 ps, 309      +11.95 ps, 528
cells after global routing               163,196             163,195
=======================================  ==================  ==================

The floorplan check passed on 3_scan.odb (cells and taps 22,111.6 um2 and
macros 4,213.4 um2 in the 48,795.0 um2 L core, 53.95%).

2. Tree Estimate
================

scripts/clock_tree_check.tcl on 4_1_tree.odb with placement parasitics at
SS (``CLOCK_SPEF=placement``):

==================  ================  ================  ================
Tree estimate, SS   Run 26            Run 27            Run 28
==================  ================  ================  ================
clk_core capture    351.7 / 55.6 ps   357.3 / 74.3 ps   353.8 / 58.6 ps
clk_core func       339.2 / 55.6 ps   344.0 / 74.3 ps   340.5 / 58.6 ps
clk_rx capture      272.6 / 34.5 ps   278.1 / 40.3 ps   283.3 / 46.8 ps
==================  ================  ================  ================

The latest clk_core pin is u_fec_in/u_store_overflow/g_row[31].row_q[14],
and 1% of the pins lie above 351.1 ps. Run 23's extraction read 22 ps below
its estimate, which would put run 28 near 332 ps. That is not measured:
the final database that sign-off reads was not reached.

3. Detailed and ECO Routing
===========================

Detailed routing ended with 0 violations after eight passes (32,983, 3,698,
2,153, 75, 12, 6, 6, 0), with 886,417 um of wire and 1,529,312 vias. On the
routed and extracted database (build/flow/reports/5_3_eco.rpt, in ps)::

    func_ss          before repair  setup    21.49 ps  hold    16.02 ps
    func_ff          before repair  setup   241.76 ps  hold    -0.11 ps
    func_ff  65 cells added, 0 resized, 64 nets stripped, 132 nets without wires
    func_ff          after repair   setup   241.75 ps  hold     7.02 ps
    capture_ss       before repair  setup    19.45 ps  hold    24.88 ps
    shift_ff         before repair  setup   419.72 ps  hold     5.69 ps
    shift_ff         after repair   setup   419.72 ps  hold     7.02 ps

The repairs added 68 cells: 2 in the SS func session's repairs, 65
hold buffers at FF in func mode (most at scan inputs and at port 0's
assembly register), and 1 in shift mode. Setup at SS needed no repair.

The routing session then stopped. Its first detailed route met a pin
without access point (DRT-1231) at u_formatter/delivered[27]/SE, 10% into
the first pass, and its second at u_lane1/start_left_q[1]/SE. The script
removed each named net's wires and called the router again in the same
session, as run 22's recipe did. The second call reported 87 violations
at 30% of its first pass, before it stopped. The third began its first
pass with those 87, rose to 351, fell to 87 by the fourth pass and held 87
through the last of 64 passes (build/flow/reports/5_3_eco_drc.rpt): 68
shorts, 12 end-of-line keep-outs, 4 cut spacings and 3 metal spacings.

The markers lie on long straight wires of nets that the repairs opened:

==========================  ==========================================  ========
Net                         Opened by                                   Markers
==========================  ==========================================  ========
net11089                    hold buffer hold_eco_66 behind wire11090,   17
                            a wire buffer of global routing's repair;
                            M3 over 90 um
u_ctx3/net11941             the SS session's slew repair inside         14
                            u_ctx3 (wire11941, load_slew11942); M6
                            along the VDD stripe for 36 um
net536, net543              hold buffers hold_eco_65 and hold_eco_62    15
                            on input port buffers to u_lane0; M4 and
                            M6
rxf_rdata[7], [9], [10],    port 0's receive FIFO data, beside the      23
[13], [15]                  hold buffers of port 0's assembly
                            register; M3 from y = 79 to 115 um
==========================  ==========================================  ========

A router stopped by an error leaves its state to the next call in the same
session, as the third call's first pass shows. The routing session now
makes one router call: on DRT-1231 it lists the pin's net in
5_3_eco_blocked.txt and stops, and flow/flow.mk starts a new session (up
to three), which removes the listed nets' wires from the same input
before it routes. The same three sessions were run on run 28's repaired
database (5_3_eco_shift_ff.odb) from 14:21 UTC. The first two stopped at
the same two pins. The third, a fresh session, also met markers in its
first pass (90 at 30%), but cleared them: 264, 24, 26, 6, 6 and 0
violations after six passes, 22 min 36 s of routing, with 0 nets left
without wires (build/flow/logs/5_3_eco_route_3.log)::

    route    wires of net2570 removed (pin without access point)
    route    wires of net2885 removed (pin without access point)
    route    136 nets to route
    route    0 violations, 0 nets without wires, 3 session(s)

The first pass lays such wires in either case, and only the call that
inherits a stopped call's state keeps them, in run 28 through 64 passes.
The stage's six check sessions then timed the routed, extracted result
(build/flow/reports/5_3_eco.rpt, in ps)::

    check_shift_ss   routed         setup   369.74 ps  hold    25.42 ps
    check_shift_ff   routed         setup   419.72 ps  hold     7.04 ps
    check_func_ss    routed         setup    21.63 ps  hold    25.55 ps
    check_capture_ss routed         setup    19.60 ps  hold    24.90 ps
    check_func_ff    routed         setup   241.89 ps  hold     7.04 ps
    check_capture_ff routed         setup   240.68 ps  hold     7.04 ps

Every mode meets setup at SS and hold at FF, with 11.6 ps more setup
margin in func mode than release 1.1's +6.34 ps. The route and check
sessions were the new recipe's steps run by hand on a copy of run 28's
repaired database, not by ``make``, so run 28's build folder still ends
at the stopped session, and the final stage, GDS and sign-off were not run.

4. Not Done
===========

Run 28 has no final database, SPEF or GDS. Sign-off, the gate-level
simulation, the crossings check of the two new synchronizers, the own
checks of the final design and the hand-off views were not run on it.

runs/r28-routed.png is run 28's detailed routing result (5_2_route.odb,
scripts/layout_png.tcl with LAYOUT_WIRES set).
