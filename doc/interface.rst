.. -----------------------------------------------------------------------------
.. interface.rst  Fiesole-BMRX ports, formats and registers
.. -----------------------------------------------------------------------------

=============================
Fiesole-BMRX Interface
=============================

Fiesole-BMRX receives line samples of four PON ports from the quad PHY and
the bandwidth map from the SoC's bandwidth allocation. It sends the received
bursts to the upstream MAC as self-describing 64-bit words, and it is
configured over a 32-bit AHB-Lite slave. This document gives what is seen at
those ports and registers. The design and its sizing are in the block
specification (doc/specification.rst).

One receive cycle is one clk_rx cycle of 1.6075 ns and carries 16 line bits.
A word is 64 bits unless stated. Line bits are sent most significant bit
first throughout.


1. Ports
========

1.1 Clocks and Resets
---------------------

The clocks and resets of the block are listed below. The resets are
asynchronous and active low.

==============  ===  =====  ==================================================
Port            Dir  Width  Description
==============  ===  =====  ==================================================
clk_core        in   1      core clock, 1.000 GHz
clk_rx          in   1      receive clock, 622.08 MHz, from the PHY deserializer
clk_fab         in   1      AHB-Lite clock, 400 MHz
scan_clk        in   1      tester clock, 100 MHz
rst_core_n      in   1      core domain reset
rst_rx_n        in   1      receive domain reset
rst_fab_n       in   1      fabric domain reset
==============  ===  =====  ==================================================

1.2 Lanes
---------

Each port has one sample input, timed by clk_rx.

===================  ===  =====  ========  ============================================
Port                 Dir  Width  Clock     Description
===================  ===  =====  ========  ============================================
lane0_samples        in   32     clk_rx    2x-oversampled line samples of port 0
lane1_samples        in   32     clk_rx    port 1
lane2_samples        in   32     clk_rx    port 2
lane3_samples        in   32     clk_rx    port 3
===================  ===  =====  ========  ============================================

1.3 Bandwidth Map
-----------------

The bandwidth map is a valid/ready interface with one ready bit per port.

==================  ===  =====  ========  ============================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ============================================
bwmap_valid         in   1      clk_core  allocation valid
bwmap_ready         out  4      clk_core  bit p set when port p can take an allocation
bwmap_port          in   2      clk_core  port of the allocation
bwmap_onu           in   8      clk_core  ONU index, which addresses the ONU's context
bwmap_alloc         in   64     clk_core  allocation (section 4.1)
bwmap_frame_start   in   1      clk_core  one-cycle pulse at each upstream frame start
==================  ===  =====  ========  ============================================

1.4 MAC Output
--------------

Output words go to the upstream MAC over a valid/ready interface.

==================  ===  =====  ========  ============================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ============================================
mac_valid           out  1      clk_core  output word valid
mac_ready           in   1      clk_core  MAC accepts the word
mac_data            out  64     clk_core  output word (section 6)
mac_sideband        out  24     clk_core  word descriptor (section 6.1)
==================  ===  =====  ========  ============================================

1.5 AHB-Lite
------------

The register slave follows AHB-Lite with 32-bit data. Only word transfers
are legal.

==================  ===  =====  ========  ============================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ============================================
ahb_hsel            in   1      clk_fab   slave select
ahb_haddr           in   12     clk_fab   byte address
ahb_htrans          in   2      clk_fab   transfer type
ahb_hwrite          in   1      clk_fab   1 for a write
ahb_hsize           in   3      clk_fab   transfer size, only 3'b010 (word) is legal
ahb_hwdata          in   32     clk_fab   write data
ahb_hready          in   1      clk_fab   bus HREADY
ahb_hreadyout       out  1      clk_fab   slave ready
ahb_hresp           out  1      clk_fab   0 OKAY, 1 ERROR
ahb_hrdata          out  32     clk_fab   read data
==================  ===  =====  ========  ============================================

1.6 Test
--------

