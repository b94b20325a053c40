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
at 30% of its first pass, before it stopped, and the third began its first
pass with the same 87, rose to 351, fell to 87 by the fourth pass and held
87 through the last of 64 passes. The markers lie on long straight wires
that no router would draw: rxf_rdata[10] over a row of other nets' M3
wires from y = 79 to 108 um, u_ctx3/net11941 along the VDD stripe on M6
for 36 um, and net11089 on M3 over 90 um. The router's state left by an
error carried into the next call, so the wires of the stopped call were
kept and never ripped up.

The routing session now makes one router call. On DRT-1231 it lists the
pin's net in 5_3_eco_blocked.txt and stops, and flow/flow.mk starts a new
session (up to three), which removes the listed nets' wires from the same
input before it routes.

4. Not Done
===========

Run 28 has no final database, SPEF or GDS. Sign-off, the gate-level
simulation, the crossings check of the two new synchronizers, the own
checks of the final design and the hand-off views were not run on it.

runs/r28-routed.png is run 28's detailed routing result (5_2_route.odb,
scripts/layout_png.tcl with LAYOUT_WIRES set).
