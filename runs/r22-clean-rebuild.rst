.. -----------------------------------------------------------------------------
.. r22-clean-rebuild.rst  Run 21's flow from a clean clone, through sign-off
.. -----------------------------------------------------------------------------

=========================================================
Run 22: Run 21's Flow from a Clean Clone, with Sign-off
=========================================================

Run 22 is ``make signoff`` from a clean clone of f728c35 on a new machine,
with an empty build folder. Its flow inputs are those of 42f0f6d, run 21's
flow commit: every later commit changed records, docs or probes only. The
command was::

    make signoff SIGNOFF="signoff run signoff/bmrx.toml --record" THREADS=11

``SIGNOFF`` adds ``--record`` to the target's sign-off command, so that the
run renews runs/signoff.csv; ``THREADS=11`` gives the sign-off run eleven
jobs beside the own checks' four. The flow kept its twelve threads.

1. Flow
=======

Started at 09:16 UTC; the GDS was written at 13:18 (4 h 02 min):

==============================  ===========  ==========
Stage                           Ended (UTC)  Took
==============================  ===========  ==========
Synthesis to scan chains        09:36        20 min
Tree, shift and capture hold    09:59        23 min
Global routing and repairs      10:26        27 min
Detailed routing                11:44        1 h 18 min
ECO stage (repairs, route,      13:15        1 h 31 min
check sessions)
Fill, netlist, SPEF, GDS        13:18        3 min
==============================  ===========  ==========

It repeats run 21 figure for figure wherever both were read: 216 clock
gate copies, 40 wide leaves split, the same hold buffers by stage (tree
2,459, shift 2,489, capture 3,039, global route 334), global routing's
repair ending at setup +9.27 ps and hold +11.85 ps, detailed routing's
violations by pass (32,235, 3,576, 2,149, 47, 2, 2, 0) and its 873,696 um
of wire, 140 nets routed by the ECO stage with 0 violations, and the ECO
stage's six check sessions (build/flow/reports/5_3_eco.rpt, in ps)::

    check_shift_ff   routed         setup   419.04 ps  hold     7.09 ps
    check_capture_ss routed         setup     6.34 ps  hold    20.23 ps
    check_shift_ss   routed         setup   369.01 ps  hold    17.95 ps
    check_func_ff    routed         setup   233.90 ps  hold     7.06 ps
    check_func_ss    routed         setup     6.34 ps  hold    20.23 ps
    check_capture_ff routed         setup   229.19 ps  hold     7.06 ps

The own clock check (``make clock-check``, final database and SPEF; insertion
/ skew in ps) reads as run 21's:

==================  ==============  ==============
Clock, mode         SS              FF
==================  ==============  ==============
clk_core, func      301.6 / 61.7    210.6 / 46.7
clk_core, capture   338.5 / 61.7    232.7 / 46.7
clk_rx, func        246.6 / 50.9    182.4 / 48.9
clk_rx, capture     282.1 / 50.9    203.6 / 48.9
==================  ==============  ==============

The own checks, run by the target beside sign-off, all passed
(build/own-checks.log: floorplan and scan on the placed and final
databases, clock check, scan shift, four-state, controller phases, lane
latencies). The routed layout is runs/r22-routed.png
(scripts/layout_png.tcl with LAYOUT_WIRES set, on 6_final.odb).

2. Sign-off
===========

The target's sign-off run started at 13:19 UTC and gave **SIGNOFF PASS**
after 6,828 s (routing, the last check): 28 checks passed, none failed;
not applicable: frozen, antenna, rebuilt, levels, faults, record. Among
its lines: slack 63 of 63, electrical 19 of 19, clocks 27 of 27, sdc 32
of 32, routing 5 of 5, drc 3 of 3, lvs 7 of 7, ir 2 of 2, goals 2 of 2.
``--record`` renewed runs/signoff.csv from this run. The own checks beside
it passed ("own checks passed").

3. Third Attempt at the Insertion Margin, Not Carried On
========================================================

Run 21's clk_core capture insertion at SS, 338.5 ps, is 11.5 ps inside
the 350 ps limit, under the 15 ps margin aimed at. Two changes of the tree
stage missed it before (runs/r21-leaf-split.rst, section 6). A third was
judged on run 22's tree (4_cts.odb), estimated from the placement with
clock wires on M5 (scripts/clock_segments.tcl and
scripts/clock_tree_check.tcl with ``CLOCK_SPEF=placement``; the segment
script now gives a net's pin half perimeter where the net has no wire yet).

Cause read on the tree as built (capture, SS, estimate 360.5 ps): the
latest clk_core pin, u_rs_dec/u_syndrome/g_slice[0].u_store/g_row[6]
.row_q[0], sits behind a clock gate whose 32 flops, within 4 x 7 um, get a
subtree of two BUFx16f levels of their own (the builder's log: "Max number
of sinks is 15"), 46 ps from the gate's output to the flop; the gate tree
above it carries two of the balancer's delay buffers (42 ps with their
wires). Every clk_core register also pays the 114 um root net from the
controller at the top edge to the tree's first buffer (23.2 ps of wire).

Trial: each clock gate's subtree taken out after the build, its flops on
the gate's output, the gate an ICGx5 (508 gates, 1,978 buffers removed);
then also the balancer's delay buffer at the top of the register tree,
which the removed subtrees no longer call for:

=============================================  ================  ================
Tree (capture, SS, placement estimate)          clk_core          clk_rx
=============================================  ================  ================
As built (run 22's tree; skew from run 21's    360.5 / 53.4      293.5 / 41.0
record of the same tree)
Gates' subtrees taken out, ICGx5                357.1             293.5
Same, and the register tree's delay buffer      362.9 / 69.2      293.5 / 48.5
taken out
=============================================  ================  ================

Without the subtrees the median pin arrives 11.7 ps earlier (328.2 ps),
but the latest pin moves to the register tree, which the balancer had
padded to the gates' latency (357.1 ps). Taking that padding out as well
made the gated rows of u_fec_in/u_store_overflow the latest (362.9 ps),
an ICGx5 now driving their flops' wire directly, and raised the skew to
69.2 ps. The gain of 3.4 ps is far from the 10 ps or more the margin needs
after extraction, so the change stays out of flow/cts.tcl. This is the
third well-founded attempt that missed the 15 ps margin; the margin stays
a listed miss of 11.5 ps, with its cause: the gate branches' depth (gate,
two subtree levels, the balancer's delay buffers) on top of the 66 ps
controller path in capture mode and the 114 um root net. A remedy left
open is a controller placed nearer the flops' centroid with the clock
port's net buffered to it, which moves the root net's wire ahead of the
controller rather than removing it; none was tried.
