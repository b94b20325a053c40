.. -----------------------------------------------------------------------------
.. r24-controller.rst  Controller output stage and scan output buffers
.. -----------------------------------------------------------------------------

=====================================================
Run 24: Controller Output Stage, Scan Output Buffers
=====================================================

Run 24 is ``make gds`` from a clean clone with an empty build folder, from
commit eaa6733 through the scan chains and from b8faa6c for the tree stage
on (the tree stage was changed and rerun once, section 4; the stamps kept
every earlier stage). Its flow carries three changes against run 23: the
clock controllers' output stage (an RTL change, section 2), a second
buffer at each scan output port (section 3) and registers moved off the
tree's trunk nets (section 4). The flow kept its twelve threads.

1. Cause
========

Run 23's clk_core insertion in capture mode at SS was 338.5 ps, 11.5 ps
inside the 350 ps limit where 15 ps of margin is aimed at, after three tree
changes that missed it (runs/r21-leaf-split.rst, section 6,
runs/r22-clean-rebuild.rst, section 3, runs/r23-release.rst, section 2).
scripts/clock_segments.tcl on run 23's final database and SPEF (capture,
SS) gives the latest path's controller part:

==========================================  ==========  ========  ==========
Stage (run 23, capture, SS)                 Cell        Cell ps   Wire ps
==========================================  ==========  ========  ==========
clk_core port (BUFx4 driving cell)          port        15.8      0.0
u_occ_core/u_pulse_gate/u_icg               ICGx2 SL    16.7      0.1
u_occ_core/u_test_select                    AO22x2 SL   22.5      0.2
u_occ_core/u_mode_mux/u_gate                AO22x2 SL   24.9      0.2
==========================================  ==========  ========  ==========

A capture pulse passed three cells where the functional clock passes one,
and the test select alone cost 22.5 ps of the 36.9 ps between the modes.
The tree below the controller is the same in both modes.

2. Controller Output Stage
==========================

The test select now clocks only the test side's two enable flops, and the
output gate is an AO222 that takes the functional clock, the pulse gate's
output and scan_clk, each with its own enable (rtl/bmrx_occ_mux.sv;
specification, section 2.4). The output is the same function of the three
clocks, scan_en and the two enables as before: a table of all 64 input
rows, built from the kit's cell models in Icarus, showed no difference
between the two structures, and 9 differences when the pulse enable was
given the wrong scan_en polarity (a probe in a scratch folder, not a
project check). The mux flops are those of bmrx_clock_mux.

Before the change, the kit's SLVT SS Liberty gave these rising delays at
4 fF (OpenSTA on a small netlist, 20 ps input slew):

==========================================  ===============  ===============
Path                                        Before           After
==========================================  ===============  ===============
Functional clock through the output gate    28.5 ps (AO22)   33.9 ps (AO222)
Pulse gate, test select, output gate        61.8 ps          n/a
Pulse gate, output gate                     n/a              47.3 ps
==========================================  ===============  ===============

The change is a change of the controllers' structure, so section 2.4 was
reviewed for faults with the requirements. The findings are C1 to C6 of
doc/design_review.rst. One fault (C1) holds for the previous structure as
well: the controllers split scan_clk from the capture pulses by scan_en
without glitch protection, which is safe only while the tester moves
scan_en in scan_clk's low phase, and the constraints budget scan_en over
the high phase too. Section 2.4 and the integration notes now state the
tester's rules, and the constraint budget is an open item (it is inert,
since every mode holds scan_en by case analysis). The review's simulations
gave the same pulses for both structures.

The controller simulation over 64 trigger phases (scripts/occ_phases.sh) on
run 24's floorplan netlist (2_floorplan.odb, the first with the new
controllers) passed::

    u_occ_core  clk_core  1 pulse   64 phases  64 passed  1-1 pulses  0 short  0 long  0 in shift
    u_occ_core  clk_core  2 pulses  64 phases  64 passed  2-2 pulses  0 short  0 long  0 in shift
    u_occ_rx    clk_rx    1 pulse   64 phases  64 passed  1-1 pulses  0 short  0 long  0 in shift
    u_occ_rx    clk_rx    2 pulses  64 phases  64 passed  2-2 pulses  0 short  0 long  0 in shift
    clk_fab pattern: 64 of 64 phases passed, 0 fast pulses
    FIGURE occ_trials 320
    FIGURE occ_misses 0

