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

![Routed bmrx, run 29 (present RTL, final database)](runs/r29-routed.png)

## Status

The present RTL is **signed off** by run 29: `make signoff` from a clean
clone of commit 03e1c1d with an empty build folder, synthesis to GDS with
the ECO stage between routing and fill, and then `signoff run
signoff/bmrx.toml --record` on its results from 86667d5 (no stage input
changed), which gave **SIGNOFF PASS**: 28 checks passed, none failed; not
applicable: frozen, antenna, rebuilt, levels, faults, and record, which
wrote run 29's figures to runs/signoff.csv. The project's own checks
beside it passed, and `signoff run --release` from ed7d200 on the same
results gave **SIGNOFF PASS** under the release bars, 29 checks passed,
none failed, record 16 of 16 (runs/r29-layout.rst). The hand-off views of
run 29 are not yet built, so the release is still **1.1.1**, release
1.1's database of earlier RTL with new timing models (run 23,
runs/releases.rst).

Run 29's RTL differs from release 1.1.1's in three changes:

* The clock controllers' output stage (since eaa6733): one AO222 gate for
  the functional, pulse and scan clocks, so a capture pulse passes two
  cells instead of three (specification, section 2.4), with a second
  buffer at each scan output port (runs/r24-controller.rst).
* The receive path (since e1353c1, runs/r25-receive-path.rst): a full
  receive FIFO cuts a burst in whole words (status 4); the grant FIFOs
  count the frame starts that their head grant waited through, so a late
  grant is closed however long its lane was held; the FEC intake has a
  descriptor and a header queue per port, reads out by port, divides its
  192 words of pool and overflow buffer into 3-word blocks and releases a
  codeword only for a port that its own full queue holds back; a reset
  reaches logic that it does not reset only through flops of that logic's
  own clock; and a core reset does not restart a register request.
* The FEC intake's unprotected bursts (since 03e1c1d): a burst's header
  and trailer are stored with its data in its pool chunk, so a one-word
  burst takes one descriptor entry and no header entry. Behind a codeword
  that waits for its decoder result a port held about three one-word
  bursts before, and the bench's overload_late_result showed codewords
  released inside the sustained limit, and a cut burst, once a codeword was
  solved last. A port now holds ten, and the part, with three more
  patterns of 12 one-word bursts 272 line bits apart, decodes every
  codeword, releases none and cuts no burst (specification, section 5.2).

No item is pending (signoff/pending is removed). Two of the project's own
aims are missed, though no limit is: clk_core's insertion in capture mode
at SS is 346.2 ps, 3.8 ps inside the 350 ps limit where 15 ps of margin is
aimed at; and release 1.1.1's hand-off early timing models read hold at
the scan outputs up to 9.0 ps better than flat timing, so `make
timing-model-check` fails on them (Open items). All layouts lie inside the
outline of the specification, section 7.1: a 285.768 x 238.140 um die with
a 142.884 x 119.070 um notch at the lower right, 51,039.6 um2. Each run
has a record in runs/, listed in runs/runs.rst.

## Targets and results

