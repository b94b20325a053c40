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
threads instead of six (e68cc80).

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

The sign-off run inside the target (``signoff run signoff/bmrx.toml
--record -j 8``) read the final database from 18:32 UTC. Before it began,
signoff/pending lost its last row (shift hold at FF, commit 3b75b36),
since the ECO stage's check session read that path at +5.71 ps; the clone
was brought to 3b75b36, which changes no input of the flow. The checks in
the order they ended::

    PASS  lock         2 of 2        PASS  lvs          7 of 7
    PASS  size         2 of 2        PASS  gatesim      24 of 24
    PASS  design       14 of 14      PASS  mutants      2 of 2
    PASS  structure    7 of 7        PASS  rtl          7 of 7
    PASS  bench        18 of 18      PASS  drc          3 of 3
    PASS  grid         7 of 7        PASS  electrical   19 of 19
    PASS  equiv        6 of 6        PASS  parasitics   3 of 3
    PASS  coverage     3 of 3        PASS  macros       11 of 11
    PASS  placement    4 of 4        PASS  slack        63 of 63
    PASS  corners      14 of 14      PASS  power        6 of 6
    N/A   rebuilt, frozen, antenna (nothing listed; the kit has no antenna rules)

Eleven checks had not ended when this record was written, 1 h 37 min into
the sign-off run: crossings, routing, ir, clocks, sdc, constrained,
exceptions, levels, goals, faults and record. The run had reached no
verdict, so runs/signoff.csv was not renewed and still holds run 13's
figures. The release run (``signoff run signoff/bmrx.toml --release -j 3
--out build/signoff/release``), started at 18:38 beside it on the same
results, since the tool refuses ``--record`` together with ``--release``,
had passed 12 checks (lock, size, design, structure, equiv, bench,
coverage, grid, lvs, power, placement, crossings) and failed none. The
sign-off run ran three to four times as long as run 13's 48 minutes: the
own checks, the hand-off views and the release run shared the machine with
it, and its timing audits ran about 20 minutes a mode.

Worst setup and hold per mode and corner, from sign-off's path reports
(runs/r20-paths.rst gives each path), in ps:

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
=================================  ==================  ==================