On the new RTL, ``signoff run --only lock,design,bench`` passed (2, 14 and
18 items) and ``--only mutants,coverage`` passed: 30 of 30 mutants caught,
20 of 20 in control, lines 97.7% and branches 95.6% (run 23: 98.6% and
96.6%; the new module's test-side flops are reached in test mode only).

3. Scan Output Buffers
======================

Release 1.1.1's early timing models read hold at 15 of the 16 scan outputs
up to 8.97 ps better than flat timing, since each output's only buffer
stood at its chain's end, up to 220 um from the left-edge port, and
scan_out[3] reached its port with a 447 ps transition at SS
(runs/r23-views.rst). flow/scan_chains.tcl now adds a second buffer at each
port; the first still stands beside the chain's end. In run 24's placed
database every port buffer stands at x = 2.27 um, within 0.2 um of its
port's height, and the chain-end buffers up to 254 um away. The long wire
now lies between the two buffers, where global routing's design repair
buffers it. The hand-off models were not rebuilt from run 24.

4. Tree
=======

scripts/clock_tree_check.tcl reads the tree database (4_1_tree.odb) with
placement parasitics, clock wires on M5, as in run 23's record. On run 24's
first tree, clk_core's capture insertion at SS fell from 360.5 to 344.0 ps,
but its skew rose to 69.7 ps. One flop,
u_rs_dec/u_result/slot_valid[22], hung on a trunk net beside the eight
leaf buffers that the net drives and arrived at 274.3 ps, 13 ps before any
other register; without it the earliest is 287.3 ps. The tree builder had
put four registers on trunk nets. The tree stage now moves each register
on a net that also drives tree buffers to the output of the nearest of
those buffers (flow/cts.tcl, found by net connectivity), and the stage was
rerun from the same placement:

======================================  ================  ================  ================
Tree, placement estimate, SS            clk_core capture  clk_core func     clk_rx capture
                                        (insertion/skew)  (insertion/skew)  (insertion/skew)
======================================  ================  ================  ================
Run 23 (release 1.1)                    360.5 / 53.4      321.8 / 53.4      293.5 / 42.8
Run 24, first tree                      344.0 / 69.7      330.8 / 69.7      284.6 / 42.9
Run 24, registers off the trunk nets    344.0 / 56.7      330.8 / 56.7      282.0 / 40.3
======================================  ================  ================  ================

The capture insertion estimate fell by 16.5 ps and the functional one rose
by 9.0 ps, and the four moved registers left every insertion as it was.
The own clock check judges the estimate against 350 ps, so run 23's tree
read FAIL there in capture mode (it passed once extracted). In run 23
extraction read capture insertion 22.0 ps below the tree estimate and skew
8.3 ps above it.

5. Flow
=======

The flow started at 12:37 UTC. Synthesis to the scan chains ended at 12:55
(18 min), the rerun tree stage and the two hold stages at 13:26, and global
routing with its repairs at 13:58. The figures beside run 23's, from the
stage logs (func, global-route parasitics after global routing):

=======================================  ===============  ===============
Figure                                   Run 23           Run 24
=======================================  ===============  ===============
Setup after the tree stage's repair      -31.09 ps        -42.50 ps
Hold buffers, tree stage                 2,459            2,699
Hold buffers, shift stage                2,489            2,796
Hold buffers, capture stage              3,039            2,643
Global routing, capacity used            24.96%           24.77%
Global routing overflow                  0                0
Setup at global routing, before repair   -122.16 ps       -106.58 ps
Setup at global routing, after repair    +9.27 ps         +10.65 ps
Hold at global routing (buffers)         +11.85 ps (334)  +12.00 ps (462)
=======================================  ===============  ===============

Detailed routing began at 13:58 and ended at 15:48, beside CI for its
first half hour: violations by pass 32,260, 3,580, 2,196, 54, 4, 4 and 0,
867,431 um of wire and 1,500,021 vias, at a peak of 25.8 GB (run 23:
32,235 to 0 in seven passes, 873,696 um, 1,501,488 vias).

The placed database passed the floorplan and scan check (53.2% of the L
core, SLVT 33.0% of 148,529 cells, 16 chains, longest 792, every scan flop
on a chain) and ``signoff run --early`` (lock, placement, exceptions,
constrained and sdc, 65 items).

6. Routed Clock Trees
=====================

scripts/clock_tree_check.tcl on the routed database with the route stage's
extraction (5_2_route.odb and 5_2_route.spef), before the ECO stage, gives
insertion / skew in ps. Run 23's figures are its final database's, which
equalled its routed ones (runs/r21-leaf-split.rst):

==================  ==============  ==============  ==============  ==============
Clock, mode         Run 23, SS      Run 24, SS      Run 23, FF      Run 24, FF
==================  ==============  ==============  ==============  ==============
clk_core, func      301.6 / 61.7    313.3 / 66.3    210.6 / 46.7    210.1 / 44.8
clk_core, capture   338.5 / 61.7    327.2 / 66.3    232.7 / 46.7    218.3 / 44.8
clk_rx, func        246.6 / 50.9    252.9 / 48.1    182.4 / 48.9    179.4 / 39.3
clk_rx, capture     282.1 / 50.9    266.4 / 48.1    203.6 / 48.9    187.4 / 39.3
==================  ==============  ==============  ==============  ==============

clk_core's capture insertion at SS is 327.2 ps, 22.8 ps inside the 350 ps
limit and above the 15 ps margin aimed at, on the routed but not yet final
database. The latest pin is u_fec_in/stage_tag[0], as on the tree; the
earliest, u_rs_dec/u_chien/s1_even[63] at 260.9 ps, sets a skew of 66.3
ps, 4.6 ps above run 23's and 13.7 ps inside the 80 ps limit.

The routed layout before the ECO stage is runs/r24-routed.png
(scripts/layout_png.tcl with LAYOUT_WIRES set, on 5_2_route.odb).

7. Not Run
==========

At the time of this record the ECO stage was running. The final database,
its own checks (scan shift, four-state, the controller simulation on the
final netlist, lane latencies, the clock check on the final database),
sign-off, the hand-off views and the timing model check have not run on
run 24. Until sign-off passes, run 24 is no release, and release 1.1.1
stands.

8. Results Lost
===============

The machine was replaced while the ECO stage ran, and the build folder went
with it: run 24 has no final database, GDS, own checks or sign-off. Run 25
carries its output stage, scan output buffers and trunk-net step unchanged,
with the receive path mends on top (runs/r25-receive-path.rst).
