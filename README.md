# Fiesole-BMRX

Fiesole-BMRX is the four-port upstream burst-mode receiver of an XGS-PON optical
line terminal, implemented as one flat block (`bmrx`) on ASAP7 at 1.0 GHz. Each
port locks to a burst's preamble from 2x-oversampled samples, finds its
delimiter within an error threshold, aligns and descrambles the payload and
hands it to the core clock domain. One shared RS(248,216) decoder corrects the
FEC-protected bursts, and every burst leaves for the upstream MAC as
self-describing 64-bit words. Nine SRAM macros hold the ONU contexts, the
pending grants and the codewords in flight. The OLT SoC serves 16 ports with
four instances.

![Routed bmrx, run 33 (present RTL, final database)](runs/r33-routed.png)

## Status

The present RTL is **signed off** as run 33 (`make gds` from a clean clone
of 2d6724d with an empty build folder): `signoff run signoff/bmrx.toml
--record -j 10` on its results from 7db5983 gave **SIGNOFF PASS**, 28
checks passed and none failed. The RTL of 7db5983 differs from 2d6724d's
in one expression that Icarus could not read (f1f09ce), and sign-off's
equiv and rtl checks compared it with run 33's netlists; the flow's other
inputs are the same. A rebuild from the present commit therefore makes a
layout of equal function that is not run 33's and is not signed off: it
places at 54.0% of the L core, at the floorplan check's bound (Open
items). The project's own checks passed: those on the layout
from b49c194, and four-state, lane, reset uses and the reset simulation
from f1f09ce, since four-state could not build 2d6724d's RTL. The hand-off
views were built from run 33 (`make handoff RUN=33` from 7db5983), and
`make timing-model-check` passes on them. No release is cut from run 33;
the release is still **1.1.1**, release 1.1's database of earlier RTL with
new timing models (run 23, runs/releases.rst). runs/signoff.csv holds run
33's figures, and runs/r33-layout.rst is its record.

The present RTL differs from release 1.1.1's in four changes:

* The clock controllers' output stage (since eaa6733): one AO222 gate for
  the functional, pulse and scan clocks, so a capture pulse passes two
  cells instead of three (specification, section 2.4), with a second
  buffer at each scan output port (runs/r24-controller.rst).
* The receive path (since e1353c1, runs/r25-receive-path.rst): a full
  receive FIFO cuts a burst in whole words (status 4); the grant FIFOs
  count the frame starts that their head grant waited through, so a late
  grant is closed however long its lane was held; the FEC intake keeps a
  descriptor queue per port, reads out by port, divides its 192 words of
  pool and overflow buffer into 3-word blocks and releases a codeword only
  for a port that its own full queue holds back; a reset reaches logic
  that it does not reset only through flops of that logic's own clock; and
  a core reset does not restart a register request.
* The FEC intake's storage behind a waiting codeword (03e1c1d, then
  ff272d6 to e5c435d, runs/r32-layout.rst): every header opens a chunk of
  pool words, and an unprotected burst's chunk also carries its data and
  trailer. The header queues are gone, and each port's descriptor queue
  holds 26 entries, its oldest in a register. Short protected bursts,
  silent grants and bursts of length 0 behind a codeword that waits for the
  decoder no longer release codewords inside the sustained limit or lose
  words (specification, sections 4 and 5.2).
* Grants closed without a burst (94305f7 and 2d6724d, runs/r33-layout.rst):
  a header followed at once by a trailer of status 1 to 3 joins the port's
  chunk of header and trailer pairs, up to four grants a chunk, so a grant
  closed at once takes a quarter of a descriptor entry and two pool words.
  Before, each took an entry and a three-word block, and about 25 late
  grants behind a codeword served last, with the MAC at its least rate,
  stopped the port's parser (words lost) or, on four ports, filled the pool
  (a codeword released inside the limit). The overload run's
  overload_late_flood and overload_late_flood_all (dd34f84) failed on the
  RTL before and pass now.

