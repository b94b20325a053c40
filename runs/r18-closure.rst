.. -----------------------------------------------------------------------------
.. r18-closure.rst  Tree, hold and repair margins for closure
.. -----------------------------------------------------------------------------

=================================================
Run 18: Tree, Hold and Repair Margins for Closure
=================================================

Run 15 left six kinds of sign-off miss: clk_core's insertion in capture mode
at SS, the controllers' registers on the clock ports, clock pin slew at TT,
four signal slews, one setup endpoint and the shift hold of two scan input
paths. Run 18 takes run 15's placement (3_scan.odb, same outline, macros and
pins) through a new tree stage, new hold stages and new repair margins.

1. Insertion by Segment
=======================

scripts/clock_segments.tcl splits each clock path of run 15's routed and
extracted database into its stages. At SS the latest clk_core register, a
gated flop of the FEC overflow store, arrives at 332.1 ps in func mode and
374.9 ps in capture mode:

================================================  ==================  ==================
Segment (latest path, cell / wire in ps)          func                capture
================================================  ==================  ==================
Port (BUFx4 driving cell, 11.1 fF, 8 loads)       24.8 / 0            25.2 / 0
Controller                                        29.0 / 0.2          71.3 / 0.6
Root buffer, 115 um of M5                         20.8 / 18.4         20.5 / 18.4
Trunk levels 0 to 2                               74.7 / 14.8         same
Gate tree leaf (BUFx8, 6 loads)                   36.5 / 1.9          same
Balancer's delay buffer (13 loads, 69 um)         29.3 / 11.0         same
Clock gate copy (ICGx2)                           21.7 / 0.3          same
Gate subtree, two buffers                         43.4 / 5.3          same
================================================  ==================  ==================

The test path of the controller (pulse gate 17.9 ps, test select 27.7 ps,
output gate 25.7 ps) costs 42.3 ps more than the functional path. The gated
flops stand eight to nine cells behind the root, and the latest flop is
26.8 ps after the median, mostly by its branch's delay buffer. Larger cells
did not help: swapped in place on the extracted database one after the
other, larger root, trunk, leaf and gate cells raised capture insertion
from 375.1 ps to between 384.0 and 389.8 ps, since their inputs load the
AO22 output gate and the port's driving cell.

2. Tree Trials
==============

Each trial ran flow/cts.tcl on run 15's 3_scan.odb and was read by
scripts/clock_tree_check.tcl with placement parasitics at SS. Placement
estimates read run 15's tree 12.7 ps above its extracted figure in capture
mode. Insertion / skew in ps:

===========================================================  ============  ============  ============
Trial                                                        clk_core      clk_core      clk_rx
                                                             capture       func          func
===========================================================  ============  ============  ============
Run 15's tree (BUFx8 leaves)                                 387.8 / 66.1  343.9 / 66.1  283.4 / 68.1
A: BUFx16f leaves, controller registers behind buffers       377.7 / 63.4  339.0 / 63.4  290.3 / 82.0
A with a delay buffer derate of 0.5                          377.7 / 63.4  339.0 / 63.4  290.3 / 82.0
A with each gate subtree's top buffer bypassed               385.7 / 70.1  347.0 / 70.1  290.3 / 82.0
C: BUFx12f leaves, a branch buffer every 100 um              360.5 / 54.7  321.8 / 54.7  261.3 / 49.2
C at 70 um                                                   372.3 / 73.6  333.6 / 73.6  257.5 / 53.9
C with the controllers' clock cells beside their pins        363.8 / 54.5  323.6 / 54.6  262.7 / 49.2
C with level balancing                                       360.5 / 54.7  321.8 / 54.7  261.3 / 49.2
C with clock gates split at 12 flops (1,247 copies)          394.7 / 86.5  356.7 / 86.5  260.8 / 49.1
===========================================================  ============  ============  ============

