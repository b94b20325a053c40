.. -----------------------------------------------------------------------------
.. design_review.rst  Fiesole-BMRX plan review results
.. -----------------------------------------------------------------------------

===========================
Fiesole-BMRX Design Review
===========================

The plan of Fiesole-BMRX was reviewed against its requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Faults R1 to R11 come from that review and S1 to S5 from a second review of the
plan. W1 to W3 are later findings of the project's own runs, not of a review.
C1 to C6 come from a review of the clock controllers' output stage (section
2.4 of the specification), made when the test select left the clock path.
A1 comes from a review of the per-port descriptor queues and readout of
bmrx_fec_in, the frame starts counted by the grant FIFOs and the cut of a
burst in whole words (status 4).
Each fix is part of the specification, and the last column names the run or
script that covers it. Bench runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four ports each sending one-codeword bursts of 2 data words deliver
       four codewords every 67.5 ns, but the solver needs 128 ns for them. At
       190% load the overflow buffer fills within a few rounds and the rx
       FIFOs overflow.
     - serious
     - The decoder is rated in codewords (31.25 million a second), zero
       syndromes skip the solver, completed syndromes wait in a queue, and the
       sustained limit of 1,274 line bits between protected bursts is stated.
       Beyond it the oldest waiting codeword is released and flagged.
     - bench run ``overload``
   * - R2
     - Chien search ran over data positions only. Errors at data position 100
       and parity position 10 give a locator of degree 2 with one root found,
       so a correctable codeword is declared uncorrectable, and with 17 errors
       a miscorrected codeword can leave before the failure is known.
     - serious
     - Chien and Forney evaluate all 248 positions in 31 cycles before
       readout. The root count against the degree decides failure. The pool
       and overflow buffer are sized for the extra cycles.
     - bench run ``fec``
   * - R3
     - A core reset alone sets the grant FIFO write pointer from 45 to 0, five
       Gray bits change at once, and the receive side reads 214 stale grants.
       A cleared frame-start toggle after an odd number of frames gives every
       lane a false frame start.
     - serious
     - Both sides of every crossing are reset by the combined resets of their
       domains. The toggle receiver reloads on release. A burst cut by a
       receive reset is closed with status 5.
     - bench runs ``rst_core``, ``rst_rx`` and ``rst_fab``
   * - R4
     - A glitch-free mux switched by scan_en releases scan_clk only at a
       scan_clk edge, up to 10 ns later, and scan_clk is quiet during a
       clk_core pattern. Pulses go missing or depend on phase, and the return
       to shift swallows scan_clk edges.
     - serious
     - The glitch-free mux is selected by test_mode alone, and a plain AND-OR
       on scan_en selects scan_clk or the ICG output in test mode. The
       controllers' flops are off the chains.
     - clock controller simulation over 64 trigger phases, return to shift
       included, not yet run on the netlist
   * - R5
     - The formatter reads ONU 37's context to add 5 corrected symbols while a
       register write of a new delay reads the same word. Whichever writes
       back last loses the other's change.
     - serious
     - Every update is one merge inside bmrx_ctx_arb, and a request to an
       address with a write pending is held. A lookup that meets a delay
       write returns the old or the new value.
     - bench run ``profile``
   * - R6
     - With one bwmap_ready, port 0 polling 200 ONUs fills its grant FIFO and
       holds ready low for about 80 us. The allocations for ports 1 to 3
       behind it arrive after their bursts.
     - serious
     - bwmap_ready has one bit per port, and an allocation transfers on the
       bit of its own port.
     - bench run ``grantfull``
   * - R7
     - With controller A at the flop centroid 45 um below the pin, the clock
       runs down and back up about 185 um to the mac registers, about 405 ps
       at SS with RVT buffers and 425 ps with OCV, against 350 ps.
     - serious
     - clk_core enters above the flop centroid with controller A beside the
       pin, trunks run under a non-default rule of double spacing on M4 to
       M7, clock cells are LVT or SLVT, clock gates over 32 flops are split
       and each SRAM clock pin has a buffer of its own.
     - clock skew and insertion script, func and capture, SS and FF, on the
       routed database: clk_core 370.2 ps at func SS and 412.6 ps at capture
       SS, still over (runs/r12)
   * - R8
     - A reformulated solver has 49 processing elements and 98 GF(2^8)
       multipliers, about 13,000 cells. The decoder comes to 27,000 to 30,000
       cells and the block to about 62,000, not 50,000.
     - serious
     - The planned size is corrected from the first synthesis, which counted
       160,693 cells. FEC_SYMBOLS stays 8, no function is removed to reach a
       size, and the outline follows the measured cells.
     - first synthesis, runs/r01
   * - R9
     - Allocations name a 14-bit Alloc-ID but contexts are indexed by ONU, so
       ONU 17 granted on Alloc-ID 1041 is armed with another ONU's delay.
     - minor
     - bwmap_onu carries the ONU index beside each allocation.
     - every bench run (no Alloc-ID equals its ONU index)
   * - R10
     - The profile table may change only while the lane is disabled, which
       loses bursts arriving about every 0.6 us.
     - minor
     - Replaced by the fix of S3, so a profile changes while the lanes run.
     - bench run ``profile``
   * - R11
     - A total cap of 13,000 flops, spread over the domains, needs 5, 10 and
       2 chains of 850 flops, 17 in all.
     - minor
     - Flops are capped by domain at 4,250, 8,500 and 850 for 5, 10 and 1
       chains.
     - scan chain check
   * - S1
     - In a 77,760-cycle frame, an allocation at cycle 77,000 for an ONU with
       a delay of 2,000 gets arm time 79,000, which the frame timer never
       reaches, so the port is blocked. Wrapping it to 1,240 without a frame
       number arms it a frame early, and no rule covers a passed grant.
     - serious
     - A grant carries the arm time, reduced once, and a 2-bit frame tag. The
       aligner and the lanes count accepted frame starts from the same
       resets. A grant whose time has passed is closed with status 2.
     - bench run ``frames``
   * - S2
     - Port 0 sends a full codeword with 3 errors and then a clean shortened
       codeword. The second skips decoding and is ready about 30 cycles before
       the first, so the MAC gets the burst's payload out of order. The
       overload rule can do the same.
     - serious
     - One order queue holds everything that leaves. A port's codewords leave
       in arrival order, so a skipped or released codeword waits for its
       predecessors.
     - every bench run (order of each port's words) and ``workload``
   * - S3
     - A lane takes the last grant naming profile 3, and software then
       rewrites half of its delimiter. The lane compares against bits that
       change asynchronously to clk_rx and misses the burst. An allocation
       accepted between the two writes fails the same way.
     - serious
     - Profiles are written to shadow registers and committed in one clk_core
       cycle. The entry is copied into the grant at acceptance, and the lane
       uses only the grant.
     - bench run ``profile``
   * - S4
     - After an odd number of frame starts the toggle source is 1. A receive
       reset alone makes the receiver load 0 from its synchronizer, and the 1
       arriving two cycles later is taken as a frame start. Grants arm at wrong
       times for up to 125 us.
     - serious
     - The toggle source is reset with the receiver. After reset the receiver
       copies its synchronizer for 4 receive cycles with events suppressed
       before it reports ready, and the aligner counts frame starts only while
       it is ready.
     - bench run ``rst_rx``
   * - S5
     - A core reset arrives while a context read waits for its acknowledge.
       The handshake is cleared, no acknowledge comes, and ahb_hreadyout stays
       low until the fabric is reset. An access during a core reset is
       undefined.
     - serious
     - An access whose domain is in reset, or enters reset before the
       acknowledge, ends with the two-cycle ERROR response. The bus-side state
       for this is reset by rst_fab_n alone.
     - bench runs ``regs`` and ``rst_core``
   * - W1
     - Four full codewords complete together. The first is read out about 63
       to 75 cycles later, and until then the 108 held words, the words that
       arrive meanwhile and the partly filled blocks exceed the 174 words of
       the pool and a 48-word overflow buffer. The workload run released 12
       codewords below the rated load.
     - serious
     - The overflow buffer holds 64 words, 192 words in all with the pool,
       in blocks of 3 words (specification, section 5.2). The workload run
       releases none and measures 60.7 Gb/s.
     - bench run ``workload``
   * - W2
     - A receive reset arrives while the MAC is held and two ports wait on
       full stores. Their bursts in the core are cut only while the token
       register is empty, which it never is during the reset, so they close
       with status 0 and absorb the words of the next burst.
     - serious
     - The cut is remembered until the token register is free, a START
       inside an open burst cuts it too, and nothing is popped while a cut
       is owed.
     - bench run ``rst_rx``
   * - W3
     - In shift mode every domain runs on scan_clk through trees of
       different latency, so the functional D paths across domains show up
       to 390 ps of hold miss. Repairing them put 4,095 hold buffers into
       the crossings, which then broke their 1,000 ps max-delay bound by
       418 ps in capture mode.
     - serious
     - Hold on functional D inputs is cut in shift mode alone, where scan_en
       selects SI on every scan flop and the storage flops hold nothing that
       the capture uses. D inputs that an input port reaches keep the check,
       so that every port is timed for hold.
     - scan shift simulation with every D input unknown; runs/r08
   * - C1
     - The controllers split scan_clk from the capture pulses by scan_en with
       no glitch protection, and the specification gave the low phase of
       scan_clk as the time scan_en moves, while the constraints budget it 0
       to 5,000 ps after scan_clk's rising edge. A scan_en edge that reaches
       a controller 200 ps before the falling edge of scan_clk passed a
       0.2 ns pulse to the clk_core tree (RTL simulation with input skew).
       The previous structure gives the same pulse.
     - serious
     - Moving scan_en only while scan_clk is low is a tester rule, stated in
       section 2.4 and in the integration notes (sections 2 and 3). The
       constraints budget scan_en and test_mode 5,000 to 8,000 ps after
       scan_clk's rising edge, inert since every mode holds both by case
       analysis.
     - none in the project's checks
   * - C2
     - Raising test_mode clears the functional enable at once, so a running
       functional pulse is cut (32 of 64 clk_core phases, 0 to 484 ps wide).
     - minor
     - Section 2.4 says that only the newly selected clock starts whole.
       Shift reloads every chain, so the short pulse cannot change a result.
     - review simulation only
   * - C3
     - scan_en raised before the programmed pulses end cuts the last one
       (0.2 ns with scan_en back at 1 after 4 ns at clk_core).
     - minor
     - Section 2.4 gives the capture window of 12 cycles of the programmed
       clock as a tester rule.
     - controller simulation (12-cycle window)
   * - C4
     - The test side arms only on a test clock edge. With scan_en low at the
       arming pulse, the controllers passed 3 of the next 4 shift pulses
       and the clk_fab mux 4, so the first load would be one bit short.
     - minor
     - scan_en is set before test_mode on entry to test (section 2.4 and
       step 1 of the integration notes).
     - integration notes, section 3
   * - C5
     - OpenSTA infers no clock gating check on the AO222 output gate (nor on
       the AO22 before it), so no sign-off mode times the enables against
       the clocks they gate. On an unplaced RVT netlist at SS the enables
       moved at least 154 ps after their clock fell and about 316 ps ahead
       of the next rising edge at 1 GHz.
     - minor
     - None yet. An own check of each enable's arrival at the output gate
       against its clock is an open item.
     - none
   * - C6
     - The mode files cut only one input of each output gate by
       set_disable_timing. scan_clk in func and capture mode and the pulse
       clock in shift mode are blocked by case analysis through the two
       enable ANDs that synthesis builds, and a comment in the shift mode
       file still names the previous test select.
     - minor
     - Every mode file cuts each output gate's arcs from the clocks
       that the mode does not select.
     - none
   * - A1
     - Each of the four ports sends one FEC burst of one full codeword with
       errors, the four ending within about 80 ns, and port 0 then sends
       three unprotected bursts of one word back to back (160-bit preamble,
       64-bit guard). About 80 cycles after port 0's codeword completes, its
       header queue holds 3 entries while the codeword still waits for its
       result, so the first overload rule releases port 3's codeword from the
       syndrome queue. Every port is far inside the sustained limit and the
       MAC is always ready. The release does not advance port 0's codeword,
       which is already past the solver. Without the three short bursts
       nothing is released.
     - serious
     - The first overload rule fires for a port only when the port's own
       full queue holds back a token, its head codeword waits for its
       result, and the syndrome queue still holds a codeword of that port
       (a per-port flag from the decoder). A release moves only queued
       codewords ahead, so a port whose codewords are past the solver
       releases nothing. Sections 4 and 5.2 state the rule and the queue
       levels that short bursts behind a codeword reach.
     - bench run ``overload``

The output stage keeps the previous function. Its output over the six
inputs (three clocks, scan_en and both enables) matched the previous
structure's in all 64 rows, with the kit's cell models, and the mux flops are
unchanged. The 64-phase bench of the controllers gave 320 trials without a
miss on the new RTL with zero-delay cells, and 4,096 power-up states gave the
same outputs as the previous structure.
