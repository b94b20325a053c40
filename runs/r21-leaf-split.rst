.. -----------------------------------------------------------------------------
.. r21-leaf-split.rst  Wide clock leaves split in the tree stage
.. -----------------------------------------------------------------------------

============================================
Run 21: Wide Clock Leaves Split in Two
============================================

Run 21 takes run 20's placement (its 3_scan.odb, with the content stamps
of every stage up to it) and reruns the flow from the tree stage on commit
42f0f6d, which changes two stage scripts against run 20's e68cc80:

- flow/cts.tcl splits each wide clock leaf in two (section 2);
- flow/eco.tcl repairs hold at FF to 2 ps above the flow's margin, where
  run 20 repaired to the margin itself (section 7).

It ran as ``make gds`` with twelve flow threads (``FLOW_THREADS=12``, as
run 20) in a fresh clone, with run 20's results up to the scan chains
copied into its build folder with their dates; only the tree stage's stamp
changed, so synthesis to placement did not run again.

1. Cause: One Leaf's Wire
=========================

Run 20 was signed off with the worst register clock pin slew at TT, as
sign-off's clocks check reads it, at 57.6 ps against the 60 ps limit and
the 55 ps aimed at. The six pins above 55 ps all hung on one leaf,
clkbuf_leaf_19_core_clock_regs (scripts/clock_segments.tcl on the final
database, TT, extracted): 37 syndrome-store flops, 72.7 um of wire (M2 26,
M3 32, M4 15 um), a cell delay of 24.4 ps, and 25.7 ps of wire delay to
the farthest pin against 13 to 15 ps to the near ones. A BUFx16f or a
BUFx24 driver on the same routed wire read 55.8 and 55.0 ps
(scripts/leaf_slew_probe.tcl): the wire, not the driver, sets the slew.

scripts/leaf_census.tcl lists every leaf net with its register sinks, the
half perimeter of its pins, its routed length, its capacitance and its
worst and mean clock pin slew. On run 20's final database at TT, extracted
(1,704 leaf nets, 212 of them the tree builder's BUFx12f sink clusters),
the worst ten::

    net                              regs  hpwl_um  route_um  cap_fF  worst  mean
    clknet_leaf_19_core_clock_regs     37     46.6      72.7   29.71   57.6  43.0
    clknet_leaf_69_rx_clock_regs       40     52.1      86.2   34.34   49.7  38.6
    clknet_leaf_30_core_clock_regs     40     29.4      63.1   28.13   48.6  35.8
    clknet_leaf_70_core_clock_regs     40     40.3      61.7   28.77   48.2  42.1
    clknet_leaf_18_core_clock_regs     40     40.2      80.3   32.57   45.2  37.0
    clknet_leaf_23_core_clock_regs     40     59.1      99.8   34.27   44.8  33.2
    clknet_leaf_6_rx_clock_regs        39     59.2      97.9   36.15   44.7  38.5
    clknet_leaf_108_core_clock_regs    40     35.2      58.3   29.63   44.1  34.2
    clknet_4_1__leaf_core_clock_regs    1     84.5     136.3   45.30   43.9  43.9
    clknet_leaf_89_rx_clock_regs       26     53.4      88.5   26.60   42.8  33.9

Over the 212 sink-cluster leaves, the worst slew follows the capacitance
(correlation 0.79) and the routed length (0.75) more than the sink count
(0.60) or the spread (0.61), and the routed topology decides the rest: the
worst leaf is neither the longest nor the most loaded. The 40 leaves with
at least 30 register sinks spread over at least 35 um read up to 57.6 ps;
every other leaf read at most 48.6 ps. The placement estimate does not
rank them (leaf 19 read 28.0 ps there, 52nd), so the split goes by the
leaf's shape, not by an estimated slew.

2. Fix: Split Wide Leaves in the Tree Stage
===========================================

After the tree is built and its top buffers are taken out, each leaf whose
sinks are all registers, at least 30 of them, spread over at least 35 um,
is cut in two halves by location (the same halving along the longer side
that splits the clock gates). The leaf buffer moves to the centre of its
half; a copy of the same master, fed from the same parent net, stands at
the centre of the other, on a net of its own (``*_half``). The level count
stays. The stage found the same 40 leaves as the census (27 of clk_core,
13 of clk_rx); leaf 19 became 18 and 19 flops over 32.1 and 23.0 um.

The tree stage's own clock check, func and capture estimated from the
placement (scripts/clock_tree_check.tcl with CLOCK_SPEF=placement, capture
mode at SS, insertion / skew in ps; the placement estimate reads about
25 ps above the routed figure):

==============  =================  =================
Clock           Run 20 (4_cts)     Run 21 (4_cts)
==============  =================  =================
clk_core        360.5 / 54.7       360.5 / 53.4
clk_rx          298.3 / 49.2       293.5 / 41.0
==============  =================  =================

The latest clk_core pin and its arrival did not move
(u_rs_dec/u_syndrome/g_slice[0].u_store/g_row[6].row_q[0]); clk_rx's skew
fell by 8.2 ps. The census on the tree stage's database (placement
estimate, TT) put the worst BUFx12f leaf at 30.1 ps against run 20's
37.0, and leaf 19's halves at 17.1 and 15.4 ps against 28.0.

