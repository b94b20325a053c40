.. -----------------------------------------------------------------------------
.. integration.rst  Fiesole-BMRX integration notes for the OLT SoC
.. -----------------------------------------------------------------------------

==========================
Fiesole-BMRX Integration
==========================

Fiesole-BMRX (``bmrx``) is a hard block of the OLT SoC, placed four times to
serve 16 XGS-PON ports. Each instance is a flat, L-shaped ASAP7 block whose
notch holds the digital macro of one quad PHY. The PHY delivers the line
samples and the receive clock on the notch's inner edges, the SoC's bandwidth
allocation and upstream MAC connect on the top edge, and the register bus and
the tester on the left edge.

Figures name the run that made them. They are those of run 23, whose final
database is release 1.1: sign-off under the release bars gave it SIGNOFF
PASS (runs/r23-release.rst, section 5), and the open items are listed in
section 9. The hand-off views of section 7 are release 1.1.1's: the same
database, with timing models that carry the on-chip derates
(runs/r23-views.rst). The present RTL, with the receive path changes of
the interface specification and the FEC intake's storage of section 5.2 of
the block specification, is laid out and signed off as run 33
(runs/r33-layout.rst), and its views are built (``make handoff RUN=33``),
but no release is cut from it, so the figures and views here stay release
1.1.1's. The functional behaviour
at the ports is specified in the interface specification (doc/interface.rst),
and the design in the block specification (doc/specification.rst).


1. Outline
==========