The test ports are listed below. test_mode and the test_pulse inputs are
static during a pattern.

==================  ===  =====  ========  ============================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ============================================
test_mode           in   1      static    1 in shift and capture
test_pulse_core     in   1      static    controller A gives capture pulses on clk_core
test_pulse_rx       in   1      static    controller B gives capture pulses on clk_rx
test_pulse_double   in   1      static    1 for two capture pulses, 0 for one
scan_en             in   1      scan_clk  shift enable
scan_in             in   16     scan_clk  chain inputs
scan_out            out  16     scan_clk  chain outputs, 0 before scan insertion
==================  ===  =====  ========  ============================================


2. Port Timing
==============

Port budgets count from the mean clock arrival at the block's port registers,
and the SoC balances its own clocks to the block's insertion delay. The input
figure is the part of the period used outside the block before an input is
valid. The output figure is the part that the outside needs before its
capturing edge. The minimum input and output delays are 0 ps. The budgets are
listed below.

================  ========  ==========  ==========
Ports             Clock     Input       Output
================  ========  ==========  ==========
laneN_samples     clk_rx    560 ps
``bwmap_*``       clk_core  450 ps      450 ps
``mac_*``         clk_core  500 ps      500 ps
``ahb_*``         clk_fab   1.250 ns    1.375 ns
================  ========  ==========  ==========

The constraints assume that every input, clocks included, is driven by an
ASAP7 BUFx4_ASAP7_75t_R, and that every output drives a load of 5 fF.


3. Transfers
============

A valid/ready transfer takes place on a rising clk_core edge at which valid
and ready are both high.

An allocation transfers when bwmap_valid and bwmap_ready[bwmap_port] are
both high. Each ready bit comes from a register. It depends on its own
port's grant FIFO and on the allocations already taken for that port, on the
reset state of the block and on the receive side's ready, and never on
bwmap_valid or bwmap_port in the same cycle, so the SoC can see which ports
can take an allocation. The block takes the allocation fields only in the
transfer cycle. The SoC may therefore withdraw an allocation that has not
transferred, or replace it with one for another port.

A port takes a new allocation only when none of its own is still being
processed. Its ready bit is 0 in the cycles after a transfer and returns to 1
in the tenth cycle after it at the earliest, so each port takes at most one
allocation every 10 clk_core cycles. The four ports are paced independently.

mac_valid does not depend on mac_ready. Once mac_valid is high, it stays high
with mac_data and mac_sideband unchanged until the word transfers.

An AHB-Lite transfer starts when ahb_hsel and ahb_hready are high and
ahb_htrans is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY
response. Write data is taken in the data phase.


4. Bandwidth Map and Grants
===========================

4.1 Allocation
--------------

An allocation names one burst. Its fields are listed below. The equalization
delay and the profile index come from the context of the ONU, addressed by
bwmap_port and bwmap_onu. The alloc_id is carried into the header unchanged
and need not equal the ONU index.

======  ==============  ========================================================
Bits    Field           Meaning
======  ==============  ========================================================
16:0    start_time      receive cycles from the frame start, 0 to FRAME_LEN-1
29:17   length_words    payload data words of 64 bits, 0 to 8191, FEC parity not counted
43:30   alloc_id        allocation identifier
63:44   reserved        ignored
======  ==============  ========================================================

4.2 Frames and Arm Time
-----------------------

bwmap_frame_start marks the start of each upstream frame. Pulses must be at
least 64 clk_core cycles apart. The grant aligner counts accepted frame
starts from reset in a 2-bit count F. A frame start is accepted only while the
receive side is ready (section 10), and a frame start that is not accepted is
ignored by the aligner and by every lane alike.

An allocation that transfers after the k-th accepted frame start belongs to
the frame that begins at the next one. An allocation that transfers in the
same cycle as a frame start is counted after it. The aligner adds the
equalization delay and reduces the sum once:

