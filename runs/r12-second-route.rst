.. -----------------------------------------------------------------------------
.. r12-second-route.rst  Second pass to GDS with run 9's sign-off fixes
.. -----------------------------------------------------------------------------

==============================================
Run 12: Second Pass to GDS
==============================================

Run 12 takes the frozen RTL through the whole flow again with the fixes
that run 9's sign-off called for, on six threads. Run 11, which had the
clock tree changes alone, was stopped after its shift hold stage once the
synthesis change below was found, and run 12 replaced it.

Changes
=======

=====================================  ===================================================
Change                                 Reason (run 9)
=====================================  ===================================================
Register arrays mapped to flops and    rtl: 233 registers paired with the wrong RTL bits
state encodings kept at synthesis
Clock gates over 32 flops split,       clk_core insertion 429.6 ps, skew 102.5 ps
SRAM clock pins buffered (run 11)
M8 and M9 straps at 10.8 um            ir: 6.4% on VDD, 8.1% on VSS
Bumps fed over a 16 um pad             ir: one 1.6 um feed point a bump
Test inputs buffered, scan_clk's       electrical: slews up to 0.92 ns
wire repeated, slew margin of 10%
Hold 12 ps above the flow's margin     slack: hold -6.2 ps at FF in every mode
in the test modes and at global route
Shift hold cut by endpoint, kept on    shift sessions over an hour; then constrained
the D inputs that ports reach          failed on 236 ports with hold cut
Twelve [[crossing]] entries            crossings: 2,107 unlisted
=====================================  ===================================================

The hold stages ran with the shift constraints of 661ae88, which cut hold
into every D input; the exception for the D inputs that ports reach came
in a0bcaec, while global routing ran. The flow from global routing on, and
sign-off, use a0bcaec's constraints.

Placement and tree
==================