Hold buffers by stage, against run 20 (the split moves some clock arrivals,
and the stages repair what that opens):

==================  ==========  ==========
Stage               Run 20      Run 21
==================  ==========  ==========
Tree (func)         2,414       2,459
Shift               2,373       2,489
Capture             2,933       3,039
==================  ==========  ==========

3. Global Routing
=================

Global routing used 24.96% of the capacity with no overflow (run 20:
24.94%). Before its repairs, setup on global-route parasitics read
-122.2 ps (func, SS; 207 endpoints under 0, the worst
u_formatter/mac_sideband[7]/D) where run 20 read -53.6 ps; the setup
repair took it to +12.2 ps with 24 resized cells, one buffer and three
removed, and the hold repair at 7 ps above the flow's margin then put in
334 buffers (run 20: 315), ending at +9.27 ps of setup and +11.85 ps of
hold (run 20: +13.64 and +12.00).

4. Detailed Routing
===================

Detailed routing converged in seven passes, in 1 h 26 min on twelve
threads at a peak of 26.1 GB (run 20: eight passes, 1 h 39 min)::

    Pass         0       1      2      3   4   5   6
    Violations   32,235  3,576  2,149  47  2   2   0
    Total wire length = 873696 um, 1501488 vias

5. Clock Pin Slew, Routed
=========================

scripts/leaf_census.tcl on the routed database with the ECO stage's own
extraction of it (5_2_route.odb and 5_2_route.spef, func, TT), against
run 20's final database:

=======================================  ==========  ==========
Leaves                                    Run 20      Run 21
=======================================  ==========  ==========
Worst register clock pin, all leaves     57.6 ps     49.0 ps
The 40 split leaves (both halves)        57.6 ps     27.8 ps
The leaves not split                     48.6 ps     49.0 ps
Leaf 19 (run 21: its two halves)         57.6 ps     18.4, 15.2 ps
=======================================  ==========  ==========

The worst pin is now on clknet_leaf_30_core_clock_regs (40 flops over
29.4 um, 63.1 um of wire), which the rule leaves whole, as in run 20
(48.6 ps there). That is 6.0 ps inside the 55 ps aimed at, before the
ECO stage, which adds hold buffers and leaves the tree alone.

The own clock check on the same database and extraction (SS, insertion /
skew in ps), against run 20's final database:

==================  ==============  ==============
Clock, mode         Run 20          Run 21 (5_2)
==================  ==============  ==============
clk_core, func      298.4 / 59.0    301.6 / 61.7
clk_core, capture   334.9 / 59.0    338.5 / 61.7
clk_rx, func        243.7 / 48.6    246.6 / 50.9
clk_rx, capture     279.2 / 48.6    282.1 / 50.9
==================  ==============  ==============