==============================  =======================  ====================
Condition, t = start_time+eqd   arm_time                 frame_tag
==============================  =======================  ====================
t < FRAME_LEN                   t                        F + 1 (mod 4)
t >= FRAME_LEN                  t - FRAME_LEN            F + 2 (mod 4)
==============================  =======================  ====================

Software keeps every equalization delay below FRAME_LEN, and start_time is
below FRAME_LEN. For example, with FRAME_LEN = 77,760, start_time = 77,000
and eqd = 2,000, t is 79,000. The grant then arms at cycle 1,240 of frame
F + 2, one frame after the frame that the allocation names.

Each lane keeps a frame timer and a 2-bit frame count. The timer restarts at 0
with each frame start that reaches the lane and counts receive cycles,
saturating at its maximum. The count increments with each frame start. A core
or receive reset clears both, and the aligner's count F with them. The lane's
timer starts from the frame-start pulse after it has crossed into clk_rx. It
is 0 in the receive cycle that begins with the fourth or fifth rising clk_rx
edge after the clk_core edge that samples bwmap_frame_start, 5.8 to 7.4 ns
after that edge, and it is t in the cycle that begins t edges later. The
equalization delay absorbs this latency, and the guard time absorbs its
variation of one receive cycle, which follows from the phase of clk_rx
against clk_core.

4.3 Grant Handling in the Lane
------------------------------

An idle lane looks at the grant at the head of its FIFO and takes d, the
number of frame starts from the lane's current frame to the frame that the
grant's frame_tag names (section 4.2). d is at most 2, and it is negative
when that frame has passed, by however many frame starts. The lane acts as
the table shows.

====================================  =============================================================
Condition                             Action
====================================  =============================================================
lane enable 0                         grant taken, header and trailer with status 3, no payload
d < 0                                 grant taken, header and trailer with status 2 (late grant)
d = 0 and timer > arm_time            grant taken, header and trailer with status 2 (late grant)
d = 0 and timer = arm_time            grant taken, burst search started
d > 0, or d = 0 and timer < arm_time  wait
====================================  =============================================================

A grant whose time has passed is therefore closed as soon as the lane is
idle, and no grant holds up its port past the end of its own frame. This
holds however long the lane was busy with earlier bursts or held by a full
receive FIFO. A grant that the aligner computed after a frame start never
reaches the lane before that frame start.

After a burst the lane is idle again from the third receive cycle after the
cycle in which the burst's last bit is on the pins. After a burst of length
0 it is idle from the fourth cycle after the cycle of its last delimiter bit,
and after a burst closed with status 1 from 4 x window + 11 cycles after that
burst's arm cycle. A grant whose arm cycle comes earlier finds the lane busy
and is closed as a late grant.

The lane takes the delimiter, threshold, fec setting and length of a grant
at the arm time and keeps them to the end of the burst. The grant's slot in
the grant FIFO is freed once the lane has written the grant's first word into
its receive FIFO as four entries, which takes four receive cycles when that
FIFO has room.

4.4 Grant FIFO Full
-------------------

Each port's grant FIFO holds 64 grants. While port p's FIFO has no free slot,
bwmap_ready[p] is 0 and allocations for port p wait at the SoC. The other
ready bits are not affected, so allocations for other ports keep
transferring. An allocation that waits too long reaches the lane after its
time and is reported as a late grant.


5. Line Format and Receive Behaviour
====================================

5.1 Samples
-----------

Within laneN_samples, sample 31 is the earliest. Line bit i of a receive
cycle (i = 0 for the earliest of its 16 bits) is carried by sample 31-2i in
phase 0 and by sample 30-2i in phase 1. Within a 64-bit word, bit 63 is the
earliest line bit and bits 63:56 form the first RS symbol.

5.2 Burst
---------

A burst consists of a guard of arbitrary bits, a preamble of alternating
ones and zeros, a 64-bit delimiter and the scrambled payload. The lane starts
looking for a burst in the receive cycle in which its timer equals the
grant's arm_time. The preamble must begin at or after that cycle. The payload
length in 64-bit line words is

    length_words + 4 x ceil(length_words / 27) for a burst with FEC,
    length_words without FEC.

