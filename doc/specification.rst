.. -----------------------------------------------------------------------------
.. specification.rst  Fiesole-BMRX block specification
.. -----------------------------------------------------------------------------

==========================
Fiesole-BMRX Specification
==========================


1. Design
=========

Fiesole-BMRX is the upstream burst-mode receiver of an XGS-PON optical line
terminal. One block serves four PON ports, and the OLT SoC uses four blocks for
its 16 ports. For each port a lane takes 2x-oversampled samples from the quad
PHY, locks to the preamble of a burst, finds its delimiter, aligns and
descrambles the payload, and passes it into the core clock domain. Bursts that
carry FEC are corrected by one RS(248,216) decoder common to the four ports.
Every burst then leaves for the upstream MAC as a header, its payload words
and a trailer.

The block knows in advance when each burst will arrive. A grant aligner takes
the allocations of the bandwidth map, adds the equalization delay of the ONU,
copies in the burst profile (delimiter, error threshold, preamble length and
FEC setting) and queues the result for the lane of that port. The lane arms at
the granted time and searches for the burst from there.

Each output word describes itself. A 24-bit sideband beside the 64-bit word
gives the word type, port, ONU and decoding status, so that any word can be
attributed without the words around it. The approach follows the payload
format described in "Implementation of the data acquisition system for the
Overlap Modular Track Finder in the CMS experiment", section 2.3.

The block is implemented on ASAP7 as one flat level with the top module
``bmrx``. A flat implementation is used because the outline is small and a
single clk_core tree has to reach both arms of the L-shaped outline within
350 ps. A partition boundary would cut the four receive FIFO crossings at the
corner of the L and add port budgets there without shortening the runs. The
ports, formats and registers are given in the interface specification
(doc/interface.rst).


2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The four clocks are asynchronous to each other. Each enters on a port of its
own name, and the constraints define every clock on that port, so no
generated clock exists at a controller output.

==========  ==========  =========  ============  ===========  ================================================
Clock       Frequency   Period     Setup uncert  Hold uncert  Source and path
==========  ==========  =========  ============  ===========  ================================================
clk_core    1000 MHz    1.000 ns   30 ps         10 ps        chip PLL, through clock controller A (u_occ_core)
clk_rx      622.08 MHz  1.6075 ns  50 ps         10 ps        PHY deserializer locked to the PON reference, through clock controller B (u_occ_rx)
clk_fab     400 MHz     2.500 ns   75 ps         10 ps        fabric clock, through the glitch-free test mux u_fab_mux
scan_clk    100 MHz     10.00 ns   none          10 ps        tester
==========  ==========  =========  ============  ===========  ================================================

One receive cycle carries 16 line bits, which is 9.953 Gb/s per port and
39.8 Gb/s for the four ports.

2.2 Resets
----------

Each domain has an active-low reset input: rst_core_n, rst_rx_n and
rst_fab_n. A reset is asserted asynchronously and released through a
two-stage synchronizer (bmrx_reset_sync) in the clock of the logic it resets.
All other flops have a synchronous reset or none, because the ASAP7 scan flop
has no asynchronous reset. The only exceptions are the flops inside the clock
controllers and clock muxes. In test mode every synchronized reset is held
inactive, so that scan controls every flop.

Logic on either side of a crossing is reset by the combination of both
domains' resets, synchronized into its own clock. This keeps the two sides of
every crossing in reset together, so a reset of one domain alone never leaves
a peer reading stale pointers or a stale toggle. The table lists the reset
that each part of the block receives. What the ports show during each reset is
given in the interface specification.

