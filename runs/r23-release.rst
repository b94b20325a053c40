.. -----------------------------------------------------------------------------
.. r23-release.rst  Run 22's flow rebuilt, with the release check
.. -----------------------------------------------------------------------------

==============================================
Run 23: Run 22's Flow Rebuilt, Release Check
==============================================

Run 23's final database is release 1.1 (section 5).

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

4. First Release Run, Stopped
=============================

The release run needs about two hours after the GDS (run 22's sign-off
took 1 h 54 min), which the first session could not give: the run was
stopped before its verdict (at 23:35 UTC). Section 5 gives the verdict of
a second release run on the same results. Before the stop, the release run's checks that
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
of them ran in the first session (section 5 gives them).

5. Release Check on the Kept Results
====================================

The build folder of run 23 was kept. Its clone was brought from c17ca17
to 3bf8751, whose changes since c17ca17 (flow/flow.mk's stamp recipe,
scripts/timing_session.tcl, scripts/clock_segments.tcl,
scripts/leaf_census.tcl, records and docs) touch no stage's inputs: every
stage's stamp held, and the target went straight from the GDS to the
checks. From 00:07 UTC::

    make signoff SIGNOFF="signoff run signoff/bmrx.toml --release" THREADS=11

The release run gave **SIGNOFF PASS** after 7,281 s (routing, the last
check): 29 checks passed, none failed; not applicable: frozen, antenna,
rebuilt, levels, faults. The tool's last lines::

    PASS  routing      5 of 5 items passed, 7281 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Among its checks: slack 63 of 63, electrical 19 of 19, clocks 27 of 27,
sdc 32 of 32, exceptions 3 of 3, constrained 26 of 26, corners 14 of 14,
gatesim 24 of 24, lvs 7 of 7, drc 3 of 3, ir 2 of 2, power 6 of 6. The
record check compared the 16 main figures with runs/signoff.csv (run 22)
and found each equal. Figures from its report (build/signoff/full):

====================================  ==================================================
Figure                                Run 23, release run
====================================  ==================================================
Setup slack, SS, func / capture       +6.342 / +6.342 ps (shift +369.007 ps)
Hold slack, FF, func / capture        +7.062 / +7.061 ps (shift +7.061 ps)
Hold slack, SS and TT (worst mode)    +20.229 ps, +12.792 ps
Clock pin slew, TT                    48.974 ps at u_grant_align/in_start[12]; 0 of
                                      20,576 pins over 60 ps
Port register skew, func, SS          clk_core 19.6 ps (limit 50), clk_rx 23.7 ps
                                      (limit 80.4), clk_fab 5.0 ps (limit 125)
IR drop                               VDD 1.03% (7.23 mV at sram_clkbuf_6), VSS 1.68%
                                      (11.8 mV at sram_clkbuf_8); limit 3%
Power, func, TT, workload run         111.57 mW: SRAM 70.75, combinational 19.13,
                                      sequential 11.94, clock 9.74; leakage 2.08
Wire                                  873,765 um, 1,501,987 vias; router violations 0
Cells                                 145,544 at synthesis, 159,907 placed in the final
                                      database, 23,145 um2 of cell area
====================================  ==================================================

IR drop and power rest on the SRAMs' typical-only views and the 4 mW per
SRAM stated in the limits, and are estimates, as are all timing figures
that include an SRAM arc or clock pin.

The own checks ran beside it and all passed (build/own-checks.log, "own
checks passed"): the floorplan and scan check on the placed and the final
database and the clock check as in section 4; the scan shift simulation
on the final netlist, 16 of 16 chains flushed with an 856-bit pattern
(longest 792), 0 mismatches; the four-state simulation, 0 of 23 control
outputs unknown over 7,696 samples after reset; the controller phases,
320 trials over 64 trigger phases, 0 misses (first pulse 2.016 to 3.000
cycles after scan_en falls, none short, long or in shift); the lane
bench, phase decision 3 receive cycles after the 64th preamble bit (limit
6), first aligned word 4 cycles after the last delimiter bit (limit 5).

The whole target took 2 h 01 min (00:07 to 02:09). scripts/layout_png.tcl
on run 23's 6_final.odb wrote a picture byte for byte equal to
runs/r22-routed.png, which therefore stands for run 23 as well.

Sign-off's clocks check judges the register clock pins. The inputs of
the tree's own buffers were read by scripts/clock_segments.tcl on the
final database (func, TT, 6_final.spef, ``CLOCK_SLEW_FLOOR=60``): 64 of
23,478 clock network input pins lie over 60 ps, none of them a register
pin. 42 are clk_rx leaf buffer inputs, up to 118.3 ps at
clkbuf_leaf_27_rx_clock_regs_half/A, behind clkbuf_3_7__f_rx_clock_regs
(BUFx16f, fanout 19, 200.3 um: M4 106, M5 91) and
clkbuf_3_2__f_rx_clock_regs (BUFx16f, fanout 18, 230.8 um); 19 are
clk_core tree buffer inputs, up to 77.3 ps; two are scan_clk pins and one
clk_fab. Run 20 read up to 95.9 ps behind the same two clk_rx buffers,
with 16 and 15 loads over 182 and 201 um: the leaves split in run 21 hang
on them, so each of the two nets now carries three more loads over a
longer span. Sign-off's electrical check,
which holds every pin to Liberty's and the SDC's transition limits,
passed (19 of 19).

``make handoff RUN=23`` then built the hand-off views from the same
results in 26 minutes (02:14 to 02:40), and its own checks passed
(runs/releases.rst, section 2).

6. ECO Recipe: One Session Command, Check Lines in Order
========================================================

Two weaknesses of the ECO stage's recipe in flow/flow.mk were mended after
the release, neither of which changes a stage's inputs (the stamps hash
the stage scripts and databases, not flow/flow.mk), so run 23's results
stand unchanged:

* The recipe spelled out its own ``openroad`` command lines, since its
  sessions take other thread counts than ``FLOW_OPENROAD``. Both now come
  from one function, ``openroad_session``, with the thread count as its
  argument. ``make -n`` prints the same commands, byte for byte, before
  and after the change for the ECO stage's target, for ``gds``, ``ci`` and
  ``own-checks`` (92, 118, 43 and 153 lines).
* The six check sessions run side by side and append to one report, so
  their lines stood in the order in which the sessions ended (run 23:
  shift_ss, shift_ff, func_ss, capture_ss, func_ff, capture_ff). A step
  after them (``eco_report_order``) now puts the check lines in the order
  of ``ECO_CHECKS``, after the repair steps' lines, and fails if a line
  would be lost, doubled or unknown. Run on a copy of run 23's
  5_3_eco.rpt, it gave the six lines in func_ss, func_ff, capture_ss,
  capture_ff, shift_ss, shift_ff order with the same 92 lines; with a
  line of an unknown session added, and with the report missing, it
  failed and left the report as it was.

The reordering step has not yet run inside a flow; the next run's ECO
stage is its first.

7. Timing Models against Flat Timing
====================================

Release 1.0 left the timing models uncompared with flat timing. The
comparison is now ``make timing-model-check`` (scripts/compare_model.sh,
compare_model.tcl, compare_model.py), run from the working copy on
7b373b3 with ``MODEL_VIEWS`` at release 1.1's views (run 23's
build/handoff) and ``RESULTS`` at run 23's final results; it took 6 min
07 s, three corners side by side at four threads each. For each corner, one session times 6_final.odb flat
with 6_final.spef under the hand-off func SDC without set_driving_cell (the
SDC the model was written from) and writes each port's worst setup and hold
slack and the arrival of each reference register; a second reads only the
corner's model in a wrapper with the block's ports, under the same SDC with
each ``-reference_pin`` budget turned into a plain delay plus that
register's arrival (early for ``-min``, late for ``-max``; added for an
input, taken off for an output), internal objects left out and clocks
propagated. The SDC budgets 418 ports, 275 inputs and 143 outputs; 23
inputs have no constrained path in func mode in either session
(ahb_htrans[0] and bwmap_alloc[63:44], which the block does not read, and
scan_en and test_mode, held by case analysis), so 252 inputs and 143
outputs are compared.

Debugging one port of each kind first (ahb_haddr[0] and mac_valid, full
clock-expanded paths in both sessions) showed two things:

* The model carries no derate. write_timing_model leaves set_timing_derate
  out of the arcs, as the OpenSTA maintainers made it do (OpenROAD issue
  4359, "write_timing_model doesn't consider set_timing_derate"). For
  mac_valid the model's clock-to-output is 424.43 ps early and 429.95 ps
  late at SS against flat 380.05 and 452.26. With the func SDC's global
  derates (early 0.95, late 1.05) applied to the model at the top, its
  setup slack is 279.80 ps against flat 278.98; its hold slack 174.66 ps
  against 151.52. Setup and hold arcs are checks, which the top's derate
  does not reach: ahb_haddr[0] reads hold 125.99 ps in the model (arc
  -10.31 ps) against 110.83 flat, where the capture clock arrives 150.05 ps
  late with the derate and the data path takes 152.22 ps early.
* With ideal clocks (set_propagated_clock left out), OpenSTA adds the
  model's min and max clock tree path arcs as a "macro clock tree delay"
  to arcs that already hold the insertion: hold at the inputs then read
  159 to 297 ps better than flat at SS. The model must be timed with
  propagated clocks.

Result, model minus flat slack in ps over every port (largest, with the
median in brackets); positive means the model reads the port better:

======  =========  =========================  =========================
Corner  Check      Model alone                Derates at the top
======  =========  =========================  =========================
SS      setup in   30.5 (22.0)                30.5 (22.0)
SS      setup out  44.6 (20.6)                17.5 (0.6)
SS      hold in    27.0 (18.2)                27.0 (18.2)
SS      hold out   68.5 (38.4)                27.5 (19.9)
TT      setup in   21.8 (16.0)                21.8 (16.0)
TT      setup out  35.8 (15.7)                18.9 (0.5)
TT      hold in    20.2 (13.6)                20.2 (13.6)
TT      hold out   46.5 (28.5)                17.9 (14.3)
FF      setup in   17.2 (12.9)                17.2 (12.9)
FF      setup out  34.2 (13.1)                19.7 (0.5)
FF      hold in    17.1 (11.5)                17.1 (11.5)
FF      hold out   34.1 (23.2)                12.8 (11.1)
======  =========  =========================  =========================

The target's last lines::

    FAIL ss, model with derates at the top: the model reads some port more than 5 ps better than flat timing
    FAIL tt, model with derates at the top: the model reads some port more than 5 ps better than flat timing
    FAIL ff, model with derates at the top: the model reads some port more than 5 ps better than flat timing
    FAIL model check

Every port reads better in the model alone, at every corner. The check
allows 5 ps and judges the model with the derates at the top, as the
SoC would time it; it fails at every corner, and stays in as a listed
miss of release 1.1's views. The models are kept as they are:
write_timing_model has no way to fold the derate in, and the SoC is told
in doc/integration.rst, section 7, to time the interfaces flat with
bmrx_logic.v and the SPEF, or to keep these margins against the model.

The comparison script is seen to pass and fail: compare_model.py passes a
flat table against itself (every difference 0.00), fails with status 2 on
a table missing ports and on a malformed line, and fails with status 1 on
the models.

The models were written again with the derates, late and early, in
release 1.1.1 (r23-views.rst).