The die is rectilinear. Its bounding box is 285.768 x 238.140 um, and the
notch of 142.884 x 119.070 um takes the lower-right corner (x >= 142.884 um
and y <= 119.070 um in the block's own coordinates). The block covers
51,039.6 um2. The table gives the outline as the database of run 23 holds it.

=========================  ============================================================
Item                       Value
=========================  ============================================================
Bounding box               285.768 x 238.140 um, origin at the lower-left corner
Notch                      142.884 x 119.070 um, x >= 142.884 um and y <= 119.070 um
Block area                 51,039.6 um2
Core                       2.160 um inside every edge, notch edges included
Placement and routing      nothing of the block in the notch on any layer (section 1.1)
Signal layers              M1 to M7
Grid and supply pins       M8 straps, supply pins on M9
=========================  ============================================================

1.1 Abstract
------------

A LEF macro can only state a rectangular SIZE, and the kit's technology file
has no overlap layer to describe an L. The abstract (bmrx.lef) therefore has
SIZE 285.768 BY 238.140, and its obstructions on M1 to M8 cover the two arms
of the L only. The notch holds no pin and no obstruction on any layer. The
SoC's placer must be told that the quad PHY macro may overlap the block's
bounding box in the notch, for example by a placement check that uses the
obstructions rather than SIZE. The hand-off check reads the abstract back,
confirms that nothing of it lies in the notch and that every signal pin sits
on the outline, and confirms in the GDS that no drawn shape lies in the
notch.

The block's GDS also carries its ten placement blockages on layer 31/0,
which the kit does not draw. One of them covers the notch and the 2.16 um
margin of the arms beside it. The layer is a marker only and should be
dropped when the SoC's GDS is merged.

1.2 Abutment to the Quad PHY
----------------------------

The quad PHY's digital macro fills the notch and abuts the block along both
inner edges. Lanes 0 and 1 enter on the vertical edge at x = 142.884 um on M4,
lanes 2 and 3 on the horizontal edge at y = 119.070 um on M5. clk_rx and
rst_rx_n enter at the inner corner, 1.5 um from it. The pin positions in
section 2 are those of the database, so the PHY's outputs should face them
directly. Each lane's 32 samples span 54 to 65 um of edge, and the lane
logic that takes them lies along the same edge inside the block.

Both edges carry the block's own 2.16 um core margin, so the PHY macro may
abut the notch edges with no halo on this side.

1.3 Orientation
---------------

The views describe the block in R0. The IR drop figure of section 6.2
assumes the supply bumps at the positions given there, relative to the
block's origin, so an instance placed in another orientation needs its bumps
moved with it.


2. Pins
=======

All signal pins lie on the outline. Horizontal edges carry them on M5 and
vertical edges on M4. The table below is written by ``make handoff`` into
bmrx_pins.rst, from the pins of the final database and the port delays of the
three written SDC files (run 23). Position is the pin's coordinate along its
edge, y on vertical edges and x on horizontal ones. Each mode column gives the
clock of the port's budget and the largest delay outside the block in ps,
counted from the mean clock arrival at the block's port registers, and "none"
marks a port without a budget in that mode.

===================  ======  =================  =====  ==============  =============  =============  =============
Ports                Dir     Side               Layer  Position (um)   func (ps)      capture (ps)   shift (ps)
===================  ======  =================  =====  ==============  =============  =============  =============
scan_en              input   left               M4     4.0             scan_clk 8000  scan_clk 8000  scan_clk 8000
scan_in[4:0]         input   left               M4     7.1 to 19.4     clk_rx 803.75  clk_rx 803.75  scan_clk 5000
scan_in[14:5]        input   left               M4     22.5 to 50.3    clk_core 500   clk_core 500   scan_clk 5000
scan_in[15]          input   left               M4     53.4            clk_fab 1250   scan_clk 5000  scan_clk 5000
scan_out[4:0]        output  left               M4     56.5 to 68.8    clk_rx 803.75  clk_rx 803.75  scan_clk 5000
scan_out[14:5]       output  left               M4     71.9 to 99.7    clk_core 500   clk_core 500   scan_clk 5000
scan_out[15]         output  left               M4     102.7           clk_fab 1250   scan_clk 5000  scan_clk 5000
test_mode            input   left               M4     105.8           scan_clk 8000  scan_clk 8000  scan_clk 8000
test_pulse_core      input   left               M4     108.9           none           none           none
test_pulse_double    input   left               M4     112.0           none           none           none
test_pulse_rx        input   left               M4     115.1           none           none           none
scan_clk             input   left               M4     117.1           none           none           none
rst_fab_n            input   left               M4     120.1           none           none           none
clk_fab              input   left               M4     121.1           none           none           none
ahb_haddr[11:0]      input   left               M4     123.1 to 137.4  clk_fab 1250   scan_clk 1250  scan_clk 1250
ahb_hrdata[31:0]     output  left               M4     138.7 to 179.2  clk_fab 1375   scan_clk 1375  scan_clk 1375
ahb_hready           input   left               M4     180.6           clk_fab 1250   scan_clk 1250  scan_clk 1250
ahb_hreadyout        output  left               M4     181.9           clk_fab 1375   scan_clk 1375  scan_clk 1375
ahb_hresp            output  left               M4     183.2           clk_fab 1375   scan_clk 1375  scan_clk 1375
ahb_hsel             input   left               M4     184.5           clk_fab 1250   scan_clk 1250  scan_clk 1250
ahb_hsize[2:0]       input   left               M4     185.8 to 188.4  clk_fab 1250   scan_clk 1250  scan_clk 1250
ahb_htrans[1:0]      input   left               M4     189.7 to 191.0  clk_fab 1250   scan_clk 1250  scan_clk 1250
ahb_hwdata[31:0]     input   left               M4     192.3 to 232.8  clk_fab 1250   scan_clk 1250  scan_clk 1250
ahb_hwrite           input   left               M4     234.2           clk_fab 1250   scan_clk 1250  scan_clk 1250
bwmap_alloc[63:0]    input   top                M5     4.0 to 69.2     clk_core 450   clk_core 450   scan_clk 450
bwmap_frame_start    input   top                M5     70.2            clk_core 450   clk_core 450   scan_clk 450
bwmap_onu[7:0]       input   top                M5     71.2 to 78.5    clk_core 450   clk_core 450   scan_clk 450
clk_core             input   top                M5     78.9            none           none           none
rst_core_n           input   top                M5     79.3            none           none           none
bwmap_port[1:0]      input   top                M5     79.5 to 80.6    clk_core 450   clk_core 450   scan_clk 450
bwmap_ready[3:0]     output  top                M5     81.6 to 84.7    clk_core 450   clk_core 450   scan_clk 450
bwmap_valid          input   top                M5     85.7            clk_core 450   clk_core 450   scan_clk 450
mac_data[63:0]       output  top                M5     200.0 to 257.9  clk_core 500   clk_core 500   scan_clk 500
mac_ready            input   top                M5     258.8           clk_core 500   clk_core 500   scan_clk 500
mac_sideband[23:0]   output  top                M5     259.7 to 280.9  clk_core 500   clk_core 500   scan_clk 500
mac_valid            output  top                M5     281.8           clk_core 500   clk_core 500   scan_clk 500
lane0_samples[31:0]  input   notch, vertical    M4     4.0 to 57.5     clk_rx 560     clk_rx 560     scan_clk 560
lane1_samples[31:0]  input   notch, vertical    M4     61.5 to 115.1   clk_rx 560     clk_rx 560     scan_clk 560
rst_rx_n             input   notch, vertical    M4     117.6           none           none           none
clk_rx               input   notch, horizontal  M5     144.4           none           none           none
lane2_samples[31:0]  input   notch, horizontal  M5     146.9 to 212.3  clk_rx 560     clk_rx 560     scan_clk 560
lane3_samples[31:0]  input   notch, horizontal  M5     216.3 to 281.8  clk_rx 560     clk_rx 560     scan_clk 560
===================  ======  =================  =====  ==============  =============  =============  =============

The supply pins are VDD (51 straps) and VSS (52 straps), all on M9 (section
6).

2.1 Port Budgets
----------------

The budgets are those of the interface specification, section 2, and stand in
the SDC as numbers against a reference register nearest the mean clock
arrival of its clock. The minimum input and output delays are 0 ps. Each
input is assumed to be driven by a BUFx4_ASAP7_75t_R and each output to drive
5 fF. The mean clock arrivals over each clock's register clock pins in func
mode are given below, as sign-off's report gives them for run 23 with
extracted parasitics (clock_arrival_CLOCK_func_CORNER_ns); each equals, to
0.1 ps, the arrival at the reference register that sign-off chose for the
budgets. The pin counts are those of sign-off's func timing.

==========  ========  ========  ========  ===============
Clock       SS (ps)   TT (ps)   FF (ps)   Clock pins
==========  ========  ========  ========  ===============
clk_core    255.6     202.9     176.8     15,719
clk_rx      201.3     160.4     140.7     4,591
clk_fab     141.4     114.1     99.9      264
==========  ========  ========  ========  ===============

The SoC must clock its own registers on these interfaces so that their
launch and capture edges arrive with the block's mean arrival, or time the
interfaces flat or against the timing models, whose arcs already include
the block's clock insertion (section 7).

2.2 Reset, Test and Scan Ports
------------------------------

The resets rst_core_n, rst_rx_n and rst_fab_n are asserted asynchronously and
released through synchronizers, so they carry no budget. Their paths inside
the block are bounded to 1,000 ps without clock latency. test_pulse_core,
test_pulse_rx and test_pulse_double are static through a pattern and are
bounded the same way. The tester must move test_mode and scan_en only while
scan_clk is low (section 3), because the clock controllers split scan_clk
from their capture pulses by scan_en without glitch protection. The
constraints give them an input delay of 5,000 to 8,000 ps after scan_clk's
rising edge, but every mode holds both inputs by case analysis, so no timing
check sees them. The scan ports are timed against their chain's domain
clock in func and capture mode, with half its period outside, and against
scan_clk in shift mode.


3. Clocks
=========

The block has four clock inputs, all mutually asynchronous. Each keeps its
port's name in every SDC. The table gives the source that the SoC connects
and the pin.

==========  ==========  ===================================  ===========================
Clock       Frequency   Source                               Pin
==========  ==========  ===================================  ===========================
clk_core    1.000 GHz   chip PLL                             top, x = 78.9 um, M5
clk_rx      622.08 MHz  quad PHY deserializer, locked to     notch corner, x = 144.4 um,
                        the PON reference                    M5
clk_fab     400 MHz     fabric clock of the AHB-Lite bus     left, y = 121.1 um, M4
scan_clk    100 MHz     tester                               left, y = 117.1 um, M4
==========  ==========  ===================================  ===========================

clk_core passes clock controller A (u_occ_core) and clk_rx controller B
(u_occ_rx) beside their pins. clk_fab passes a glitch-free mux (u_fab_mux)
that selects scan_clk in test mode. clk_core and clk_rx must keep running in
every mode, because each controller counts its own clock's edges in test mode
too.

The insertion delay and skew of the two controlled trees were measured on the
routed and extracted database of run 23 by the project's clock check. The
table gives them, from the clock port through the controller to every
register and SRAM clock pin.

==========  =======  ======  ===============  ==========
Clock       Mode     Corner  Insertion (ps)   Skew (ps)
==========  =======  ======  ===============  ==========
clk_core    func     SS      301.6            61.7
clk_core    capture  SS      338.5            61.7
clk_core    func     FF      210.6            46.7
clk_core    capture  FF      232.7            46.7
clk_rx      func     SS      246.6            50.9
clk_rx      capture  SS      282.1            50.9
clk_rx      func     FF      182.4            48.9
clk_rx      capture  FF      203.6            48.9
==========  =======  ======  ===============  ==========

The specification allows 350 ps of insertion and 80 ps of skew; every figure
is within it, clk_core in capture mode at SS by 11.5 ps, under the 15 ps
of margin that the project aims at (section 9). The figures include
the SRAM clock pins, whose arrival rests on the typical-only SRAM views, so
they are estimates.


4. Test
=======

4.1 Modes
---------

Two static inputs set the mode, as the table shows. The SDC of each mode
holds the same case analysis.

=======  =========  =======  ==================================================================
Mode     test_mode  scan_en  Clock at the registers
=======  =========  =======  ==================================================================
func     0          0        clk_core, clk_rx and clk_fab
shift    1          1        scan_clk in every domain
capture  1          0        one or two clk_core pulses from controller A, or one or two clk_rx
                             pulses from controller B, and scan_clk in the clk_fab domain
=======  =========  =======  ==================================================================

In test mode every synchronized reset is held inactive, so scan controls
every flop on the chains whatever the reset inputs do.

4.2 Test Protocol
-----------------

The tester programs the controllers on three static inputs. test_pulse_core
selects controller A and test_pulse_rx controller B, and test_pulse_double
asks for two pulses instead of one. At most one of test_pulse_core and
test_pulse_rx is set for a pattern. With neither set, the pattern captures
the clk_fab domain on one scan_clk pulse. The tester sets the inputs in the
order below. scan_en and scan_in change only while scan_clk is low.

=====  =====================================================================================
Step   Action
=====  =====================================================================================
1      With clk_core and clk_rx running, scan_clk low and the test_pulse inputs at 0, set
       scan_en = 1 and then test_mode = 1.
2      Give one scan_clk pulse. The three glitch-free muxes pass scan_clk from its second
       rising edge after test_mode rises, so this pulse does not reach the registers.
3      Set test_pulse_core or test_pulse_rx, and test_pulse_double, for the pattern. They
       stay static through steps 4 to 7.
4      Shift the pattern in with scan_en = 1, at most 100 MHz, 792 scan_clk cycles for the
       longest chain.
5      With scan_clk low, set scan_en = 0. For a clk_core or clk_rx pattern, keep scan_clk
       low. The controller's scan_en synchronizer takes two to three cycles of its clock,
       then the controller passes exactly the programmed one or two consecutive
       full-rate pulses. For a clk_fab pattern, give one scan_clk pulse.
6      Keep scan_en = 0 for at least 12 cycles of the programmed clock (12 ns for clk_core,
       19.3 ns for clk_rx), the capture window that the controller simulation used.
7      With scan_clk low, set scan_en = 1, and give the first shift pulse at least 2 ns
       later. Unload the result while the next pattern is shifted in, from step 3.
8      To leave test, set the test_pulse inputs to 0, then scan_en = 0 and test_mode = 0,
       and assert and release every reset, because the registers hold the last pattern.
       The muxes pass each functional clock from its second rising edge. This step was
       not simulated.
=====  =====================================================================================

The controllers were simulated on the final netlist of run 23 (``make occ``)
over 64 trigger phases of scan_en against each fast clock. The table gives
the result. In every trial the programmed controller gave exactly the
programmed pulses, each a full half period high, the other controller gave
none, no fast pulse appeared in shift, and both outputs passed every shift
pulse after the return to shift. The clk_fab patterns check that neither
controller passes the capture pulse of scan_clk.

==================  =================  ======  ======  ===================  ===================
Controller          Program            Trials  Passed  Pulses per trial     First pulse after
                                                                            scan_en falls
==================  =================  ======  ======  ===================  ===================
A (clk_core)        one pulse          64      64      1                    2.0 to 3.0 cycles
A (clk_core)        two pulses         64      64      2                    2.0 to 3.0 cycles
B (clk_rx)          one pulse          64      64      1                    2.0 to 3.0 cycles
B (clk_rx)          two pulses         64      64      2                    2.0 to 3.0 cycles
neither (clk_fab)   one scan_clk       64      64      0 from A and B
==================  =================  ======  ======  ===================  ===================

4.3 Scan Chains
---------------

The block has 16 scan chains, each of one clock domain, stitched by location
within its domain. Chain n runs from scan_in[n] to scan_out[n]. The table
gives the chains of run 23's final database. Every chain was flushed with an
856-bit pattern in a netlist simulation of the same database.

=========  ========  ===========  ==============================
Chains     Domain    Flops each   Ports
=========  ========  ===========  ==============================
0 to 3     clk_rx    686          scan_in[3:0], scan_out[3:0]
4          clk_rx    683          scan_in[4], scan_out[4]
5 to 13    clk_core  792          scan_in[13:5], scan_out[13:5]
14         clk_core  785          scan_in[14], scan_out[14]
15         clk_fab   256          scan_in[15], scan_out[15]
=========  ========  ===========  ==============================

Shift runs on scan_clk at up to 100 MHz in every domain, so one load of the
longest chain takes 7.92 us. SDFHx1, the kit's scan flop, has only an
inverted output, so the data on a chain is inverted at every flop it passes.
The chains together hold 11,596 flops.

4.4 Storage Kept off the Chains
-------------------------------

The storage arrays are kept off the chains, as the table shows, and so are
the nine SRAM macros. The rows are clock-gated register files.

=====================================  ===========
Storage                                Flops
=====================================  ===========
u_fec_in/u_store_overflow              4,096
u_fec_in descriptor queues (four)      1,500
u_rs_dec syndrome queue (four slices)  2,048
u_rx_fifo0 to u_rx_fifo3 entries       1,152
total                                  8,796
=====================================  ===========

The 36 flops of the clock controllers, the fabric clock mux and the reset
synchronizers are also off the chains. Scan neither controls nor observes the
storage arrays, so no scan pattern observes the logic that writes them or
controls the read multiplexers behind them. Faults there, and in the SRAM
contents, are covered only by functional patterns, since the block has no
built-in memory test. The SoC's test plan must count these flops and the
logic around them as untested by scan.


5. Resets
=========

Each domain has an active-low reset input, asserted asynchronously and
released through a two-stage synchronizer in that domain's clock, so every
clock must run for the release. Each reset may be asserted alone at any
time. The table gives what the SoC sees after each release, from the
interface specification, section 10.

==========  ==========  ==================================================================================
Reset       Clock       Effect and release
==========  ==========  ==================================================================================
rst_fab_n   clk_fab     Resets the register block on both sides, CTRL included. The block leaves reset on
                        the second or third rising clk_fab edge after the release, and an access may start
                        from then. Software must enable the lanes again.
rst_core_n  clk_core    Resets the core domain and all clk_rx logic. After the release every context word
                        is cleared, which takes 256 clk_core cycles. Core-side registers answer ERROR until
                        STATUS bit 0 reads 1, and bwmap_ready stays 0 until the sweep has ended and the
                        receive side is ready. Software must write the contexts again.
rst_rx_n    clk_rx      Resets all clk_rx logic and the core sides of the receive and grant FIFOs. The
                        frame-start receiver reports ready 4 receive cycles after its own reset ends, and
                        the lanes take grants again from the next accepted frame start.
==========  ==========  ==================================================================================

At power-up all three resets should be held asserted with every clock
running until at least the fourth rising edge of each clock, from which the
ports follow their reset rules. The releases may come in any order. The
crossings between two domains stay in reset until both domains' resets have
ended, so the block is in service once all three are released, the context
sweep has ended and software has set CTRL, FRAME_LEN, the profiles and the
contexts. No port accepts a transfer while the logic behind it is in reset.


6. Power
========

6.1 Supply Pins and Grid
------------------------

The block has one supply, VDD and VSS at the kit's 0.7 V nominal. The supply
pins are the block's M9 straps, 1.6 um wide at a pitch of 5.4 um, 51 for VDD
and 52 for VSS, running vertically over both arms. Below them the grid has
M8 straps, M7 and M6 straps, M5 straps with denser M5 and M7 straps over
each SRAM, and M1 and M2 rails along the rows. The SoC connects its bumps to
the M9 straps from the pad layer above. Nothing of the grid lies in the
notch, so the quad PHY macro needs its own supply connection there.

6.2 IR Drop
-----------

The specification limits the static IR drop to 3% per rail. The block is one
level, and its sign-off takes the whole limit for its own grid, measured from
the bumps to the cells. The SoC's own drop, from its supply down to the bumps
over the block, adds to it. The sign-off analysis feeds each rail at the
SoC's bumps over the block on a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um
and VSS half a pitch to the right, each bump pad 16 um square, and takes each
SRAM at 4 mW. The table gives the result of sign-off's ir check on run 23's
final database (2 of 2 items passed).

======  ==================  ======================  ====================================
Rail    Drop in the block   Limit                   Share left for the SoC's grid
======  ==================  ======================  ====================================
VDD     1.03% (7.23 mV)     3%                      1.97%
VSS     1.68% (11.8 mV)     3%                      1.32%
======  ==================  ======================  ====================================

The percentages are those of sign-off, taken against its 0.70 V analysis
supply. The last column holds only if the SoC keeps the same 3% from its
supply to the cells. The figures are estimates, since the SRAM power is
assumed rather than taken from the macro views. The bumps must stand at the
positions given (section 1.3). Run 13, on the older grid, read 2.81% on VDD
and 3.79% on VSS.

6.3 Power in Func Mode
----------------------

The power was computed by sign-off's power check on run 23's final
database (6 of 6 items passed; power_mw 111.57, as runs/signoff.csv
records for run 22), in
func mode at TT, with the switching activity of the top-level testbench's
workload run, the run that measures the decoder's sustained rate. The
groups below are the check's own figures in its report (macro_power_mw,
combinational_power_mw, sequential_power_mw, clock_power_mw), which add up
to its total.