========  ======================  =========================================================
Clock     Reset inputs combined   Logic
========  ======================  =========================================================
clk_rx    rst_rx_n, rst_core_n    lanes, rx FIFO write sides, grant FIFO read sides, frame-start receiver
clk_rx    rst_rx_n, rst_fab_n     lane enable synchronizers
clk_core  rst_core_n              grant aligner datapath, fec_in, decoder, formatter, ctx_arb
clk_core  rst_core_n, rst_rx_n    rx FIFO read sides, grant FIFO write sides, frame counter and frame-start toggle, receive status of fec_in
clk_core  rst_core_n, rst_fab_n   core side of bmrx_regs (frame length, profile table, port counters, handshake)
clk_fab   rst_fab_n, rst_core_n   fab side of the register handshake
clk_fab   rst_fab_n               AHB-Lite bus state, fab-side registers, domain status synchronizers
========  ======================  =========================================================

2.3 Modes
---------

Three timing modes are signed off, and their names are used in the
constraint files and the sign-off configuration. The mode is set by case
analysis on two inputs, as the table shows.

=======  ==========================  =================================================================
Mode     Case analysis               Clock at the registers
=======  ==========================  =================================================================
func     test_mode = 0               clk_core, clk_rx and clk_fab
shift    test_mode = 1, scan_en = 1  scan_clk in every domain
capture  test_mode = 1, scan_en = 0  clk_core pulses from controller A, clk_rx pulses from controller B, scan_clk in the clk_fab domain
=======  ==========================  =================================================================

2.4 Clock Controllers
---------------------

The two clock controllers (bmrx_occ) are identical. Each contains a
synchronizer for scan_en in its fast clock, a pulse counter, an ICG on the
fast clock and two muxes. A glitch-free mux selected by test_mode alone passes
the functional clock when test_mode is 0. In test mode a plain AND-OR, selected
by scan_en, passes scan_clk during shift and the ICG output during capture.
The AND-OR is safe without glitch protection, since scan_en only moves while
scan_clk is low and the ICG is closed.

While the synchronized scan_en is 1 the counter loads 1 or 2, as set by
test_pulse_double. After scan_en falls and has passed the two-flop
synchronizer, the counter opens the ICG for exactly that many consecutive
fast-clock cycles, provided the controller's own test_pulse_core or
test_pulse_rx input is 1. No fast pulse is passed while scan_en is 1. The
enable flops of the glitch-free mux are cleared asynchronously by the select
(the functional side while test_mode is 1, the test side while it is 0), so
the mux starts correctly from any power-up state even with scan_clk stopped.
clk_fab passes through a glitch-free mux (bmrx_clock_mux) selected by
test_mode. The clock-path cells are ASAP7 cells instantiated inside the
wrappers, so that synthesis keeps them. The controllers' own flops are not on
the scan chains.


3. Units and Pipeline
=====================

3.1 Units
---------

The RTL has one module per file with the prefix ``bmrx_``. SRAMs, clock gates,
clock muxes, synchronizers and reset synchronizers are used only through
their wrappers. The cell figures in the table are planning estimates. The
grant FIFOs and the frame-start receiver are small and have no estimate of
their own.

=================  ==========  ========  ===========  =====================================================
Unit               Clock       Copies    Cells (est)  Function
=================  ==========  ========  ===========  =====================================================
bmrx_lane          clk_rx      4         4,000 each   input register, phase picker, delimiter correlator, aligner, descrambler, burst control and frame timer
bmrx_rx_fifo       rx / core   4         500 each     asynchronous FIFO of lane words
bmrx_grant_fifo    core / rx   4                      grant queue on a two-port SRAM, head grant prefetched
bmrx_frame_sync    clk_rx      1                      frame-start toggle receiver
bmrx_grant_align   clk_core    1         2,500        allocation intake, context lookup, arm time, profile copy, grant write
bmrx_fec_in        clk_core    1         7,000        word assembly, burst parsing, arbiter, codeword pool, overflow buffer, order queue, readout
bmrx_rs_dec        clk_core    1         28,000       syndromes and syndrome queue, key-equation solver, Chien search and Forney
bmrx_formatter     clk_core    1         3,000        header, payload and trailer words, sideband, context updates, output skid buffer
bmrx_ctx_arb       clk_core    1         800          context SRAM access for aligner, formatter and registers, clear sweep
bmrx_regs          fab / core  1         2,500        AHB-Lite slave, registers, profile table, handshake
bmrx_occ           core, rx    2         100 each     clock controllers A and B
=================  ==========  ========  ===========  =====================================================

