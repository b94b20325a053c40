.. -----------------------------------------------------------------------------
.. r05-readout-credit.rst  FEC readout credit precomputed
.. -----------------------------------------------------------------------------

========================================
Run 5: FEC Readout Conditions Registered
========================================

Run 4 left clk_core 109 ps short of the -50 ps placement target, on 21 levels
from u_fec_in/stage1_valid through the output credit, the readout issue and
the descriptor pop into the descriptor queue's pointers and clock gates. The
credit (output queue level plus the stage in flight, below three), the
block-end and the last-word conditions of the readout became registers loaded
one cycle early with the same values (commit 80a1d00).
The bench passed 12 of 12 runs and the mutants 29 of 30 and 20 of 20 on the
change.

The whole flow ran again with the same settings. The table compares the
failing clk_core groups in func mode at SS.

=======================================  ================  ================
Unit pair                                Run 4 worst (ps)  Run 5 worst (ps)
=======================================  ================  ================
u_fec_in to u_fec_in/u_desc_queue        -158.9            met
u_fec_in to u_fec_in                     -64.0             met
u_fec_in to its descriptor gates         -51.8             met
u_rs_dec/u_syndrome to u_fec_in          -10.3 (8 paths)   -129.8 (357)
u_formatter to scan_out[14]              -43.6             -49.2
=======================================  ================  ================

WNS moved from -158.9 to -129.8 ps, but TNS from -2.7 to -26.8 ns, because
the decoder's codeword-end flag now limits::

    -129.8  19  u_rs_dec/u_syndrome/word_last  ->  u_fec_in/g_port[0].u_port/token_valid
    -124.6  18  u_rs_dec/u_syndrome/word_last  ->  u_fec_in/cw_wdata[22]

The path runs from the decoder's input register through the combinational
in_ready (queue count plus the codeword end in the input register, against
the depth) into the FEC intake's arbiter and its 64-bit write data. The
other figures held: clk_rx +66.2 ps, clk_fab +599.9 ps, utilization 52.9%,
SLVT 33.0% after 6,075 swaps, chains of at most 791 flops.

Fix
===

in_ready became a register loaded from the next cycle's count and the word
entering the decoder's input register, which gives the same value one cycle
earlier, so the arbiter no longer waits for the count adder (run 6).
