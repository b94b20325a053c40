.. -----------------------------------------------------------------------------
.. r25-receive-path.rst  Receive path mends and their first layout
.. -----------------------------------------------------------------------------

======================================
Run 25: Receive Path Mends and Layout
======================================

Run 25 is ``make gds`` from a clean clone of commit 65da96b with an empty
build folder, on twelve flow threads. Its RTL carries six mends of the
receive path against release 1.1.1 and run 24 (section 1), the controller
output stage of run 24, and the constraints of review C1 and C6. Section 2
gives the bench and own-check figures of the RTL, section 3 the placement
trials that shaped the FEC intake's readout for timing, and section 4 the
flow as far as it ran in this record.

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

To be filled from the function run on 65da96b.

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

To be filled as the stages end.