The planned size is about 62,000 cells, above the requirement's estimate of
50,000. The difference lies in the decoder. A reformulated key-equation
solver needs 49 processing elements with 98 GF(2^8) multipliers, and together
with the syndromes and an 8-wide Chien and Forney stage the decoder comes to
27,000 to 30,000 cells. The decoder width is set by the parameter FEC_SYMBOLS,
which may lie between 6 and 8. It is 8, to be confirmed by the first
synthesis. A width of 6 saves only about 3,000 cells and stretches the Chien
pass to 42 cycles, so the planned size is corrected from the measured count
rather than reached by removing function. The first synthesis's count of
cells and flops by unit and by domain will be recorded in runs/.

3.2 Lane
--------

The lane runs at 1.6075 ns and takes 32 samples, 16 line bits for each of the
two sampling phases, every cycle. A phase picker counts bit transitions in
each phase stream over the last 64 bits. A preamble alternates, so the count
of a clean phase reaches 60 no later than the word that holds the 64th
preamble bit. The first phase to reach 60 is applied. The following table
gives the planned stages. Cycle 0 is the receive cycle in which the 64th
preamble bit is on the pins.

=====  ==================================================================
Cycle  Phase decision
=====  ==================================================================
0      64th preamble bit on the pins, samples taken by the input register
1      transitions among the 16 new bits of each phase counted
2      64-bit window count of each phase updated
3      window counts compared with 60, first qualifying phase chosen
4      chosen phase applied and phase_lock set
=====  ==================================================================

The requirement allows 6 cycles, so 2 cycles remain. Words that reach the
pins from cycle 3 onward pass through the chosen phase, and the delimiter must
begin in one of them. The preamble therefore needs at most 111 bits: the 64
counted, up to 15 more in the same word and 32 in the two words after it. A
160-bit preamble leaves 49 bits. The delimiter search starts only once
phase_lock is set.

The correlator compares the 64-bit delimiter with the 16 windows of a 79-bit
history of the chosen phase and takes the earliest offset whose mismatch
count is within the threshold. The counting is split over two stages. In the
next table cycle 0 is the receive cycle in which the last delimiter bit is on
the pins, and the bound is the cycle in which rxf_push writes the first
aligned word.

=====  ==================================================================
Cycle  Delimiter search and first payload word
=====  ==================================================================
0      last delimiter bit on the pins, samples taken by the input register
1      chosen phase selected, 16 bits shifted into the 79-bit history
2      16 windows compared with the delimiter, mismatches counted in 16-bit groups
3      group counts summed and compared with the threshold, earliest offset registered
4      first payload word selected from the history, descrambled and registered
5      rxf_push high, the word written at the end of the cycle
=====  ==================================================================

This meets the 5-cycle requirement with no cycle to spare, so a lane stage
must not be added on this path. The history still holds the first payload
word in cycle 4, because 79 bits cover the last four words and 15 bits of the
fifth. The rx FIFO carries 16-bit words so that the lane needs no assembly
stage, and 64-bit words are assembled on the core side.

The lane writes 18-bit entries into its rx FIFO. Every grant that the lane
pops produces four START entries, then DATA entries for a received burst, then
one END entry. The entry kinds are listed below.

====  =====  ========================================================================
Kind  Name   Data [15:0]
====  =====  ========================================================================
0     DATA   16 descrambled payload bits, bit 15 first on the line
1     START  grant word 0 in four entries, bits 63:48 first
2     END    [15:9] delimiter mismatches at lock, [8] phase, [7:3] zero, [2:0] lane status
3     none   not used
====  =====  ========================================================================

