.. -----------------------------------------------------------------------------
.. r01-first-synthesis.rst  First full-size synthesis of bmrx
.. -----------------------------------------------------------------------------

=====================================
Run 1: First Synthesis at Full Size
=====================================

The first synthesis took the complete RTL (four lanes, the shared decoder at
FEC_SYMBOLS = 8, all nine SRAM macros and both clock controllers) through ORFS
synthesis at the WC corner with LVT, RVT and SLVT cells, no stock adder map and
the ABC speed script. It used the working copy of the RTL shortly before commit
538ddfd and took 19.7 minutes. The count by unit came from
scripts/count_cells.tcl.

The design came out three times the estimate of the requirements, as the table
shows (cells include buffers and inverters).

=================  ========  ========  =========================================
Unit               Cells     Flops     Plan (cells / flops)
=================  ========  ========  =========================================
u_rs_dec           67,928    5,475     28,000 / 3,500
u_fec_in           29,534    5,382     7,000 / 2,300
u_lane0 to 3       38,608    2,956     16,000 / 2,800
u_rx_fifo0 to 3    7,092     1,384     2,000 / 800
u_grant0 to 3      4,812     1,012     (in the lanes and aligner)
u_regs             4,924     848       2,500 / 800
u_formatter        2,998     521       3,000 / 600
u_grant_align      2,685     572       2,500 / 300
u_ctx_arb          1,890     263       800 / 150
other              222       55
total              160,693   18,468    62,000 / 11,300
=================  ========  ========  =========================================

The flops by clock domain were 13,349 on clk_core, 4,851 on clk_rx and 266 on
clk_fab, against the scan caps of 8,500, 4,250 and 850. The SLVT share was
37.0% of cells against a limit of 35%.

Diagnosis
=========

Three things made the design large. ASAP7 has no flip-flop with an enable, so
every held register bit costs a multiplexer. The 48-word overflow buffer of the
FEC intake alone took 17,048 cells and 3,072 flops in its own synthesis, and
the decoder's syndrome storage (four port sets and an eight-deep queue) took
3,072 flops. The lanes' 16-offset correlators took about 2,400 full and half
adders each.

Fix
===

The storage arrays (receive FIFO entries, overflow buffer, descriptor and
header queues, syndrome queue) moved into a clock-gated register file
(bmrx_regfile) that holds no reset and stays off the scan chains, like the
SRAMs. The syndrome queue went from eight to four codewords, wide register
banks of the decoder were clock gated, and high-fanout decoder controls were
duplicated. FEC_SYMBOLS stays at 8, because width 6 saves only about 2,500
cells and lengthens the retire interval to 42 cycles, against the 32 cycles
that the function requires.
