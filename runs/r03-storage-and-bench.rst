.. -----------------------------------------------------------------------------
.. r03-storage-and-bench.rst  Storage arrays off the chains, bench closure
.. -----------------------------------------------------------------------------

=================================================
Run 3: Storage Arrays, Decoder Rework and Bench
=================================================

This record covers the RTL changes that followed runs 1 and 2, the second
synthesis, and the top-level bench runs that decided the storage sizes.

Changes
=======

* The storage arrays in flip-flops (receive FIFO entries, FEC overflow buffer,
  descriptor and header queues, syndrome queue) moved into bmrx_regfile, a
  register file with one clock gate per row, no reset and no hold
  multiplexer, kept off the scan chains like the SRAMs.
* The decoder's wide banks were clock gated, its solver split into 12 groups
  with their own copies of the discrepancy, gamma and step controls, and the
  correction slots, the decoded flag and the port-set read got register
  stages.
* The lane pops its grant when the fourth START entry is written and keeps
  only the delimiter, threshold and FEC flag.

Second synthesis
================

The second synthesis (ORFS, same settings as run 1) used the working copy
shortly before commit e701849, with a four-deep syndrome queue and a
48-word overflow buffer.

=================  ========  ========
Unit               Cells     Flops
=================  ========  ========
u_rs_dec           57,796    5,021
u_fec_in           20,780    6,068
u_lane0 to 3       38,096    2,700
u_rx_fifo0 to 3    4,652     1,384
other              17,493    3,277
total              138,817   18,450
=================  ========  ========

The SLVT share rose to 37.5%. Most of the remaining flops are now off the
chains (section 5.7 of the specification).

A synthesis of the same RTL with the stock adder map and ABC inside synth
(SYNTH_ARGS empty) gave 133,833 cells but 22,121 um2 against 19,057 um2,
so the settings of run 1 were kept.

Bench runs that set the sizes
=============================

``signoff run --only lock,design,bench`` on the RTL of commit 538ddfd passed
6 of 12 runs. Codewords came out released at light load::

    fail run/test=fec: BENCH FAIL fec: 108 errors, after: ERROR 4742.750 ns:
    port 1 alloc 14465 word 0: flags 001, expected 100 (codeword 0, 1 errors)

The FEC intake released the oldest waiting codeword whenever more than three
headers were queued, which is the normal state when four ports start bursts
together. With the header queue at 16 (release above 10) and the descriptor
queue at 48 (release above 34), 11 runs passed. The workload run still
released 12 codewords, because the pool and a 48-word overflow buffer (174
words) filled at the first readout. The table compares the overflow sizes
on the workload run.

===============  ====================  ==========
Overflow words   Codewords released    fec_gbps
===============  ====================  ==========
48               12                    50.29
64               0                     59.86
===============  ====================  ==========

With 64 words all 12 runs passed (commit e701849, ``bench_fec_gbps`` 59.86).

A new fec case then ended a burst with a full and a one-word codeword on four
aligned ports. With the four-deep syndrome queue it failed (204 errors,
codewords released); with eight entries it passed, so the queue went back to
eight (commit 134531f).