3.3 Grant Path
--------------

The grant aligner takes one allocation at a time. It looks up the ONU's
equalization delay and profile index through bmrx_ctx_arb, reads the profile
entry, computes the arm time and frame tag, and writes the two-word grant into
the grant FIFO of the port. The profile entry is copied into the grant at this
point, so a burst uses one profile from acceptance to its end. The grant
fields are listed in section 5.4, and the rules for arm time and frame
numbering in the interface specification.

3.4 Decoder
-----------

bmrx_fec_in assembles each port's 16-bit entries into 64-bit words, splits
bursts into codewords, and passes one word per cycle to the decoder under
round-robin arbitration. Data words are stored in the codeword pool, and
parity words go to the decoder only. Unprotected bursts bypass the decoder but
keep their place in the same order queue.

The decoder works on 8 symbols a cycle. Syndromes accumulate in one register
set per port while the words arrive, so decoding starts as soon as a
codeword's last word is in. The completed syndromes then move to a
queue, which frees the set for the port's next codeword. A codeword with all
syndromes zero skips the solver and the Chien pass but keeps its place in
order. The stages and their cycle counts are listed below.

===================  ===========  ===========================================================
Stage                Cycles       Work
===================  ===========  ===========================================================
syndromes            1 per word   32 syndromes updated with 8 symbols, one register set per port
syndrome queue       waiting      completed syndromes of up to 8 codewords, in completion order
key-equation solver  32           inversionless Berlekamp-Massey, one iteration per cycle
Chien and Forney     31           all 248 positions at 8 a cycle, up to 16 corrections stored
readout              1 per word   data words read from the pool, corrections applied on the way out
===================  ===========  ===========================================================

The Chien pass covers parity positions as well as data positions, because
parity is not stored. A codeword is uncorrectable when the locator degree
exceeds 16 or the number of roots found differs from the degree. Such a
codeword is read out unchanged and flagged. The Chien pass of one codeword
overlaps the solver run of the next, so a codeword that needs both stages
waits at least 63 cycles after its last word before its readout begins.

Results leave the decoder in the order in which codewords completed. The
order queue in bmrx_fec_in holds every header, codeword, bypass chunk and
trailer in the order in which they completed at the arbiter, which for one
port is line order. A codeword that skips the solver, or is released by the
overload rule, therefore waits behind its port's earlier codewords.


4. Decoder Throughput and Sustained Limits
==========================================

A full codeword holds 248 symbols, which is 1,984 bits. The solver retires
one codeword every 32 cycles, which is 62 Gb/s at 1.0 GHz against 39.8 Gb/s of
line for four ports. The Chien pass (31 cycles) is shorter than the solver
run and does not set the rate at FEC_SYMBOLS = 8.

The decoder is also limited in codewords. One solver run per 32 ns gives at
most 31.25 million codewords a second that need the solver, whatever their
length. Shortened codewords can arrive faster than that. Four ports whose
codewords all carry errors share the solver equally when each port presents
at most one such codeword in four solver runs:

    4 x 32 cycles = 128 ns, and 128 ns x 9.953 Gb/s = 1,274 line bits.

The sustained limit is therefore that each port's FEC-protected bursts of one
codeword start at least 1,274 line bits apart. For longer bursts, each port
must present on average at most one codeword that needs the solver per 128 ns.
A protected burst of one codeword with 2 data words (64 guard, 160 preamble
and 64 delimiter bits, then 6 words) is 672 bits long, so four ports sending
such bursts back to back load the solver to 190%.

Beyond the limit the overload rule applies. When the free space of the
codeword pool and the overflow buffer cannot take the words that may still
arrive, the oldest codeword not yet in the solver is released. It is read out
unchanged, in order, and flagged in its payload sideband, trailer and
counters. No word is lost. Codewords with zero syndromes do not count
against the limit.