The ECO stage changed with run 33 (b7902bd): its sessions set the port
budgets again once the extracted parasitics are read, as sign-off does, so
the lane-sample inputs that missed hold at FF in run 32 (by up to 2.50 ps)
are repaired by the stage; and a trim session slows the earliest leaves of
a clock tree whose skew exceeds 74 ps (run 33's trees read 56.5 and 47.6 ps,
so it swapped nothing, and it has acted only in a trial on placement
parasitics). Run 32, the layout of e5c435d, failed sign-off on those hold
paths and the own clock check on clk_core's skew (82.7 ps); its record is
runs/r32-layout.rst. The two scratch trials described there were edits
made by commands outside the tree on copies of run 32's database; they
were not kept, and these two stage changes take their place.

Release 1.1.1's hand-off early timing models read hold at the scan outputs
up to 9.0 ps better than flat timing, so `make timing-model-check` fails
on them, while run 33's views pass it (Open items). Run 33 meets the
margins aimed at beyond the limits: clk_core's insertion is 20.9 ps inside
350 ps, and the register clock pins' slew 49.74 ps against 60 ps. All
layouts lie inside the outline of the specification, section 7.1: a
285.768 x 238.140 um die with a 142.884 x 119.070 um notch at the lower
right, 51,039.6 um2. Each run has
a record in runs/, listed in runs/runs.rst.

## Targets and results

