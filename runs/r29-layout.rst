.. -----------------------------------------------------------------------------
.. r29-layout.rst  Run 29: layout and sign-off of the present RTL
.. -----------------------------------------------------------------------------

=====================================================
Run 29: Layout and Sign-off of the Unprotected Chunks
=====================================================

Run 29 is ``make signoff FLOW_THREADS=12`` from a clean clone of 03e1c1d
with an empty build folder: the receive path RTL of run 28 with the FEC
intake's mend for short bursts behind a waiting codeword (section 1). It
stopped at the start of the ECO stage on a fault of the stage's recipe
(section 3). After the mend (86667d5), ``make gds FLOW_THREADS=12`` in the
same folder went on from the routed database. Sign-off and the own checks
then ran side by side from 86667d5, whose stage inputs are those of
03e1c1d: ``signoff run signoff/bmrx.toml --record -j 8`` and ``make
own-checks``. The clone's bench and documents were those of 86667d5 (the
bench parts of 4938013 and b5edfc1), since sign-off reads them from the
checkout.

1. RTL Change
=============

Behind a codeword that waits for its decoder result, each one-word
unprotected burst took three descriptor entries (header, chunk, trailer)
and one of a port's four header entries, so a port held about three such
bursts. The bench's overload_late_result failed on ff496da: its lane's own
codeword (27-word bursts, 4 short bursts) or two other ports' codewords
(29-word bursts, 3 short bursts) were released, and with 6 short bursts a
burst was cut with the MAC always ready. In 03e1c1d an unprotected burst's
header and trailer are written into its pool chunk, and the chunk's
descriptor flags its first and last word, so a one-word burst takes one
descriptor entry and one block (specification, sections 3.4 and 5.2).

=========================================  ===============  ===============
Function check                             ff496da          03e1c1d and on
=========================================  ===============  ===============
bench items                                17 of 18         18 of 18
overload_late_result, codewords decoded    13 of 16         40 of 40
coverage, lines / branches                 not measured     99.48 / 98.23%
mutants, all / control                     not drawn        30/30, 20/20
fec_gbps (workload run)                    58.6             60.73
=========================================  ===============  ===============

The part holds six patterns from 4938013 on, three of 12 one-word bursts
272 line bits apart. Its victim 0 case received exactly the 10 bursts
that the port holds during its codeword's 274.6 ns wait, so the case
passes without margin. fec_gbps rose because b5edfc1 time-stamps every
burst's last codeword in the bench (section 5).

2. Flow
=======

Started at 16:40 UTC on a machine shared with bench, mutant and CI runs of
three threads. Each stage ended as follows:

=======================================  ===========  ==========
Stage                                    Ended (UTC)  Took
=======================================  ===========  ==========
Synthesis to scan chains                 16:52        11 min
Tree, shift and capture hold             17:04        12 min
Global routing and repairs               17:26        22 min
Detailed routing                         18:22        56 min
ECO stage, first start (stopped)         18:22        0 min
ECO extraction and repair sessions       19:01        25 min
ECO routing session                      19:28        27 min
ECO check sessions, final, GDS           19:40        12 min
Sign-off and own checks                  see below
=======================================  ===========  ==========

The stage figures, against run 28 (ff496da):

=======================================  ==================  ==================
Figure                                   Run 28              Run 29
=======================================  ==================  ==================
cells and area at synthesis              148,786, 20,442.3   148,816, 20,452.2
SLVT share at synthesis                  34.3%               34.5%
placed utilization, floorplan check      54.0% (22,111.6)    54.0% (22,122.3)
setup after the tree stage               -33.36 ps           -28.41 ps
hold buffers: tree, shift, capture       2,496, 2,636, 2,267 2,716, 2,836, 2,711
global routing overflow, capacity        0, 25.32%           0, 25.57%
setup at global routing, before/after    -73.54/+12.59 ps    -162.66/+11.34 ps
hold at global routing, buffers          +11.95 ps, 528      +12.01 ps, 427
detailed routing passes to 0             8                   9
wire, vias after detailed routing        886,417 um          894,759 um, 1,534,394
=======================================  ==================  ==================

Areas are in um2. The tree estimate at SS on 4_1_tree.odb with placement
parasitics read clk_core 366.8 ps insertion and 74.6 ps skew in capture
mode (353.7 ps func) and clk_rx 276.9 ps and 40.0 ps, above run 28's 353.8
and 58.6 ps. Extracted on the final database it read 346.2 ps (below).

Detailed routing passes: 32,737, 3,748, 2,433, 44, 4, 2, 1, 1 and 0.

3. ECO Stage
============

make stopped at the first line of the ECO stage's recipe with Error 1 and
no session log. The recipe removes 5_3_eco_blocked.txt and then counts its
lines with ``cat | wc -l``. Under the Makefile's ``-eo pipefail`` the cat
of the missing list fails and ends the shell. The route step of 2e57ebe
had been run by hand, outside make, so this line had not run before. In
86667d5 the count reads ``{ cat ... || true; } | wc -l``; in ``bash -eo
pipefail`` the old line exits 1 with no output and the new one prints 0
and 2 for a missing and a two-line list.