A burst with FEC is a sequence of codewords, each of min(27, remaining) data
words followed by 4 parity words.

5.3 Phase and Delimiter
-----------------------

For each sampling phase the lane counts 64 transitions between successive
bits, those among the 64 bits of four successive receive cycles and the one
from the bit before them. The count judged in a cycle covers the words on the
pins two to five cycles earlier. The first phase whose count reaches 60 is
locked, and phase 0 is taken when both reach it in the same cycle. The locked
phase is applied within 6 receive cycles of the cycle in which the 64th
preamble bit is on the pins, so a 160-bit preamble is enough for lock.

After lock, the lane compares the grant's delimiter with the 16 windows that
end in each receive cycle and accepts the earliest window whose number of
mismatched bits is at most the grant's threshold. The first windows searched
end in the word on the pins in the cycle in which the searching lane first
sees a count of 60 or more. The first aligned payload word is written into the
lane's FIFO within 5 receive cycles of the cycle in which the last delimiter
bit is on the pins. A delimiter counts only if its last bit is on the pins
within (window + 2) x 4 - 1 receive cycles after the arm cycle. Otherwise the
burst is closed with status 1.

5.4 Descrambling and FEC
------------------------

The payload, parity included, is descrambled by an additive keystream. With
n = 0 for the first payload bit, k[n] = 1 for n < 58 and
k[n] = k[n-58] XOR k[n-39] for n >= 58. Each payload bit is the line bit XOR
k[n].

The code is RS(248,216) over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02 and the generator
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^31). It is systematic:
c(x) = m(x) x^32 + (m(x) x^32 mod g(x)). Symbols are sent highest degree
first, so the first data symbol is the coefficient of x^(n-1). A codeword with
w data words has n = 8w + 32 symbols, for w = 1 to 27. The decoder corrects up
to 16 symbol errors. A codeword is uncorrectable when the locator degree
exceeds 16, when the locator has degree 0 although the syndromes are not all
zero, or when the number of its roots among positions 0 to n-1 differs from
its degree. An uncorrectable codeword is delivered as received.

5.5 Lane Status
---------------

Every grant ends with a lane status, which is reported in the trailer. The
values are listed below.

======  ======================================================================
Status  Meaning
======  ======================================================================
0       burst complete
1       no delimiter found in time
2       late grant, its time had passed when the lane reached it
3       lane disabled when the grant was taken
4       payload words dropped because the lane's FIFO was full
5       burst cut by a receive domain reset
======  ======================================================================

The lane samples its enable when it takes a grant. A burst in progress runs
to its end even if the enable falls meanwhile.

A burst with status 4 is cut in whole words. The payload words received in
full before the first word that met a full FIFO are delivered in line order
with indices 0, 1, 2 and so on, and every later word of the burst is
dropped. No word is delivered when the lane's FIFO had no room for the
burst's header as the payload began. In a burst with FEC, the codewords that
were complete before the cut are decoded as usual, and the words of the
codeword that the cut leaves partial are delivered undecoded and marked
released.


6. Output Words
===============

Every grant produces one header, the burst's payload words and one trailer.
A grant closed with status 1, 2 or 3 produces a header and a trailer only.

6.1 Sideband
------------

The sideband accompanies every word with the fields below.

=====  ==============  ======================================================================
Bits   Field           Meaning
=====  ==============  ======================================================================
23:22  type            0 header, 1 payload, 2 trailer
21:20  port            port of the burst
19:12  onu             ONU index of the burst
11     fec             the burst is FEC-protected
10     corrected       payload word of a codeword with at least one corrected symbol, 0 in header and trailer
9      uncorrectable   payload word of a codeword that failed decoding, 0 in header and trailer
8      released        payload word of a codeword delivered undecoded (overload or cut), 0 in header and trailer
7:0    index           payload word index within the burst, mod 256, 0 in header and trailer
=====  ==============  ======================================================================