Figures come from the run and commit named beside them. Run 33 is `make
gds` from a clean clone of 2d6724d; its sign-off ran from 7db5983 and its
own checks from b49c194, the RTL checks among them (four-state, lane,
reset uses, reset simulation) again from f1f09ce, whose one changed RTL
expression sign-off compared with run 33's netlists. "sign-off X" names a
check of its sign-off run, "ECO check sessions" the ECO stage's one-corner
timing sessions on the routed, extracted result, and "own checks" the
project's checks that `make signoff` runs beside sign-off. Figures that
rest on the typical-only SRAM models are estimates, as are all before
extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks passed, none failed; not applicable: frozen, antenna, rebuilt, levels, faults, record | `signoff run --record -j 10` from 7db5983 on run 33's results (2d6724d) | met |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +17.98 ps setup (repair to a 10 ps margin), +11.64 ps hold, estimated | run 33, 2d6724d | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | sign-off slack 63 of 63 items: setup +23.08 ps func and capture, +368.04 ps shift at SS; hold +7.02 ps func, +6.56 ps capture (lane0_samples[25]) and +7.03 ps shift at FF; the ECO check sessions read setup +23.08 ps and hold +7.02, +6.56 and +5.43 ps | sign-off slack, run 33 | met |
| Detailed routing | no violation | 0 after seven passes (33,064, 3,979, 2,397, 66, 1, 1, 0), 884,460 um of wire, 1,532,028 vias; the ECO stage's route of 334 nets, 0 in one session | run 33, 2d6724d | met (sign-off routing 5 of 5, drc 3 of 3, lvs 7 of 7) |
| Global routing overflow | none | 0, at 25.28% of capacity | run 33, 2d6724d | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | 19 of 19 electrical items | sign-off electrical, run 33 | met |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | 27 of 27 items; worst register clock pin 49.74 ps at TT (0 of 20,836 over); port register skew at SS clk_core 27.9, clk_rx 19.3, clk_fab 7.0 ps | sign-off clocks, run 33 | met, under the 55 ps of slew aimed at |
| Starting utilization of the L core | 52% | 53.9% at placement (22,093.4 um2 of cells and taps), 57.3% in the final database | own checks, run 33, 2d6724d | met, 0.1 points from the 54% bound |
| SLVT share of cells | at most 35% | 32.4% of 163,020 in the final database (33.0% of 150,839 placed) | own checks, run 33 | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 824, 12,004 scan flops, in the placed and final databases | own checks, run 33 | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 888-bit pattern, longest 824, 0 failing | own checks (`scan_shift.sh` on the final netlist), run 33 | met |
| Clock skew, clk_core | 80 ps | 56.6 ps at SS, 47.9 ps at FF, func and capture; routed, extracted | own checks (`make clock-check`), run 33 | met (run 32: 82.7 ps) |
| Insertion delay, clk_core, through the controller | 350 ps | 314.5 ps func and 329.1 ps capture at SS, 221.2 and 229.7 ps at FF | same | met, 20.9 ps inside the limit, above the 15 ps margin aimed at |
| Clock skew, clk_rx | 80 ps | 47.7 ps at SS, 48.3 ps at FF, func and capture | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 250.8 ps func and 263.4 ps capture at SS, 184.3 and 191.9 ps at FF | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss | own checks on the final netlist, run 33 | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits over 7,696 samples | own checks (`make four-state`) on f1f09ce; on 2d6724d Icarus could not build the RTL | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | own checks (lane bench), f1f09ce | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | own checks (lane bench), f1f09ce | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 60.73 Gb/s on the present RTL | sign-off bench, run 33 (7db5983) | met |
| Top-level bench on the RTL | every run passes | 18 of 18 bench items, the overload run's cases behind a waiting codeword among them (overload_late_flood and overload_late_flood_all with the MAC at its least rate); gate-level simulation 24 of 24 on the synthesized and final netlists | sign-off bench and gatesim, run 33 (7db5983) | met |
| Coverage | 90% of lines and of branches | 99.49% of lines and 98.25% of branches | sign-off coverage, run 33 (7db5983) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught and 20 of 20 in control (3 set aside by the tool, redrawn) | sign-off mutants, run 33 (7db5983) | met |
| RTL against the layout's netlists | equal | equiv: 127 of 127 outputs and 20,838 of 20,838 registers proved equal between the synthesized and final netlists; rtl: 127 of 127 outputs and 20,398 of 21,043 registers' next states proved equal to f1f09ce's RTL, the rest by 64 random runs of 20,000 cycles with no difference | sign-off equiv and rtl, run 33 (7db5983) | met; the register proof is partial, as the tool states |
| Static IR drop per rail | at most 3% | VDD 1.09% (7.62 mV), VSS 1.80% (12.6 mV) | sign-off ir, run 33 (estimates: the SRAM power is assumed, 4 mW each) | met |
| Power in func mode (workload run, TT) | no limit stated; activity of the top-level bench's workload | 111.97 mW | sign-off power, run 33 (estimate) | reported |
| Cells | about 50,000 (estimate); ceiling 292,000, twice the corrected planned size of 146,000 (specification, section 3.1) | 148,001 at synthesis, 163,020 in the final database (1.3671e+05 without buffers and ties, as sign-off size counts and rounds) | sign-off size and own checks, run 33 | ceiling met, far above the estimate |
| Die area | at most 68,053 um2, the 285.768 x 238.140 um bounding box of the outline frozen at RTL freeze | 68,052.8 um2 bounding box (51,039.6 um2 inside the L) | sign-off goals, run 33 | met |
| Hand-off timing models against flat timing | each port within 5 ps | run 33's views: within 4.38 ps at SS, TT and FF | `make timing-model-check` on `make handoff RUN=33` (7db5983) | met for run 33's views; release 1.1.1's fail (Open items) |

## Design notes

The design is almost three times the estimate of the requirements. ASAP7 has
no flip-flop with an enable, the decoder carries 97 general GF(2^8)
multipliers in its solver, each lane has a 16-offset correlator, and the FEC
intake holds 64 words of overflow buffer beside the codeword SRAM. The planned
size is therefore corrected from the measured synthesis, and neither function
is cut nor logic added to reach a number (specification, section 3.1).

Storage arrays in flip-flops (8,796 flops: the receive FIFO entries, the FEC
overflow buffer and descriptor queues, the syndrome queue) are clock-gated register files
kept off the scan chains like the SRAMs, so scan neither controls nor observes
them. In shift mode the hold checks into functional D inputs are cut, except
on the D inputs that input ports reach (review W3); the scan shift simulation
drives every D input unknown and every chain still flushes.

## Open items

Each item below stands in a run record with its figure and cause.

