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
inactive, so that scan controls every flop on the chains.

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
clk_core  rst_core_n              grant aligner datapath, fec_in, decoder, formatter, ctx_arb, receive-up synchronizer
clk_core  rst_core_n, rst_rx_n    rx FIFO read sides, grant FIFO write sides, frame counter and frame-start toggle
clk_core  rst_core_n, rst_fab_n   core side of bmrx_regs (frame length, profile table, port counters, handshake)
clk_fab   rst_fab_n, rst_core_n   fab side of the register handshake
clk_fab   rst_fab_n               AHB-Lite bus state, fab-side registers, receive-ready synchronizer
clk_fab   none                    core-up synchronizer, fed by rst_core_n synchronized alone
========  ======================  =========================================================

A reset reaches logic that it does not reset only through flops of that
logic's own clock. Each synchronized reset clears asynchronously, so it
reaches its loads at different times within a cycle, and flops of one state
machine that took it as data could disagree after the clock edge. Two state
machines react to another part's reset without being reset by it, and each
takes that reset through a two-stage bmrx_sync:

* The fec_in parsers see the receive crossing's reset as rx_up, synchronized
  into clk_core by flops that rst_core_n resets. It falls two or three
  clk_core cycles after the crossing's reset, and the parsers then cut the
  open bursts.
* The AHB-Lite slave sees the core link reset as core_up. That reset comes
  from rst_core_n alone, so that a fabric reset leaves core_up steady, and the
  synchronizer has no reset. The request level is cleared by the link reset
  at once and is raised only while core_up is 1, so an access never waits for
  an acknowledge that the core reset has discarded. STATUS bit 0 reads core_up.
  The core side's read data has no reset, so it stays valid while the slave
  can still take the acknowledge in the first cycles of a core reset.

The structural search of tests/reset (make reset-uses) lists every flop,
clock-gate enable and macro input that a reset reaches as data, and fails on
any. The reset simulation of tests/reset (make reset-sim) runs a generic
netlist of the RTL in which every flop, clock-gate enable and macro input that
a reset reaches has its own delay on that input, from 20 to 940 ps.
Testbench writers stand in for the lanes at the receive FIFOs and send short
bursts on all four ports, while rst_rx_n is asserted 48 times at phases
spread over the clk_core period. Then rst_core_n is asserted 32 times during
core-side reads, at phases spread over the last ns before a clk_fab edge. The
simulation fails on a header without a trailer, a trailer without a header or
with another ONU, an ERROR response that is not exactly two cycles, and a read
that completes with OKAY and data that no access produced.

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
fast clock (the pulse gate) and an output mux (bmrx_occ_mux). The mux has a
functional side, selected while test_mode is 0, and a test side, selected
while test_mode is 1. Each side has an arm flop on its clock's rising edge
and an enable flop on its falling edge, and the select clears the other
side's flops at once. The newly selected clock therefore starts with a whole
pulse, from its second rising edge, while the clock that is left is cut at
once. A functional pulse that is high when test_mode rises can thus be short.
That cannot change a test result, because shift reloads every chain.

Within the test side, scan_en selects scan_clk during shift and the pulse
gate's output during capture. One AO222 output gate passes all three clocks::

    clk_out = func_clk  & enable0
            | pulse_clk & enable1 & !scan_en
            | scan_clk  & enable1 &  scan_en

A capture pulse thus passes two cells ahead of the root buffer, the pulse
gate and the output gate, and the functional and scan clocks pass one. The
test side's flops are clocked by the test clock, an AND-OR of scan_clk (while
scan_en is 1) and the pulse gate's output (while scan_en is 0), which lies
off the tree's path. enable1 rises on the test clock's falling edge, which
follows the falling edges of the clocks that it gates. The output is the same
function of the three clocks, scan_en and the two enables as a glitch-free
mux of the functional clock and the test clock.

The split by scan_en has no glitch protection. It is safe only because the
tester moves scan_en while scan_clk is low and the pulse gate is closed. The
block does not enforce this. A scan_en edge during a scan_clk pulse can pass
a runt pulse to the clk_core and clk_rx trees, and scan_en raised before the
programmed pulses have ended cuts the last one. The tester must therefore
keep scan_en at 0 for at least 12 cycles of the programmed clock (12 ns for
clk_core, 19.3 ns for clk_rx) and move it only while scan_clk is low. The test
side arms only on a test clock edge. On entry to test, scan_en must be 1
before test_mode rises, so that the arming pulse is a scan_clk pulse for all
three muxes.

While the synchronized scan_en is 1 the counter loads 1 or 2, as set by
test_pulse_double. After scan_en falls and has passed the two-flop
synchronizer, the counter opens the ICG for exactly that many consecutive
fast-clock cycles, provided the controller's own test_pulse_core or
test_pulse_rx input is 1. No fast pulse is passed while scan_en is 1. Since
the select clears the unselected side's flops, the mux starts correctly from
any power-up state even with scan_clk stopped. clk_fab passes through a glitch-free mux (bmrx_clock_mux) selected by
test_mode. The clock-path cells are ASAP7 cells instantiated inside the
wrappers, so that synthesis keeps them. The controllers' own flops are not on
the scan chains.