5. Memories and Sizing
======================

5.1 Macros
----------

The block contains nine SRAM macros of the ASAP7 platform. Their Liberty
views are typical only, so every timing and power figure that rests on them
is an estimate. The macro sits inside its wrapper as the instance u_macro
(u_grantN/u_ram/u_macro for the grant FIFOs).

======================  ==================  ============  ===========  ====================================================
Instance                Macro               Size (um)     Clocks       Content
======================  ==================  ============  ===========  ====================================================
u_ctx0 to u_ctx3        fakeram_256x64      16.72 x 42.0  core         one context word for each of 256 ONUs of the port
u_grant0 to u_grant3    fakeregfile_128x64  8.36 x 33.6   core / rx    64 pending grants of two words, as an asynchronous FIFO
u_cw                    fakeregfile_128x64  8.36 x 33.6   core         codeword pool of 14 blocks of 9 words
======================  ==================  ============  ===========  ====================================================

The platform's fakeregfile model has the wrong ports, so the project
provides its own simulation models of both macros, with the macros' write
and read behaviour. The models are not synthesized.

5.2 Codeword Pool and Overflow Buffer
-------------------------------------

u_cw holds data symbols only. Its 128 words form 14 blocks of 9 words, and
the last two words are unused. A full codeword's 27 data words fill exactly
three blocks. A port claims a block when its words arrive, and the block
returns to the free list once the corrected readout has passed it. A port opens a new block only when its open block
is full and a free block exists. Otherwise the word goes to the overflow
buffer of 48 words in flip-flops inside bmrx_fec_in.

The sizing case is four full codewords that complete together at cycle 0.
They occupy 12 blocks, and two ports take the two remaining blocks for their
next words. The first codeword's readout begins at cycle 63 (32 solver and
31 Chien cycles), and the others follow at 32-cycle intervals. After a
completed codeword, each port's next 27 words are all data, so the four ports
bring 0.62 data words per cycle, 39 words by cycle 63.

* At cycle 63 the pool and the buffer hold 147 words. The pool holds about
  126 of them, and the overflow buffer about 21.
* The buffer keeps taking the words of ports without an open block until the
  readout has freed a block for every port, at about cycle 104. Counting this
  case cycle by cycle, over arrival phases of the four ports in quarter-word
  steps, gives a peak of 34 words in the buffer.
* Once readout runs, it frees 9 words every 9 cycles against 5.6 arriving,
  so the total falls.

The 48-word buffer thus leaves 14 words spare in the sizing case. The sizes
hold for FEC_SYMBOLS = 8 and are derived again if the first synthesis selects
a smaller width, since the Chien pass then delays the first readout.

5.3 Syndrome Queue
------------------

The syndrome queue holds 8 codewords. In the sizing case the solver takes the
first of four full codewords at cycle 0, and three wait. Each burst may end
with a codeword of one data word, which is 5 words on the line and completes
about 32 cycles later, just as the solver finishes its first run. Eight
codewords, two from every port, are then waiting or being solved, which sets
the depth. Four ports sending short codewords faster than that exceed the
sustained limit of section 4, and the overload rule then frees entries.

5.4 Grant FIFO
--------------

A grant is 128 bits, so each 128-word two-port SRAM holds 64 grants. With the
map for a frame delivered during the frame before, a FIFO holds the unplayed
grants of the current frame and all grants of the next, which is up to 32
bursts a frame for a port without flow control. A port with more bursts has
its allocations paced by its own bwmap_ready bit, and the other ports are not
held up. Each grant is read only after its write pointer has passed the
synchronizer, so the read port never sees a word that is being written. The
layout of a grant is given below.