| Item | Figure | Cause and state |
|---|---|---|
| Setup margin at SS | +23.08 ps in func and capture, run 33 (run 32: +28.60 and +27.00 ps); +6.34 ps in release 1.1.1 | met; the worst path runs inside the FEC intake, from port 0's token register (u_fec_in/g_port[0].u_port/token_last) to the write stage's descriptor register, through the arbiter that the chunks of pairs extended |
| Hold buffers | 9,154 (tree 2,831, shift 2,833, capture 2,833, global route 483, ECO stage 174; run 33) | reported; the scan links of the test modes take most of them (runs/r18-closure.rst, section 3) |
| Hand-off timing models against flat timing | run 33's views (`make handoff RUN=33`): every port within 4.38 ps of flat timing at SS, TT and FF under the top's derates with the models' cell exempt (worst: hold at an output, SS; inputs at most 4.22 ps); release 1.1.1's models read hold at 15 of 16 scan outputs 5.1 to 8.97 ps better at SS | `make timing-model-check` passes on run 33's views (RESULTS at run 33's final results, from 7db5983) and fails on release 1.1.1's (run 23's results, b15a66b), whose scan output buffers sat up to 138.6 ps of wire from their ports; runs 24 and later put a second buffer at each port (runs/r23-views.rst, r24-controller.rst). Release 1.1.1 is not rebuilt |
| Tester timing of scan_en (review C1) | scan_en moved during a scan_clk pulse passed a 0.2 ns runt pulse to the clk_core tree in RTL simulation, in the previous controller structure as in the new | a tester rule, not enforced by the block: scan_en moves only while scan_clk is low (specification, section 2.4; integration notes, sections 2 and 3); the constraints now budget scan_en and test_mode 5,000 to 8,000 ps after scan_clk's rising edge (from 0422bee, run 25) |
| Enables of the controllers' output gate (review C5) | OpenSTA infers no clock gating check on the AO222 (nor on the AO22 before it) | no sign-off mode times the enables against their clocks; on an unplaced RVT netlist at SS they moved at least 154 ps after their clock fell; an own check is not yet written |
| Release of the present RTL | run 33 is signed off and its hand-off views are built | **open**: no release is cut from the present RTL (`signoff run --release` not run), and release 1.1.1 stands |
| Clock tree estimate against the final tree | run 32: 361.8 ps estimated, 345.7 ps extracted (clk_core, capture, SS); run 29: 366.8 and 346.2 ps; run 33's estimate was not read (329.1 ps extracted) | reported; the estimate runs 16 to 21 ps above the extracted tree |
| Placed utilization of the present RTL | 53.9% of the L core (run 33, 2d6724d, 22,093.4 um2); from f1f09ce's RTL the same flow places at 54.0% (22,133.8 um2, CI on e2b0cc3), 2.1 um2 inside the bound, since its masked expression synthesizes 31 um2 larger (20,456.9 against 20,425.5 um2 in a trial synthesis); 54.0% with a sixteenth descriptor bit (94305f7, a first start of run 33, not kept) | met, but a rebuild from the present commit sits at the bound of the floorplan check and is not the signed-off layout (runs/r33-layout.rst, sections 1 and 5) |
| Items behind a codeword that waits for the decoder | a port's descriptor queue takes 24 entries (25 rows and a head register, two kept spare); within the 315 ns wait of specification 5.2 (the longest within the limit, with one 40-cycle MAC pause) the densest items bring 21 entries (bursts of length 0 alternating with late grants), 24 with the waiting codeword's own; grants closed without a burst share chunks of four header and trailer pairs, so late grants in a row bring one entry and two pool words per 128 line bits | met by the count of specification 5.2 and by the overload run's cases (overload_clean_behind; overload_silent_behind and overload_empty_behind, with one lane and with all four; overload_back_to_back; overload_late_flood and overload_late_flood_all, with the MAC at its least rate). **Not covered**: with the MAC pausing 40 cycles in every 109 (its least rate) a codeword served last waits longer, up to 429.4 ns in overload_late_flood_all, where the densest items would need about 32 entries; the cases before dd34f84 keep the MAC always ready. The pool's peak for bursts of length 0 alternating with late grants on every port is about 65 of 64 blocks with a 40-cycle pause, by count, which would let the full-pool rule release a codeword inside the limit; no case sends that mix |
| Frame starts counted by the grant FIFOs | exact if a grant reaches its FIFO within about 60 clk_core cycles of its allocation | argued from the aligner's lookup priority against the 64-cycle minimum between frame starts, not proven; the bench's frames_three_starts makes a grant wait through three frame starts (closed as late, later grants received) and fails with the count-3 rule taken out of a scratch copy of the RTL |
| Register commands under contention | at most 520 wait states if every burst's preamble is at least 64 bits, since a port's FEC intake can hold 27 trailers of received bursts (26 descriptor entries, each with at most one, and the token register); no bound below that | the context memory arbiter serves lookups, then counter updates, then register commands, and reserves no cycle for them; a scratch simulation with trailers and lookups in every free cycle held a command 5,000 cycles (interface specification, section 7.3) |
| Detailed routing time | 43 min on twelve threads and the ECO stage 52 min (run 33, beside bench, mutant and CI runs); 51 and 54 min in run 32 | the ECO stage's route of about 40 to 340 nets walks the whole block |