=======================  ==========
Group                    Power (mW)
=======================  ==========
SRAM macros (nine)       70.75
combinational            19.13
sequential               11.94
clock network            9.74
total                    111.57
=======================  ==========

The SRAM figure holds the 4 mW per macro that the specification's limits
state for each SRAM (36 mW for nine), which the check adds to their
typical-only Liberty views (the other 34.75 mW); the total is therefore an
estimate. Leakage is 2.08 mW (leakage_power_mw) of
the total at TT. Four instances take about 446 mW. The check's activity
comes from a simulation without cell delays, so glitch power is left out.
Run 13 read 112.8 mW and run 20 111.14 mW.


7. Hand-off Views
=================

``make handoff`` writes the views into build/handoff from the final results
of the flow. The results folder is the make variable RESULTS (default
build/flow/results) and the run's name for the headers is RUN (default
"unnamed"). Each view's header names the run, the commit and whether the
working tree was clean, where the format has comments. The GDS has none, so
build/handoff/SHA256SUMS lists every view with its checksum. The table gives
the views of release 1.1.1, built from run 23's final results by ``make
handoff RUN=23`` from commit b15a66b.

=====================  =========================================================  ===============
File                   Content                                                    Size (run 23)
=====================  =========================================================  ===============
bmrx.gds               the flow's merged GDS, a copy of 6_final.gds               223.1 MB
bmrx.lef               abstract, pins, obstructions on M1 to M8, supply pins      74 kB
bmrx_ss.lib            timing model, func mode, SS (0.63 V, 100 C), late          315 kB
bmrx_ss_early.lib      timing model, func mode, SS, early                         315 kB
bmrx_tt.lib            timing model, func mode, TT, late                          314 kB
bmrx_tt_early.lib      timing model, func mode, TT, early                         314 kB
bmrx_ff.lib            timing model, func mode, FF, late                          314 kB
bmrx_ff_early.lib      timing model, func mode, FF, early                         314 kB
bmrx.v                 final netlist with fill, decap and tap cells               44.3 MB
bmrx_logic.v           final netlist without physical-only cells                  35.4 MB
bmrx_ss.spef           parasitics for SS                                          239.2 MB
bmrx_tt.spef           parasitics for TT, the same extraction                     239.2 MB
bmrx_ff.spef           parasitics for FF, the same extraction                     239.2 MB
bmrx_func.sdc          func mode constraints, standing alone                      199 kB
bmrx_capture.sdc       capture mode constraints, standing alone                   201 kB
bmrx_shift.sdc         shift mode constraints, standing alone                     1.7 MB
bmrx_pins.csv          every pin shape with its layer, side and position          27 kB
bmrx_pins.rst          the pin table of section 2                                 5 kB
SHA256SUMS             checksums of the files above
logs/                  the log of every session
=====================  =========================================================  ===============

