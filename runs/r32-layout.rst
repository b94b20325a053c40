.. -----------------------------------------------------------------------------
.. r32-layout.rst  Runs 30 to 32: FEC intake storage, layout and sign-off
.. -----------------------------------------------------------------------------

=============================================================
Runs 30 to 32: Layout and Sign-off of the FEC Intake's Chunks
=============================================================

Runs 30 to 32 lay out the FEC intake whose headers are stored in the
codeword pool (section 1). Runs 30 and 31 were ``make gds
FLOW_THREADS=12`` from clean clones of ff272d6 and 0c95b00 and were stopped
in their tree stage on their placement figures (section 2). Run 32 is
``make gds FLOW_THREADS=12`` from a clean clone of e5c435d with an empty
build folder, followed by ``signoff run signoff/bmrx.toml --record -j 10``
and ``make own-checks`` side by side from b2465b3, whose stage inputs are
the same. Sign-off failed on hold at five lane-sample inputs and the own
clock check on clk_core's skew (sections 4 and 5).

1. RTL Change
=============

Behind a codeword that waits for its decoder result, each port of
bmrx_fec_in held its later items in a 4-entry header queue and a 12-entry
descriptor queue, of which 10 entries were usable. A protected burst took
a header entry and three descriptors, a protected grant closed without data
a header entry and two, and an unprotected burst of length 0 one
descriptor. Two or three short protected bursts, four silent protected
grants or about eight length-0 bursts filled a port's queues long before a
codeword served last of eight was read, about 250 cycles after it
completed. The first overload rule then released a codeword inside the
sustained limit, or, once the codeword was in the solver, the parser
stopped and the receive FIFO overflowed (status 4 with the MAC always
ready). Beyond the limit the same stop lost words.

From ff272d6 every header opens a chunk in the pool, as an unprotected
burst's header already did. A protected burst's first data word closes
the header's chunk and starts its codeword in a block of its own, and a
trailer that comes first closes the chunk as header and trailer, so a
grant closed without data takes one descriptor entry and one block on
every profile. The header queues (880 flops) are gone. From 0c95b00 and
e5c435d each descriptor queue holds 26 entries (25 rows and a head
register, 24 usable), against the 22 that specification 5.2 counts for
the densest items within the limit in the longest wait.

======================================================  ===============  ===============
Overload run case (sign-off bench, seed 1)              2883393          e5c435d
======================================================  ===============  ===============
overload_clean_behind, 4 bursts, 160-bit preambles      1 released       0 released
overload_clean_behind, 8 bursts, 80-bit preambles       1 released,      0 released,
                                                        1 status 4       0 status 4
overload_silent_behind, window 1, 4 grants              1 status 4       0 status 4
overload_silent_behind, window 2, 6 grants              1 released,      0 released,
                                                        1 status 4       0 status 4
overload_empty_behind, 10 bursts of length 0            1 status 4       0 status 4
overload_empty_behind, 16 bursts of length 0            1 released       0 released
overload_back_to_back, beyond the limit                 3 status 4       0 status 4 (44 of 145 released)
======================================================  ===============  ===============

The four-lane variants of overload_silent_behind (17 grants of window 0,
11 cycles apart, on every lane) and overload_empty_behind (16 bursts of
length 0 on every lane) came later (1de31b7). On 03e1c1d's RTL they
released 3 and 1 of 8 codewords; on e5c435d they release none and decode
all 8. A monitor outside the bench, not committed, read at most 48 of the
pool's 64 blocks in use in either variant and at most 16 entries in lane
0's descriptor queue.

2. Runs 30 and 31
=================

Run 30 (ff272d6, 28-row descriptor queues read straight from the rows)
placed at 54.1% of the L core, 22,184.0 um2 of cells and taps, over the
52 +- 2% of the floorplan check. Its synthesis held 148,863 cells and
20,518.5 um2, of which u_fec_in took 27,021 cells; a trial synthesis of
the same RTL with 24 rows had taken 25,595 cells and 20,311.8 um2 and
placed at 53.7%. Its placed func timing at SS read -42.4 ps on clk_core,
six endpoints, all on paths from a port's descriptor read pointer through
the row multiplexer, the head's decode flag, the choice of port and the
pop back into the pointers (depth 21 to 23). The mapper had sped that path
up at the cost of area. In 0c95b00 the oldest entry moved into a register
ahead of the rows, and the queue shrank to 26 entries.