Trial C is flow/cts.tcl of run 18. In it the registers of each controller
(scan enable synchronizer, pulse counter, the mux's arm and enable flops)
hang behind a buffer of their own on every net that feeds an output gate,
found by the register clock property and by inverters that only feed
register clocks, so the clock ports carry the output gate and the pulse gate
alone. The register trees' top buffers are found along the chain of single
tree buffers below each controller's output, not by the builder's names.
The latest clk_core flop of trial C is a gated flop whose branch carries two
of the balancer's delay buffers, ten cells behind the port.

A third attempt trimmed the finished tree. A pass after the tree took the
latest clk_core register in turn and, from the flop upward, tried folding
a gate subtree's leaves into their parent, bypassing a buffer that drives
no flop, moving a buffer to the centre of its loads, or hanging it on an
earlier branch net, each kept only if that register arrived earlier and no
other sink passed the maximum or fell outside a 60 ps skew budget. Four
leaves of the ungated register tree, under one last-level buffer, arrive
at 353.4 ps over long wires, a floor that no step passed:

=====================================================  ============  ============  ============  ============
Pass on trial C's tree                                 clk_core      clk_core      Worst clock   Setup after
                                                       capture       func          pin at TT     the stage
=====================================================  ============  ============  ============  ============
None (trial C)                                         360.5 / 54.7  321.8 / 54.7  41.5 ps       -34.86 ps
Folding alone                                          353.4 / 47.5  314.7 / 47.5  n/a           n/a
All steps, tree's own slew as the limit                343.9 / 52.8  305.2 / 52.8  60.6 ps       -41.54 ps
All steps, register clock pins held to 60 ps at SS     351.5 / 60.4  312.8 / 60.4  43.8 ps       -46.71 ps
=====================================================  ============  ============  ============  ============

The pass was not taken into the flow: where it keeps the clock pins under
the slew limit it gains 9 ps, it costs up to 12 ps of setup on a scan input
path (scan_in[14] into its chain's first flop), and it rests on a
parasitic estimate that the tool marks as a debugging command.

3. Hold Buffers
===============

scripts/hold_census.tcl and hold_census.py classify run 15's 15,539 hold
buffers (9.3% of its cells) by the stage that added them and the endpoint
that they serve:

=============  =========  ==========  ==========  ============  =====  =====  ======
Stage          Input      Scan        Scan link   Functional D  SRAM   Other  Total
               port       input
=============  =========  ==========  ==========  ============  =====  =====  ======
Tree (func)    353        5           2,177       61            102    42     2,740
Shift          178        0           4,372       0             148    445    5,143
Capture        530        6           5,022       615           127    887    7,187
Global route   0          0           447         12            2      8      469
=============  =========  ==========  ==========  ============  =====  =====  ======

The census finds a stage's buffers as the cells named as hold buffers that
are new in its database. For the capture stage it finds 7,187 where the
stage's own log reads "Inserted 4014 hold buffers" (the other stages agree
with their logs); the difference was not explained, and the comparison
with run 18 below uses the logs' counts. No buffer serves a crossing. Scan
links take 77% of the buffers, since the
timer checks hold at every SI pin in func and capture mode as well as in
shift. In shift mode it leaves the flops behind clock gates untimed, since
a gate whose SE input is held at 1 passes no clock edge in OpenSTA, so the
capture stage repairs those links. Repaired to +17 ps at the stage, no
served endpoint read under +10 ps after extraction at FF, in any mode.

Run 18's hold stages keep 7 ps above the flow's 5 ps margin instead of
12 ps, which that 7 ps loss justifies, and take the kit's delay cells
(HB2xp67 to HB4xp67), which the flow bars elsewhere. On run 15's tree the
shift stage then reached +17 ps with 3,859 cells against 5,154 BUFx2. The
shift stage loads the FF corner alone, as sign-off does.

4. Repair Margins at Global Routing
===================================

scripts/extraction_delta.tcl and extraction_delta.py compare global route's
estimates with sign-off's extraction, one corner a session:

====  ==================================  ====================================
Run   Setup, worst 1,000 endpoints (SS)   Slew ratio, pins over 0.2 ns (SS)
====  ==================================  ====================================
13    mean -23.9, 99th -2.6, worst +38.0  median 0.94, 99th 1.32, worst 1.57
15    mean -27.8, 99th +2.1, worst +10.1  median 0.94, 99th 1.28, worst 1.59
====  ==================================  ====================================

(The setup figures are estimated minus extracted slack in ps, so a positive
figure is an estimate too optimistic.) A 10 ps setup margin covers all but
one of run 15's worst 1,000 endpoints; run 13's three outliers all pass
after extraction. A 30% slew margin catches six of the seven pins that
sign-off read over 0.32 ns in runs 13 and 15 (10% caught none); the last,
at a ratio of 1.59, is left to the ECO stage.

5. The Run
==========

Run 18 ran ``make grt`` and ``make route`` on commit ce1606e from run 15's
3_scan.odb, six threads, then ``make gds``, the full ``signoff run`` with
``--record`` and ``make own-checks``. Its flow has no ECO stage yet (the
stage joined the chain afterwards, in 2a26d70), so its routed database
goes to fill as routed.

Hold buffers by stage, against run 15:

==================  ==========  ==========
Stage               Run 15      Run 18
==================  ==========  ==========
Tree (func)         2,740       2,414
Shift               5,143       2,373
Capture             4,014       2,933
Global route        469         3,877
Total               12,366      11,597
==================  ==========  ==========

The test modes' stages now stop 7 ps above the flow's margin, while global
routing still repaired func hold to 12 ps above it, so 3,891 endpoints
waited for that repair, which ran 57 minutes on global-route parasitics
and used BUFx2 where the capture stage would have used delay cells. Commit
0ca06bb brings global routing to the same 7 ps. Global routing ended at
+13.64 ps of setup (repair to a 10 ps margin) and +16.23 ps of hold, with
no overflow (24.94% of the capacity) and no slew or capacitance violator
on its estimates.

Detailed routing took 1 h 38 min on six threads (peak 24.5 GB) and seven
passes, 32,270, 3,749, 2,085, 34, 4, 4 and 0 violations, for 874,555 um
of wire and 1,516,166 vias. The final database holds 163,079 cells,
56.9% of the L core, 31.9% of them SLVT (floorplan check, final stage).

6. Clock Trees, Routed
======================

``make clock-check`` on the routed database with its extracted SPEF, one
mode and one corner a session, insertion / skew in ps:

=====================  ==============  ==============  ==============  ==============
Clock, corner          func, run 15    func, run 18    capture, run 15 capture, run 18
=====================  ==============  ==============  ==============  ==============
clk_core, SS           332.4 / 66.7    298.4 / 58.4    375.1 / 66.6    335.2 / 58.4
clk_core, FF           224.4 / 45.3    209.0 / 43.9    250.0 / 45.3    231.0 / 43.9
clk_rx, SS             282.0 / 77.8    243.7 / 48.4    323.4 / 77.8    279.3 / 48.4
clk_rx, FF             201.5 / 69.1    176.5 / 44.8    226.1 / 69.1    197.7 / 44.8
=====================  ==============  ==============  ==============  ==============

Every target is met. clk_core's insertion in capture mode at SS stands
14.8 ps inside the 350 ps limit, 0.2 ps short of the 15 ps margin aimed
at. The placement estimate of trial C read 360.5 ps, 25.3 ps above the
routed figure, where run 15's tree read 12.7 ps above.

scripts/clock_segments.tcl at TT in func mode finds the worst register
clock pin at 59.8 ps (u_rs_dec/u_syndrome/check_nonzero[0]), none over
60 ps and eight over 55 ps, all on one leaf (clkbuf_leaf_19_core_clock_regs,
37 flops over 74 um of M2 to M4). Run 15 had 15 pins over 60 ps, up to
67.1 ps. The inputs of some clk_rx leaf buffers read up to 94.9 ps, where
a last-level buffer drives them over a long wire; sign-off's clock check
counts register and SRAM clock pins only.

7. Own Checks
=============

``make own-checks`` passed on run 18's final database: floorplan and scan
on the placed and final databases, the clock check above, the scan shift
simulation (16 of 16 chains flush an 856-bit pattern, longest 792), the
four-state simulation (0 of 23 control bits unknown), the controller
phases (320 trials, no miss) and the lane latencies (3 and 4 receive
cycles, limits 6 and 5).

8. Sign-off
===========

A partial ``signoff run`` (``--only slack,electrical,ir,drc,routing,
parasitics,corners,placement``) judged run 18's final database. The clock
checks, the function, logic and power groups were not run, to land within
the session. Slack is met in every mode at every corner but one:

::

    FAIL  slack        62 of 64 items passed, 1096 s
            fail hold/shift/FF: -0.004262 ns (at least 0), scan_in[7] to
            u_grant_align/in_onu[3]$_DFF_P_/SI; 1 of 13435 endpoints miss

Worst setup and hold per mode and corner, from sign-off's path reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), in ps:

========  ========  ========  ========  ========  ========  ========
Mode      SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
========  ========  ========  ========  ========  ========  ========
func      +32.5     +16.6     +157.5    +9.7      +225.6    +4.9
capture   +32.0     +16.6     +152.7    +9.7      +222.4    +4.9
shift     +369.0    +14.5     +400.1    +4.9      +419.2    -4.3
========  ========  ========  ========  ========  ========  ========

The worst setup path at SS in func mode runs from u_grant_align/issue_ptr[0]
to u_regs/u_core/state[1]; in capture mode from the mac_ready port to
u_formatter/mac_sideband[6]. The worst hold path in func and capture
mode runs from u_grant1/second_word_q[25] to a key equation solver
register. The shift miss is a scan input path whose budget is counted
from a register clocked 54 ps before the chain's first flop::

    0.2236 ^ u_regs/u_core/ack_rdata[25]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0000    0.2236 v input external delay
    0.2283 v scan_in[7] (in)
    0.2441 v wire10812/Y (BUFx16f_ASAP7_75t_R)
    0.2803 v wire10811/Y (BUFx16f_ASAP7_75t_R)
    0.2902 v u_grant_align/in_onu[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    ...
    0.2779 ^ u_grant_align/in_onu[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Run 17's ECO stage buffered the same endpoint on run 15's database (+5.0 ps
after its routing), and the stage now stands between routing and fill.
Electrical passes in every mode: no slew or capacitance violator remains,
where run 15 had four slews up to 0.340 ns.

The other checks of the partial run pass: ir (VDD 1.03%, VSS 1.68% of
drop, run 15: 1.10% and 1.72%), drc (258 rules, no marker), routing (0
opens in 163,940 signal nets, 0 shorts, 0 rule violations), placement,
parasitics and corners. The electrical and slack checks also fail on
run 15's pending rows for slew and setup, under which nothing fails any
more; those rows are removed. Verdict of the partial run::

    SIGNOFF FAIL bmrx (not signed off): 6 passed; failed: slack, electrical