clk_core's insertion in capture mode at SS grew by 3.6 ps, to 11.5 ps
inside the 350 ps limit, under the 15 ps margin aimed at. Its latest pin
is u_fec_in/u_store_overflow/g_row[3].row_q[46] (run 20:
g_row[12].row_q[52], 334.9 ps), behind the clock gates' tree, which the
split does not touch: its path through clkbuf_2_1__f_core_clock (14 gate
leaves over 172 um) reads 19.2 ps of wire delay to clkbuf_leaf_11_core_clock
(scripts/clock_segments.tcl, capture, SS), where run 20's latest path read
5.9 ps to clkbuf_leaf_7_core_clock on the same net. The gate tree is built
as in run 20; its nets were routed among different neighbours.

6. Two Tree Trials for the Insertion Margin, Not Carried On
===========================================================

While run 21's ECO stage ran, two changes to the tree stage were tried on
the same placement in a scratch folder (eight threads), to win back
clk_core's capture insertion margin, and judged by the tree stage's clock
check (placement estimate, capture, SS; run 21's tree: clk_core
360.5 / 53.4 ps, clk_rx 293.5 / 41.0 ps):

=============================================  ================  ================
Trial                                          clk_core          clk_rx
=============================================  ================  ================
Clock gates split at 15 flops instead of 32    378.7 / 80.0      296.1 / 43.0
Trunk nets with at least 8 tree-buffer loads   402.4 / 92.6      290.3 / 37.8
spread over at least 100 um split in two
(nine nets: four of clk_core, five of clk_rx)
=============================================  ================  ================