Run 31 (0c95b00) placed at 53.9% (22,069.5 um2), and its placed timing
read -32.8 ps from u_fec_in/read_descriptor through the choice of port and
the pop into the clock gates of the descriptor rows (depth 15 to 16): the
pop now decided whether a new entry went to the rows or to the head
register. It also read -140.8 ps from u_rx_fifo3's read register to
scan_out[14], where run 30 had read +20.4 ps and run 32 reads +42.9 ps at
the same stage, so that figure follows the placement of the chain's last
flop. In e5c435d an entry goes to the rows whenever the head register is
valid or the rows hold one, and the pop selects only the register's load.
Both runs were stopped in their tree stage.

=======================================  ==================  ==================  ==================
Figure                                   Run 30              Run 31              Run 32
=======================================  ==================  ==================  ==================
cells and area at synthesis              148,863, 20,518.5   147,702, 20,393.4   147,877, 20,405.2
placed cells and taps (um2), share       22,184.0, 54.1%     22,069.5, 53.9%     22,057.3, 53.8%
placed setup, clk_core, func, SS         -42.4 ps            -140.8 ps           +25.8 ps
=======================================  ==================  ==================  ==================

Run 29 had placed 22,122.3 um2 (53.97%) with 148,816 cells and 20,452.2
um2 at synthesis.

3. Run 32 Flow
==============

Started at 00:29 UTC on twelve flow threads, on a machine shared with
bench, mutant and CI runs of three to twelve threads. Each stage ended as
follows:

=======================================  ===========  ==========
Stage                                    Ended (UTC)  Took
=======================================  ===========  ==========
Synthesis                                00:37        8 min
Floorplan, scan flops, placement, chains 00:42        5 min
Tree, shift and capture hold             00:55        13 min
Global routing and repairs               01:17        22 min
Detailed routing                         02:08        51 min
ECO extraction and repair sessions       02:33        25 min
ECO routing session                      03:02        29 min
ECO check sessions, final, GDS           03:06        4 min
=======================================  ===========  ==========

The stage figures, against run 29 (03e1c1d):

=======================================  ======================  ======================
Figure                                   Run 29                  Run 32
=======================================  ======================  ======================
cells and area at synthesis              148,816, 20,452.2       147,877, 20,405.2
SLVT share at synthesis                  34.5%                   34.9%
placed utilization, floorplan check      53.97% (22,122.3)       53.8% (22,057.3)
placed setup, clk_core, func, SS         not measured            +25.8 ps
setup after the tree stage               -28.41 ps               -39.11 ps
hold buffers: tree, shift, capture       2,716, 2,836, 2,711     2,429, 2,786, 2,585
global routing overflow, capacity        0, 25.57%               0, 25.09%
setup at global routing, before/after    -162.66/+11.34 ps       -136.86/+19.18 ps
hold at global routing, buffers          +12.01 ps, 427          +12.00 ps, 420
detailed routing passes to 0             9                       7
wire, vias after detailed routing        894,759 um, 1,534,394   878,661 um, 1,522,790
=======================================  ======================  ======================

Areas are in um2. Detailed routing passes: 32,546, 3,726, 2,317, 51, 1, 1
and 0. The worst path after the tree ran from scan_in[14] to a scan input
of u_formatter, which the stage's repair does not reach; global routing's
repair closed it. The tree estimate at SS on 4_1_tree.odb with placement
parasitics read clk_core 361.8 ps insertion and 78.1 ps skew in capture
mode, and clk_rx 310.5 ps and 76.5 ps (run 29: 366.8 and 74.6, 276.9 and
40.0 ps).

