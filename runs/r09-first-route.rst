.. -----------------------------------------------------------------------------
.. r09-first-route.rst  Frozen RTL through clock tree and routing
.. -----------------------------------------------------------------------------

=============================================
Run 9: Frozen RTL to Detailed Routing
=============================================

Run 9 is the first full pass of the frozen RTL (19bd00e, the receive-reset
burst cut fixed). Synthesis, placement and chains ran with the scripts of
run 7, the clock tree with those of a65acd0 (the shift constraints then cut
hold to every D input), and global routing with 124dbce, which builds the
scan enable's buffer tree first. Stages ran on eight threads.

Placement
=========

Synthesis gave 145,593 cells (20,097 um2). Placement swapped 6,139 cells
from SLVT to LVT (37.1% to 33.0%) and reached 52.9% of the L core. With
estimated wires and ideal clocks, func at SS read clk_core +1.9 ps,
clk_rx +157.3 ps and clk_fab +594.6 ps.

Clock tree and hold
===================

The tree builder inserted 2,264 clock buffers and 57 latency-balancing
delay buffers, and 729 trunk nets took the double width and spacing rule.
The SRAM clock pins joined leaves 3 to 40 um away whose latency lay within
50 ps of the tree's median (433.7 ps for ``u_grant0`` write, the worst).
Repair then read, with placement parasitics at both corners:

===================  ================  ==================  ===============
Stage                Setup WNS (func)  Hold WNS            Hold buffers
===================  ================  ==================  ===============
After tree, func     -46.7 ps          -72.1 ps            4,853
Shift hold           +358.9 ps         -170.6 to +5.1 ps   532
Capture hold         -127.9 ps         -107.2 to -9.3 ps   643
===================  ================  ==================  ===============

The remaining func hold miss was the clock mux's own test-side enable
flop, which test_mode holds in reset in func mode. The capture setup miss
did not stand once routes were estimated (below).

Global routing
==============

A first global route reported ``Net scan_en has a large fanout of 11907
terminals``: case analysis had kept every repair off the scan enable. The
stage was stopped, and scan_en was freed for a repair_design pass ahead of
routing, which inserted 605 buffers in 16 nets. Global routing then ended
with no overflow::

    Layer  Resource  Demand   Usage (%)  Overflow
    M2     794506    405050   50.98%     0
    M3     1240440   555660   44.80%     0
    M4     1244394   346085   27.81%     0
    Total  6190423   1553709  25.10%     0
    Total wirelength: 1134302 um

Repair on global-route parasitics took func from -34.2 ps setup (TNS
-281.7 ps) and -9.7 ps hold to +1.35 ps and +4.16 ps at both corners. In
capture mode at SS the formatter's skid register read -4.2 ps. The
database then held 163,589 instances: 6,363 taps, 2,602 clock tree cells
and 4,773 hold buffers.

Detailed routing
================

The first detailed route (route.tcl with the trunk rule at double width
and spacing) took 20 minutes for its first pass on eight threads, at 23 GB,
and then converged slowly::

    Pass  Violations  Elapsed
    0     45,444      about 20 min
    1     9,518       about 25 min
    2     7,378       about 20 min
    3     3,099       about 10 min
    4     2,282       8 min

    Viol/Layer   M2  M3  V3    M4   M5  M6  M7
    Rect Only     0   0   0  1236  855  33   0
    Metal Spac.   0  14   0    74   20  10   1

Nine in ten of the markers left were RECTONLY on M4 and M5, the layers of
the 729 trunk nets under the rule, where the standard vias meet the wider
wires. The route was stopped in its fifth pass. The rule's width was set
back to the layers' own in the global-route database (double spacing kept),
and flow/cts.tcl now creates the rule with double spacing alone. Detailed
routing then started again from the same global routes and converged in 1 h
05 min on eight threads (peak 23.4 GB), with no RECTONLY marker in any
pass::

    Pass         0       1      2      3   4  5  6  7
    Violations   32,835  3,809  2,288  53  8  6  6  0
    Total wire length = 880060 um, 1495122 vias

Fill then found no filler for the LVT implant (DPL-0050), since final.tcl
offered only RVT fill; it now offers every flavour.

After routing
=============

The clock check on the filled database with its extracted SPEF, func mode
at SS (scripts/clock_tree_check.tcl), read::

    CLOCK clk_core  insertion 429.6 ps  skew 102.5 ps  FAIL
          latest 429.6 ps at u_grant1/u_ram/u_macro/wclk, flops 337.6 to 393.3 ps (1% to 99%)
    CLOCK clk_rx    insertion 337.4 ps  skew  79.6 ps  PASS

The session ended before the capture and FF sessions of the check and
before the full sign-off run finished. Of the run's first checks, lock,
size, placement, design, grid, equiv (the final netlist proved equal to the
synthesized one), bench and coverage passed, and structure failed on 21 input
bits that the design leaves unread by its interface (``ahb_htrans[0]``,
``bwmap_alloc[47:44]`` and 16 more), which still need [[allow]] entries
with their reasons.

Sign-off
========

A later full sign-off run on run 9's final database (with the unread
inputs listed) gave, before it was stopped in its shift-mode timing
sessions, which were still reading the constraints after 64 minutes::

    PASS  lock, size, placement, grid, design, bench, equiv, coverage
    PASS  gatesim   24 of 24
    FAIL  rtl       233 of 20637 registers' next states differ from the RTL
    PASS  drc       3 of 3, 3579 s
    PASS  mutants   2 of 2

The remaining checks ran on the same database with the constraints and
configuration of run 11's commit c2eb407 (shift hold cut by endpoint)::

    FAIL  crossings     2,107 crossings with no [[crossing]] entry
    PASS  lvs, power, macros, parasitics, corners, routing, exceptions, sdc
    FAIL  ir            VDD 6.42%, VSS 8.15% (3% allowed), at u_grant3
    FAIL  electrical    slew up to 0.916 ns (0.32 allowed) on the pulse and
                        test_mode inputs' nets; 3 pulse inputs unbuffered
    FAIL  slack         hold -6.2 ps at FF in func, shift and capture
                        (31, 27 and 31 endpoints); setup met in every mode
    FAIL  constrained   236 input ports timed for setup with hold cut (shift)
    FAIL  clocks        the controllers' flops hang on the clock port with no
                        tree between; clock slew 161 ps at TT (60 allowed) on
                        172 of 20,588 pins

The rtl failure is one of pairing, not of logic. Synthesis stored each
lane's half-count array as two 96-bit rows and recoded the lane and bus
state machines one-hot, so flops of equal names held different RTL bits,
and every register that reads them failed in turn; a lane netlist
simulated against its RTL on 20,000 random cycles matched at every output
and, by its true mapping, at every flop. Run 12 carries the fixes of all
but the clock items.