A codeword counts as corrected when at least one of its symbols was
corrected, parity symbols included. Its payload words carry the corrected
flag even when every corrected symbol lay in the parity, which is not
delivered.

6.2 Header
----------

The header carries the grant as it was accepted.

======  ==============  ======================================================
Bits    Field           Meaning
======  ==============  ======================================================
63:50   alloc_id        from the allocation
49:42   onu             bwmap_onu
41:40   port            bwmap_port
39:27   length_words    from the allocation
26      fec             from the profile
25:9    arm_time        section 4.2
8:7     frame_tag       section 4.2
6:0     zero
======  ==============  ======================================================

6.3 Payload
-----------

Payload words are the descrambled data words of the burst in line order. For
a burst with FEC the parity words are removed, and each data word is
corrected, delivered as received when its codeword is uncorrectable, or
delivered as received and marked released. Unprotected bursts are delivered
as descrambled.

6.4 Trailer
-----------

The trailer closes the burst with the fields below. All counts saturate.

======  ======================  ================================================
Bits    Field                   Meaning
======  ======================  ================================================
63:51   words                   payload words delivered
50:48   status                  lane status (section 5.5)
47      corrupted               status not 0, or words not equal to length_words
46      phase                   sampling phase, see below
45:39   mismatches              delimiter mismatches of the accepted window, see below
38:31   corrected codewords     codewords with at least one corrected symbol
30:23   uncorrectable           codewords that failed decoding
22:15   released                codewords delivered undecoded
14:0    symbols                 symbols corrected, parity symbols included
======  ======================  ================================================

With status 4 or 5, words counts the payload words delivered before the
cut. The codeword counts cover the delivered codewords only, and a partial
codeword of which words were delivered counts as released.

The phase and mismatch fields depend on the lane status as follows.

======  ============================================  =====================================
Status  Phase                                         Mismatches
======  ============================================  =====================================
0, 4    locked phase                                  count of the accepted window, 0 to 31
1       phase the lane locked to, 0 if it never did   0
2, 3    0                                             0
5       0                                             0
======  ============================================  =====================================

6.5 Order and Rate
------------------

For one port, bursts leave in grant order, and the words of a burst leave in
line order between its header and trailer. This holds also when a later
codeword of the burst skips the solver or is released by overload. It waits
for the earlier codewords of its port. The interleaving of different ports'
words is free. A port whose codeword waits for the decoder holds up only its
own later words, so the other ports' headers, trailers and unprotected words
go ahead of it.

The MAC must accept on average at least 0.63 words per cycle, which is the
line rate of four ports plus the headers and trailers of long bursts. The
longest MAC stall absorbed is 40 cycles. mac_ready may stay low for up to 40
cycles at a time, provided each such pause is followed by a ready run at
least 1.72 times as long, so that the average holds over every pause and the
run after it. Within the decoder's sustained limit (block specification,
section 4), such a MAC gets every codeword decoded and no word dropped, up to
the rated load of section 5.2 of that document, which is four ports of
back-to-back bursts of full codewords with errors in every codeword. A longer stall can fill the codeword pool and the lanes' FIFOs. It
then makes the lanes drop payload words, and it can make the decoder release
codewords. Both are flagged in the trailer, as status 4 and as released
codewords.


7. Registers
============

7.1 Map
-------

Registers are 32 bits wide at byte addresses. Registers marked core live in
the core domain and are reached through a request and acknowledge handshake.
The map is given below.