Other weaknesses: overload_late_flood and overload_late_flood_all reach
their state only at some phases of the MAC's 109-cycle pattern (one group
failed the RTL before 94305f7 at 38 of 109 phases), so each repeats its
group in six frames, 29 cycles of phase apart, and the seed does not move
the phase; their count of late grants closed while the codeword waited is
computed from the lane's 8-cycle pace, not observed; their 16-word bursts
are armed 1 to 2 receive cycles after the last late grant can close, so a
slower lane would fail them as late grants; and they send 160-bit
preambles only. overload_late_result's 27-word cases use 80-bit
preambles, which rest on specification section 3.2 (79 bits are always
enough) where interface section 5.3 names only 160 bits; its first 29-word
case uses 160 bits. The workload run's intervals between codewords at the
MAC read 32 ns twice and 34 ns once in three (60.73 Gb/s against the 62 Gb/s
of one codeword every 32 cycles); the cause of the 34 ns intervals is not
examined. The bench's bound for closing a late grant (before the next frame
start) is the bench's own, since the documents state none. After its first lost word a burst loses every later
word, even if the receive FIFO frees at once; older stall cases of the
bench (stall_full, stall_trickle, rx_reset_stalled) judge status-4 data
only as the new stall_truncate part does, loosely; the 40-cycle stall of
interface section 6.5 rests on a 1-word margin (191 of 192 words) and on
aligned ports in the bench. The reset simulation sends unprotected bursts
only, and catches the receive defect by chance hits (3 errors in 48
trials on the earlier RTL). In shift mode the flow's timer leaves the flops behind
clock gates untimed, since a gate whose SE is held at 1 passes no clock
edge in OpenSTA, so the capture stage's repair of the SI pins covers those
scan links; the hand-off shift SDC's scan port budgets count from a
different reference register than sign-off's (runs/r15-handoff.rst); global routing's hold margin (7 ps
above the flow's 5 ps) stands as a literal in flow/grt.tcl and again in
flow/hold.tcl; flow/cts.tcl computes a net's pin half perimeter in its own
procedure (pin_spread), beside the scripts' shared one in
scripts/timing_session.tcl, since changing the tree stage would rerun it;
the hold census of run 15 counts 7,187 buffers for the capture stage where
the stage's log reads 4,014, unexplained (runs/r18-closure.rst, section
3), though the same count agrees with every stage's log on run 23
(runs/r23-release.rst, section 3). Inputs of the clock tree's own buffers
read up to 118.3 ps at TT on clk_rx (run 23; run 20: 95.9 ps), where the
leaves split in run 21 hang on two level-3 nets of 200 and 231 um;
register clock pins stay at 49.0 ps or less, and sign-off's electrical
check passes (runs/r23-release.rst, section 5). The storage arrays kept
off the scan chains and the SRAMs are untested by scan
(doc/integration.rst, section 4.4). The scan output buffers sit at the
chains' ends, up to 138.6 ps of wire from their ports at SS, and
scan_out[3] reaches its port with a 447 ps transition at SS in func mode
(runs/r23-views.rst, section 3).