For each clock gate's net of 32 flops the tree builder's log reads two
H-tree levels and "Max number of sinks is 15" (CTS-0032), so such a gate
has two buffer levels behind it. Gates split at 15 flops took 1,178 gate
copies (against 216), and the gates' own tree grew later by more than the
level it saved. Splitting the wide trunk nets after the build helped
clk_rx (skew 41.0 to 37.8 ps) and raised clk_core's insertion by 42 ps
(latest pin u_fec_in/u_store_overflow/g_row[12].row_q[52], behind the
gates' tree). Neither went further; both stay out of flow/cts.tcl.

7. ECO Stage
============

The stage's report (build/flow/reports/5_3_eco.rpt), in ps:

===========  =====================  =====================  ============
Session      Setup, before / after   Hold, before / after    Cells added
===========  =====================  =====================  ============
func_ss      +0.10 / +16.42          +12.97 / same           2 (1 resized)
func_ff      +233.91 / same          -0.97 / +6.59           65
capture_ss   +16.46 / same           +18.47 / same           0
capture_ff   +229.19 / same          +6.59 / +7.05           1
shift_ff     +419.04 / same          +1.46 / +7.05           2
===========  =====================  =====================  ============

At 7 ps the func_ff session put one buffer on 61 endpoints and two on two
(run 20: 48 buffers at 5 ps). The routing session had 140 nets to route;
pin access over the whole block and six passes (183, 7, 4, 1, 1, 0
violations) took 55 minutes at a peak of 27.2 GB: 873,764 um of wire and
1,501,987 vias. The check sessions on the routed result, with its own
extraction:

================  ==============  ==============
Session           Setup (ps)      Hold (ps)
================  ==============  ==============
check_func_ss     +6.34           +20.23
check_func_ff     +233.90         +7.06
check_capture_ss  +6.34           +20.23
check_capture_ff  +229.19         +7.06
check_shift_ss    +369.01         +17.95
check_shift_ff    +419.04         +7.09
================  ==============  ==============

Hold at FF now stands 2 ps above the 5 ps aimed at. Setup at SS fell from
+16.42 ps after the repair to +6.34 ps once the opened nets were routed
again. Before the stage it read +0.10 ps, where run 20 read +34.99: the
worst path is again u_fec_in/read_block[1] to u_fec_in/stage1_data[49]
(the path of run 15's setup miss), launched at 299.0 ps of clock latency,
among the latest of clk_core, and captured behind the stage1 clock gate at
245.4 ps; 30 ps of uncertainty and 26.0 ps of setup time leave 6.34 ps
(an OpenROAD session on the final database and SPEF, func, SS). Global
routing had left it near its 10 ps margin (+9.27 ps), and extraction took
the rest, as in run 15.

8. Final Database and Own Checks
================================

Fill, the final netlist and SPEF and the GDS followed; ``make gds`` ended
at 06:16 UTC, 4 h 34 min after it started from the tree stage. The own
checks ran from a checkout of 4590bcd on run 21's build folder (commits
after 42f0f6d change scripts and records only), each target in its own
``make``:

- floorplan and scan, placed: 53.3% of the L core, SLVT 33.0% of 148,577
  cells, 16 chains, longest 792; final: 56.4%, SLVT 32.5% of 159,907 cells,
  11,596 of 11,596 scan flops on chains. Passed. (Its first attempt failed
  at once: started beside check-final, both rewrote the same content stamp,
  and ``mv`` found the other's temporary file gone; run alone, it passed.)
- scan shift on the final netlist: 16 of 16 chains flush, passed.
- four-state: passed. Controller phases: 0 misses, passed. Lane latencies:
  3 and 4 receive cycles, passed.
- clock check, routed and extracted, every target met (insertion / skew,
  ps):

=====================  ==============  ==============  ==============  ==============
Clock, corner          func, run 20    func, run 21    capture, run 20 capture, run 21
=====================  ==============  ==============  ==============  ==============
clk_core, SS           298.4 / 59.0    301.6 / 61.7    334.9 / 59.0    338.5 / 61.7
clk_core, FF           208.8 / 44.3    210.6 / 46.7    230.7 / 44.3    232.7 / 46.7
clk_rx, SS             243.7 / 48.6    246.6 / 50.9    279.2 / 48.6    282.1 / 50.9
clk_rx, FF             176.6 / 44.9    182.4 / 48.9    197.8 / 44.9    203.6 / 48.9
=====================  ==============  ==============  ==============  ==============

scripts/leaf_census.tcl on the final database and SPEF (func, TT): the
worst register clock pin reads 49.0 ps, on clknet_leaf_30_core_clock_regs,
as before the ECO stage; 1,744 leaf nets.

The routed layout of run 21's final database (scripts/layout_png.tcl with
LAYOUT_WIRES set) is runs/r21-routed.png; the README's picture stays run
20's, the signed-off release.

Sign-off's slack and electrical checks alone on run 21's results
(``signoff run signoff/bmrx.toml --only slack,electrical -j 12 --out
build/signoff/slack21``, from 2b987ce, 37.5 minutes)::

    PASS  electrical   19 of 19 items passed, 2242 s
    PASS  slack        63 of 63 items passed, 2248 s
    figures: period_ns=1 setup_slack_ns=0.006342 hold_slack_ns=0.007061
    SIGNOFF PARTIAL bmrx (not signed off): 2 passed; ...

Its timing reports, worst slack in ps (setup / hold): func SS +6.3 /
+20.2, TT +168.9 / +12.8, FF +232.3 / +7.1; capture SS +6.3 / +20.2,
TT +163.2 / +12.8, FF +227.4 / +7.1; shift SS +369.0 / +20.2, TT +400.0 /
+12.8, FF +419.0 / +7.1. This is a partial run, not a verdict.

9. State
========

Run 21 is not signed off: only sign-off's slack and electrical checks have
read it (both passed); a whole run takes 1 h 42 min at twelve cores (run
20), and the clocks check alone took 1 h 54 min on run 20's results at two,
which did not fit in the time left after the flow. Against run 20 it
reaches the clock pin slew aimed at (49.0 ps against 55) and the hold
margin aimed at (+7.06 ps against 5), and it loses margin elsewhere: setup
at SS +6.34 ps (run 20: +34.36 in the check sessions), and clk_core's
capture insertion 338.5 ps, 11.5 ps inside the limit against the 15 ps
aimed at. Hold buffers: 8,389 (tree 2,459, shift 2,489, capture 3,039,
global route 334, ECO 68), 301 more than run 20.