The target runs one OpenROAD session for the abstract, netlists and
parasitics, one for each mode's SDC and one for each corner's two timing
models, each writing its views from 6_final.odb. Each SDC is then read alone in a
fresh session, and its worst and total slack for setup and hold and its
clocks must equal those of the mode file that it came from. The abstract is
read back and checked against the database's notch, each of the six timing
models is read back and must hold every signal port with arcs against
clk_core, clk_rx and clk_fab, and the GDS is searched for drawn shapes in the notch. The target stops at the first session that
exits with an error or logs one, and at any view that is missing or empty.

The timing models are written in func mode, one corner per session, from the
routed design with its extracted parasitics and from the written func SDC
without its set_driving_cell lines, because the timing model would otherwise
count the input driver into every arc. They rest on the typical-only SRAM
views and are estimates.

Each corner has two models: bmrx_CORNER.lib for late (setup) analysis and
bmrx_CORNER_early.lib for early (hold) analysis, since a Liberty arc holds
one delay for both. In OpenSTA::

    read_liberty -max bmrx_ss.lib
    read_liberty -min bmrx_ss_early.lib

Both carry the func SDC's on-chip derates (5% on cells and wires, 10% on
the SRAM macros): write_timing_model leaves set_timing_derate out, so the
session writes the delays as SDF, derates them (scripts/derate_sdf.py) and
reads them back before it writes the models. The late model's arcs hold
the derated maximum delays, the early model's clock-to-output arcs the
derated minimum, and its input checks are those of the late model
(scripts/early_model.py). The SoC must therefore exempt the models' cell
from its own derates, or they count twice::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells bmrx_ss/bmrx]
    set_timing_derate -cell_delay -late  1.0 [get_lib_cells bmrx_ss/bmrx]
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells bmrx_ss_early/bmrx]
    set_timing_derate -cell_delay -late  1.0 [get_lib_cells bmrx_ss_early/bmrx]