=====  ======  ==============================================================
Word   Bits    Field
=====  ======  ==============================================================
0      16:0    arm_time, receive cycles from the frame start
0      18:17   frame_tag
0      31:19   length_words
0      39:32   onu
0      53:40   alloc_id
0      54      fec (from the profile)
0      59:55   threshold (from the profile), delimiter mismatches accepted
0      63:60   window (from the profile), preamble length in 64-bit units
1      63:0    delimiter, bit 63 first on the line
=====  ======  ==============================================================

5.5 Receive FIFO
----------------

Each rx FIFO holds 16 entries of 18 bits in flip-flops. The lane writes at
most one entry per receive cycle, and the core side can take one entry per
core cycle, so the FIFO fills only while the core side pauses. A freed entry
becomes visible to the lane after a round trip through both pointer
synchronizers of about 4 core and 3 receive cycles (8.8 ns), in which the lane
writes up to 6 entries. The remaining 10 entries cover 16 ns in which the core
side takes nothing from the port, which is longer than the arbiter's
round-robin wait and the pool's write conflicts.

5.6 Context Memory
------------------

Each port has one 256-word context SRAM, one word per ONU, addressed by
bwmap_onu. The word holds the equalization delay, the profile index and the
ONU's error and burst counters. Its layout, the three requesters and the clear
sweep after a core reset are given in the interface specification.


6. Clock-Domain Crossings
=========================

Each crossing is built from the project's synchronizer, FIFO or handshake
wrappers, which the sign-off crossing check recognizes. The table lists the
crossings.

==========  ==========  ==============================  ======================================================
From        To          Signals                         Scheme
==========  ==========  ==============================  ======================================================
clk_rx      clk_core    lane entries                    bmrx_rx_fifo, Gray pointers through bmrx_sync
clk_core    clk_rx      grants                          bmrx_grant_fifo on its two-port SRAM, Gray pointers through bmrx_sync
clk_core    clk_rx      frame start                     toggle received by bmrx_frame_sync
clk_rx      clk_core    frame-start receiver ready      level through bmrx_sync
clk_fab     clk_core    register commands and data      request and acknowledge handshake in bmrx_regs
clk_core    clk_fab     read data and acknowledge       the same handshake
clk_fab     clk_rx      lane enables (CTRL)             one level per lane through bmrx_sync
core, rx    clk_fab     domain up status                levels through bmrx_sync
==========  ==========  ==============================  ======================================================

Data held under a handshake or behind a FIFO pointer is stable when it is
sampled. Each crossing path is bounded with set_max_delay, with clock latency
ignored and the hold check removed, to at most the period of the faster clock
of the pair. This keeps the bits of a Gray pointer within one period of each
other.

The frame-start receiver holds its synchronizer and last-value flop in reset
together with the toggle source. After its reset ends, it copies the
synchronizer output into the last-value flop for 4 receive cycles with events
suppressed, and only then reports ready. The aligner counts a frame start and
toggles only while it sees that report, so the frame counts on the two sides
start together at zero.


7. Floorplan
============

7.1 Outline
-----------

The outline is an L. Its bounding box is about 200 x 165 um (1.2:1), and the
quad PHY's digital macro, held at the die edge by its bumps, fills a notch of
about 100 x 82.5 um in the lower-right quarter. The die is drawn rectilinear
where placement, the power grid, routing and sign-off accept it. Otherwise the
die is the bounding box and the notch is a hard placement blockage with
routing obstructions on every layer. runs/ records which form is used.

At these dimensions the L covers 24,750 um2. The macros take 4,213 um2, and
at the starting utilization of 52% the cells and macros together take
12,870 um2, which leaves about 8,660 um2 for standard cells. The first
synthesis's cell area sets the outline so that cells and macros fill 52% of
the L-shaped core. The outline is then fixed at RTL freeze.

7.2 Pins
--------

Pins are placed on the edge that faces their partner, as the table shows.
Horizontal edges carry pins on M5 and vertical edges on M4.

