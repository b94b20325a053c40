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

![Routed bmrx, run 32 (present RTL, final database)](runs/r32-routed.png)

## Status

The present RTL is **not signed off**. Run 32 laid it out (`make gds` from
a clean clone of e5c435d with an empty build folder, synthesis to GDS with
the ECO stage between routing and fill), and `signoff run
signoff/bmrx.toml --record` on its results from b2465b3 (no stage input
changed) gave **SIGNOFF FAIL**: every check passed but slack, which found
hold at FF missed on five lane-sample input paths, by at most 2.50 ps
(lane2_samples[5] to u_lane2/samples_q[5], capture mode). The project's
own checks beside it failed one: clk_core's skew is 82.7 ps at SS against
the 80 ps limit. Both misses, their causes and the fixes tried are in
runs/r32-layout.rst and under Open items. The last signed-off layout is
run 29, of the RTL before the FEC intake's storage change (SIGNOFF PASS,
also under the release bars, runs/r29-layout.rst); runs/signoff.csv keeps
its figures. The release is still **1.1.1**, release 1.1's database of
earlier RTL with new timing models (run 23, runs/releases.rst).

The present RTL differs from release 1.1.1's in three changes:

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
  pool words, an unprotected burst's chunk also carries its data and
  trailer, and a grant closed without data takes one chunk of two words.
  The header queues are gone, and each port's descriptor queue holds 26
  entries, its oldest in a register. Before, a port's 4 header and 10
  usable descriptor entries filled behind a codeword that waited for the
  decoder: short protected bursts, silent grants and bursts of length 0
  released codewords inside the sustained limit or lost words with the MAC
  always ready, and beyond the limit lost words. The overload run's cases
  of each kind, on one lane and on all four, now decode every codeword and
  lose no word (specification, sections 4 and 5.2).

signoff/pending lists the two hold items of sign-off's slack check (func
and capture at FF); the clock check is the project's own and stands under
Open items, since the pending list takes only sign-off's checks. Besides
the two misses above, two aims of the project are missed, though no limit is:
clk_core's insertion in capture mode at SS is 345.7 ps, 4.3 ps inside the
350 ps limit where 15 ps of margin is aimed at; and release 1.1.1's
hand-off early timing models read hold at the scan outputs up to 9.0 ps
better than flat timing, so `make timing-model-check` fails on them (Open
items). All layouts lie inside the outline of the specification, section
7.1: a 285.768 x 238.140 um die with a 142.884 x 119.070 um notch at the
lower right, 51,039.6 um2. Each run has a record in runs/, listed in
runs/runs.rst.

## Targets and results