Figures come from the run and commit named beside them. Run 29 is `make
signoff` from a clean clone of 03e1c1d, its ECO stage and sign-off from
86667d5; "sign-off X" names a check of its sign-off run, "ECO check sessions" the ECO stage's one-corner
timing sessions on the routed, extracted result, and "own checks" the
project's checks that `make signoff` runs beside sign-off. Figures that
rest on the typical-only SRAM models are estimates, as are all before
extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, none failed (record 16 of 16); not applicable: frozen, antenna, rebuilt, levels, faults. The --record run before it: SIGNOFF PASS, 28 passed | `signoff run --release` from ed7d200 on run 29's results (03e1c1d) | closed for the present RTL; views not yet built |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +11.34 ps setup (repair to a 10 ps margin), +12.01 ps hold, estimated | run 29, 03e1c1d | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | sign-off slack 63 of 63 items: setup +23.73 ps func, +19.73 ps capture, +370.22 ps shift at SS; hold +6.56 ps func and capture, +7.02 ps shift at FF; the ECO check sessions read setup +18.39 and +16.12 ps, hold +6.56 and +7.02 ps | sign-off slack, run 29, 03e1c1d | met |
| Detailed routing | no violation | 0 after nine passes (32,737, 3,748, 2,433, 44, 4, 2, 1, 1, 0), 894,759 um of wire, 1,534,394 vias; the ECO stage's route of 155 nets, 0 in one session | run 29, 03e1c1d | met (sign-off routing 5 of 5, drc 3 of 3, lvs 7 of 7) |
| Global routing overflow | none | 0, at 25.57% of capacity | run 29, 03e1c1d | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | 19 of 19 electrical items | sign-off electrical, run 29 | met |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | 27 of 27 items; worst register clock pin 50.0 ps at TT (0 of 20,877 over); port register skew at SS clk_core 21.0, clk_rx 12.9, clk_fab 8.9 ps | sign-off clocks, run 29 | met, and the 55 ps aimed at |
| Starting utilization of the L core | 52% | 53.97% at placement (the check prints 54.0; 22,122.3 um2 of cells and taps), 57.2% in the final database | own checks, run 29, 03e1c1d | met, with almost no margin to 54% |
| SLVT share of cells | at most 35% | 32.4% of 163,453 in the final database (33.0% of 151,738 placed) | own checks, run 29 | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 818, 11,945 scan flops, in the placed and final databases | own checks, run 29 | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 882-bit pattern, longest 818, 0 failing | own checks (`scan_shift.sh` on the final netlist), run 29 | met |
| Clock skew, clk_core | 80 ps | 74.8 ps at SS, 55.3 ps at FF, func and capture; routed, extracted | own checks (`make clock-check`), run 29 | met, 5.2 ps inside |
| Insertion delay, clk_core, through the controller | 350 ps | 331.4 ps func and 346.2 ps capture at SS, 233.8 and 242.4 ps at FF | same | met; 3.8 ps inside the limit in capture at SS, under the 15 ps margin aimed at (Open items) |
| Clock skew, clk_rx | 80 ps | 43.4 ps at SS, 47.5 ps at FF, func and capture | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 249.7 ps func and 263.1 ps capture at SS, 187.0 and 195.0 ps at FF | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss | own checks on the final netlist, run 29 | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits over 7,696 samples | own checks (`make four-state`), run 29 | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | own checks (lane bench), run 29 | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | own checks (lane bench), run 29 | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 60.73 Gb/s on the present RTL, since the bench time-stamps every burst's last codeword (58.6 Gb/s before, when 19 of 24 bursts lost that time stamp and two pairs of intervals were counted as one; 59.86 Gb/s in release 1.1.1 with the same bench fault) | sign-off bench, 7c14edb | met |
| Top-level bench on the RTL | every run passes | 18 of 18 bench items, overload_late_result and frames_three_starts among them; gate-level simulation 24 of 24 on the synthesized netlist | sign-off bench and gatesim, run 29 (bench of 86667d5) | met |
| Coverage | 90% of lines and of branches | 99.48% of lines (1,535 of 1,543) and 98.23% of branches (611 of 622) | sign-off coverage, b5edfc1 (the same RTL and bench as 7c14edb) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught and 20 of 20 in control (1 proved equivalent and 3 set aside by the tool, redrawn) | sign-off mutants, b5edfc1 | met |
| Static IR drop per rail | at most 3% | VDD 1.02% (7.16 mV), VSS 1.52% (10.7 mV) | sign-off ir, run 29 (estimates: the SRAM power is assumed, 4 mW each) | met |
| Power in func mode (workload run, TT) | no limit stated; activity of the top-level bench's workload | 112.2 mW, 100% of 534,904 pins annotated | sign-off power, run 29 (estimate) | reported |
| Cells | about 50,000 (estimate); ceiling 292,000, twice the corrected planned size of 146,000 (specification, section 3.1) | 148,816 at synthesis, 163,453 in the final database (137,387 without buffers and ties, as sign-off size counts) | sign-off size and own checks, run 29 | ceiling met, far above the estimate |
| Die area | at most 68,053 um2, the 285.768 x 238.140 um bounding box of the outline frozen at RTL freeze | 68,052.8 um2 bounding box (51,039.6 um2 inside the L) | sign-off goals (2 of 2 items), run 29 | met |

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
| clk_core insertion margin in capture at SS | 346.2 ps, 3.8 ps inside the 350 ps limit, under the 15 ps aimed at (run 29; release 1.1.1 338.5 ps) | **listed miss**, met without the margin. Run 29's tree estimate read 366.8 ps with 74.6 ps of skew, and extraction 20.6 ps lower. Three attempts on the earlier RTL (runs 21 to 23) and the controllers' output stage (run 24) are recorded in runs/r21-leaf-split.rst, r22-clean-rebuild.rst, r23-release.rst and r24-controller.rst; the estimates of runs 26 to 29 on the receive path RTL spread over 351.7 to 366.8 ps for small RTL changes (runs/r29-layout.rst, section 2) |
| Setup margin at SS | +19.73 ps (capture) and +23.73 ps (func), run 29; +6.34 ps in release 1.1.1 | met; the worst path runs from the port bwmap_port[1] to u_grant_align/in_accept |
| Hold buffers | 8,768 (tree 2,716, shift 2,836, capture 2,711, global route 427, ECO stage 78; run 29) | reported; the scan links of the test modes take most of them (runs/r18-closure.rst, section 3) |
| Hand-off timing models against flat timing | release 1.1.1's models: every input within 4.11 ps of flat timing, every output within 0.65 ps for setup and, but for the scan outputs, 4.33 ps for hold; hold at 15 of 16 scan outputs reads 5.1 to 8.97 ps better at SS (11 at TT, 6 at FF) | **fails** `make timing-model-check` (5 ps allowed; run 23's results, b15a66b). The scan output buffers sit up to 138.6 ps of wire from their ports, and the early model adds the driver's lumped delay change for the port's load, where flat timing sees it behind the wire's resistance; a fix moves the buffers to the ports, a change of the flow (runs/r23-views.rst), which runs 24 and 25 make (a second buffer at each port); no views have been built with it. Release 1.1's models carried no derate and read up to 30.5 ps better |
| Tester timing of scan_en (review C1) | scan_en moved during a scan_clk pulse passed a 0.2 ns runt pulse to the clk_core tree in RTL simulation, in the previous controller structure as in the new | a tester rule, not enforced by the block: scan_en moves only while scan_clk is low (specification, section 2.4; integration notes, sections 2 and 3); the constraints now budget scan_en and test_mode 5,000 to 8,000 ps after scan_clk's rising edge (from 0422bee, run 25) |
| Enables of the controllers' output gate (review C5) | OpenSTA infers no clock gating check on the AO222 (nor on the AO22 before it) | no sign-off mode times the enables against their clocks; on an unplaced RVT netlist at SS they moved at least 154 ps after their clock fell; an own check is not yet written |
| Release of the present RTL | run 29 gave SIGNOFF PASS under the release bars and the own checks passed (runs/r29-layout.rst) | **open**: `make handoff` is not yet done on run 29's results, so release 1.1.1 stands as the release |
| Clock tree estimate against the final tree | run 29: 366.8 ps estimated, 346.2 ps extracted (clk_core, capture, SS); run 23: 360.5 and 338.5 ps | reported; the estimate runs about 21 ps above the extracted tree, so the flow's estimate alone cannot tell a tree that meets the limit from one that misses it by less than that |
| Placed utilization of the present RTL | 53.97% of the L core (run 29, 03e1c1d, 22,122.3 um2); 53.95% (run 28, ff496da) | met with almost no margin; the unprotected-chunk mend added 10.7 um2 (runs/r29-layout.rst) |
| Items behind a codeword that waits for the decoder | a port's descriptor queue takes 24 entries (25 rows and a head register, two kept spare); the densest legal items (clean one-word protected bursts 496 line bits apart) bring up to 22 in the longest wait within the limit, 315 ns with a 40-cycle MAC pause; a grant closed without data takes one entry and one block | met by the count of specification section 5.2 and by the overload run's cases (overload_clean_behind; overload_silent_behind and overload_empty_behind, with one lane and with all four; overload_back_to_back: no release and no status 4 inside the limit, no status 4 beyond it). The 40-cycle MAC pause is not part of those cases, and the pool's peak with it (about 59 of 64 blocks) is a count. Grants closed at once, late (status 2) or on a disabled lane (status 3), come at the lane's own pace and are not covered: more than about 24 of them behind a waiting codeword stop the port's parser |
| Frame starts counted by the grant FIFOs | exact if a grant reaches its FIFO within about 60 clk_core cycles of its allocation | argued from the aligner's lookup priority against the 64-cycle minimum between frame starts, not proven; the bench's frames_three_starts makes a grant wait through three frame starts (closed as late, later grants received) and fails with the count-3 rule taken out of a scratch copy of the RTL |
| Register commands under contention | at most 520 wait states if every burst's preamble is at least 64 bits, since a port's FEC intake can hold 27 trailers (26 descriptor entries and the token register); no bound below that | the context memory arbiter serves lookups, then counter updates, then register commands, and reserves no cycle for them; a scratch simulation with trailers and lookups in every free cycle held a command 5,000 cycles (interface specification, section 7.3) |
| Detailed routing time | 56 min on twelve threads and the ECO stage 52 min (run 29, beside three-thread bench runs); 1 h 49 min and 2 h 08 min for run 23 on the same threads | the machine's speed varies between sessions; the ECO stage's route of about 150 nets walks the whole block |