3. Units and Pipeline
=====================

3.1 Units
---------

The RTL has one module per file with the prefix ``bmrx_``. SRAMs, clock gates,
clock muxes, synchronizers and reset synchronizers are used only through
their wrappers. The table lists the units with the cells and flops of the
first synthesis at full size (runs/r01), summed over the copies. The
frame-start receiver, the clock controllers and the top level are counted
together as other.

=================  ==========  ======  =====================================================  =======  =======
Unit               Clock       Copies  Function                                               Cells    Flops
=================  ==========  ======  =====================================================  =======  =======
bmrx_lane          clk_rx      4       input register, phase picker, delimiter correlator,    38,608   2,956
                                       aligner, descrambler, burst control and frame timer
bmrx_rx_fifo       rx / core   4       asynchronous FIFO of lane entries                      7,092    1,384
bmrx_grant_fifo    core / rx   4       grant queue on a two-port SRAM, head grant prefetched  4,812    1,012
bmrx_grant_align   clk_core    1       allocation intake, context lookup, arm time, profile   2,685    572
                                       copy, grant write
bmrx_fec_in        clk_core    1       four port parsers, arbiter, codeword pool, overflow    29,534   5,382
                                       buffer, order queues, readout
bmrx_rs_dec        clk_core    1       syndromes and syndrome queue, key-equation solver,     67,928   5,475
                                       Chien search and Forney, in-order results
bmrx_formatter     clk_core    1       header, payload and trailer words, sideband, context   2,998    521
                                       updates, output skid buffer
bmrx_ctx_arb       clk_core    1       context SRAM access for aligner, formatter and         1,890    263
                                       registers, clearing sweep
bmrx_regs          fab / core  1       AHB-Lite slave, registers, profile table, handshake    4,924    848
other                                  bmrx_frame_sync, bmrx_occ (2), top level               222      55
total                                                                                         160,693  18,468
=================  ==========  ======  =====================================================  =======  =======

bmrx_fec_in contains the four port parsers (bmrx_fec_port) and the queue
pointers (bmrx_fec_queue). bmrx_rs_dec contains bmrx_rs_syndrome, bmrx_rs_kes,
bmrx_rs_chien and bmrx_rs_result, built from the GF(2^8) multipliers and
inverter bmrx_gf_mul, bmrx_gf_mul_const and bmrx_gf_inv. bmrx_regs contains
bmrx_regs_bus on clk_fab and bmrx_regs_core on clk_core. The storage arrays
in flip-flops use the register file bmrx_regfile (section 5.7).

The first synthesis is three times the requirement's estimate of about
50,000 cells and above the sign-off limit of 100,000. Four causes account for
most of it. ASAP7 has no flip-flop with an enable, so every register bit that
holds its value costs a multiplexer. The storage arrays were built from such
flops, and the 48-word overflow buffer of that version took 17,048 cells and
3,072 flops in its own synthesis. Each lane's 16-offset correlator takes about
2,400 full and half adders. The key-equation solver has 97 general GF(2^8)
multipliers, and Forney adds 8 more. After the first synthesis the storage
arrays moved into clock-gated register files, and the wide register banks of
the decoder and of bmrx_fec_in got clock gates, which removes their hold
multiplexers. Each later synthesis records its count in runs/, and the table
above stays the count of the first. No function was removed to reach a size.

FEC_SYMBOLS, the number of positions that the Chien and Forney stage handles
per cycle, is 8. A width of 6 saves only about 2,500 cells in the decoder's
own synthesis and lengthens the Chien pass, and with it the retire interval,
to 42 cycles, while the rated codeword rate needs 32 (section 4).

3.2 Lane
--------

The lane runs at 1.6075 ns and takes 32 samples, 16 line bits for each of the
two sampling phases, every cycle. Both phase streams run all the time, each
with its own history. A phase picker counts bit transitions in each stream
over the last 64 bits, and the count is judged once per cycle while the lane
searches. A preamble alternates, so the count of a clean phase reaches 60 no
later than the word that holds the 64th preamble bit. The first phase to reach
60 is locked, and phase 0 wins a tie. The table gives the stages as built.
Cycle 0 is the receive cycle in which the 64th preamble bit is on the pins.

=====  ==================================================================
Cycle  Phase decision
=====  ==================================================================
0      64th preamble bit on the pins, samples taken by the input register
1      transitions among the 16 new bits of each phase counted and registered
2      four word counts of each phase summed and compared with 60, phase
       chosen, correlator stream loaded from the chosen phase
3      phase_lock set, the correlator stream holds the chosen phase
=====  ==================================================================

The lane bench (tests/lane) measures 3 cycles over both phases and all 16 bit
offsets, against the 6 that the requirement allows. The correlator stream is
loaded every cycle with the whole 79-bit history of the chosen phase, so no
delimiter bit that arrived before the lock is lost. The first windows searched
end in the word on the pins in cycle 2. A preamble of 79 bits is therefore
always enough for lock: the 64 counted and up to 15 more to the end of that
word. The delimiter that follows ends in cycle 4 at the earliest, after the
search has begun. A 160-bit preamble leaves 81 bits of margin.

