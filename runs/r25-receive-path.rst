.. -----------------------------------------------------------------------------
.. r25-receive-path.rst  Receive path mends and their first layout
.. -----------------------------------------------------------------------------

======================================
Run 25: Receive Path Mends and Layout
======================================

Run 25 is ``make gds`` from a clean clone of commit 65da96b with an empty
build folder, on twelve flow threads. Its RTL carries six mends of the
receive path against release 1.1.1 and run 24 (section 1), the controller
output stage of run 24, and the constraints of review C1 and C6. It was
stopped in detailed routing, once CI had found its placed utilization
above the floorplan target (section 5); run 26 continues with the RTL of
30ff93f.

1. Mends
========

Each mend has a bench part or an own check that failed on the RTL before it
(commit 2e17c0e, or 231de66 for the review case A1) and passes on 65da96b.

.. list-table::
   :header-rows: 1
   :widths: 25 35 25 15

   * - Defect
     - Mend
     - Before
     - After
   * - A full receive FIFO dropped single 16-bit entries, so later payload words mixed two line words
     - The first lost DATA entry stops the burst's later DATA writes. The parser drops a partial word at the END, and a partial codeword leaves released.
     - stall run (stall_truncate): 221 errors, words mixing two line words
     - pass
   * - Two-bit frame tags aliased when a lane was busy or held through two or more frame starts
     - Each grant FIFO counts the frame starts that its head grant waited through (0 to 3). With 3, or with 2 and a tag difference other than 0, the lane closes the grant as late.
     - frames run (frames_alias): 13 errors, a late grant received as due and the due grant closed as late
     - pass
   * - Other ports' closed grants filled the shared header queue and stopped a port's FEC bursts
     - A descriptor and a header queue per port, readout by port, a codeword taken only when the decoder's head result is its own.
     - overload run (overload_closed_grants): 5 of 58 codewords released
     - pass, 0 of 60 released
   * - The pool was too small for a MAC at 0.63 words per cycle
     - 3-word blocks over all 192 words of u_cw and the overflow buffer. The longest MAC stall absorbed is stated, 40 cycles.
     - fec run (fec_paced_mac): 2 of 192 codewords released with the MAC ready 12 of 19 cycles, 5 of 192 with pauses of 4 to 7
     - pass, 0 of 192 in both cases and with pauses of 20 to 40
   * - Reset assertions used as data
     - rx_up and core_up pass two-flop synchronizers of their consumers' clocks. The formatter, a parser pop and the core read data no longer read a reset.
     - make reset-uses: 94 findings. make reset-sim: 20 errors (3 receive, 17 AHB)
     - 0 findings. 784 headers, 784 trailers, 0 errors
   * - A1: short bursts behind a waiting codeword released another port's codeword
     - A release only for a port that its own full queue holds back and that still has a codeword in the syndrome queue.
     - overload run (overload_short_behind): 6 of 24 codewords released
     - pass, 24 of 24 decoded

The bench checks were written from the documents apart from the RTL, and
A1 comes from a review of the new intake and grant counting
(doc/design_review.rst).

2. Function Figures
===================

CI's sign-off run on e8b2e88 (the RTL of 65da96b, with the bench's test
entry part of 07e5386) and the own checks on the RTL read as follows. The
removal of section 5 changes no figure here but the synthesis area.

==============================  ==============================  ===========================
Check                           Release 1.1.1 (run 23)          Present RTL
==============================  ==============================  ===========================
bench                           18 of 18                        18 of 18
bench_fec_gbps                  59.86 Gb/s                      58.6 Gb/s
coverage, lines / branches      98.6% / 96.6%                   99.5% / 98.2%
mutants, all / control          30 of 30 / 20 of 20             30 of 30 / 20 of 20
lane latencies                  3 and 4 cycles                  3 and 4 cycles
four-state, unknown bits        0 of 23                         0 of 23
reset-uses                      not written                     0 findings
reset-sim                       not written                     0 errors, 784 bursts
==============================  ==============================  ===========================

Sign-off's mutant run on 65da96b, before the bench's test entry part, left
two survivors, both stuck-at-1 enables in bmrx_clock_enables (u_occ_core's
test side, u_occ_rx's functional side), because the bench ran in func mode
only. The part at the end of the rst_rx run enters test mode by the
documented sequence and checks at the ports that the arming scan_clk pulse
reaches no clk_core register and that clk_rx reaches no receive register,
which catches both.

3. Placement Trials
===================

The new intake first placed 255.3 ps short of clk_core at SS (flow through
``make placed-timing``, twelve or six threads, in working trees). Four RTL
steps followed, each judged at placement:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - RTL
     - Placed setup
     - Worst path
   * - per-port queues, 3-word blocks
     - -255.3 ps
     - read_block through the word address and the overflow buffer's read multiplexer into stage1_data
   * - word address in its own register
     - -149.4 ps
     - a queue's read pointer through the 15-bit store read and the choice of port into another queue's level
   * - one-bit copy of the decode flag
     - -362.2 ps
     - u_result/head_decoded through the decoder's valid and the choice of port into every queue's level
   * - decoder result registered per port
     - -251.4 ps
     - a queue's read pointer through the decode flag, the choice and the read position's load into the queues' levels
   * - one-item slot between choice and readout
     - +41.6 ps
     - u_result/head_decoded to u_fec_in/drop_request

The third row is a different path, the decoder's combinational valid, which
the second step had exposed. The flow's repair takes much of such a miss
after the tree: on the RTL of the fourth row the tree stage ended at
-44.67 ps (run 24: -42.50 ps), but the slot took the path's depth out, at
the cost of one cycle before each decoded codeword's readout (bench figure
bench_fec_gbps 58.6 Gb/s against 59.86).

