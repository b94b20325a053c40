.. -----------------------------------------------------------------------------
.. r02-first-placement.rst  First floorplan and global placement of bmrx
.. -----------------------------------------------------------------------------

====================================
Run 2: First Floorplan and Placement
====================================

The netlist of run 1 was taken through the project's own stages: the
L-shaped floorplan, pins, macros and grid, the scan flop swap, global
placement with repair_design, chain stitching and placed timing in the three
modes. The stages took 55 s, 15 s, 7.7 min, 80 s and about 6.5 min on six
threads.

Floorplan
=========

OpenROAD accepted a rectilinear die. Rows, taps and the grid stayed out of the
notch, but the global placer did not, so the notch also carries a hard
placement blockage and routing obstructions on every layer. The outline was
sized for 52% of the L core from the run 1 area (26,920 um2 of cells, scan
flops, taps and macros), which gave a bounding box of 294.192 x 245.160 um.
The placed utilization was 52.4%.

Placed timing
=============

The table gives the worst slack per clock at SS (setup) and FF (hold, before
any hold repair), with estimated wires.

=======  ======================  ===============  ===============  =============
Mode     clk_core WNS / TNS      clk_rx WNS       clk_fab WNS      hold (FF)
=======  ======================  ===============  ===============  =============
func     -259.0 ps / -30.9 ns    +39.7 ps         +711.0 ps        -10.1 ps
shift    +367.6 ps               +651.6 ps        +1072.9 ps       -10.1 ps
capture  -259.0 ps               +39.7 ps         +1072.9 ps       -10.1 ps
=======  ======================  ===============  ===============  =============

All failing clk_core paths started in the decoder, as the placed report shows::

    from              to                        endpoints   worst (ps)
    u_rs_dec/u_chien  u_rs_dec/u_result         137         -259.0
    u_formatter       u_rs_dec/u_result         1           -227.7
    u_rs_dec/u_chien  u_rs_dec/u_kes            6           -194.7
    u_rs_dec/u_result u_fec_in/u_desc_queue     16          -165.6

The worst path, u_rs_dec/u_chien/position[5] to u_rs_dec/u_result/order_tags,
has 21 logic levels. Before repair_design was added to the stage, the
decoder's discrepancy register drove all 49 solver cells unbuffered and read
-1,965 ps.

Scan
====

The 18,468 flops did not fit 16 chains of at most 900: the clk_rx chains came
out at 968 flops and the clk_core chains at 1,334. The floorplan check
therefore failed on chain length and passed on the outline, utilization, pin
sides, macro orientation, keep-outs and routing layers.

Follow-up
=========

The decoder paths went back to the RTL (registered correction slots and
decoded flags, duplicated solver controls), the storage arrays left the
chains (run 1), and the outline is to be derived again from the reduced
synthesis.