Synthesis gave 145,544 cells (20,110 um2, SLVT 35.7%), 49 fewer than
run 9. The placed database filled 53.3% of the L core (floorplan check, on
CI's build of a0bcaec, whose placement is the same flow), and placement
swapped 2,971 SLVT cells to LVT (35.0% to 33.0%). The tree added 216 clock gate copies and
1,128 trunk nets took the spacing rule.

The extra 12 ps of hold margin cost far more buffers than run 9's repair:

===========================  ==============  ==============  =============
Stage                        Hold before     Hold after      Hold buffers
===========================  ==============  ==============  =============
After tree, func             -87.2 ps        +4.8 ps         4,116
Shift                        -155.9 ps       +10.6 ps        5,865
Capture                      -78.9 ps        +16.7 ps        6,400
Global routing, func         -10.2 ps        +16.8 ps        578
===========================  ==============  ==============  =============

Most scan links have between 5 and 17 ps of natural hold slack in shift
and capture, so the margin reached thousands of them. Run 9's sign-off
missed on only 27 to 31 endpoints per mode; a margin applied to the
paths that sign-off names, or a smaller one, would cost a tenth of this.

Global routing
==============

Global routing ended with no overflow and 25.44% of capacity used
(1,157,434 um). Repair on its parasitics took func setup from -47.1 ps
(TNS -880 ps) to +7.9 ps and hold from -10.2 to +16.8 ps, at 171,370
cells. Its slew report still listed 38 clock gate SE pins at up to 367 ps
(320 allowed): the scan enable tree was built on placement parasitics,
before the 216 gate copies joined it, and case analysis kept the repair
after global routing off it.

Detailed routing
================

Detailed routing converged to no violation in eight passes, in 1 h 32 min
on six threads at a peak of 24.0 GB::

    Pass         0       1      2      3   4  5  6  7
    Violations   32,374  4,008  2,255  92  4  3  3  0
    Total wire length = 893013 um, 1562187 vias

The final database holds 171,472 cells (SLVT 30.4%) at 58.0% of the L
core (scripts/check_floorplan.tcl, final stage).

Clock trees
===========

scripts/clock_tree_check.tcl on the filled database with its extracted
SPEF, one session a mode and corner (late arrivals through the controller):

========  =======  ======  ===============  ===========  ================
Clock     Mode     Corner  Insertion (ps)   Skew (ps)    Verdict
========  =======  ======  ===============  ===========  ================
clk_core  func     SS      370.2            80.6         miss
clk_core  capture  SS      412.6            80.5         miss
clk_core  func     FF      264.2            72.4         met
clk_core  capture  FF      289.6            72.4         met
clk_rx    func     SS      358.6            100.9        miss
clk_rx    capture  SS      399.7            100.9        miss
clk_rx    func     FF      256.2            86.2         miss
clk_rx    capture  FF      280.6            86.2         miss
========  =======  ======  ===============  ===========  ================

clk_core's func figures at SS moved from 429.6 and 102.5 ps (run 9) to
370.2 and 80.6 ps, its percentiles from 337.6 and 393.3 ps (1% and 99%)
to 296.9 and 355.7 ps. Its latest pin is now a flop of the grant FIFO 1
write side, and no SRAM clock pin is among the latest. clk_rx, which run 9
met at func SS (337.4 and 79.6 ps), now misses both, with its earliest
pins near 258 ps and its 90th percentile at 333.8 ps.
Its latest and earliest pins are both lane flops (u_lane2 delimiter,
u_lane1 keystream); the lanes' flops changed with the synthesis fix, and
the cause was not analysed in this run.

Own checks
==========

On the final database and netlist: the floorplan and scan check passed on
the placed database and, once it followed chains through any buffer
(33a5c1f; it had followed hold buffers alone and found 1 of 16 chains), on
the final one, with chains of 686 (four), 683, 792 (nine), 785 and 256
flops. The scan shift simulation flushed all 16 chains
(856-bit pattern, longest chain 792), and the controllers' 64-phase
simulation passed 256 of 256 trials, once its cut was moved to the root
buffer (3de489d). The four-state run and the lane bench passed on the RTL.

Sign-off
========

The full sign-off run (``signoff run signoff/bmrx.toml -j 10 --record``)
on the final database, with a0bcaec's configuration and constraints::

    PASS  lock, size, placement, structure, design, grid, bench, coverage
    PASS  equiv      20578 of 20578 registers proved equal to the synthesis
    PASS  crossings  16 of 16, in func and capture
    PASS  gatesim    24 of 24
    PASS  lvs, macros, parasitics, corners, constrained, exceptions, sdc,
          routing, goals
    PASS  slack      63 of 63
    PASS  power      112.8 mW on the workload, func, TT
    PASS  rtl        19983 of 20650 registers proved, 667 points on 64 random
                     runs of 20,000 cycles with no difference
    PASS  mutants    29 of 30, 20 of 20 in control
    PASS  drc        258 rules
    FAIL  electrical slew up to 0.444 ns (0.32 allowed) at 61 to 65 clock
                     gate SE pins, every mode and corner
    FAIL  clocks     five controller registers on the clock ports with no
                     tree; clock slew 128.6 ps at TT (60 allowed), 53 pins
    FAIL  ir         VSS 3.79% (26.5 mV, 3% allowed) at u_grant3; VDD 2.81%

The worst slacks that sign-off read were +14.3 ps setup in func and +6.5 ps
in capture at SS (``mac_ready`` into the formatter's sideband register),
and +6.5 ps hold in func and capture and +0.3 ps in shift at FF. Setup
came out 6 ps better than at global routing, and the 12 ps hold margin
held. The rtl check, which failed on 233 registers in run 9, passes with
the register names kept; its 667 unproved points are the lanes' memory
rows that now rest on the random runs. IR drop fell from 6.4% and 8.2% to
2.81% on VDD and 3.79% on VSS with the doubled M8 and M9 straps and the
pad-wide feed (on run 9's grid the pad-wide feed alone gave 5.08% and
6.45%); the worst point is the SRAM at the right edge, 36 um from
the nearest VSS bump column.

The routing check passed (0 opens in 172,333 signal nets, 0 rule
violations, 53 minutes), and the run ended::

    SIGNOFF FAIL bmrx (not signed off): 25 passed; failed: ir, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Its figures are in runs/signoff.csv. The failing items were written into
signoff/pending after the run, with their causes. A rerun of electrical,
clocks and ir with those rows showed electrical OPEN (its rows match);
clocks and ir had not finished when this record was written.