=================  ========  =====  ====  ====================================================
Edge               Length    Layer  Pins  Ports
=================  ========  =====  ====  ====================================================
top                200 um    M5     172   bwmap_* (80) on the left, mac_* (90) on the right, clk_core and rst_core_n above the clk_core flop centroid
left               165 um    M4     126   ahb_* (86), scan_en, scan_in and scan_out (33), test_* (4), scan_clk, clk_fab, rst_fab_n
notch, vertical    82.5 um   M4     64    lane0_samples, lane1_samples
notch, horizontal  100 um    M5     66    lane2_samples, lane3_samples, with clk_rx and rst_rx_n at the inner corner
bottom, right                       0     none
=================  ========  =====  ====  ====================================================

7.3 Placement
-------------

Placement follows the data flow. Lanes 0 and 1 lie along the vertical edge of
the notch and lanes 2 and 3 along its horizontal edge, each beside its own
pins. The four rx FIFOs sit on the core side of the notch's inner corner. The
decoder and fec_in take the middle of the block, with the grant aligner and
bmrx_regs on the left and the formatter on the right of the top arm. The
macros are placed as listed below.

========================  ===========  ==================================================================
Instances                 Orientation  Place
========================  ===========  ==================================================================
u_ctx0, u_ctx1            R0, MY       top arm, back-to-back pair beside the grant aligner
u_ctx2, u_ctx3            R0, MY       top arm, back-to-back pair beside the formatter
u_grant0, u_grant1        R0 or MY     left arm, between lanes 0 and 1 and the core logic
u_grant2, u_grant3        R0 or MY     top arm, between lanes 2 and 3 and the core logic
u_cw                      R0 or MY     beside the decoder and fec_in
========================  ===========  ==================================================================

The macros carry their signal pins on M4 along one vertical side, so only R0
and MY are used. Every pin side faces a channel at least 10 um wide, which
holds the hold buffers that the macro inputs need. Signals are routed on M1
to M7. M8 and M9 carry only the power grid.


8. Clock Trees
==============

clk_core enters on the top edge above the centroid of the clk_core flops, and
controller A is placed beside the pin. The tree thus reaches the formatter at
the right of the top arm and fec_in and the grant FIFO write sides in the left
arm without running down to a controller and back. clk_rx enters at the inner
corner of the notch with controller B beside it, so its tree spans only the
lanes and the receive sides of the FIFOs. clk_fab enters on the left edge with
u_fab_mux beside it. The SRAM clock pins are on the register trees.

The clk_core and clk_rx trees must each keep insertion delay, from the clock
port through the controller to every register and SRAM clock pin, within
350 ps and skew within 80 ps. Both hold in func and capture, at SS and at FF.
The SoC balances its own launch and capture clocks against this insertion
delay, so the port budgets of the interface specification count from the
mean clock arrival at the port registers.

A placement with controller A at the flop centroid, 45 um below the pin, fails
this budget. The clock runs down to the controller and back up, about 185 um
to the ``mac_`` registers, which is about 405 ps at SS with RVT buffers on the
platform's clock wiring and 425 ps with OCV. The tree therefore uses three
measures. The controller sits beside the pin, the trunks run on the wider M6
and M7 under a non-default rule of double width and spacing, and clock
buffers, ICGs and controller cells are LVT or SLVT. After the tree is built,
the constraints are read again with the propagated clock before timing
repair. Insertion and skew figures that include SRAM clock pins rest on the
typical-only macro views and are estimates.


9. Scan
=======

Scan uses 16 chains of at most 900 flops, and no chain mixes clock domains.
Each chain is planned at 850 flops or fewer to leave room for ECO flops, which
gives the caps by domain in the table.

==========  ======  =========  =============  ==========
Domain      Chains  Limit      Planned        Domain cap
==========  ======  =========  =============  ==========
clk_rx      5       900        850            4,250
clk_core    10      900        850            8,500
clk_fab     1       900        850            850
total       16                                13,600
==========  ======  =========  =============  ==========