=======  ===========  ======  ====  ==========  ==================================================
Address  Name         Access  Side  Reset       Description
=======  ===========  ======  ====  ==========  ==================================================
0x000    ID           RO      fab   0x424D5258  block identifier
0x004    CTRL         RW      fab   0           lane enables
0x008    STATUS       RO      fab               domain status
0x00C    FRAME_LEN    RW      core  77,760      frame length in receive cycles
0x010    PROF_DLO     RW      fab   0           profile shadow, delimiter bits 31:0
0x014    PROF_DHI     RW      fab   0           profile shadow, delimiter bits 63:32
0x018    PROF_CFG     RW      fab   0           profile shadow, threshold, window and fec
0x01C    PROF_COMMIT  WO      core              copies the shadow into one profile entry
0x020    CTX_ADDR     RW      fab   0           context address
0x024    CTX_CFG      RW      fab   0           equalization delay and profile for a context write
0x028    CTX_CMD      WO      core              context command
0x02C    CTX_DLO      RO      fab   0           bits 31:0 of the last context read
0x030    CTX_DHI      RO      fab   0           bits 63:32 of the last context read
0x040    PORT_STAT0   RO      core  0           port 0 counters
0x044    PORT_STAT1   RO      core  0           port 1 counters
0x048    PORT_STAT2   RO      core  0           port 2 counters
0x04C    PORT_STAT3   RO      core  0           port 3 counters
0x050    RELEASED     RO      core  0           codewords delivered undecoded, released by overload or cut by a receive reset or a full receive FIFO
=======  ===========  ======  ====  ==========  ==================================================

7.2 Fields
----------

Bits not listed read 0 and ignore writes. The fields are given below.

============  ======  ==================================================================
Register      Bits    Field
============  ======  ==================================================================
CTRL          3:0     lane enable, bit p for port p
STATUS        0       core side up: rst_core_n released and synchronized into clk_fab
STATUS        1       receive side ready: the frame-start receiver reports ready, synchronized into clk_fab
FRAME_LEN     16:0    frame length in receive cycles (77,760 is 125 us)
PROF_CFG      4:0     threshold, delimiter mismatches accepted, 0 to 31
PROF_CFG      11:8    window, preamble length in 64-bit units, 0 to 15
PROF_CFG      16      fec
PROF_COMMIT   1:0     profile entry to be written, bits 31:2 ignored
CTX_ADDR      7:0     ONU index
CTX_ADDR      9:8     port
CTX_CFG       16:0    equalization delay in receive cycles, below FRAME_LEN
CTX_CFG       18:17   profile index
CTX_CMD       31:0    1 read context, 2 write delay and profile from CTX_CFG, 3 clear counters
PORT_STATp    15:0    bursts received (status 0, 4 or 5), wrapping
PORT_STATp    23:16   late grants (status 2), saturating at 255
PORT_STATp    31:24   lost bursts (status 1), saturating at 255
RELEASED      15:0    codewords delivered undecoded, released by overload or cut by a receive reset or a full receive FIFO, saturating at 65,535
============  ======  ==================================================================

The four profile entries reset to zero. A context command acts on the
context at CTX_ADDR. A read command leaves the context word in CTX_DLO and
CTX_DHI. A write command changes only the delay and profile fields, and a
clear command only the counters. A CTX_CMD write of any value other than 1,
2 or 3 has no effect. STATUS bit 0 does not wait for the clearing sweep of
section 8.

7.3 Access Rules
----------------

The slave answers as follows:

* A fab-side register access completes with no wait state. A read right
  behind a write to the same register returns the new value.
* A core-side access inserts wait states until the acknowledge returns. In
  an idle block a context command (a CTX_CMD write of 1, 2 or 3) takes 6 or
  7 wait states, depending on the phase of clk_core against clk_fab, and
  every other core-side access takes 5. An access issued right behind
  another core-side access takes up to 2 more, and one after a single idle
  cycle up to 1 more, because the request is raised only after the previous
  acknowledge has fallen.
* A context command also waits while the context memory serves lookups and
  counter updates (section 9.1). One arbiter serves the memories of all four
  ports, one request a cycle, with lookups first, counter updates second and
  register commands last. After a counter update of its own port the command
  also waits in the third cycle, while the update is written back, and in
  the two cycles before it when the update is to the command's own context
  word. A context command that waits w clk_core cycles in this way takes at
  most 7 + (2w + 1)/5 wait states, rounded down.
