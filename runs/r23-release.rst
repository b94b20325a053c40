.. -----------------------------------------------------------------------------
.. r23-release.rst  Run 22's flow rebuilt, with the release check
.. -----------------------------------------------------------------------------

==============================================
Run 23: Run 22's Flow Rebuilt, Release Check
==============================================

Run 23 is ``make signoff`` from a clean clone of c17ca17 on a new machine,
with an empty build folder, and with the release bars in place of
``--record``::

    make signoff SIGNOFF="signoff run signoff/bmrx.toml --release" THREADS=11

Its flow inputs are those of 42f0f6d, as run 22's: every commit since
changed records, docs or probes only. The flow kept its twelve threads.
``--release`` adds the record check, which compares the run's main figures
with runs/signoff.csv (written from run 22), to the sign-off checks.

1. Flow
=======

Started at 17:56 UTC. Synthesis to scan chains ended at 18:15 (19 min),
the tree and the shift and capture hold stages at 18:37 (22 min), and
global routing with its repairs at 19:11 (34 min; CI ran beside it on
42a53da). Global routing repeats run 22: 24.96% of the capacity with no
overflow, setup -122.16 ps before repair and +9.27 ps after it, hold
+11.85 ps after its 334 buffers.

Detailed routing ended at 21:00 (1 h 49 min, of which the router's
passes took 1 h 38 min), with run 22's violations by pass (32,235, 3,576,
2,149, 47, 2, 2, 0), 873,696 um of wire and 1,501,488 vias, at a peak of
25.9 GB. It took 31 minutes longer than run 22's on the same twelve
threads, alone on the machine (CI had ended at 19:10): the first pass
took 29 min, the second 36 min. This machine routes slower; nothing in the
router's figures differs.

scripts/leaf_census.tcl on the routed database with the flow's extraction
(5_2_route.odb and 5_2_route.spef, func, TT): 1,744 leaf nets, the worst
register clock pin 49.0 ps on clknet_leaf_30_core_clock_regs (40 flops,
63.1 um of wire), as in run 21 on the same stage.

The ECO stage (21:00 to 23:08) repeats run 22's: 140 nets routed with 0
violations after six passes (183, 7, 4, 1, 1, 0), and its six check
sessions on the routed, extracted result (build/flow/reports/5_3_eco.rpt,
in ps)::

    check_shift_ss   routed         setup   369.01 ps  hold    17.95 ps
    check_shift_ff   routed         setup   419.04 ps  hold     7.09 ps
    check_func_ss    routed         setup     6.34 ps  hold    20.23 ps
    check_capture_ss routed         setup     6.34 ps  hold    20.23 ps
    check_func_ff    routed         setup   233.90 ps  hold     7.06 ps
    check_capture_ff routed         setup   229.19 ps  hold     7.06 ps

The GDS was written at 23:12, 5 h 16 min after the start (run 22: 4 h 02
min), and the target's release run and own checks began beside each other.

2. A Reading of the Tree
========================

The tree database (4_1_tree.odb, before the SRAM clock pins are hung on
it) was read in capture mode at SS with placement parasitics
(scripts/clock_tree_check.tcl, ``CLOCK_SPEF=placement``). clk_core's late
arrivals over its 15,711 register clock pins:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Earliest    1%          10%         50%         90%         99%         Latest
==========  ==========  ==========  ==========  ==========  ==========  ==========
307.1 ps    313.4 ps    323.6 ps    339.7 ps    347.9 ps    355.9 ps    360.5 ps
==========  ==========  ==========  ==========  ==========  ==========  ==========

The latest pin, u_rs_dec/u_syndrome/g_slice[0].u_store/g_row[6].row_q[0],
passes two of the balancer's delay buffers on the clock gates' tree
(scripts/clock_segments.tcl: 25.8 and 42.0 ps with their wires). Taking
such buffers out of the latest branches can pull in only the pins above
the next group: 157 pins (1%) lie within 4.6 ps of the latest and 1,571
(10%) within 12.6 ps, so a gain of 10 ps or more would need the delay of
over a thousand pins on many branches cut. Cutting the padding of a whole
tree was the third attempt's second step, which made the gated rows of
u_fec_in/u_store_overflow the latest (runs/r22-clean-rebuild.rst,
section 3). This reading was not made into a fourth attempt.

The same database served to check the shared pin half perimeter
(scripts/timing_session.tcl, 6d87d8a): scripts/leaf_census.tcl
(placement estimate, TT) and scripts/clock_segments.tcl (placement, capture,
SS) printed the same before and after, byte for byte (1,729 leaf nets).

3. Hold Buffers by Stage, Counted by Name
=========================================

runs/r18-closure.rst, section 3, left one difference unexplained: counted
as the cells named as hold buffers that are new in a stage's database, run
15's capture stage held 7,187 where its log read 4,014. The same count on
run 23's stage databases (scripts/list_instances.tcl on each, names
matching ``hold<number>``) agrees with every stage's log:

==================  ===============  ============  ==============
Stage database      Named hold       New in it     Log ("Inserted
                    buffers                        N hold buffers")
==================  ===============  ============  ==============
4_cts               2,459            2,459         2,459
4_hold_shift        4,948            2,489         2,489
4_hold (capture)    7,987            3,039         3,039
5_1_grt             8,318            334           334
==================  ===============  ============  ==============

Three of the earlier buffers are gone from 5_1_grt.odb, taken out by
global routing's setup repair. The difference of run 15 therefore does not
arise in the present flow; run 15's databases no longer exist, so its
cause stays unexplained.

4. Release Check, Not Reached
=============================

The release run needs about two hours after the GDS (run 22's sign-off
took 1 h 54 min), which this session could not give: the run was stopped
before its verdict (at 23:35 UTC), so run 23 has no release verdict, and
release 1.0 stays run 20. Before the stop, the release run's checks that
had ended all passed: lock 2 of 2, size 2 of 2, design 14 of 14,
structure 7 of 7, bench 18 of 18, grid 7 of 7, coverage 3 of 3, equiv 6 of
6, placement 4 of 4, mutants 2 of 2, crossings 16 of 16 (not applicable:
frozen, rebuilt, antenna). That is no verdict: the slack, clocks,
routing, drc, lvs, ir, power and record checks had not ended.

The own checks that ended before the stop passed. The floorplan and scan
check passed on the placed and the final database: 53.3% of the L core at
placement, SLVT 33.0% of 148,577 cells placed and 32.5% of 159,907 final,
11,596 scan flops, none off a chain. The own clock check (``make
clock-check``, final database and SPEF; insertion / skew in ps) repeats
run 22's:

==================  ==============  ==============
Clock, mode         SS              FF
==================  ==============  ==============
clk_core, func      301.6 / 61.7    210.6 / 46.7
clk_core, capture   338.5 / 61.7    232.7 / 46.7
clk_rx, func        246.6 / 50.9    182.4 / 48.9
clk_rx, capture     282.1 / 50.9    203.6 / 48.9
==================  ==============  ==============

The scan shift simulation was building its netlist when the run stopped,
and the four-state, controller-phase and lane checks had not started; none
of them ran on run 23.

The release can be given by ``signoff run signoff/bmrx.toml --release -j
12`` on run 23's results, if its build folder is kept, or after the flow
is run again.