Restarted, the stage's sessions read on the routed, extracted database
(build/flow/reports/5_3_eco.rpt, in ps)::

    func_ss          before repair  setup    18.38 ps  hold     8.01 ps
    func_ff          before repair  setup   243.94 ps  hold    -1.22 ps
    func_ff  74 cells added, 0 resized, 73 nets stripped, 147 nets without wires
    func_ff          after repair   setup   243.94 ps  hold     6.76 ps
    capture_ss       before repair  setup    16.11 ps  hold    25.33 ps
    capture_ff  3 cells added, 0 resized, 3 nets stripped, 153 nets without wires
    shift_ff  1 cells added, 0 resized, 1 nets stripped, 155 nets without wires
    route    155 nets to route
    route    0 violations, 0 nets without wires, 0 net(s) listed by earlier sessions
    check_func_ss    routed         setup    18.39 ps  hold    23.77 ps
    check_func_ff    routed         setup   243.95 ps  hold     6.56 ps
    check_capture_ss routed         setup    16.12 ps  hold    23.78 ps
    check_capture_ff routed         setup   242.62 ps  hold     6.56 ps
    check_shift_ss   routed         setup   370.22 ps  hold    29.03 ps
    check_shift_ff   routed         setup   419.82 ps  hold     7.02 ps

The routing session met no pin without access point and routed the 155
nets in one session (140, 2, 1 and 0 violations), ending with 894,847 um
of wire and 1,534,980 vias.

4. Own Checks
=============

``make own-checks`` passed every check (build/own-checks.log). Clock
trees, routed and extracted (insertion / skew in ps):

===========================  ===============  ===============
Clock, mode                  SS               FF
===========================  ===============  ===============
clk_core func                331.4 / 74.8     233.8 / 55.3
clk_core capture             346.2 / 74.8     242.4 / 55.3
clk_rx func                  249.7 / 43.4     187.0 / 47.5
clk_rx capture               263.1 / 43.4     195.0 / 47.5
===========================  ===============  ===============

clk_core's capture insertion at SS is 3.8 ps inside the 350 ps limit and
its skew 5.2 ps inside 80 ps, against release 1.1's 338.5 and 61.7 ps.
The extraction read 20.6 ps below the tree estimate. The other checks:
utilization 54.0% placed and 57.2% final (23,701.9 um2 of cells and taps),
SLVT 33.0% of 151,738 cells placed and 32.4% of 163,453 final, 16 chains
of at most 818 flops holding all 11,945 scan flops, every chain flushing
an 882-bit pattern, 0 of 23 control bits unknown over 7,696 samples, 320
controller trials with no miss, lane latencies 3 and 4 receive cycles
(limits 6 and 5), no reset used as data, and 0 errors in the reset
simulation (48 receive and 32 core reset trials).

5. Sign-off
===========

``signoff run signoff/bmrx.toml --record -j 8`` ran from 19:40 to 20:59
UTC on run 29's results from 86667d5 and gave **SIGNOFF PASS**: 28 checks
passed, none failed; not applicable: frozen, antenna, rebuilt, levels,
faults, and record, which wrote its 14 figures to runs/signoff.csv in
place of run 22's (committed in ed7d200). Its figures::

    figures: bench_fec_gbps=60.73 synth_cells=1.4882e+05 die_area_um2=68053
    core_area_um2=65808 cell_area_um2=23516 wire_length_um=8.9485e+05
    power_mw=112.2 period_ns=1 setup_slack_ns=0.01973 hold_slack_ns=0.006562
    timed_endpoints=1.0249e+05 exceptions=39 excepted_endpoints=22962
    max_delays_ns=2.6075
    SIGNOFF PASS bmrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks of the slack check (63 of 63 items), in ps:

==========  ==============  ==============  ==============
Mode        setup, SS       hold, FF        hold, SS
==========  ==============  ==============  ==============
func        +23.73          +6.56           +23.77
capture     +19.73          +6.56           +23.78
shift       +370.22         +7.02           +25.36
==========  ==============  ==============  ==============

Setup in func and capture ends at u_grant_align/in_accept from the port
bwmap_port[1], and hold at FF at u_rx_fifo3's row 12 from u_lane3's output
word. Against release 1.1 (run 23) setup is 17.4 ps better in func mode and
hold 0.5 ps worse. The other checks: bench 18 of 18, gate-level simulation
24 of 24, coverage 3 of 3, mutants 2 of 2, crossings 16 of 16 on the present RTL, routing 5 of 5, drc 3
of 3, lvs 7 of 7, ir 1.02% on VDD (7.16 mV) and 1.52% on VSS (10.7 mV),
clocks 27 of 27 (register clock pins at most 50.0 ps at TT, port register
skew at SS clk_core 21.0, clk_rx 12.9, clk_fab 8.9 ps), electrical 19 of
19, and 137,387 cells of the 292,000 ceiling (size, which counts without
fill and taps). The SRAM views are typical only, so the slack of paths
that touch them, power and IR drop are estimates.

``signoff run signoff/bmrx.toml --release -j 8`` then ran from ed7d200
(runs/signoff.csv of run 29 committed) on the same results, from 21:00 to
22:13 UTC beside a CI run::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6. Not Done
===========

The hand-off views were not built from run 29, so no release is cut from
it yet. The bench's fault in time-stamping (b5edfc1) also
lay under release 1.1.1's figure of 59.86 Gb/s, which was not measured
again on that RTL.

runs/r29-routed.png is run 29's final database (6_final.odb,
scripts/layout_png.tcl with LAYOUT_WIRES set).