* Lookups come at most four in a row and four in any 10 cycles, so with
  lookups alone a context command takes at most 8 wait states. Counter
  updates come one per trailer of a received burst, at most one every 2
  cycles. Trailers follow each other that closely only after they have
  queued behind a MAC stall or behind a codeword that waits for the decoder,
  and at most 31 of one port can queue, 4 in the receive FIFO and 27 in the
  FEC intake (26 descriptor entries, each holding at most one trailer of a
  received burst, and the token register). Because the arbiter reserves no
  cycle for register commands, the wait ends only when these requests leave
  a cycle free. If the bursts of
  every lane carry a preamble of at least 64 bits, a lane receives at most
  one burst every 11 receive cycles. The queues then drain, w is at most
  1,283, and a context command takes at most 520 wait states. For shorter
  preambles the design guarantees no bound. A context command issued during
  the clearing sweep after a core reset (section 8) waits for the sweep, at
  most 109 wait states.
* An unmapped address, a size other than a word, an address with bits 1:0
  not zero, and a write to a read-only register get the two-cycle ERROR
  response and have no effect.
* A read of a write-only register (PROF_COMMIT, CTX_CMD) is a core-side
  access that returns 0 with OKAY. It waits for the acknowledge, and it gets
  ERROR while the core domain is in reset, as every core-side access does.
* A core-side access gets the two-cycle ERROR response when the core domain
  is in reset at the access (STATUS bit 0 is 0) or enters reset before the
  acknowledge. The core reset returns the core-side state to its reset
  values, so the access leaves no effect.


8. Context Word
===============

Each port has 256 context words, one per ONU. The layout is given below.

======  ========================================================================
Bits    Field
======  ========================================================================
16:0    equalization delay in receive cycles, below FRAME_LEN
18:17   profile index
23:19   reserved, 0
31:24   uncorrectable codewords, released ones included, saturating
47:32   corrected symbols, parity symbols included, saturating
63:48   bursts received (status 0, 4 or 5), wrapping
======  ========================================================================

At the trailer of every received burst (status 0, 4 or 5) the formatter
adds the burst's corrected symbols and uncorrectable codewords to the ONU's
counters and counts the burst. After a core reset every context word of the
four ports is cleared, which takes 256 clk_core cycles. Software must write
the contexts again after a core reset.


9. Contention and Ordering
==========================

9.1 Context Memory
------------------

Three requesters share each port's context memory: the grant aligner's
lookup, the formatter's counter update and the register commands. The order
in which requests of different requesters are served is free. Every request
is carried out as a single read-modify-write, and a request to an address
with a write pending is held until that write is done, so no update is lost.
The outcomes for one ONU are listed below.

====================================  ==================================================================
Requests on one ONU                   Outcome
====================================  ==================================================================
update and delay or profile write     both take effect, since they change different fields
update and clear counters             either order, so the counters show the update alone or are 0
lookup and delay or profile write     the lookup returns the old pair or the new pair, never a mix
context read and update               the read returns the word before or after the update
====================================  ==================================================================

9.2 Grant FIFO
--------------

When a port's grant FIFO is full, only that port's ready bit falls (section
4.4). The grant aligner writes grants of one port in acceptance order, and
the lane takes them in that order. The SoC must therefore present the
allocations of one port in the order of their arm times, frame by frame
(section 4.2). An allocation presented behind one with a later arm time
waits behind that grant in the grant FIFO and is then closed as a late grant
(status 2).

9.3 Burst Profiles
------------------

A profile entry is changed in two steps. Software writes the shadow
registers PROF_DLO, PROF_DHI and PROF_CFG, then writes the entry number to
PROF_COMMIT, which copies the whole shadow into that entry in one clk_core
cycle. The aligner copies the entry into each grant when it accepts the
allocation. The outcomes are:

* Grants accepted before the commit, and bursts in progress, keep the old
  entry to their end.