The output tables give the delay against the load on the output pin; the
wire from the driver to the port is annotated at the SDC's 5 fF, so the
arcs are exact at 5 fF and, behind the scan outputs' long wires, grow too
little with a heavier load. The models are to be timed with propagated
clocks: with ideal clocks OpenSTA adds the models' clock tree path arcs to
arcs that already hold the insertion (release 1.1's models read hold at the
inputs 159 to 297 ps better than flat at SS so).

``make timing-model-check`` compares each corner's models with flat timing
of the final database under the same func SDC, port by port
(scripts/compare_model.sh: the models in a wrapper with propagated clocks,
each port budget turned into a plain delay plus its reference register's
arrival, the func SDC's global derates at the top with the models' cell
exempt). The table gives the largest difference (model minus flat slack,
ps; positive where the model reads the port better) on the views of
release 1.1.1:

======  ==================  ==================
Corner  Inputs:             Outputs:
        setup / hold        setup / hold
======  ==================  ==================
SS      1.35 / 4.11         0.65 / 8.97
TT      0.97 / 3.10         0.25 / 7.72
FF      0.82 / 2.43         0.08 / 6.15
======  ==================  ==================

Every port reads within 5 ps of flat timing except hold at the scan
outputs: 15 of 16 at SS, 11 at TT and 6 at FF read 5.1 to 9.0 ps better in
the early model, since their buffers sit up to 138.6 ps of wire (SS) from
the ports and the model adds the driver's lumped delay change for the load
at the port. The largest over the other outputs is 4.3 ps (ahb_hrdata[2],
SS). The check fails on these views and stays an open item (section 9); the
SoC should keep 9 ps of hold margin at the scan outputs against the models,
or time them flat. Release 1.1's models, which carried no derate, read up
to 30.5 ps of setup and 27.0 ps of hold better at the inputs
(runs/r23-views.rst).

