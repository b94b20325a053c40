.. -----------------------------------------------------------------------------
.. r33-layout.rst  Run 33: chunks of pairs, skew trim and port budgets
.. -----------------------------------------------------------------------------

================================================================
Run 33: Chunks of Pairs, Skew Trim and Port Budgets at Sign-off
================================================================

Run 33 lays out the FEC intake in which grants closed without a burst share
chunks of header and trailer pairs (section 1), with two changes to the ECO
stage that answer run 32's two misses (section 3). It is ``make gds
FLOW_THREADS=12`` from a clean clone of 2d6724d with an empty build folder,
followed by ``signoff run signoff/bmrx.toml --record -j 10`` and ``make
own-checks`` side by side from b49c194, whose stage inputs are the same
(b49c194 adds the bench's two cases, documents and a probe script).
Sign-off gave SIGNOFF PASS in a second run, after the
two pending rows of run 32 were removed (section 6), and the hand-off
views were built from run 33 (section 7).

1. RTL Change
=============

A grant that the lane closes at once, late (status 2) or on a disabled lane
(status 3), took one descriptor entry and one three-word block behind a
codeword that waited for its decoder result, and the lane closes such
grants one every 8 receive cycles (128 line bits). Specification 5.2 had
sized the queues for items at least 176 line bits apart and left these
grants out. With the MAC pausing 40 cycles in every 109, about 25 late
grants behind a codeword served last filled a port's 24 usable entries, and
the parser stopped while the lane received its next burst (status 4). On
all four ports the 64-block pool filled first, and its rule released a
waiting codeword inside the limit.

From 94305f7 a port's parser offers a header only once it has seen the
receive FIFO entry behind it, and marks the header when a trailer of status
1 to 3 follows at once. Such a header joins the port's open chunk of pairs,
which stays open after each trailer. Its descriptor is queued when the chunk
holds four pairs, when a header of another kind arrives, or, without a
token, when the port's queue holds fewer than two entries. A grant closed
at once thus takes a quarter of an entry and two pool words. From 2d6724d
such a chunk is marked by the descriptor kind 0, which no other descriptor
uses, instead of a sixteenth bit: a first start of run 33 from 94305f7,
stopped in global routing, had placed at 54.0%
of the L core (22,137.9 um2), past the floorplan check's 54.0% bound, and
2d6724d placed at 53.9% (22,093.4 um2). A scratch monitor of lane 2's END
entries (not kept) in
the first case below read 12 to 13 ns between grants closed at once, the
8 receive cycles of 1.6075 ns that the specification counts.

The two cases of dd34f84 (the bench's overload run, seed 1, six frames
each, the MAC at 40 cycles low and 69 high throughout):

=================================================  =========================  =========================
Case                                               e5c435d (before)           2d6724d (after)
=================================================  =========================  =========================
overload_late_flood: lane 2, 22 late grants,       1 burst with status 4      48 of 48 codewords
then a 16-word burst                               (5 of 16 words)            decoded, 0 released,
                                                                              0 status 4
overload_late_flood_all: 20, 20, 23 and 24 late    9 of 48 codewords          48 of 48 codewords
grants, then 16-word bursts                        released, 2 status 4,      decoded, 0 released,
                                                   18 wrong statuses          0 status 4
=================================================  =========================  =========================

Lane 0's last codeword in overload_late_flood_all left 376.8 to 429.4 ns
after its last line bit, longer than the 315 ns on which specification 5.2
counts its sizes. That wait, at the MAC's least rate, is not covered for
the densest items of 5.2 (about 32 entries against 24); it is listed in the
README.

With 2d6724d and dd34f84, ``signoff run --only
lock,design,bench,coverage,mutants -j 3`` passed: bench 18 of 18,
coverage 99.49% of lines and 98.25% of branches, mutants 30 of 30 and 20 of
20 in control (16, 19 and 24 set aside by the tool's rule and redrawn).

2. Layout
=========

The run started at 22:36:53 UTC and ended at 00:51:51, 2 h 15 min on
twelve flow threads (the bench's mutant run and CI ran beside parts of it).

=======================================  ===========  ==========
Stage                                    Ended        Took
=======================================  ===========  ==========
Synthesis, floorplan, scan flops,        22:46        9 min
placement and chains
Tree, shift and capture hold             22:56        10 min
Global routing and repairs               23:11        15 min
Detailed routing                         23:54        43 min
ECO extraction, trim and repair          00:21        27 min
sessions
ECO routing session                      00:46        25 min
ECO check sessions, final, GDS           00:51        5 min
=======================================  ===========  ==========

The stage figures, against run 32 (e5c435d):

=======================================  ======================  ======================
Figure                                   Run 32                  Run 33
=======================================  ======================  ======================
cells and area at synthesis              147,877, 20,405.2       148,001, 20,425.5
placed cells and taps, share of L core   22,057.3, 53.8%         22,093.4, 53.9%
hold buffers: tree, shift, capture       2,429, 2,786, 2,585     2,831, 2,833, 2,833
global routing overflow, capacity        0, 25.09%               0, 25.28%
setup at global routing, before/after    -136.86/+19.18 ps       -130.00/+17.98 ps
hold at global routing, buffers          +12.00 ps, 420          +11.64 ps, 483
detailed routing passes to 0             7                       7
wire, vias after detailed routing        878,661 um, 1,522,790   884,460 um, 1,532,028
=======================================  ======================  ======================

Areas are in um2; the placed figures are those of the floorplan check on
3_scan.odb. Detailed routing passes: 33,064, 3,979, 2,397, 66, 1, 1 and 0.

3. ECO Stage Changes
====================

Run 32 missed two targets after routing, both by a few ps, and neither was
mended by a flow stage. Run 33's ECO stage (b7902bd) adds a trim session
and sets the port budgets again after the parasitics are read.

Port budgets. The constraints set each port's budget from the register
whose clock arrives nearest the mean (at_mean_arrival of the sign-off
command's SDC helper), and the register is chosen when the SDC is read.
The ECO sessions read the SDC before any parasitics, so the choice rested
on arrivals without wires. Sign-off reads its SPEF first and then the SDC
(its timing script's load step), which is why run 32's sign-off timed the
lane-sample inputs from a reference register 12 ps earlier at FF than the
ECO sessions did. The repair and check sessions now source
constraints/bmrx_ports.sdc again once the SPEF is in, so the hold repair at
FF sees those inputs as sign-off does. In run 33 the func session at FF
read the worst lane-sample input at -1.08 ps (u_lane2/samples_q[5], the
input that missed most in run 32) and gave it two buffers.
scripts/port_reference_probe.tcl on run 33's final database and SPEF, in
capture mode at FF, shows the two orders side by side::

    PROBE SDC before SPEF        reference u_grant0/rd_bin_q[0]$_SDFFE_PN0P_/CLK  worst lane input hold 17.66 ps at u_lane0/samples_q[25]$_DFF_P_/D
    PROBE ports again after SPEF reference u_rx_fifo0/u_store/g_row[3].row_q[15]$_DFF_P_/CLK  worst lane input hold 6.56 ps at u_lane0/samples_q[25]$_DFF_P_/D

The 11.1 ps between them is the disagreement that run 32 left unexplained.

Skew trim. A session at SS in func mode on the routed database reads the
late clock arrivals at the sinks of the own clock check. While a tree's
spread exceeds 74 ps, each leaf buffer that drives only sinks, all earlier
than the latest arrival less 74 ps and at least 10 ps clear of it, is
swapped for the same cell in the next slower flavour (SLVT to LVT to RVT),
which has the same footprint and pins, so no wire changes and the latest
arrival stays. The repair sessions then see the trimmed tree. On 2d6724d's
4_cts.odb with placement parasitics it took clk_core from 79.1 to 73.9 ps
in three rounds. On run 33's routed database it read clk_core at 56.5 ps
(insertion 314.5 ps) and clk_rx at 47.6 ps, inside the target, and swapped
nothing; run 32's tree had read 82.7 ps.

4. ECO Stage
============

The stage's report (build/flow/reports/5_3_eco.rpt), without the lines of
single endpoints::

    extract  5_2_route.odb -> 5_2_route.spef
    trim     clk_core round 1  insertion  314.5 ps  skew   56.5 ps
    trim     clk_rx   round 1  insertion  250.8 ps  skew   47.6 ps
    func_ss          before repair  setup    23.41 ps  hold     8.14 ps
    func_ff          before repair  setup   245.12 ps  hold    -2.28 ps
    func_ff  126 cells added, 0 resized, 122 nets stripped, 252 nets without wires
    capture_ss       before repair  setup    23.46 ps  hold    17.99 ps
    capture_ff       before repair  setup   244.86 ps  hold     6.20 ps
    capture_ff  6 cells added, 0 resized, 6 nets stripped, 264 nets without wires
    shift_ff         before repair  setup   418.92 ps  hold   -31.71 ps
    shift_ff  42 cells added, 0 resized, 28 nets stripped, 334 nets without wires
    route    334 nets to route
    route    0 violations, 0 nets without wires, 0 net(s) listed by earlier sessions
    check_func_ss    routed         setup    23.08 ps  hold    21.78 ps
    check_func_ff    routed         setup   234.27 ps  hold     7.02 ps
    check_capture_ss routed         setup    23.08 ps  hold    20.54 ps
    check_capture_ff routed         setup   231.83 ps  hold     6.56 ps
    check_shift_ss   routed         setup   368.04 ps  hold    20.90 ps
    check_shift_ff   routed         setup   418.92 ps  hold     5.43 ps

With the port budgets set from the extracted arrivals, the FF sessions met
more endpoints under the margin than in run 32: 176 cells in all (2 from
func_ss's repairs, 174 hold buffers at 156 endpoints), against 20. Shift
mode's worst, -31.71 ps before repair, was the scan input of
u_grant_align/in_alloc_id[1], and its two buffers left the check session
at +5.43 ps. The 334 nets routed in one session to 0 violations, with
884,623 um of wire and 1,533,154 vias.

5. Own Checks
=============

``make own-checks`` ran beside the first sign-off run, on run 33's results
from b49c194. Every check passed but four-state, which did not build:
Icarus stops on the bit select after a variable index of 2d6724d's
bmrx_fec_in.sv:203 (``item_words[p][0]`` inside a procedural loop). f1f09ce
writes the same test as a mask, and on it four-state, lane, reset-uses and
reset-sim passed again; the checks on the layout need no new run, since
the layout did not change. The masked form is not free: a trial synthesis
of it gave 148,286 cells and 20,456.9 um2 against 2d6724d's 148,001 and
20,425.5, and CI's placement from e2b0cc3 read 54.0% of the L core
(22,133.8 um2), 2.1 um2 inside the floorplan check's bound. A rebuild from
the present commit therefore gives a layout of equal function that differs
from run 33's and has not been signed off. Clock trees, routed and extracted (insertion /
skew in ps):

===========================  ===============  ===============
Clock, mode                  SS               FF
===========================  ===============  ===============
clk_core, func               314.5 / 56.6     221.2 / 47.9
clk_core, capture            329.1 / 56.6     229.7 / 47.9
clk_rx, func                 250.8 / 47.7     184.3 / 48.3
clk_rx, capture              263.4 / 47.7     191.9 / 48.3
===========================  ===============  ===============

Run 32 read clk_core 345.7 / 82.7 ps in capture at SS. The other checks:
utilization 53.9% placed and 57.3% final, SLVT 33.0% of 150,839 cells
placed and 32.4% of 163,020 final, 16 chains of at most 824 flops holding
all 12,004 scan flops, every chain flushing an 888-bit pattern, 0 of 23
control bits unknown over 7,696 samples (on f1f09ce), 320 controller
trials with no miss, lane latencies 3 and 4 receive cycles (limits 6 and
5), no reset used as data, and 0 errors in the reset simulation (48
receive and 32 core reset trials).

6. Sign-off
===========

The first ``signoff run --record -j 10``, from b49c194 with run 32's two
pending rows still listed, failed only on those rows: its slack check
passed every timing item and reported "nothing fails under the pending row
bmrx:slack:hold/func/FF: remove the row" for both. It was stopped once
that was read, the rows were removed (7db5983), and a second run from
7db5983 ran from 01:43 to 02:42 UTC::

    PASS  slack        63 of 63 items passed, 1533 s
    PASS  clocks       27 of 27 items passed, 2890 s
    figures: bench_fec_gbps=60.73 synth_cells=1.48e+05 die_area_um2=68053 core_area_um2=65808
    cell_area_um2=23539 wire_length_um=8.8462e+05 power_mw=111.97 period_ns=1
    setup_slack_ns=0.023079 hold_slack_ns=0.006558 timed_endpoints=1.0263e+05 exceptions=39
    excepted_endpoints=22921 max_delays_ns=2.6075
    SIGNOFF PASS bmrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item wrote runs/signoff.csv, which is committed with this
record. Worst slacks of the slack check, in ps:

==========  ==============  ==============  ==============
Mode        setup, SS       hold, FF        hold, SS
==========  ==============  ==============  ==============
func        +23.08          +7.02           +21.78
capture     +23.08          +6.56           +20.54
shift       +368.04         +7.03           +21.98
==========  ==============  ==============  ==============

The worst hold in capture mode at FF is lane0_samples[25] into
u_lane0/samples_q[25], the ECO stage's own figure (+6.56 ps), and the
worst setup runs from u_fec_in/g_port[0].u_port/token_last to
u_fec_in/stage_descriptor[3], through the arbiter that the chunks of pairs
extended. Sign-off's other checks: size, structure, design, placement,
bench 18 of 18, equiv, coverage (99.49% of lines, 98.25% of branches), lvs
7 of 7, grid, gatesim 24 of 24, macros, mutants (30 of 30, 20 of 20 in
control), drc 3 of 3, power (111.97 mW), parasitics, electrical 19 of 19,
corners, crossings 16 of 16, rtl (20,398 of 21,043 registers' next states
proved, the rest by 64 random runs of 20,000 cycles), ir (VDD 1.09%, VSS
1.80%), constrained, clocks (register clock pins at most 49.74 ps at TT,
port register skew at SS clk_core 27.9, clk_rx 19.3, clk_fab 7.0 ps),
exceptions, sdc, routing 5 of 5 and goals. The SRAM views are typical
only, so the slack of paths that touch them, power and IR drop are
estimates.

7. Hand-off Views
=================

``make handoff RUN=33 RESULTS=<run 33's final results> HANDOFF_THREADS=2``
from 7db5983 wrote the views in 14 minutes beside the sign-off run, its
own checks of the views and of the notch passing. The results folder was
named outside build/flow/results so that make would not rebuild the flow
for f1f09ce's RTL. ``make timing-model-check`` on them passed at SS, TT
and FF: under the top's derates with the models' cell exempt, every input
within 4.22 ps and every output within 4.38 ps of flat timing (hold at an
output, SS). No release is cut from run 33.

8. Not Done
===========

The trim session acted only in the trial on 4_cts.odb; on run 33's
routed trees it had nothing to do. The pool's count for bursts of length
0 alternating with late grants on every port (about 65 of 64 blocks with a
40-cycle MAC pause) and the entries that the densest items would need in
the waits of up to 429.4 ns that overload_late_flood_all measures at the
MAC's least rate (about 32 against 24, specification 5.2) are counts; no
case sends those items. runs/r33-routed.png is run
33's final database (6_final.odb, scripts/layout_png.tcl with LAYOUT_WIRES
set).
