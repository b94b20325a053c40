.. -----------------------------------------------------------------------------
.. r20-closing.rst  The closing make signoff from a clean clone
.. -----------------------------------------------------------------------------

============================================
Run 20: The Closing make signoff
============================================

Run 20 is ``make signoff SIGNOFF="signoff run signoff/bmrx.toml --record"``
run once, as one command, in a fresh clone of commit e68cc80 with an empty
build folder: synthesis, the flow to GDS with the ECO stage between routing
and fill, the sign-off command with ``--record`` (so that runs/signoff.csv
takes this run's figures, in place of run 13's), and the project's own
checks beside it. It started at 13:03 UTC. Against run 18 (commit ce1606e)
it carries the ECO stage in the chain, global routing's hold repair at
7 ps above the flow's margin (5c977cc) instead of 12 ps, and twelve flow
threads instead of six (e68cc80). The target's sign-off step was cut short
by a machine stop before its verdict; the same sign-off command, run again
on the same build folder, gave SIGNOFF PASS (section 6).

1. Flow to Routing
==================

Synthesis took 10 minutes, floorplan to scan chains 6, the tree stage 8,
the shift and capture hold stages 15, and global routing with its repairs
about 50. As far as their figures show, placement and the stages up to
global routing repeated run 18 (which took run 15's placement): the same
hold buffer counts in the tree and test-mode stages, the same use of the
routing capacity (24.94%, no overflow) and the same setup after global
routing's repair (+13.64 ps).

Hold buffers by stage:

==================  ==========  ==========
Stage               Run 18      Run 20
==================  ==========  ==========
Tree (func)         2,414       2,414
Shift               2,373       2,373
Capture             2,933       2,933
Global route        3,877       315
Total               11,597      8,035
==================  ==========  ==========

At 7 ps above the flow's margin, global routing's hold repair found 314
endpoints under it and inserted 315 buffers, where run 18's 12 ps met
3,891 endpoints and inserted 3,877. It ended at +12.00 ps of hold on
global-route parasitics.

2. Detailed Routing
===================

Detailed routing converged in eight passes, in 1 h 39 min on twelve
threads at a peak of 25.7 GB::

    Pass         0       1      2      3   4   5   6   7
    Violations   32,065  3,710  2,250  77  7   2   2   0
    Total wire length = 873196 um, 1499157 vias

Twelve threads did not shorten it: run 18 took 1 h 38 min on six, and the
router's processor time doubled (17 h 46 min).

3. ECO Stage
============

The stage extracted the routed database and repaired it one mode and one
corner a session (setup and slew at SS, hold at FF, four threads each),
then routed the opened nets on twelve threads, and timed the result in six
check sessions side by side. Its report (build/flow/reports/5_3_eco.rpt),
in ps:

===========  =====================  =====================  ============
Session      Setup, before / after   Hold, before / after    Cells added
===========  =====================  =====================  ============
func_ss      +34.99 / same           +13.19 / same           1
func_ff      +227.23 / same          -1.12 / +5.08           48
capture_ss   +34.99 / same           +17.03 / same           0
capture_ff   +223.29 / same          +4.95 / +5.08           2
shift_ff     +419.13 / same          -3.02 / +5.73           3
===========  =====================  =====================  ============

The func_ff session put one buffer on each of 48 endpoints under 5 ps: 34
scan inputs (SI) of decoder and FEC intake registers (u_rs_dec/u_kes,
u_chien, u_result, u_syndrome, u_fec_in/u_output_rows and one FEC port),
13 D inputs of the receive FIFO rows (u_rx_fifo0 and u_rx_fifo1) and one
SRAM write address (u_grant1/u_ram/u_macro/waddr_in[2]); the worst stood
at -1.12 ps (u_rs_dec/u_result/g_set[0].g_slot[6].entry[2]/SI). Global
routing's 7 ps margin above the flow's 5 ps thus came out up to 6 ps short
on these paths after extraction, as the measured loss of 7 to 10 ps let
expect, and the stage took what remained with 48 buffers, where 12 ps had
cost run 18 3,877 at global routing. The shift_ff session buffered the same two scan input
paths as in run 19 (u_grant_align/in_onu[3]/SI twice, queue_length[1][6]/SI
once).

The routing session had 102 nets to route. It ran pin access over the
whole block again (14 minutes) and four passes, 127, 4, 6 and 0
violations, in
49 min 29 s at a peak of 26.8 GB: 873,246 um of wire and 1,499,693 vias.
The check sessions on the routed result, with its own extraction:

================  ==============  ==============
Session           Setup (ps)      Hold (ps)
================  ==============  ==============
check_func_ss     +34.36          +17.07
check_func_ff     +227.22         +4.71
check_capture_ss  +34.36          +17.07
check_capture_ff  +223.27         +4.71
check_shift_ss    +369.05         +24.54
check_shift_ff    +419.13         +5.71
================  ==============  ==============

The six check sessions side by side took about two minutes where run 19's
chain would have run them one after another. Hold after routing at FF
stands at +4.71 ps in func and capture, 0.3 ps under the 5 ps aimed at:
the re-routed buffers' wires differ from the stage's estimate by that
much. Fill, the final netlist and SPEF (flow/final.tcl) and the GDS
followed.

4. Clock Trees, Routed
======================

``make clock-check`` (inside the own checks) on the final database with its
extracted SPEF, one mode and one corner a session, insertion / skew in ps:

=====================  ==============  ==============  ==============  ==============
Clock, corner          func, run 18    func, run 20    capture, run 18 capture, run 20
=====================  ==============  ==============  ==============  ==============
clk_core, SS           298.4 / 58.4    298.4 / 59.0    335.2 / 58.4    334.9 / 59.0
clk_core, FF           209.0 / 43.9    208.8 / 44.3    231.0 / 43.9    230.7 / 44.3
clk_rx, SS             243.7 / 48.4    243.7 / 48.6    279.3 / 48.4    279.2 / 48.6
clk_rx, FF             176.5 / 44.8    176.6 / 44.9    197.7 / 44.8    197.8 / 44.9
=====================  ==============  ==============  ==============  ==============

Every target is met. clk_core's insertion in capture mode at SS stands
15.1 ps inside the 350 ps limit, the margin aimed at. The latest clk_core
pin is a flop of the FEC overflow store
(u_fec_in/u_store_overflow/g_row[12].row_q[52]) at SS and of the
descriptor store at FF; the earliest is u_rx_fifo3/rdata[16].

5. Own Checks
=============

The own checks ran beside the sign-off run (build/own-checks.log) and
passed: floorplan and scan on the placed and final databases (53.3% of the
L core at placement and 56.4% in the final database; SLVT 33.0% of 148,577
cells after placement and 32.6% of 159,571 in the final database; 16
chains, longest 792, 11,596 scan flops, none off a chain), the clock check
above, the scan shift simulation (16 of 16 chains flush an 856-bit
pattern), the four-state simulation (0 of 23 control bits unknown over
7,696 samples), the controller phases and the lane latencies (3 and 4
receive cycles, limits 6 and 5). The controller phases on the final
database's netlist::

    controller  domain    program   phases  passed  pulses  short  long  in shift  idle pulses  return  latency cycles  narrowest ns
    u_occ_core  clk_core  1 pulse       64      64    1-1      0     0         0            0   64/64     2.016-3.000        0.5000
    u_occ_core  clk_core  2 pulses      64      64    2-2      0     0         0            0   64/64     2.016-3.000        0.5000
    u_occ_rx    clk_rx    1 pulse       64      64    1-1      0     0         0            0   64/64     2.016-3.000        0.8037
    u_occ_rx    clk_rx    2 pulses      64      64    2-2      0     0         0            0   64/64     2.016-3.000        0.8037
    clk_fab pattern, neither controller programmed, scan_clk pulsed once in capture: 64 of 64 phases passed, 0 fast pulses, 0 scan_clk pulses passed

``make occ`` on the final netlist (6_final.v) gave the same table.

6. Sign-off
===========

6.1 The Target's Sign-off Step, Cut Short
-----------------------------------------

The sign-off run inside the target (``signoff run signoff/bmrx.toml
--record -j 8``) read the final database from 18:32 UTC. Before it began,
signoff/pending lost its last row (shift hold at FF, commit 3b75b36),
since the ECO stage's check session read that path at +5.71 ps; the clone
was brought to 3b75b36, which changes no input of the flow. It had passed
21 checks and failed none (lock, size, design, structure, bench, grid,
equiv, coverage, placement, lvs, gatesim, mutants, rtl, drc, electrical,
parasitics, macros, slack, corners, power, crossings) when the machine
stopped and ended it, with routing, ir, clocks, sdc, constrained,
exceptions, levels, goals, faults and record still running or waiting.
The release run started beside it at 18:38 (``--release -j 3``) ended with
it, 12 checks passed, none failed, no verdict. The sign-off run ran three
to four times as long as run 13's 48 minutes: the own checks, the hand-off
views and the release run shared the machine with it.

6.2 The Sign-off Run Again, on the Same Build Folder
----------------------------------------------------

The build folder of run 20 survived the stop. The clone was brought to
2aec3b3 (records, docs and the README since 3b75b36; no input of the flow
or of sign-off changed) and the same command ran again, alone on the
machine at twelve cores, from 20:41 UTC::

    signoff run signoff/bmrx.toml --record -j 12 --out build/signoff/full

It took 1 h 42 min. The tool's lines, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  bench        18 of 18 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  placement    4 of 4 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 1235 s
    PASS  lvs          7 of 7 items passed, 1296 s
    PASS  crossings    16 of 16 items passed, 1370 s
    PASS  grid         7 of 7 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1720 s
    PASS  rtl          7 of 7 items passed, 1897 s
    PASS  power        6 of 6 items passed, 1970 s
    PASS  macros       11 of 11 items passed, 2341 s
    PASS  parasitics   3 of 3 items passed, 2403 s
    PASS  electrical   19 of 19 items passed, 2403 s
    PASS  slack        63 of 63 items passed, 2412 s
    PASS  corners      14 of 14 items passed, 2414 s
    PASS  ir           2 of 2 items passed, 3825 s
    PASS  exceptions   3 of 3 items passed, 4789 s
    PASS  constrained  26 of 26 items passed, 4789 s
    PASS  clocks       27 of 27 items passed, 4790 s
    PASS  sdc          32 of 32 items passed, 4791 s
    PASS  routing      5 of 5 items passed, 6069 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bmrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(frozen, rebuilt and antenna came first as N/A: nothing is frozen or
rebuilt, and the kit has no antenna rules.) runs/signoff.csv took its 14
figures (commit ec214e2). Figures of the run's report, beside the slacks
below:

=============================  =======================================
Figure                         Run 20, sign-off
=============================  =======================================
clock_slew_ps                  57.6 (limit 60; 55 aimed at)
ir_drop_pct (worse rail)       1.68 (VSS 11.8 mV; VDD 1.03%, 7.2 mV)
router_violations              0
wire_length_um / vias          873,246 / 1,499,693
power_mw (func, TT, workload)  111.14 (macros 70.75 of it)
drc_violations                 0 (125,932 markers in 17 rules that
                               stock blocks break too, not judged)
registers / crossings          20,576 / 2,115
lines / branches covered       98.6% / 96.6%
=============================  =======================================

The routing check ran the router's checker afresh in five strips at each of
two tilings; by the tool's help, a bare checker run reports false markers at
its tiles' edges, and the check leaves those out. Its strip reports held 106
markers at the first tiling and 33 at the second, none of them the same
marker (rule, layer and box) at both, and its routing/violations.txt is
empty: 0 violations, 0 opens of 160,432 signal nets, 0 shorts, no net above
M7. The check ended 21 minutes after the one before it.

6.3 Clock Pin Slew at TT
------------------------

Sign-off's clocks check reads the worst register clock pin at 57.627 ps
(limit 60 ps, 0 of 20,576 pins over) at u_rs_dec/u_syndrome/check_nonzero[0],
the same pin as run 18's 59.776 ps. scripts/clock_segments.tcl, run on the
final database in func mode at TT with CLOCK_SLEW_FLOOR=55, lists 65 clock
network input pins over 55 ps; six are register clock pins, all on one
leaf::

    clk_core u_rs_dec/u_syndrome/check_nonzero[0]$_DFF_P_/CLK  57.6  clkbuf_leaf_19_core_clock_regs/Y  BUFx12f  fanout 37  72.7 um  M2:26 M3:32 M4:15
    clk_core u_rs_dec/u_syndrome/previous[239]$_SDFF_PP0_/CLK  56.6  (same leaf)
    ...      previous[242] 56.6, [241] 56.1, [243] 56.0, [245] 55.3

The other 59 are inputs of tree buffers and gates, which sign-off's check
does not count: clk_rx leaf buffer inputs up to 95.9 ps behind the level-3
buffers clkbuf_3_7__f_rx_clock_regs and clkbuf_3_2__f_rx_clock_regs
(BUFx16f, fanout 16 and 15, 182 and 201 um of mostly M4 and M5 each), and
clk_core leaf buffer inputs up to 76.3 ps.

scripts/leaf_slew_probe.tcl swaps the leaf's driver on the routed database
with its extracted parasitics kept (rise slew at the leaf's 37 register
clock pins)::

    PROBE BUFx12f_ASAP7_75t_SL     pins  37  worst   57.6 ps  mean   43.0 ps  over 55 ps   6
    PROBE BUFx16f_ASAP7_75t_SL     pins  37  worst   55.8 ps  mean   40.8 ps  over 55 ps   1
    PROBE BUFx24_ASAP7_75t_SL      pins  37  worst   55.0 ps  mean   40.0 ps  over 55 ps   1

A larger driver alone does not reach the 55 ps aimed at: the wire of the
37-flop leaf sets the slew, so the cluster has to be split in the tree
stage. No tree with a smaller leaf cluster was built; the aim stays open
(README, Open items). The probe is no repair and wrote nothing back; it
stopped with an error when given an instance that does not exist.

6.4 Slacks
----------

Worst setup and hold per mode and corner, from the first sign-off run's
path reports (runs/r20-paths.rst gives each path), in ps; the second run's
report.json gives the same figures to 0.1 ps:

========  ========  ========  ========  ========  ========  ========
Mode      SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
========  ========  ========  ========  ========  ========  ========
func      +34.4     +17.1     +158.4    +10.1     +226.3    +4.7
capture   +32.1     +17.1     +155.1    +10.1     +221.9    +4.7
shift     +369.1    +17.1     +400.1    +10.1     +419.1    +5.1
========  ========  ========  ========  ========  ========  ========

No endpoint misses, so the total negative slack is 0 in every mode and
corner. The shift hold at FF, run 18's -4.3 ps, reads +5.1 ps.

The mutants file lists 30 of 30 mutants of the whole draw caught and 20 of
20 of the control draw, with two more set aside by the tool. The decoder's
sustained rate in the workload run is 59.86 Gb/s.

6.5 Release Run
---------------

With runs/signoff.csv renewed and committed (ec214e2), the clone was
brought to ec214e2 and the release run ran once, alone on the machine,
from 22:24 UTC::

    signoff run signoff/bmrx.toml --release -j 12 --out build/signoff/release

It took 1 h 43 min. The tool's lines, notes left out (frozen, rebuilt and
antenna came first as N/A, as in section 6.2)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  structure    7 of 7 items passed, 142 s
    PASS  bench        18 of 18 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 675 s
    PASS  placement    4 of 4 items passed, 1130 s
    PASS  gatesim      24 of 24 items passed, 1494 s
    PASS  lvs          7 of 7 items passed, 1652 s
    PASS  power        6 of 6 items passed, 1869 s
    PASS  drc          3 of 3 items passed, 1943 s
    PASS  grid         7 of 7 items passed, 1984 s
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  macros       11 of 11 items passed, 2363 s
    PASS  crossings    16 of 16 items passed, 2478 s
    PASS  ir           2 of 2 items passed, 2775 s
    PASS  parasitics   3 of 3 items passed, 2788 s
    PASS  electrical   19 of 19 items passed, 2788 s
    PASS  slack        63 of 63 items passed, 2798 s
    PASS  corners      14 of 14 items passed, 2802 s
    PASS  exceptions   3 of 3 items passed, 5221 s
    PASS  constrained  26 of 26 items passed, 5223 s
    PASS  clocks       27 of 27 items passed, 5223 s
    PASS  sdc          32 of 32 items passed, 5224 s
    PASS  routing      5 of 5 items passed, 6201 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with runs/signoff.csv and
found each within 2% (16 of 16 items). Its report.json marks the run as a
release run with nothing left out.

7. Against Run 18
=================

=================================  ==================  ==================
Figure                             Run 18              Run 20
=================================  ==================  ==================
Setup, func, SS (ps)               +32.5               +34.4
Setup, capture, SS (ps)            +32.0               +32.1
Hold, func and capture, FF (ps)    +4.9                +4.7
Hold, shift, FF (ps)               -4.3                +5.1
Hold buffers                       11,597              8,088
Cells, final database              163,079             159,571
Cell and tap area (um2)            23,365.8            23,295.7
Utilization of the L core          56.9%               56.4%
SLVT share, final                  31.9%               32.6%
Wire (um) / vias                   874,555 / 1,516,166  873,246 / 1,499,693
clk_core insertion, capture, SS    335.2 ps            334.9 ps
Clock pin slew, TT (sign-off)      59.8 ps             57.6 ps
IR drop, VDD / VSS (sign-off)      1.03% / 1.68%       1.03% / 1.68%
=================================  ==================  ==================