Figures come from the run and commit named beside them. Run 32 is `make
gds` from a clean clone of e5c435d, its sign-off and own checks from
b2465b3 (the same stage inputs); run 29 is the last signed-off layout, of
the previous RTL. "sign-off X" names a check of its sign-off run, "ECO check sessions" the ECO stage's one-corner
timing sessions on the routed, extracted result, and "own checks" the
project's checks that `make signoff` runs beside sign-off. Figures that
rest on the typical-only SRAM models are estimates, as are all before
extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 27 checks passed, slack failed (hold at FF on five lane-sample input paths, worst -2.50 ps); not applicable: frozen, antenna, rebuilt, levels, faults, record. Run 29, of the previous RTL, passed, also under the release bars | `signoff run --record` from b2465b3 on run 32's results (e5c435d) | **open** for the present RTL |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +19.18 ps setup (repair to a 10 ps margin), +12.00 ps hold, estimated | run 32, e5c435d | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | sign-off slack 61 of 63 items: setup +28.60 ps func, +27.00 ps capture, +366.07 ps shift at SS; hold -1.23 ps func and -2.50 ps capture at FF (3 and 5 endpoints, all lane-sample inputs into u_laneN/samples_q), +7.07 ps shift at FF; the ECO check sessions read setup +30.44 and +28.50 ps, hold +7.07 ps | sign-off slack, run 32, e5c435d | **missed** (hold at FF, Open items) |
| Detailed routing | no violation | 0 after seven passes (32,546, 3,726, 2,317, 51, 1, 1, 0), 878,661 um of wire, 1,522,790 vias; the ECO stage's route of 42 nets, 0 in one session | run 32, e5c435d | met (sign-off routing 5 of 5, drc 3 of 3, lvs 7 of 7) |
| Global routing overflow | none | 0, at 25.09% of capacity | run 32, e5c435d | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | 19 of 19 electrical items | sign-off electrical, run 32 | met |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | 27 of 27 items; worst register clock pin 58.9 ps at TT (0 of 20,820 over); port register skew at SS clk_core 29.5, clk_rx 35.1, clk_fab 4.3 ps | sign-off clocks, run 32 | met, 1.1 ps inside the slew limit; above the 55 ps aimed at |
| Starting utilization of the L core | 52% | 53.8% at placement (22,057.3 um2 of cells and taps), 57.0% in the final database | own checks, run 32, e5c435d | met, 0.2 points from the 54% bound |
| SLVT share of cells | at most 35% | 32.6% of 161,989 in the final database (33.0% of 150,743 placed) | own checks, run 32 | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 822, 11,988 scan flops, in the placed and final databases | own checks, run 32 | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 886-bit pattern, longest 822, 0 failing | own checks (`scan_shift.sh` on the final netlist), run 32 | met |
| Clock skew, clk_core | 80 ps | 82.7 ps at SS, 52.5 ps at FF, func and capture; routed, extracted | own checks (`make clock-check`), run 32 | **missed** by 2.7 ps at SS (Open items); run 29: 74.8 ps |
| Insertion delay, clk_core, through the controller | 350 ps | 331.9 ps func and 345.7 ps capture at SS, 221.7 and 229.7 ps at FF | same | met; 4.3 ps inside the limit in capture at SS, under the 15 ps margin aimed at (Open items) |
| Clock skew, clk_rx | 80 ps | 61.5 ps at SS, 53.6 ps at FF, func and capture | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 263.5 ps func and 276.1 ps capture at SS, 189.1 and 196.6 ps at FF | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss | own checks on the final netlist, run 32 | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits over 7,696 samples | own checks (`make four-state`), run 32 | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | own checks (lane bench), run 32 | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | own checks (lane bench), run 32 | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 60.73 Gb/s on the present RTL | sign-off bench, run 32 (b2465b3) | met |
| Top-level bench on the RTL | every run passes | 18 of 18 bench items, the overload run's cases behind a waiting codeword among them; gate-level simulation 24 of 24 on the synthesized netlist | sign-off bench and gatesim, run 32 (bench of b2465b3) | met |
| Coverage | 90% of lines and of branches | 99.48% of lines and 98.24% of branches | sign-off coverage, run 32 (b2465b3) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught and 20 of 20 in control (3 set aside by the tool, redrawn); survivor 104 of the draw on ff272d6 to e5c435d is caught by overload_pool_full from 2ec3eaf | sign-off mutants, run 32 (b2465b3) | met |
| Static IR drop per rail | at most 3% | VDD 1.11% (7.77 mV), VSS 1.51% (10.6 mV) | sign-off ir, run 32 (estimates: the SRAM power is assumed, 4 mW each) | met |
| Power in func mode (workload run, TT) | no limit stated; activity of the top-level bench's workload | 111.97 mW | sign-off power, run 32 (estimate) | reported |
| Cells | about 50,000 (estimate); ceiling 292,000, twice the corrected planned size of 146,000 (specification, section 3.1) | 147,877 at synthesis, 161,989 in the final database (136,578 without buffers and ties, as sign-off size counts) | sign-off size and own checks, run 32 | ceiling met, far above the estimate |
| Die area | at most 68,053 um2, the 285.768 x 238.140 um bounding box of the outline frozen at RTL freeze | 68,052.8 um2 bounding box (51,039.6 um2 inside the L) | sign-off goals (2 of 2 items), run 32 | met |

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
| Hold at FF on lane-sample inputs (sign-off slack) | -2.50 ps capture and -1.23 ps func at FF, lane2_samples[5] to u_lane2/samples_q[5]; 5 and 3 endpoints, all lane-sample inputs (run 32) | **open**, sign-off fails. Sign-off times the inputs from the mean clk_rx arrival (a reference register near 138 ps at FF), and these sample registers are clocked up to 21 ps later; the flow's ECO sessions read the same paths at +9.35 ps or more and repaired nothing there, so the flow and sign-off disagree by about 12 ps on them (runs/r32-layout.rst, section 5). Needed: hold repair of these inputs against sign-off's budgets; a scratch trial that swapped their five input buffers for the RVT cell of the same footprint, with the leaf-buffer swap below, passed sign-off's slack check alone (63 of 63, hold +1.04 ps at lane1_samples[5]), not part of the flow |
| clk_core skew at SS | 82.7 ps, func and capture, 2.7 ps over the 80 ps limit (run 32; run 29: 74.8 ps) | **open**, own clock check fails. The 34 earliest registers (249.2 to 252.5 ps) hang on three SLVT leaf buffers of the register tree; a scratch trial with those three swapped for the LVT cell of the same footprint read 78.5 ps and left worst func slack unchanged, but no flow stage makes it and it is not signed off (runs/r32-layout.rst, section 4) |
| clk_core insertion margin in capture at SS | 345.7 ps, 4.3 ps inside the 350 ps limit, under the 15 ps aimed at (run 32; run 29 346.2 ps; release 1.1.1 338.5 ps) | **listed miss** of the aim, met without the margin. Run 32's tree estimate read 361.8 ps with 78.1 ps of skew, and extraction 16.1 ps lower. Three attempts on the earlier RTL (runs 21 to 23) and the controllers' output stage (run 24) are recorded in runs/r21-leaf-split.rst, r22-clean-rebuild.rst, r23-release.rst and r24-controller.rst |
| Setup margin at SS | +27.00 ps (capture) and +28.60 ps (func), run 32; +6.34 ps in release 1.1.1 | met; the worst path runs from the port bwmap_port[1] to u_grant_align/in_accept |
| Hold buffers | 8,240 (tree 2,429, shift 2,786, capture 2,585, global route 420, ECO stage 20; run 32) | reported; the scan links of the test modes take most of them (runs/r18-closure.rst, section 3) |
| Hand-off timing models against flat timing | release 1.1.1's models: every input within 4.11 ps of flat timing, every output within 0.65 ps for setup and, but for the scan outputs, 4.33 ps for hold; hold at 15 of 16 scan outputs reads 5.1 to 8.97 ps better at SS (11 at TT, 6 at FF) | **fails** `make timing-model-check` (5 ps allowed; run 23's results, b15a66b). The scan output buffers sit up to 138.6 ps of wire from their ports, and the early model adds the driver's lumped delay change for the port's load, where flat timing sees it behind the wire's resistance; a fix moves the buffers to the ports, a change of the flow (runs/r23-views.rst), which runs 24 and 25 make (a second buffer at each port); no views have been built with it. Release 1.1's models carried no derate and read up to 30.5 ps better |
| Tester timing of scan_en (review C1) | scan_en moved during a scan_clk pulse passed a 0.2 ns runt pulse to the clk_core tree in RTL simulation, in the previous controller structure as in the new | a tester rule, not enforced by the block: scan_en moves only while scan_clk is low (specification, section 2.4; integration notes, sections 2 and 3); the constraints now budget scan_en and test_mode 5,000 to 8,000 ps after scan_clk's rising edge (from 0422bee, run 25) |
| Enables of the controllers' output gate (review C5) | OpenSTA infers no clock gating check on the AO222 (nor on the AO22 before it) | no sign-off mode times the enables against their clocks; on an unplaced RVT netlist at SS they moved at least 154 ps after their clock fell; an own check is not yet written |
| Release of the present RTL | run 32 failed sign-off (slack) and the clock check (skew) | **open**: no release is cut from the present RTL, and release 1.1.1 stands |
| Clock tree estimate against the final tree | run 32: 361.8 ps estimated, 345.7 ps extracted (clk_core, capture, SS); run 29: 366.8 and 346.2 ps | reported; the estimate runs 16 to 21 ps above the extracted tree |
| Placed utilization of the present RTL | 53.8% of the L core (run 32, e5c435d, 22,057.3 um2); 54.1% with 28 descriptor rows read straight from the rows (run 30) | met, 0.2 points from the bound of the floorplan check; the header queues' removal paid for the deeper descriptor queues (runs/r32-layout.rst) |
| Items behind a codeword that waits for the decoder | a port's descriptor queue takes 24 entries (25 rows and a head register, two kept spare); the densest legal items (clean one-word protected bursts 496 line bits apart) bring up to 22 in the longest wait within the limit, 315 ns with a 40-cycle MAC pause; a grant closed without data takes one entry and one block | met by the count of specification section 5.2 and by the overload run's cases (overload_clean_behind; overload_silent_behind and overload_empty_behind, with one lane and with all four; overload_back_to_back: no release and no status 4 inside the limit, no status 4 beyond it). The 40-cycle MAC pause is not part of those cases, and the pool's peak with it (about 59 of 64 blocks) is a count. Grants closed at once, late (status 2) or on a disabled lane (status 3), come at the lane's own pace and are not covered: more than about 24 of them behind a waiting codeword stop the port's parser |
| Frame starts counted by the grant FIFOs | exact if a grant reaches its FIFO within about 60 clk_core cycles of its allocation | argued from the aligner's lookup priority against the 64-cycle minimum between frame starts, not proven; the bench's frames_three_starts makes a grant wait through three frame starts (closed as late, later grants received) and fails with the count-3 rule taken out of a scratch copy of the RTL |
| Register commands under contention | at most 520 wait states if every burst's preamble is at least 64 bits, since a port's FEC intake can hold 27 trailers (26 descriptor entries and the token register); no bound below that | the context memory arbiter serves lookups, then counter updates, then register commands, and reserves no cycle for them; a scratch simulation with trailers and lookups in every free cycle held a command 5,000 cycles (interface specification, section 7.3) |
| Detailed routing time | 51 min on twelve threads and the ECO stage 54 min (run 32, beside bench, mutant and CI runs); 56 and 52 min in run 29 | the ECO stage's route of about 40 to 150 nets walks the whole block |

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
from a clean clone with an empty HOME; on commit 2ec3eaf it passed in about
19 minutes on this 15-core machine, bench, coverage and mutants among its
checks, beside a layout run. Run 32 took 2 h 37 min from synthesis to GDS
on twelve flow threads (runs/r32-layout.rst) and then 1 h 05 min for the
sign-off run (`-j 10`) with the own checks beside it; run 23 took 5 h 16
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