The correlator compares the 64-bit delimiter with the 16 windows of the
79-bit stream and takes the earliest window whose mismatch count is within
the threshold. The counting is split over two stages. In the next table
cycle 0 is the receive cycle in which the last delimiter bit is on the pins,
and the bound is the cycle in which rxf_push writes the first aligned word.

=====  ==================================================================
Cycle  Delimiter search and first payload word
=====  ==================================================================
0      last delimiter bit on the pins, loaded with the history of the
       chosen phase into the correlator stream
1      16 windows compared with the delimiter, mismatches counted per
       32-bit half and registered
2      halves added and compared with the threshold, earliest offset and
       its count registered
3      first payload word aligned from the stream, descrambled and
       registered for the FIFO
4      rxf_push high, the word written at the end of the cycle
=====  ==================================================================

The lane bench measures 4 cycles against the requirement's 5, so one cycle
is spare. The correlator stream is loaded from the pins through the phase
select, so it serves as the input register of this path. In cycle 3 the
stream still holds the delimiter's last word and the word after it, which is
where the first payload word lies. The rx FIFO carries 16-bit words so that
the lane needs no assembly stage, and 64-bit words are assembled on the core
side.

An idle lane takes the head grant of its FIFO when the grant is due or is to
be refused (interface specification, section 4.3). At the arm cycle it loads
the delimiter, threshold, fec setting and length from the grant and keeps
them to the end of the burst. It reads the four START entries from the grant
FIFO's head register and pops the grant when the fourth START entry is
issued. A delimiter counts only if its last bit is on the pins within
(window + 2) x 4 - 1 receive cycles after the arm cycle. A burst whose
preamble of window x 64 bits starts in the arm cycle ends its delimiter by
cycle 4 x window + 4, so 3 cycles remain for the variation of its arrival.

The lane writes 18-bit entries into its rx FIFO. Every grant that the lane
pops produces four START entries, then DATA entries for a received burst, then
one END entry. START and END entries wait for room in the FIFO. A DATA entry
that finds the FIFO full is dropped together with every later DATA entry of
the burst, which closes with status 4. The parser on the core side discards
the entries of a word that is incomplete at the END entry, so no payload word
mixes two line words. An END entry still waiting from the previous burst goes
ahead of the next START entries. The entry kinds are listed below.

====  =====  ========================================================================
Kind  Name   Data [15:0]
====  =====  ========================================================================
0     DATA   16 descrambled payload bits, bit 15 first on the line
1     START  grant word 0 in four entries, bits 63:48 first
2     END    [15:9] delimiter mismatches, [8] phase, [7:3] zero, [2:0] lane status
3     none   not used
====  =====  ========================================================================

The phase and mismatch fields of an END entry depend on the status:

* Status 0 and 4 carry the locked phase and the mismatch count of the
  accepted window, 0 to 31, since the count never exceeds the threshold.
* Status 1 carries the phase that the lane locked to, or 0 if it never
  locked, and a mismatch count of 0.
* Status 2 and 3 carry 0 in both fields.

3.3 Grant Path
--------------

The grant aligner registers each allocation at its transfer and keeps it in
a pending queue of four entries, one per port. It looks up the ONU's
equalization delay and profile index through bmrx_ctx_arb, adds the delay,
reduces the sum once, copies the profile entry and writes the two-word grant
into the grant FIFO of the port. When the lookup is not held, the first grant
word is written 7 clk_core cycles after the transfer, and the second one
cycle later, when the FIFO's write pointer moves. The profile entry is copied
into the grant at this point, so a burst uses one profile from acceptance to
its end. The grant fields are listed in section 5.4, and the rules for arm
time and frame numbering in the interface specification.

A port takes a new allocation only when none of its own is in the aligner,
so the free slot that its grant FIFO reports is still free at the write. Its
ready bit falls in the cycle after a transfer and rises again after the grant
is written, which allows one allocation every 10 cycles per port with the four
ports in parallel. Every ready bit also waits for the context clearing sweep
and for the receive side's ready.

The frame-start pulse is registered together with the allocation inputs, so
an allocation in the same cycle as a frame start counts after it. The aligner
toggles the frame-start toggle one cycle after the pulse, and only while the
receive side is ready. The earliest grant computed after a frame start, from
an allocation in the pulse cycle, writes its first word 6 cycles and moves
its write pointer 7 cycles after the toggle. The toggle and the pointer cross
through equal two-flop synchronizers. The lane sees a frame start one
receive cycle after the synchronized toggle changes, but a grant only three
receive cycles after the synchronized pointer changes, because of the head
prefetch. A lane therefore
always sees a frame start before any grant computed after it.

