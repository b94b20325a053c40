.. -----------------------------------------------------------------------------
.. r04-reduced-placement.rst  Placement of the reduced netlist
.. -----------------------------------------------------------------------------

========================================
Run 4: Placement of the Reduced Netlist
========================================

The RTL of commit 134531f (eight-deep syndrome queue, 64-word overflow
buffer, storage arrays in register files) went through synthesis and the
project's stages with the flow of commit 3f411db, on six threads. The stage
times were 17 min 25 s for synthesis, 40 s for the floorplan, 6 s for the scan
flop swap, 356 s for placement, 60 s for chain stitching, 64 s for the
floorplan check, 648 s for the early sign-off and 278 s for placed timing.

Size
====

Synthesis gave 145,703 cells in 20,098 um2 and 20,578 flops. The decoder took
61,059 cells and 6,101 flops, the FEC intake 24,412 and 7,116, each lane
9,524 and 675. Of the flops, 8,944 are register-file rows kept off the chains
(4,096 in the overflow buffer, 2,048 in the syndrome queue, 1,648 in the
descriptor and header queues, 1,152 in the receive FIFOs) and 8 belong to the
clock controllers.

The outline was derived again for 52% of the L core: a bounding box of
285.768 x 238.140 um with the notch in the lower-right quarter, 48,795 um2 of
L core and 5,803 taps and end caps. The floorplan check measured 52.9% after
placement, repair buffers included.

Threshold voltage
=================

Synthesis left 37.6% SLVT cells. Placement now swaps SLVT cells with at least
150 ps of setup slack to LVT, largest slack first, until 33% remain: 5,976
swaps took the share from 37.0% to 33.0%.

Scan
====

11,598 scan flops were stitched into 16 chains by location: five clk_rx chains
of 687 and 683 flops, ten clk_core chains of 791 and 790, one clk_fab chain of
258. The floorplan and scan check passed::

    scan chains                                  16                       ok
    longest chain                                791                      ok
    scan flops on chains                         11598 of 11598           ok
    PASS: floorplan and scan targets held

Placed timing
=============

Timing used estimated wires after repair_design, with no timing repair. The
table gives the worst slack per clock in func mode (capture matched func,
and shift met setup everywhere).

==========  ====================  ===========
Clock       Setup WNS / TNS (SS)  Hold (FF)
==========  ====================  ===========
clk_core    -158.9 / -2,702 ps    -10.6 ps
clk_rx      +89.0 ps              -7.6 ps
clk_fab     +671.0 ps             +13.8 ps
==========  ====================  ===========

The failing clk_core endpoints, grouped by unit pair::

    from                 to                           paths   worst_ps
    u_fec_in             u_fec_in/u_desc_queue           12     -158.9
    u_fec_in             u_fec_in                        29      -64.0
    u_fec_in             u_fec_in/u_descriptor_gate       1      -51.8
    u_fec_in             u_fec_in/u_position_gate         1      -49.3
    u_formatter          scan_out[14]                     1      -43.6
    u_rs_dec/u_syndrome  u_fec_in                         8      -10.3

The worst path runs 21 levels from u_fec_in/stage1_valid to the descriptor
queue's read address. The decoder paths of run 2 are gone. The two scan_out
paths come from chain ends placed far from the left-edge scan pins.

``signoff run --early`` on the stitched database gave SIGNOFF PARTIAL with
lock, placement, sdc, constrained and exceptions passing.

Open
====

clk_core misses the -50 ps placement target by 109 ps, in the FEC intake's
descriptor-queue control. Hold is not repaired before the clock tree. Chain
order does not yet end each chain near its scan_out pin.