The ECO stage's sessions on the routed, extracted database
(build/flow/reports/5_3_eco.rpt, in ps)::

    func_ss          before repair  setup    30.42 ps  hold    16.08 ps
    func_ff          before repair  setup   246.32 ps  hold     2.91 ps
    func_ff  17 cells added, 0 resized, 17 nets stripped, 37 nets without wires
    capture_ss       before repair  setup    28.48 ps  hold    14.06 ps
    capture_ff       before repair  setup   245.13 ps  hold     6.93 ps
    shift_ff         before repair  setup   417.84 ps  hold    -0.10 ps
    route    42 nets to route
    route    0 violations, 0 nets without wires, 0 net(s) listed by earlier sessions
    check_func_ss    routed         setup    30.44 ps  hold    16.06 ps
    check_func_ff    routed         setup   246.33 ps  hold     7.07 ps
    check_capture_ss routed         setup    28.50 ps  hold    14.04 ps
    check_capture_ff routed         setup   245.14 ps  hold     7.07 ps
    check_shift_ss   routed         setup   366.07 ps  hold    14.63 ps
    check_shift_ff   routed         setup   417.84 ps  hold     7.07 ps

Twenty hold buffers in all (17 func, 1 capture, 2 shift) were added and
the 42 nets routed in one session (79, 9, 13, 6, 6 and 0 violations),
ending with 878,679 um of wire and 1,522,972 vias.

4. Own Checks
=============

``make own-checks``, run beside sign-off from b2465b3, failed one check,
clk_core's skew. Clock trees, routed and extracted (insertion / skew in ps):

===========================  ===============  ===============
Clock, mode                  SS               FF
===========================  ===============  ===============
clk_core func                331.9 / 82.7     221.7 / 52.5
clk_core capture             345.7 / 82.7     229.7 / 52.5
clk_rx func                  263.5 / 61.5     189.1 / 53.6
clk_rx capture               276.1 / 61.5     196.6 / 53.6
===========================  ===============  ===============

clk_core's skew at SS is 2.7 ps over the 80 ps limit, and its capture
insertion 4.3 ps inside 350 ps. The latest sinks (331.9 ps in func mode)
are registers of the solver's group 6 behind its clock gates, and the 34
earliest (249.2 to 252.5 ps) hang on three leaf buffers of the register
tree, clkbuf_leaf_110, clkbuf_leaf_104 and clkbuf_leaf_23
(BUFx12f_ASAP7_75t_SL), which drive u_rx_fifo2's read-side registers and
synchronizer, u_grant2 and u_grant3's second-word registers and part of
u_fec_in's block links. The next earliest sink lies at 253.4 ps.

A scratch trial on a copy of the final database, outside the flow and not
committed, swapped those three buffers for BUFx12f_ASAP7_75t_L, which
has the same footprint and needs no new wire. The clock check then read
clk_core 331.9 ps insertion and 78.5 ps skew in func mode at SS, and
worst func slack stayed at +30.44 ps setup (SS) and +7.07 ps hold (FF) in
one-corner sessions with the final SPEF. It is not signed off, and no
flow stage makes it yet.

The other checks passed: utilization 53.8% placed and 57.0% final, SLVT
33.0% of 150,743 cells placed and 32.6% of 161,989 final, 16 chains of at
most 822 flops holding all 11,988 scan flops, every chain flushing an
886-bit pattern, 0 of 23 control bits unknown over 7,696 samples, 320
controller trials with no miss, lane latencies 3 and 4 receive cycles
(limits 6 and 5), no reset used as data, and 0 errors in the reset simulation (48 receive
and 32 core reset trials).

5. Sign-off
===========