The 2-bit frame tag gives d of the interface specification, section 4.3,
only modulo 4. Each grant FIFO therefore counts, at every frame start that
reaches the lanes, the grants that have passed its write pointer's
synchronizer. It keeps these counts for the last three frame starts and
decrements them as grants are popped, so the lane knows how many of those
frame starts its head grant has waited through. The synchronized pointer of
a grant computed after a frame start changes at least two receive cycles
after the synchronized toggle, so the grant is not counted at that frame
start. It is counted at the second frame start after its transfer at the
latest, because its pointer moves within 60 cycles of the transfer (8 cycles
when the lookup is not held, at most 15 in the bench runs) and frame starts
are at least 64 cycles apart. A grant that waited through the last three
frame starts was thus transferred before the first of them, and its frame
has passed. A grant that waited through the last two names at most the
current frame, so it is late unless its tag equals the lane's frame count.
For every other grant d lies between -1 and 2, and the tag gives it exactly.

3.4 Decoder
-----------

bmrx_fec_in assembles each port's 16-bit entries into 64-bit words, splits
bursts into codewords, and passes one word per cycle to the decoder under
round-robin arbitration. Data words and headers are stored in the codeword
pool, and parity words go to the decoder only. Unprotected bursts bypass the
decoder but keep their place in the same order queue.

The decoder works on 8 symbols a cycle. Syndromes accumulate in one
clock-gated register set per port while the words arrive, so decoding starts
as soon as a codeword's last word is in. The completed syndromes then move to
a queue, which frees the set for the port's next codeword. A codeword with all
syndromes zero skips the solver and the Chien pass but keeps its place in
order. The stages and their cycle counts are listed below.

===================  ===========  ===========================================================
Stage                Cycles       Work
===================  ===========  ===========================================================
syndromes            1 per word   32 syndromes updated with 8 symbols, one register set per port
syndrome queue       waiting      completed syndromes of up to 8 codewords, in completion order
key-equation solver  32           reformulated inversionless Berlekamp-Massey, 49 processing
                                  elements, one iteration per cycle
Chien and Forney     31 + 3       all 248 positions at 8 a cycle, then three pipeline stages,
                                  up to 16 corrections stored in one of two correction sets
results              in order     order queue of 16 codewords, correction mask of the word read
readout              1 per word   data words read from the pool, corrections applied on the way out
===================  ===========  ===========================================================

The solver's 49 processing elements are split into 12 groups of 4, and the
last group has 5. Each group keeps its own copies of the discrepancy, gamma,
the swap sign and the step select behind its own clock gate, so no control
register drives more than one group. The solver runs 31 iterations in its
registers and takes the 32nd from the next-state logic at the hand-off to the
Chien stage, so a new codeword can enter every 32 cycles.

The Chien pass covers parity positions as well as data positions, because
parity is not stored. A codeword is uncorrectable when the locator degree
exceeds 16, when the locator has degree 0 although the syndromes are not all
zero, or when the number of roots among positions 0 to n-1 differs from the
degree. Such a codeword is read out unchanged and flagged. The count of
corrected symbols is the locator degree, so it includes symbols corrected in
parity positions, which are not delivered. The trailer and the context's
corrected-symbol counter report symbols counted this way. The Chien pass of
one codeword overlaps the solver run of the next, so a codeword that needs
both stages waits at least 65 cycles after its last word before its readout
begins, 63 for its result and two more for the readout to take it.

Results leave the decoder strictly in the order in which codewords completed,
clean, released and decoded codewords alike, and each result carries its
port. Every port has its own descriptor queue in bmrx_fec_in, which holds the
port's items in line order: chunks of pool words, codewords and trailers. A
burst's header opens a chunk. An unprotected burst's chunks carry the header
first, then the data words and the trailer last. A protected burst's first
data word closes the header's chunk and starts its first codeword, and its
trailer follows the last codeword as an item of its own. A burst of length 0
leaves one chunk of two words, the header and the trailer. A grant closed
without a burst (status 1 to 3) leaves its header and trailer as a pair in a
chunk of pairs, which takes up to four such grants in a row. The
readout serves the ports in
turn and takes a port's head item once it can be read: a chunk or a trailer
at once, and a codeword when the
result at the decoder's head is its own. The chosen item waits in a one-item
slot until the read position is free, so the choice is made while the
previous item is read. A codeword that waits for the
decoder therefore holds up only its own port's later items. A codeword that
skips the solver, or is released by the overload rule, waits behind its
port's earlier codewords.


4. Decoder Throughput and Sustained Limits
==========================================

A full codeword holds 248 symbols, which is 1,984 bits. The solver retires
one codeword every 32 cycles, which is 62 Gb/s at 1.0 GHz against 39.8 Gb/s of
line for four ports. The Chien pass (31 cycles) is shorter than the solver
run and does not set the rate at FEC_SYMBOLS = 8. The workload run of the
top-level testbench sends bursts of four full codewords on the four ports and
measures 60.7 Gb/s (FIGURE fec_gbps) from the intervals between full
codewords at the MAC while the decoder sets the pace.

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
such bursts back to back load the solver to 190%. Codewords with zero
syndromes do not count against the limit. Within the limit, and with the MAC
accepting words at the rate of the interface specification (section 6.5), no
codeword is released and no word is dropped, whatever else the ports
receive. Section 5.2 sizes the storage that holds a port's later items while
one of its codewords waits.