The fixed stores already take a large share of these caps. In clk_core the
overflow buffer (3,072 flops), the syndrome queue (2,048) and the four
syndrome sets (1,024) come to 6,144 flops. In clk_rx the rx FIFO storage
(1,152) and the prefetched head grants (512) come to 1,664. The split may move
after the first synthesis's flop count by domain, but no chain may exceed 900
flops and there are 16 chains.

The rules for insertion are:

* A database script swaps every flop for an SDFH scan flop. The flow's own
  scan replacement does not work on ASAP7.
* Chains are stitched by location within each domain.
* No chain ends on the first stage of a synchronizer.
* The clock controllers' own flops stay off the chains.
* scan_in[15:0], scan_out[15:0] and scan_en are on the left edge.


10. Power Grid and IR Drop
==========================

The grid uses the layers in the table. The supply pins are on M9.

==========  ========================================================
Layers      Use
==========  ========================================================
M1, M2      rails along the standard cell rows
M5, M6      straps over the core, and the connection to the macros' M4 power pins
M7, M8      straps
M9          straps and supply pins
==========  ========================================================

Static IR drop is limited to 3% per rail, which is 18.9 mV at 0.63 V for the
drop on VDD and for the rise on VSS. The sources are the SoC's bumps over the
block, each rail on a 50 um pitch, which places about eight bumps of each rail
over the L. The block is one level, so the whole limit applies to its own
grid. The drop in the SoC's grid above the bumps is outside it. Each SRAM is
taken at 4 mW, 36 mW for the nine, and the standard cells at the activity of
the workload run. Because the SRAM power is assumed and not taken from the
macro views, the IR drop figure is an estimate.


11. Targets
===========

The targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at
FF. OCV is applied as 5% derates on cells and nets, early and late, and as
10% on the SRAM macros because they have only a typical view. The table gives
each target, what it implies for the design, and where it is measured.

============================  ==================  ==================================================================
Target                        Limit               Derivation and check
============================  ==================  ==================================================================
setup                         all three modes     sign-off timing with extracted parasitics, clock periods of section 2.1
hold                          all modes, SS, FF   sign-off timing, 10 ps uncertainty on every clock
lane samples input            560 ps              leaves 1,047.5 ps less 50 ps uncertainty, so the samples go straight into the input register
bandwidth map in and out      450 ps              leaves 520 ps of the core period, so inputs are registered at once and bwmap_ready comes from a register
MAC out and in                500 ps              mac_valid, mac_data and mac_sideband come from the skid buffer registers, and mac_ready drives only its enable (470 ps)
AHB-Lite in and out           1.25 ns, 1.375 ns   1,175 ps for the address decode before the first register, and hrdata, hreadyout and hresp from registers
clock insertion delay         350 ps              clk_core and clk_rx, func and capture, SS and FF, project script on the routed database
clock skew                    80 ps               same script, measured at registers and SRAM clock pins
starting utilization          52%                 of the L-shaped core at the start of placement, project script
SLVT share                    at most 35%         of all cells, project script
static IR drop                3% per rail         18.9 mV at 0.63 V, sign-off layout check, an estimate (section 10)
scan chains                   16, at most 900     no chain mixing domains, project scan script and scan shift simulation
phase decision                6 receive cycles    planned 4 (section 3.2), lane-level latency bench
delimiter to first word       5 receive cycles    planned 5 (section 3.2), lane-level latency bench
clock controller pulses       exact               64 trigger phases with one and two pulses, none truncated, none in shift, netlist simulation
decoder rate                  39.8 Gb/s           62 Gb/s planned (section 4), printed by the workload run as FIGURE fec_gbps
cells                         about 50,000        planned 62,000 (section 3.1), sign-off limit 100,000, first synthesis count in runs/
routing layers                M1 to M7            flow setting and placed-design check
reset state                   no unknown          four-state simulation, no control output unknown after reset
============================  ==================  ==================================================================