``signoff run signoff/bmrx.toml --record -j 10`` ran from 03:10 to 04:16
UTC on run 32's results from b2465b3, whose stage inputs are those of
e5c435d (b2465b3 adds the bench's overload_pool_full and specification
text). It gave **SIGNOFF FAIL**::

    FAIL  slack        61 of 63 items passed, 1736 s
            fail hold/func/FF: -0.00123 ns (at least 0), lane2_samples[5] to u_lane2/samples_q[5]$_DFF_P_/D; 3 of 34019 endpoints miss, by 0.001584 ns in all
            fail hold/capture/FF: -0.002499 ns (at least 0), lane2_samples[5] to u_lane2/samples_q[5]$_DFF_P_/D; 5 of 33908 endpoints miss, by 0.005873 ns in all
    figures: bench_fec_gbps=60.73 synth_cells=1.4788e+05 die_area_um2=68053
    core_area_um2=65808 cell_area_um2=23429 wire_length_um=8.7868e+05
    power_mw=111.97 period_ns=1 setup_slack_ns=0.027 hold_slack_ns=-0.002499
    timed_endpoints=1.0252e+05 exceptions=39 excepted_endpoints=22905
    max_delays_ns=2.6075
    SIGNOFF FAIL bmrx (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item wrote run 32's figures to runs/signoff.csv in the run's
clone; that file is not committed, so runs/signoff.csv keeps run 29's,
the last signed-off layout.

Worst slacks of the slack check, in ps:

==========  ==============  ==============  ==============
Mode        setup, SS       hold, FF        hold, SS
==========  ==============  ==============  ==============
func        +28.60          -1.23           +6.00
capture     +27.00          -2.50           +3.96
shift       +366.07         +7.07           +22.56
==========  ==============  ==============  ==============

The hold misses are five lane-sample inputs at FF: lane2_samples[5]
(-2.50 ps), lane0_samples[23] (-1.50), lane1_samples[31] (-1.40),
lane0_samples[11] (-0.40) and lane0_samples[20] (-0.10 ps) in capture
mode, the first three in func mode. Each runs from the port through its
input buffer (BUFx2_ASAP7_75t_L) to u_laneN/samples_q. Sign-off launches
the inputs at the clock arrival of a reference register near the mean,
u_grant2/rd_data[12] at 138.2 ps in the capture path of lane2_samples[5],
and the sample register's clock arrives at 159.2 ps. The flow's one-corner
session on the final database and SPEF read the same five paths at +9.35
to +11.78 ps in capture mode at FF, so the ECO stage, which repairs hold
below 7 ps, left them alone. The two disagree by about 12 ps on these
input paths; no register-to-register path misses in sign-off, and the
ECO check sessions read hold +7.07 ps at FF.
The cause of the disagreement (reference register, parasitics or the
input's transition) was not isolated.

The other checks passed: size (136,578 of the 292,000 cells), structure,
design, placement, bench 18 of 18, equiv, coverage (99.48% of lines,
98.24% of branches), lvs 7 of 7, grid, gatesim 24 of 24, mutants (30 of 30,
20 of 20 in control), crossings 16 of 16, drc 3 of 3, macros, parasitics,
electrical 19 of 19, corners, power (111.97 mW), rtl, ir (VDD 1.11%,
7.77 mV; VSS 1.51%, 10.6 mV), constrained, clocks 27 of 27 (register clock
pins at most 58.9 ps at TT, port register skew at SS clk_core 29.5, clk_rx
35.1, clk_fab 4.3 ps), exceptions, sdc, routing 5 of 5 and goals. The SRAM
views are typical only, so the slack of paths that touch them, power and
IR drop are estimates.

A second scratch trial on a copy of the final database, outside the flow
and not committed, made that leaf-buffer swap and swapped the five failing
inputs' buffers (input604, input528, input569, input515, input525) for
BUFx2_ASAP7_75t_R, the same footprint, and ran ``signoff run --only slack
-j 4`` on it from 2086c26: slack 63 of 63 items passed, setup +28.96 ps
and hold +1.04 ps, the worst hold now lane1_samples[5] to
u_lane1/samples_q[5] in capture mode at FF. The margin is thin, and the
other lane-sample inputs near it would need the same treatment.

6. Not Done
===========

Neither miss is mended. The three leaf buffers' swap of section 4 and a
hold repair of the lane-sample inputs against sign-off's budgets would
both work on the routed database, the swap without new wires; neither is
a flow stage yet, and a new sign-off run would have to follow. No hand-off
views were built from run 32, and no release is cut from it.

runs/r32-routed.png is run 32's final database (6_final.odb,
scripts/layout_png.tcl with LAYOUT_WIRES set).