Beyond the limit the overload rule of bmrx_fec_in releases codewords. The
oldest codeword that waits in the syndrome queue, not yet in the solver, is
released when one of the following holds:

* A token of a port is held back because the port's own descriptor queue is
  full, the port's head item is a codeword that waits for its decoder
  result, and the syndrome queue still holds a codeword of that port.
* A word for the pool (a data word, a header, or the trailer of a chunk)
  finds no free block, and the readout has nothing to read,
  because every port's queue is empty or starts with a codeword that waits
  for its result.
* The last parity word of a codeword is held because the syndrome queue is
  full.

At most one codeword is released every 16 cycles. A released codeword is read
out unchanged, in order, and flagged in its payload sideband, trailer and
counters, and no word that has entered bmrx_fec_in is lost. A stall at the
MAC leaves the readout with items to read and no port's head waits on it, so
the first two rules need the decoder to be behind.

A release takes the oldest codeword in the syndrome queue, so every queued
codeword moves one solver run ahead. A port whose codewords have all left
the syndrome queue gains nothing from it, because its head result then comes
within 66 cycles whatever is released. Beyond the limit the third rule keeps
at most eight codewords in the syndrome queue, so the readout takes a
codeword at most about 322 cycles after it completes. The descriptor queues
of section 5.2 are sized for a wait of about that length.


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
u_cw                    fakeregfile_128x64  8.36 x 33.6   core         codeword pool, words 0 to 127 of the block space (5.2)
======================  ==================  ============  ===========  ====================================================

The platform's fakeregfile model has the wrong ports, so the project
provides its own simulation models of both macros, with the macros' write
and read behaviour. The models are not synthesized.

5.2 Codeword Pool and Overflow Buffer
-------------------------------------

u_cw holds data words, headers and the trailers of chunks. Its 128 words
and the 64 words of the overflow buffer in bmrx_fec_in form one space of 192
words, u_cw at addresses 0 to 127 and the overflow buffer at 128 to 191. The
space is divided into 64 blocks of 3 words, so block 42 spans both stores.
All blocks share one free list, and a port that needs a block takes the
lowest-numbered free one, so u_cw fills first. The blocks of a codeword or of
a chunk are linked in arrival order. A full codeword's 27 data words fill
exactly nine blocks. A header is stored as grant word 0 without the profile
bits 63:55. An unprotected burst is stored as its header, its data words and
its trailer word, split into chunks of up to 9 words, so a burst of up to 7
words is one chunk and a one-word burst takes one block. A protected burst's
header takes a block of its own, and a burst of length 0 stores its header
and trailer in one block. Grants closed without a burst store their headers
and trailers as pairs, up to four pairs in a chunk of three blocks. A block
returns to the free list once the readout has passed it. The stores of
bmrx_fec_in are listed below.

=================  =========================  ==========================================================
Store              Size                       Content
=================  =========================  ==========================================================
codeword pool      u_cw, 128 words            data words of codewords, and the words of chunks
overflow buffer    64 words                   the same, at block addresses 128 to 191
descriptor queues  4 x 26 entries of 15 bits  one per chunk, chunk of pairs, codeword and trailer of a port
output queue       3 entries of 76 bits       words ready for the formatter
=================  =========================  ==========================================================

A descriptor queue stops taking entries two short of full, because its space
flag is registered and one entry may be in the write stage. Its oldest entry
is held in a register ahead of the rows, so that the readout's choice of
port does not wait on the row multiplexer. A chunk's
descriptor holds its first block, its word count and two flags, set when its
first word is a header and when its last word is a trailer. The readout
passes those words to the formatter as a header and a trailer.

A port's parser offers a header only once it has seen the receive FIFO entry
behind it, so it knows whether a trailer of status 1 to 3 follows at once.
Such a header joins the port's open chunk of pairs, whose descriptor has a
kind of its own, and the readout passes that chunk's words as header and
trailer in turn. The chunk stays open after each trailer. Its descriptor is
queued when the chunk holds four pairs, when a header of another kind
arrives, or when the port's queue holds fewer than two entries, since the
readout can then reach it.

The sizing case is the rated load, in which four ports send aligned,
back-to-back bursts of four full codewords, every codeword with errors. A
port brings one codeword of 31 line words per 199 ns, so the four ports
bring 108 data words every 199 cycles, 0.54 words per cycle. The readout is paced by the MAC,
which takes 0.63 words per cycle and may pause for P cycles, each pause
followed by a ready run at least 1.72 times as long. The peak follows from
these figures.

* The four codewords of a set complete together and hold 108 words. The
  first is read out 65 to 77 cycles after completion, two cycles after it has
  passed the solver and the Chien stage, and until then no block of the set is freed.
* A pause that begins as the readout starts delays it by up to P cycles
  more, so up to 0.54 x (77 + P) words arrive before the set's first word
  leaves.