4. Flow
=======

The flow ran from 06:53 to 07:58 UTC, when it was stopped in detailed
routing.

=======================================  ==================  ==================
Figure                                   Run 24              Run 25
=======================================  ==================  ==================
placement utilization (GPL)              n/a                 52.9%
placed utilization, floorplan check      53.3% (run 23)      54.1% (fails)
setup after the tree stage               -42.50 ps           -28.10 ps
hold buffers: tree, shift, capture       2,699, 2,796,       3,053, 3,163, 977
                                         2,643
global routing overflow, capacity        0, 24.77%           0, 26.10%
setup at global routing, before/after    -106.58/+10.65 ps   -84.09/+10.03 ps
hold at global routing                   +12.00 ps           +11.75 ps
=======================================  ==================  ==================

The tree estimate (scripts/clock_tree_check.tcl on 4_1_tree.odb, placement
parasitics, SS) misses the targets:

==================  ================  ================
Tree estimate, SS   clk_core          clk_rx
==================  ================  ================
capture             374.2 / 85.6 ps   286.1 / 49.2 ps
func                361.6 / 85.6 ps   273.7 / 49.2 ps
run 24, capture     344.0 / 56.7 ps   282.0 / 40.3 ps
==================  ================  ================

327 of the pins later than 345 ps are rows of the four per-port header
stores (u_fec_in/g_queue[*].u_store_header), and 56 more are stage1_data.
The latest path runs through two of the builder's latency-balancing delay
buffers, a leaf and a third delay buffer ahead of the row's clock gate
(162.3 ps of cell delay on the trunk, against five stages to the median
register). Extraction read 22 ps below the estimate in run 23, which would
still leave clk_core's capture insertion near 352 ps, above the 350 ps
limit.

5. Placed Utilization
=====================

CI on e8b2e88 failed its floorplan check: the placed design (3_scan.odb,
twelve threads) holds 22,167.6 um2 of cells and taps and 4,213.4 um2 of
macros in the 48,795.0 um2 L core, 54.07% against 52% +- 2. Run 25's own
placement reads the same figure. The one-bit copy of the descriptor
stores' decode flag (48 flops behind 48 clock gates, 43 um2 of synthesis
area) was taken out (874a11c): with the slot, the choice of port no longer
drives the read position. On eight threads the placement then read
22,122.1 um2, 53.97%, and placed setup +17.6 ps at SS (u_rx_fifo3 to
scan_out[14]; the choice of port +30.7 ps). The margin to the 54.0% bound
is 14 um2. No other cut was made.

6. Run 26
=========

Run 26 is ``make grt`` from a clean clone of 30ff93f on twelve threads, the
RTL of section 5. Its placement reads 22,122.1 um2 of cells and taps,
53.97% of the L core, as on eight threads. Without the 48 one-flop clock
gates of the decode flag copy, the tree builder's balancing no longer
over-delays the header stores' branch, and the tree estimate is back near
run 24's:

==================  ================  ================  ================
Tree estimate, SS   Run 24            Run 25            Run 26
==================  ================  ================  ================
clk_core capture    344.0 / 56.7 ps   374.2 / 85.6 ps   351.7 / 55.6 ps
clk_core func       330.8 / 56.7 ps   361.6 / 85.6 ps   339.2 / 55.6 ps
clk_rx capture      282.0 / 40.3 ps   286.1 / 49.2 ps   272.6 / 34.5 ps
==================  ================  ================  ================

The capture estimate is still 1.7 ps above the 350 ps limit, on
u_fec_in/cw_wdata[52]; extraction read 22 ps below the estimate in run 23.
Setup after the tree stage is -37.35 ps (run 25: -28.10 ps). The
controller simulation over 64 trigger phases on run 26's floorplan netlist
(``scripts/occ_phases.sh`` on 2_floorplan.odb) gave 320 trials and no
miss, with the mux flops now in bmrx_clock_enables.

Run 26 reached global routing at 08:39 UTC, 41 minutes after its start:

=======================================  ==================  ==================
Figure                                   Run 25              Run 26
=======================================  ==================  ==================
setup after the tree stage               -28.10 ps           -37.35 ps
hold buffers: tree, shift, capture       3,053, 3,163, 977   2,542, 3,070, 2,561
global routing overflow, capacity        0, 26.10%           0, 25.33%
setup at global routing, before/after    -84.09/+10.03 ps    -75.08/+16.57 ps
hold at global routing, buffers          +11.75 ps, 903      +12.00 ps, 309
cells after global routing               165,401             163,196
=======================================  ==================  ==================

Run 26 was not routed in detail. Its RTL differs from the present RTL by
the register core's request flag (7ff815d and the commit after it, one
flop and its gating), so a full run, sign-off and the hand-off views
remain. runs/r26-placed.png is run 26's database after global routing
(scripts/layout_png.tcl, cells and macros).

Run 27 is ``make gds`` from a clean clone of f5f088d (the RTL of 7ff815d,
before the register core's state machine was gated by the same flag),
started at 08:44 UTC. Its placement reads 22,117.8 um2, 53.96%. Its tree
estimate at SS reads clk_core capture 357.3 ps with 74.3 ps of skew (func
344.0 ps) and clk_rx capture 278.1 ps with 40.3 ps: one more flop in the
register core moved the placement enough to cost 5.6 ps of insertion and
18.7 ps of skew against run 26. The tree's margin to the 350 ps limit is
therefore not held by the flow, and the estimate is above the limit on
both runs of the present RTL. The rest of run 27 had not ended at this
record.
