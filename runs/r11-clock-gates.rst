.. -----------------------------------------------------------------------------
.. r11-clock-gates.rst  Split clock gates and SRAM clock buffers
.. -----------------------------------------------------------------------------

====================================================
Run 11: Split Clock Gates and SRAM Clock Buffers
====================================================

Run 9's routed clk_core tree arrived at its latest pin 429.6 ps after the
clock port, with 102.5 ps of skew, against 350 and 80 ps. The routed,
extracted arrivals at the clock gates and their flops (one session, func,
SS) showed where the latency came from::

    gate                                     flops  depth  delay buffers  gate clock  flops at
    u_rs_dec/u_syndrome/g_port[0].u_gate         256      3              0    245.6 ps  358.4 ps
    u_fec_in/u_store_overflow/g_row[17]...        64      2              3    298.2 ps  377.9 ps
    u_fec_in/u_store_desc/g_row[14]...            16      2              4    320.3 ps  377.9 ps

The tree builder gives each gate a subtree of its own and pads every branch
to the slowest. The four syndrome-store gates, each with 256 flops behind a
subtree three buffers deep, were the slowest. The other 225 clk_core gates
carried two to four delay buffers (about 25 ps each) to match them, and the
ungated register tree three more at its root. The SRAM write clocks came
last, on leaf stubs up to 70 um long.

Trials
======

Each trial rebuilt the tree on run 9's placed database (four threads) and
was measured by scripts/clock_tree_check.tcl with placement parasitics,
func, SS. The root buffer of run 10 is in every trial.

==========================================================  ========  ========  ========  =========
clk_core tree                                               Median    99%       Latest    Skew
==========================================================  ========  ========  ========  =========
run 10 flow (SRAMs on leaves)                               360.5     404.2     440.7     109.4
SRAM pins buffered from the leaves' parent nets             360.6     399.8     423.1     116.4
``-delay_buffer_derate`` 0 or 0.5                           360.5     404.2     440.7     109.4
``-no_insertion_delay`` (with or without ``-balance_levels``)  379.5     423.7     433.5     151.4
``-no_insertion_delay``, gates moved up the tree            371.1     483.4     486.7     204.6
gates split at 20 flops                                     343.2     386.0     406.1     121.9
gates split at 32 flops, SRAMs from parent nets             332.6     373.4     393.2     132.3
gates split at 32, SRAM feed chosen by latency (taken)      332.5     382.9     393.2     86.9
taken, and leaves over 15 ps late moved to other trunks     333.0     368.5     407.9     123.0
taken, and leaves over 30 ps late moved, two per trunk      332.6     370.0     406.3     114.2
==========================================================  ========  ========  ========  =========

The derate does not reach the balancer that pads the gated branches, and
the obstruction-aware option changed nothing. Without insertion delay the
gates sit beside the flops as plain sinks, and the gated flops arrive a
gate and a subtree later than the ungated ones; moving each gate up the
tree piled up to 64 gates onto one trunk net. Splitting gates at 20 flops
gave more, smaller branches and a deeper tree than at 32.

Moving late leaves onto nearby trunks was judged on estimated arrivals
that ignored the load it added, and each attempt made the trunks it used
late in turn. It was dropped. The latest clk_core flops in every trial are
the grant FIFO 0 and 1 write sides beside the notch's left edge, which the
tree builder reaches from its branch over the right arm, since it splits
the sinks' bounding box with the notch inside it.

clk_rx was unchanged by the taken setting (84.1 ps of skew, 359.9 ps at
its latest pin with placement parasitics; 79.6 and 337.4 ps routed in
run 9).

Fix
===

flow/cts.tcl splits every clock gate with more than 32 flops into copies
that share its inputs, each placed at the centre of its group of flops, the
groups cut by halving their spread. Each SRAM clock pin gets a BUFx12f
beside it, fed from the leaf or leaf-driving net, within 20 um of the
nearest, whose latency plus 20 ps comes closest to the median. The run's
tree added 216 gate copies.

Two more changes went into the run. The shift constraints cut hold into D
by endpoint alone: with the register-to-pin form, each sign-off timing
session of shift mode on run 9's routed database was still reading the
constraints after 64 minutes, while the endpoint form read in 50 s on its
tree database. Hold is repaired 25 ps above the flow's margin in the test
modes and at global routing, since func hold on run 9 read +4.2 ps on
global-route parasitics and -6.2 ps in sign-off's extracted timing at FF.

Run
===

Run 11 took these changes from placement (commit c2eb407, synthesis of
run 9) through the tree, where setup read -36.6 ps and hold +4.9 ps after
repair with placement parasitics (3,684 hold buffers), and through shift
hold repair with 25 ps above the flow's margin. That repair inserted 12,775
buffers, 3.4% of the cell area, and still ended at -52.8 ps, since most
scan links hold less slack than that. The run was stopped there; run 12
took its changes with a margin of 12 ps and the other fixes of run 9's
sign-off, and routed.