* Reading out a set takes up to P + 174 cycles (108 data words and the
  headers and trailers, at 0.63 words per cycle). For P above 25 this is
  longer than the 199 cycles between sets, and up to 0.63 x (P - 25) words
  of the previous set are still held.
* Each port's open block has up to 2 empty words, and the block being read
  has up to 2 words already read, so blocks take up to 10 words more than
  the data.
* The peak is thus 108 + 0.54 x (77 + P) + 0.63 x (P - 25) + 10 words. For
  P = 40 this is 191 words, within the 192.

The block therefore absorbs MAC pauses of up to 40 cycles at the rated load,
which is the longest stall that the interface specification states. At a
burst boundary a port's header block takes 3 words, and its open block can
leave 2 more empty, in place of the 288 line bits of guard, preamble and
delimiter, in which the port would bring 3.9 data words, so the boundary does
not raise the peak. With
the MAC always ready the peak is 108 + 0.54 x 77 + 10 = 160 words. The
receive FIFOs are not counted, since they cover the arbiter's wait (section
5.5). The sizes hold for FEC_SYMBOLS = 8, because a narrower Chien stage
would delay the first readout.

A port's later items wait behind a codeword that waits for its result. The
longest wait within the limit is that of a port whose codeword is the last
of eight in the syndrome queue (section 5.3). It enters the solver about 184
cycles after it completes and is read about 65 cycles later, which the
overload run measures as 275 ns from its last line bit to its first word at
the MAC. A MAC pause of 40 cycles (interface specification, section 6.5)
adds up to 40 ns, so the port's later items arrive over at most 315 ns.
The counts below rest on that wait. With the MAC pausing 40 cycles in every
109, its least rate, waits are longer: the overload run's
overload_late_flood_all measures up to 429 ns, for which the densest cases
below would need about 32 descriptor entries.
Items of a port start at least 11 receive cycles (176 line bits) apart, but
for grants closed at once. A grant closed with status 1 frees the lane
4 x window + 11 cycles after its arm cycle, and a received burst has a guard
of at least 48 bits (the lane is idle again only in the fourth cycle after
the last delimiter bit), a preamble of at least 64 and the 64-bit delimiter.
A grant closed at once, late (status 2) or on a disabled lane (status 3),
takes the lane 8 receive cycles (128 line bits), in which it writes the
grant's four START entries and its END entry. The table gives the cost of
each item, with fractions rounded up. Grants closed without a burst share
chunks of pairs when they follow each other, and cost the larger figures
when each stands alone between other items.

============================================  ==================  ============  ===========================
Item                                          Descriptor entries  Blocks        Shortest at the line (bits)
============================================  ==================  ============  ===========================
grant closed at once (status 2 or 3)          1/4, alone 1        2/3, alone 1  128
grant closed with status 1                    1/4, alone 1        2/3, alone 1  176
burst of length 0                             1                   1             176
protected burst of one codeword of w words    3                   1 + w/3       176 + 64 x (w + 4)
unprotected burst of w words                  (w + 2)/9           (w + 2)/3     176 + 64 x w
============================================  ==================  ============  ===========================

The densest case in descriptor entries alternates bursts of length 0 with
late grants, two entries per 304 line bits, so up to 21 entries arrive in
315 ns. Clean one-word protected bursts bring three entries per 496 line
bits, up to 19, and late grants in a row one entry per 512 line bits, up
to 7. The waiting codeword, a second codeword of its burst and the burst's
trailer take 3 more, 24 of the 24 that a queue takes, and the token
register and the receive FIFO hold the next item.

The densest case in blocks alternates bursts of length 0 with late grants
on every port, two blocks per 304 line bits. The four ports' waits end one
after another, about 32 cycles apart, and with the eight codewords' blocks
still held the pool peaks at about 55 of its 64 blocks, and at about 65
with a 40-cycle MAC pause, one more than it holds, so that the rule for a
full pool (section 4) can then release a codeword. Bursts of length 0 alone every 176 line bits
peak at about 50 blocks, 59 with the pause, and late grants in a row at
about 45, 53 with the pause. Beyond the limit the readout takes a codeword
at most about 322 cycles after it completes (section 4), close to the same
wait, and the overload run's back-to-back case loses no word.

Blocks of 3 words keep the rounding small. With blocks of 9 words, each
port's open block could leave 8 words empty, and a codeword that started in
the overflow buffer could end in a nearly empty pool block.

5.3 Syndrome Queue
------------------

The syndrome queue holds 8 codewords that wait for the solver, in four
register files of 64 bits each, every one read through its own copy of the
read pointer. In the sizing case the solver takes the first of four full
codewords and three wait. When a last parity word finds the queue full, the
oldest waiting codeword is released (section 4) and the parity word enters in
its place.