## Releases

| Release | Run, flow commit | Release check | Views |
|---|---|---|---|
| 1.1.1 | run 23, c17ca17 (release 1.1's database) | release 1.1's; sign-off reads no view | `make handoff RUN=23` from b15a66b: timing models with the derates, late and early; own checks passed; `make timing-model-check` fails at the scan outputs (listed) |
| 1.1 | run 23, c17ca17 | `signoff run --release` from 3bf8751 within `make signoff`: SIGNOFF PASS, 29 checks passed, none failed, record 16 of 16 | `make handoff RUN=23` from 3bf8751, own checks passed |
| 1.0 | run 20, e68cc80 | `signoff run --release` from ec214e2: SIGNOFF PASS, 29 checks passed, none failed, record 16 of 16 | `make handoff RUN=20` from 3b75b36, own checks passed |

runs/releases.rst gives each release's run, check, views and listed misses.

## Using it

The project needs these tools on the PATH: `make`, `python3`, `verilator`,
`iverilog`, `yosys`, `openroad` with OpenROAD-flow-scripts in `$FLOW_HOME`,
`klayout`, and `signoff`,
the machine's sign-off command, which judges every result. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: case files against their generator, the model's self-test, `signoff run --only lock,design,bench,mutants,coverage`, the lane latency bench, the search for resets used as data, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `make place`, `make scan` | Synthesis, then floorplan, scan flops, global placement and chains |
| `make placed-timing` | Placed timing in func, shift and capture |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Clock trees with hold repair in each mode, global routing, detailed routing, last repairs on the routed database (a trim of the earliest clock leaves, setup and slew at SS, hold at FF against the port budgets of the extracted tree), fill with netlist and SPEF, GDS |
| `make own-checks` | The project's own checks on the final database: floorplan and scan, skew and insertion, scan shift, four-state, controller phases, lane latencies; and on the RTL: the search for resets used as data (`make reset-uses`) and the reset simulation with skewed reset loads (`make reset-sim`) |
| `make signoff` | From a clean checkout, everything to GDS, then `signoff run` with the own checks beside it |
| `make ir-sources` | Writes the bump feed points for the IR analysis into `signoff/bmrx.toml` |
| `make handoff` | The hand-off views (GDS, LEF, late and early Liberty models at SS, TT and FF with the on-chip derates, netlists, SPEF, SDC per mode) in `build/handoff/`, from `RESULTS` (default `build/flow/results`), with `RUN` named in their headers; doc/integration.rst, section 7 |
| `make occ` | The 64-phase clock controller simulation on the release netlist (`OCC_NETLIST`, default the final netlist) |
| `make timing-model-check` | Each corner's hand-off timing models, late and early (`MODEL_VIEWS`, default `build/handoff`), against flat timing of `RESULTS`, port by port, under the func SDC's derates with the models' cell exempt; fails where the models read a port more than 5 ps better (doc/integration.rst, section 7) |

Build output goes to `build/`, which is not committed. `.ci/run` runs `make ci`
from a clean clone with an empty HOME; on commit e2b0cc3 it passed in about
14 minutes on this 15-core machine, bench, coverage and mutants among its
checks. Run 33 took 2 h 15 min from synthesis to GDS
on twelve flow threads (runs/r33-layout.rst) and then 59 minutes for the
sign-off run (`-j 10`); `make handoff` took 14 minutes on two threads a
session beside it, and `make timing-model-check` 3 minutes. Run 23 took 5 h 16 min and 2 h 01 min on a slower
machine. All run outside CI. The own checks also need `iverilog` and `vvp`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bmrx` |
| `macros/` | Simulation models of the two SRAM macros |
| `tb/` | Top-level self-checking bench |
| `tests/` | Lane latency bench, scan shift, four-state and controller benches, case files written by the model |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Synthesis settings and the project's own Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and the layout picture |