The shift SDC is written from an OpenROAD session, whose timer passes no
edge through a clock gate while scan_en holds its test enable at 1. That
session sees scan_clk at 7,882 registers only and takes the reference
register for the port budgets from them. Sign-off times every register and
chooses a register whose clock arrives about 27 ps later at SS. Against
sign-off, the scan port budgets of bmrx_shift.sdc are therefore 27 ps
pessimistic for hold and optimistic for setup (runs/r15-handoff.rst). The
func and capture files hold the same reference registers as sign-off at SS.

The kit has one extraction rules file at one process point, so the SS, TT
and FF parasitics hold the same extraction. The corners differ only in their
cell libraries. The extraction is the same as the flow's own 6_final.spef.

The netlist bmrx.v holds every instance, fill, decap and tap cells included,
for physical verification. bmrx_logic.v leaves out the 213,523 physical-only
instances of run 23 and is the one to simulate and to time.


8. Estimates
============

The following figures of this document are estimates:

* the timing models and every timing figure that includes an SRAM arc or
  SRAM clock pin, since the SRAMs have typical views only; the early models
  also read hold at the scan outputs up to 9.0 ps better than flat timing
  (section 7),
* the clock insertion and skew figures of section 3, for the same reason,
* the IR drop of section 6.2, since each SRAM is taken at 4 mW,
* the power of section 6.3, whose SRAM share comes from the typical views
  and the 4 mW stated for each SRAM.