The depth is set by clustered codeword ends. Every port ends a burst with a
full codeword and then a codeword of one data word, which completes about 32
cycles later. With the four ports aligned, eight codewords complete within
about 40 cycles while each port stays within the average of one codeword per
128 ns of section 4, and six or seven of them wait at once. The queue was cut
to 4 codewords after the first synthesis (runs/r01), and the fec bench run,
which carries this case, then released codewords of those bursts. With 8
entries it releases none.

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

Each rx FIFO holds 16 entries of 18 bits in a register file, and a register
on the read side holds the head entry, whose row is already free. The lane
writes at most one entry per receive cycle, and the core side can take one
entry per core cycle, so the FIFO fills only while the core side pauses. A
freed entry becomes visible to the lane after a round trip through both
pointer synchronizers of about 4 core and 3 receive cycles (8.8 ns), in which
the lane writes up to 6 entries. The remaining 10 entries cover 16 ns in which
the core side takes nothing from the port, which is longer than the arbiter's
round-robin wait and the pool's write conflicts.

5.6 Context Memory
------------------

Each port has one 256-word context SRAM, one word per ONU, addressed by
bwmap_onu. The word holds the equalization delay, the profile index and the
ONU's error and burst counters. Its layout, the three requesters and the
clearing sweep after a core reset are given in the interface specification.

5.7 Storage Arrays in Flip-Flops
--------------------------------

The storage arrays in flip-flops are built from bmrx_regfile. Every row of
it has its own clock gate, so the rows need no hold multiplexer,
and the rows hold no reset, because the valid state lives in the pointers,
which are reset. Rows are read without a register of their own. The rows stay
off the scan chains, as the SRAMs do (section 9). The arrays are listed
below.

=========================================  ==========  ============  ======
Instances                                  Clock       Rows x bits   Flops
=========================================  ==========  ============  ======
u_rx_fifo0 to 3, u_store                   clk_rx      16 x 18 each  1,152
u_fec_in/u_store_overflow                  clk_core    64 x 64       4,096
u_fec_in/g_queue[0 to 3].u_store_desc      clk_core    25 x 15 each  1,500
u_rs_dec/u_syndrome, four u_store          clk_core    8 x 64 each   2,048
total                                                                8,796
=========================================  ==========  ============  ======

The output queue of bmrx_fec_in uses the same register file but stays on
the scan chains. Clock gates (bmrx_clock_gate around ICGx1_ASAP7_75t_R, with
the test enable on scan_en) also gate the wide register banks of the decoder
and of bmrx_fec_in: the four port syndrome sets, the solver's 12 groups, the
Chien polynomial banks and correction slots, the arbiter's write stage, each
descriptor queue's head register, each port parser's assembly and token
registers, and the readout registers.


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
core, rx    clk_fab     STATUS bits                     core reset through bmrx_reset_sync and bmrx_sync, receive-side ready through bmrx_sync
==========  ==========  ==============================  ======================================================

Data held under a handshake or behind a FIFO pointer is stable when it is
sampled. The rx FIFO rows are read on clk_core without a register of their
own, which is safe because a row is written before its pointer moves. Each
crossing path is bounded with set_max_delay, with clock latency ignored and
the hold check removed, to at most the period of the faster clock of the pair.
This keeps the bits of a Gray pointer within one period of each other.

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

The figures above are the plan, made from the cell estimate. The area of the
first synthesis needed a bounding box of 294.192 x 245.160 um (runs/r02), and
the outline was derived again from each synthesis until RTL freeze, keeping
the proportions and the notch in the lower-right quarter.

The RTL is frozen at the fix of the receive-reset burst cut (runs/r08). Later
RTL changes need a reason from a report, a review or a failing test. The
frozen outline below gives 52.9% utilization of the L-shaped core at the
start of placement (146,000 cells of 21,581 um2 with taps, and 4,213 um2 of
macros). The table gives the frozen outline.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Die bounding box           285.768 x 238.140 um, lower-left corner at (0, 0)
Notch                      142.884 x 119.070 um, lower-right corner, x >= 142.884 and y <= 119.070
Die area                   51,039.6 um2
Core bounding box          (2.160, 2.160) to (283.608, 235.980) um
Core notch                 x >= 140.724 and y <= 121.230 um
Core area                  48,795.0 um2
=========================  ==========================================================

7.2 Pins
--------

Pins are placed on the edge that faces their partner, as the table shows
for the planned outline.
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
measures. The controller sits beside the pin, the trunks run under a
non-default rule of double spacing, and clock buffers, ICGs and controller
cells are LVT or SLVT. After the tree is built,
the constraints are read again with the propagated clock before timing
repair. Insertion and skew figures that include SRAM clock pins rest on the
typical-only macro views and are estimates.

