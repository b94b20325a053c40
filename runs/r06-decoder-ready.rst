.. -----------------------------------------------------------------------------
.. r06-decoder-ready.rst  Decoder in_ready registered
.. -----------------------------------------------------------------------------

=====================================
Run 6: Decoder in_ready Registered
=====================================

The decoder's in_ready became a register (commit 3a072a5), and the whole
flow ran again from synthesis with the settings of runs 4 and 5: 145,581
cells, 20,582 flops, 37.7% SLVT at synthesis and 33.0% after 6,038 swaps in
placement. It took 30 min 23 s on six threads. The table gives the worst
slack per clock in func mode with estimated wires, before timing repair.

==========  ====================  ===========
Clock       Setup WNS / TNS (SS)  Hold (FF)
==========  ====================  ===========
clk_core    -67.7 / -0.48 ns      -11.7 ps
clk_rx      +46.8 ps              -9.3 ps
clk_fab     +587.4 ps             +13.5 ps
==========  ====================  ===========

The failing clk_core endpoints fell from 360 to 12::

    from                 to                        paths   worst_ps
    u_rs_dec/u_result    u_fec_in/u_desc_queue        10      -67.7
    u_formatter          scan_out[14]                  1      -31.1
    u_formatter          scan_out[13]                  1      -15.1

The limiter is now the decoder's result-set pointer (u_rs_dec/u_result/
read_set, 16 levels) through the result status into the FEC readout's
descriptor pop and the descriptor queue's fill level. clk_core is 17.7 ps
short of the -50 ps placement target. Registering the decoded-result status
next to the set pointer, or the readout's payload decision beside the
read descriptor, is the next step; neither is made or tested yet.

The floorplan and scan check passed on the stitched database: 52.8% of the L
core, 16 chains of at most 792 flops holding all 11,602 scan flops, SLVT
33.0%, every pin on its edge and at or below M7.