9. Open Items
=============

The block is signed off: sign-off under the release bars gave SIGNOFF PASS
on run 23's final database, 29 checks passed, none failed
(runs/r23-release.rst, section 5). What stays open is short of the
project's own aims, not of a limit:

* clk_core's insertion in capture mode at SS is 338.5 ps, 11.5 ps inside
  the 350 ps limit, under the 15 ps of margin aimed at (section 3).
* Register clock pins stay at or below 49.0 ps at TT, but inputs of clock
  tree buffers read more: scripts/clock_segments.tcl on run 23's final
  database (func, TT, extracted) lists 64 clock network input pins over
  60 ps, none a register pin; 42 are clk_rx leaf buffer inputs, up to
  118.3 ps, behind the level-3 buffers clkbuf_3_7__f_rx_clock_regs and
  clkbuf_3_2__f_rx_clock_regs (BUFx16f, fanout 19 and 18, 200 and 231 um of
  mostly M4 and M5 each), and 19 are clk_core tree buffer inputs, up to
  77.3 ps. Sign-off's electrical check, which holds them to Liberty's and
  the SDC's transition limits, passes.
* The shift SDC's scan port budgets count from a reference register about
  27 ps earlier than sign-off's (section 7).
* The scan output buffers sit at the chains' ends, up to 138.6 ps of wire
  from their ports at SS with the 5 fF load (scan_out[3]), where no
  functional output has more than 7.6 ps; scan_out[3] reaches its port
  with a 447 ps transition at SS in func mode (run 23, flat timing).
  Sign-off's electrical check passes.
* The early timing models read hold at the scan outputs up to 9.0 ps
  better than flat timing (15 of 16 over 5 ps at SS), behind wires of up to
  138.6 ps from the scan output buffers to the ports; every other port
  reads within 4.3 ps (section 7). ``make timing-model-check`` fails on
  them.
* No sign-off run reads the hand-off views.