The trees are built as follows. The controllers and u_fab_mux are fixed
beside their pins before the tree is built. The tree builder starts each
clock at its controller's output gate, so that the controllers' own flops
keep their short clock and are not padded to the tree's latency. The RTL's
clock gates become ICGx2 and the controller cells SLVT. A gate with more
than 32 flops is split into copies that share its inputs, each placed among
its own group of flops, so that no gate's subtree is deeper than the others
and sets the latency that the rest of the tree is padded to. A root buffer
is added beside each output gate. Each SRAM clock pin gets a buffer of its
own beside the pin, fed from a register-tree leaf net or from the net that
drives the leaf buffers, whichever of those within 20 um of the nearest
brings the pin closest to the median flop latency. Trunk nets, which drive only
tree buffers, carry a rule of double spacing, and every clock net is routed
on M4 to M7, so the trunks are not held to M6 and M7 alone. Double width was
dropped from the rule because the wider wires broke the rectangles-only rule
of M4 and M5 where standard vias meet them (runs/r09).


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

The first synthesis had 18,468 flops, 13,349 of them on clk_core against a
cap of 8,500 and 4,851 on clk_rx against 4,250 (runs/r01), and the chains of
the first placement came out at up to 1,334 flops (runs/r02). The storage
arrays of section 5.7, 8,796 flops as built, therefore stay off the chains,
as the SRAMs do. This has a cost. Those flops are neither controllable nor
observable by scan, so no scan pattern observes the logic that writes them
or controls the read multiplexers behind them. Their contents are tested
through the functional paths only, like the SRAM contents, and the block has
no built-in memory test. The flop count by domain of each later synthesis is
recorded in runs/. No chain may exceed 900 flops, and there are 16 chains.

Every clock gate has its test enable on scan_en, so the gated registers on
the chains shift with the others. In capture the gates follow their
functional enables.

The rules for insertion are:

* A database script swaps every flop for an SDFH scan flop. The flow's own
  scan replacement does not work on ASAP7.
* Register-file rows (instances named u_store) stay off the chains. The
  output queue of bmrx_fec_in is named otherwise and stays on them.
* The clock controllers' own flops stay off the chains, and so do the reset
  synchronizers and clock mux enables, whose flops have an asynchronous
  input.
* Chains are stitched by location within each domain.
* No chain ends on the first stage of a synchronizer.
* scan_in[15:0], scan_out[15:0] and scan_en are on the left edge.


10. Power Grid and IR Drop
==========================

The grid uses the layers in the table. The supply pins are on M9.

==========  ========================================================
Layers      Use
==========  ========================================================
M1, M2      rails along the standard cell rows
M5, M6      straps over the core, and the connection to the macros' M4 power pins
M7, M8      straps, with denser M5 and M7 straps over each SRAM
M9          straps and supply pins
==========  ========================================================

Static IR drop is limited to 3% per rail, which is 18.9 mV at 0.63 V for the
drop on VDD and for the rise on VSS. The sources are the SoC's bumps over the
block, each rail on a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS
half a pitch to the right. A bump's pad is taken as 16 um square, and it
feeds every M9 strap of its rail under the pad along the pad's length. M8
and M9 straps of 1.6 um stand at a pitch of 5.4 um, so each pad covers at
least two straps of its rail. Each SRAM draws its power through M5 straps
at 1.08 um and M7 straps at 2.7 um over the macro, which join its M4 pins
to the core's M6 and M8. The block is one level, so the whole limit applies to its own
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
lane samples input            560 ps              leaves 1,047.5 ps less 50 ps uncertainty, so the samples go straight into the input register and, through the phase select, the correlator stream
bandwidth map in and out      450 ps              leaves 520 ps of the core period, so inputs are registered at once and bwmap_ready comes from a register
MAC out and in                500 ps              mac_valid, mac_data and mac_sideband come from the skid buffer registers, and mac_ready drives only its enable (470 ps)
AHB-Lite in and out           1.25 ns, 1.375 ns   1,175 ps for the address decode before the first register, and hrdata, hreadyout and hresp from registers
clock insertion delay         350 ps              clk_core and clk_rx, func and capture, SS and FF, project script on the routed database
clock skew                    80 ps               same script, measured at registers and SRAM clock pins
starting utilization          52%                 of the L-shaped core at the start of placement, project script
SLVT share                    at most 35%         of all cells, project script
static IR drop                3% per rail         18.9 mV at 0.63 V, sign-off layout check, an estimate (section 10)
scan chains                   16, at most 900     no chain mixing domains, project scan script and scan shift simulation
phase decision                6 receive cycles    3 measured by the lane bench (section 3.2)
delimiter to first word       5 receive cycles    4 measured by the lane bench (section 3.2)
clock controller pulses       exact               64 trigger phases with one and two pulses, none truncated, none in shift, netlist simulation
decoder rate                  39.8 Gb/s           62 Gb/s by design, 60.7 Gb/s measured by the workload run as FIGURE fec_gbps (section 4)
cells                         about 50,000        160,693 at the first synthesis and 145,581 in run 6 (section 3.1); the sign-off size check, not run yet, allows 1.5 times the 100,000 of the limits, buffers aside
routing layers                M1 to M7            flow setting and placed-design check
reset state                   no unknown          four-state simulation, no control output unknown after reset
============================  ==================  ==================================================================

Of these, the lane latencies, the decoder rate and the cell count have been
measured. The clock trees, routed timing, IR drop and the controller
simulation on the netlist have not been run yet, and runs/ records the state
of the others.