Other weaknesses: overload_late_result's 27-word cases use 80-bit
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
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Clock trees with hold repair in each mode, global routing, detailed routing, last repairs on the routed database, fill with netlist and SPEF, GDS |
| `make own-checks` | The project's own checks on the final database: floorplan and scan, skew and insertion, scan shift, four-state, controller phases, lane latencies; and on the RTL: the search for resets used as data (`make reset-uses`) and the reset simulation with skewed reset loads (`make reset-sim`) |
| `make signoff` | From a clean checkout, everything to GDS, then `signoff run` with the own checks beside it |
| `make ir-sources` | Writes the bump feed points for the IR analysis into `signoff/bmrx.toml` |
| `make handoff` | The hand-off views (GDS, LEF, late and early Liberty models at SS, TT and FF with the on-chip derates, netlists, SPEF, SDC per mode) in `build/handoff/`, from `RESULTS` (default `build/flow/results`), with `RUN` named in their headers; doc/integration.rst, section 7 |
| `make occ` | The 64-phase clock controller simulation on the release netlist (`OCC_NETLIST`, default the final netlist) |
| `make timing-model-check` | Each corner's hand-off timing models, late and early (`MODEL_VIEWS`, default `build/handoff`), against flat timing of `RESULTS`, port by port, under the func SDC's derates with the models' cell exempt; fails where the models read a port more than 5 ps better (doc/integration.rst, section 7) |

Build output goes to `build/`, which is not committed. `.ci/run` runs `make ci`
from a clean clone with an empty HOME; on commit b48c270 it passed in about
18 minutes on this 15-core machine, bench, coverage and mutants among its
checks, beside a sign-off run. Run 29 took 3 h 00 min
from synthesis to GDS on twelve flow threads (a stop of 14 minutes at the
ECO stage included, runs/r29-layout.rst) and then 1 h 19 min for the
sign-off run (`-j 8`) with the own checks beside it; run 23 took 5 h 16
min and 2 h 01 min on a slower machine, and `make handoff` 26 minutes. All run outside
CI. The own checks also need `iverilog` and `vvp`.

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