* Allocations accepted after the commit use the new entry.
* For an allocation inside the aligner at the commit the order is free. Its
  grant carries either the whole old entry or the whole new entry.
* A partly written shadow never reaches a grant.

A profile can thus be changed while all lanes run.

9.4 Frame Start and Frame Length
--------------------------------

An allocation that transfers in the same cycle as an accepted frame start
is counted after the frame start (section 4.2). A write of FRAME_LEN applies
to allocations accepted after it. For an allocation inside the aligner at the
write the order is free, and the arm time is computed with either the old or
the new length.

9.5 Lane Enable
---------------

A CTRL write reaches the lanes through a synchronizer, a few receive cycles
later. A lane that takes a grant in that interval uses either the old or the
new enable.


10. Resets
==========

10.1 Reset of One Domain
------------------------

Each reset may be asserted alone at any time, including in mid-traffic. The
table gives what each reset does when asserted alone.

==========  ======================================================================================
Reset       Effect
==========  ======================================================================================
rst_core_n  Resets the whole core domain and all clk_rx logic. The core side of the register block is reset too, so FRAME_LEN returns to 77,760 and the profile table and counters to 0. Fab-side registers keep their values. Grants in the grant FIFOs are discarded, and the context words are cleared after the release. Bursts in progress and words not yet delivered are lost without a trailer, and mac_valid falls even with a word pending.
rst_rx_n    Resets all clk_rx logic, the core sides of the rx FIFOs and grant FIFOs, and the frame counts on both sides. Grants still in the grant FIFOs, and allocations still inside the grant aligner, are discarded and produce no words. A burst is closed if the core side had already taken the four entries of its grant word from the receive FIFO (section 4.3). Its complete codewords are delivered as usual, the partial codeword is delivered undecoded and marked released, and the trailer has status 5 and corrupted set. A burst of which the core side had taken fewer than four such entries is dropped without output. The decoder, formatter, contexts and registers keep running.
rst_fab_n   Resets the register block on both its sides, so every register returns to its reset value and the profile table to 0. CTRL returns to 0, so the lanes close each grant they take with status 3 until software enables them again. Grants already accepted keep their profile copies. The core datapath, contexts and lanes keep running.
==========  ======================================================================================

10.2 Ports in Reset
-------------------

No port accepts a transfer while the logic behind it is in reset:

* bwmap_ready is 0 while the core domain or the receive domain is in reset,
  during the context clear sweep, and until the frame-start receiver reports
  ready after its own reset.
* bwmap_frame_start is ignored while the core domain is in reset or the
  receive side is not ready.
* mac_valid is 0 while the core domain is in reset, even if a word was
  pending when the reset began.
* Lane samples are ignored while the clk_rx logic is in reset.
* While the register block is in reset, ahb_hreadyout is 1, ahb_hresp is
  OKAY and an access is ignored, with read data 0.
* A core-side register access while the core domain is in reset gets the
  ERROR response (section 7.3).

A reset asserted during operation holds these rules from the first rising
edge of the domain's clock after its assertion. At power-up the clock
controllers' glitch-free muxes pass the functional clock only from its
second rising edge, and the reset synchronizer and the port registers need
one edge each after that, so with the reset asserted from power-up the rules
hold from the fourth rising edge.

10.3 After Reset
----------------

The logic leaves reset two to three cycles of its own clock after its reset
input is released, when the reset synchronizer releases. The following
applies to the first accesses after that:

* The register block leaves reset on the second or third rising clk_fab edge
  after rst_fab_n is released. The fabric must not start an access before
  then. An access in the first cycle after that completes normally.
* After a core reset, core-side register accesses get ERROR until STATUS bit
  0 reads 1. A context command written during the clear sweep waits for the
  sweep to end.
* bwmap_ready rises after the clear sweep, once the receive side is ready. An
  allocation in the first cycle of bwmap_ready high transfers normally.
* After a receive reset, the frame-start receiver reports ready 4 receive
  cycles after its own reset ends. The lanes then take grants again from the
  next accepted frame start.
