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

![Routed bmrx, run 20](runs/routed.png)

## Status

The block is **signed off**: `signoff run signoff/bmrx.toml --record`
gave **SIGNOFF PASS** on run 20's results, 28 checks passed and none
failed (not applicable: frozen, antenna, rebuilt, levels, faults, record).
Run 20 is `make signoff` from a clean clone of commit e68cc80 with an
empty build folder: synthesis to GDS with the ECO stage between routing
and fill, its own checks, hand-off views and controller simulation. Its
own sign-off step was cut short by a machine stop before its verdict, so
the same sign-off command was run again, alone, on the same build folder
(commit 2aec3b3, which differs from e68cc80 only in records, docs and the
emptied pending list); that run gave the verdict and renewed
runs/signoff.csv (ec214e2). No item is pending: signoff/pending went
with its last row (3b75b36). The RTL is frozen
(commit 19bd00e) inside the outline of the specification, section 7.1: a
285.768 x 238.140 um die with a 142.884 x 119.070 um notch at the lower
right, 51,039.6 um2. The records in runs/ give each run's cause, fix and
figures, and runs/runs.rst lists them all; run 20's is
runs/r20-closing.rst.

Run 21 (flow 42f0f6d, runs/r21-leaf-split.rst) reran run 20's flow from
the tree stage on its placement, with wide clock leaves split in two and
the ECO stage's hold repair 2 ps above the flow's margin. It is routed,
filled and streamed, and its own checks pass, but **it has not been
through sign-off**: the release remains run 20. Sign-off's slack and
electrical checks alone (`--only slack,electrical`) passed on it, 63 of 63
and 19 of 19 items, setup +6.34 ps and hold +7.06 ps (SIGNOFF PARTIAL, no
verdict). Run 22 (runs/r22-clean-rebuild.rst) is `make signoff` from a
clean clone of f728c35 on a new machine with run 21's flow inputs: it
repeats run 21's figures below, its own checks pass, and its sign-off run
gave **SIGNOFF PASS** (28 checks passed, none failed; runs/signoff.csv
renewed from it). Run 22 is therefore signed off as well, with run 21's
clock pin slew (49.0 ps, aim 55 met) and hold (+7.06 ps, aim 5 met); its
clk_core capture insertion margin of 11.5 ps stays a listed miss of the
15 ps aimed at. Release 1.0 remains run 20 until a release run is made on
run 22. Run 21's own measurements against run 20's:

| Figure (own script, routed and extracted) | Aim or limit | Run 20 | Run 21 |
|---|---|---|---|
| Worst register clock pin slew, TT (scripts/leaf_census.tcl) | 55 ps aimed at, 60 limit | 57.6 ps | 49.0 ps |
| Hold at FF, func and capture (ECO check sessions) | 5 ps aimed at | +4.71 ps | +7.06 ps |
| Setup at SS, func and capture (ECO check sessions) | no negative slack | +34.36 ps | +6.34 ps |
| clk_core insertion, capture, SS (`make clock-check`) | 350 ps, 15 ps margin aimed at | 334.9 ps | 338.5 ps |
| clk_core skew, SS | 80 ps | 59.0 ps | 61.7 ps |
| clk_rx insertion / skew, capture, SS | 350 / 80 ps | 279.2 / 48.6 ps | 282.1 / 50.9 ps |
| Hold buffers | none stated | 8,088 | 8,389 |
| Cells in the final database, SLVT share | ceiling 292,000; at most 35% | 159,571, 32.6% | 159,907, 32.5% |

## Targets and results

Figures come from the run and commit named beside them. Run 20 is the
closing `make signoff` from a clean clone: its flow ran on commit e68cc80,
its own checks on 3b75b36, and the sign-off run that gave the verdict on
2aec3b3 (the same build folder; both commits differ from e68cc80 only in
records, docs and the pending list). "sign-off X" names a check of that
run. Figures that rest on the typical-only SRAM
models are estimates, as are all before extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, none failed; not applicable: frozen, antenna, rebuilt, levels, faults, record | `signoff run signoff/bmrx.toml --record` on run 20's results, 2aec3b3 (flow e68cc80) | closed |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +13.6 ps setup (repair to a 10 ps margin), +12.0 ps hold, SS and FF, estimated | run 20, e68cc80 | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | setup +34.4 ps func, +32.1 ps capture, +369.1 ps shift at SS; hold +4.7 ps func and capture, +5.1 ps shift at FF; 63 of 63 slack items; TNS 0 in every mode and corner | sign-off slack, run 20 | met |
| Detailed routing | no violation | 0 after eight passes, 873,196 um of wire, 1,499,157 vias; after the ECO stage's route of 102 nets, 0, 873,246 um, 1,499,693 vias | run 20, e68cc80 | met (sign-off routing: 5 of 5 items, 0 router violations; drc 3 of 3; lvs 7 of 7) |
| Global routing overflow | none | 0, 24.94% of capacity used | run 20, e68cc80 | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | 19 of 19 electrical items, no slew or capacitance violator in any mode | sign-off electrical, run 20 | met |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | 27 of 27 items; worst clock pin slew 57.6 ps (`clock_slew_ps`), over the 55 ps aimed at | sign-off clocks, run 20 | met; the 55 ps aim is not (Open items) |
| Starting utilization of the L core | 52% | 53.3% at placement (56.4% in the final database) | floorplan check, run 20, e68cc80 | met |
| SLVT share of cells | at most 35% | 33.0% of 148,577 after placement, 32.6% of 159,571 in the final database | floorplan check, run 20, e68cc80 | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 792, 11,596 scan flops, in the placed and final databases | floorplan check, run 20, e68cc80 | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 856-bit pattern, longest 792 | `scan_shift.sh` on run 20's final netlist | met |
| Clock skew, clk_core | 80 ps | 59.0 ps at SS, 44.3 ps at FF, func and capture; routed, extracted | `make clock-check`, run 20 | met |
| Insertion delay, clk_core, through the controller | 350 ps | 298.4 ps func and 334.9 ps capture at SS, 208.8 and 230.7 ps at FF | same | met, 15.1 ps inside the limit in capture at SS |
| Clock skew, clk_rx | 80 ps | 48.6 ps at SS, 44.9 ps at FF, func and capture | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 243.7 ps func and 279.2 ps capture at SS, 176.6 and 197.8 ps at FF | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss, on the final database and again on the final netlist (`make occ`) | own checks and `make occ`, run 20 | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits | `make four-state`, run 20 | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | lane bench, run 20 | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | lane bench, run 20 | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 59.86 Gb/s | sign-off bench, run 20 | met |
| Top-level bench on the RTL | every run passes | 18 of 18 bench items | sign-off bench, run 20 | met |
| Coverage | 90% of lines and of branches | 3 of 3 coverage items passed | sign-off coverage, run 20 | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control (2 mutants set aside by the tool) | sign-off mutants, run 20 | met |
| Static IR drop per rail | at most 3% | VDD 1.03% (7.2 mV), VSS 1.68% (11.8 mV); 2 of 2 items | sign-off ir, run 20 (estimates: the SRAM power is assumed, 4 mW each) | met |
| Power in func mode (workload run, TT) | no limit stated; activity of the top-level bench's workload | 111.1 mW: SRAM 70.8 (34.8 from their Liberty views, 36.0 the 4 mW per SRAM stated in the limits), combinational 19.1, sequential 12.0, clock network 9.3; leakage 2.1 | sign-off power, run 20 (estimate) | reported |
| Cells | about 50,000 (estimate); ceiling 292,000, twice the corrected planned size of 146,000 (specification, section 3.1) | 145,544 at synthesis (run 13), 159,571 in the final database (floorplan check); sign-off size, run 20: 134,264 cells in the synthesised netlist by its count | sign-off size and own floorplan check, run 20 | ceiling met, far above the estimate |
| Die area | at most 68,053 um2, the 285.768 x 238.140 um bounding box of the outline frozen at RTL freeze | 68,052.8 um2 bounding box (51,039.6 um2 inside the L) | floorplan check and sign-off goals (2 of 2 items), run 20 | met |

## Design notes

The design is almost three times the estimate of the requirements. ASAP7 has
no flip-flop with an enable, the decoder carries 97 general GF(2^8)
multipliers in its solver, each lane has a 16-offset correlator, and the FEC
intake holds 64 words of overflow buffer beside the codeword SRAM. The planned
size is therefore corrected from the measured synthesis, and neither function
is cut nor logic added to reach a number (specification, section 3.1).

Storage arrays in flip-flops (8,944 flops: the receive FIFO entries, the FEC
overflow buffer and queues, the syndrome queue) are clock-gated register files
kept off the scan chains like the SRAMs, so scan neither controls nor observes
them. In shift mode the hold checks into functional D inputs are cut, except
on the D inputs that input ports reach (review W3); the scan shift simulation
drives every D input unknown and every chain still flushes.

## Open items

Each item below stands in a run record with its figure and cause.

| Item | Figure | Cause and next step |
|---|---|---|
| Hold at FF after the ECO stage's routing | run 20, signed off: +4.71 ps in func and capture (sign-off: +4.7 ps, shift +5.1 ps), 0.3 ps under the 5 ps aimed at | met; run 21 repairs at FF to 7 ps in the ECO stage and reads +7.06 ps after its routing (not yet through sign-off) |
| Clock pin slew at TT | run 20, signed off: worst register clock pin 57.6 ps against the 60 ps limit (sign-off clocks), six pins over 55 ps on one 37-flop leaf whose wire set it | met; the 55 ps aimed at is reached by run 21's tree (49.0 ps by scripts/leaf_census.tcl on its final database; the 40 leaves with at least 30 flops spread over at least 35 um are split in two, their worst pin 27.8 ps), which sign-off has not yet read. Run 15's tree read 67.1 ps, run 18's 59.8 ps, run 20's 57.6 ps; a larger leaf driver alone read 55.0 to 55.8 ps. Inside the tree, inputs of clk_rx leaf buffers read up to 95.9 ps in run 20, which sign-off's clock check does not count |
| clk_core insertion margin in capture at SS | run 20: 334.9 ps, 15.1 ps inside 350; run 21: 338.5 ps, 11.5 ps inside, under the 15 ps aimed at | met in both; run 21's latest pin sits behind the clock gates' tree, which its change does not touch: 19.2 ps of wire delay on one 14-load gate trunk net, where run 20's latest path read 5.9 ps on the same net. Two tree trials (gates split at 15 flops, wide trunk nets split) made it later (378.7 and 402.4 ps estimated, against 360.5) and were not carried on (runs/r21-leaf-split.rst, section 6). A third, the gates' own two-level subtrees taken out and their flops hung on ICGx5 gates, gained 3.4 ps (357.1 ps) and, with the register tree's balancing buffer also taken out, lost 2.4 ps (362.9 ps; runs/r22-clean-rebuild.rst, section 3). After three attempts the 15 ps margin stays a listed miss: run 22 repeats run 21's 11.5 ps |
| Setup margin at SS in run 21 | +6.34 ps (ECO check sessions), against +34.36 ps in run 20 | met; u_fec_in/read_block[1] to stage1_data[49] is launched at 299.0 ps of clock latency and captured behind its clock gate at 245.4 ps; global routing's repair left it near its 10 ps margin and extraction took the rest, as in run 15 |
| Hold buffers | 8,088 (tree 2,414, shift 2,373, capture 2,933, global route 315, ECO stage 53: 48 in func, 2 in capture, 3 in shift; run 20) | 3,509 fewer than run 18's 11,597 by the same count; the scan links of the test modes take most of them (runs/r18-closure.rst, section 3) |
| Detailed routing time | 1 h 39 min on twelve threads, as on six (run 20) | twelve threads doubled the router's processor time and gained nothing; the ECO stage's route of 102 nets took 49 minutes, since the router walks the whole block |

Other weaknesses: in shift mode the flow's timer leaves the flops behind
clock gates untimed, since a gate whose SE is held at 1 passes no clock
edge in OpenSTA, so the capture stage's repair of the SI pins covers those
scan links; the hand-off shift SDC's scan port budgets count from a
different reference register than sign-off's (runs/r15-handoff.rst); the
ECO stage's recipe in flow/flow.mk spells out its own `openroad` command
lines instead of the flow's `FLOW_OPENROAD`, since its sessions take other
thread counts; its six check sessions, now side by side, append to one
report (5_3_eco.rpt), so their lines come in a different order from run to
run; global routing's hold margin (7 ps above the flow's 5 ps) stands as a
literal in flow/grt.tcl and again in flow/hold.tcl; the hold census of
run 15 counts 7,187 buffers for the capture stage where the stage's log
reads 4,014, unexplained (runs/r18-closure.rst, section 3). The storage
arrays kept off the scan chains (8,944 flops) and the SRAMs are untested
by scan (doc/integration.rst, section 4.4). The content stamps are not
safe under parallel `make` invocations: two targets that walk the stage
chain at once (check-floorplan and check-final, started side by side for
run 21) race on a stamp's temporary file, and one fails; `make
own-checks` runs them one after another and is not affected.

## Release 1.0

Release 1.0 is run 20's final database: flow commit e68cc80, signed off
on it by the sign-off run from 2aec3b3 (Status), with its figures recorded
in ec214e2. `signoff run signoff/bmrx.toml --release -j 12` ran once on
the same results from ec214e2, alone on the machine, and gave **SIGNOFF
PASS** under the release bars: 29 checks passed, none failed, the record
check among them (16 of 16 items: every main figure within 2% of
runs/signoff.csv); not applicable: frozen, antenna, rebuilt, levels,
faults. It took 1 h 43 min. An earlier release run, started beside the
first sign-off step, ended without a verdict when the machine stopped
(runs/r20-closing.rst, section 6).

`make handoff RUN=20` built every view from run 20's final results into
build/handoff/ (not committed) and passed its own checks; each header names
run 20 and commit 3b75b36 (clean tree) where the format has comments:

| View | Size | Written by |
|---|---|---|
| bmrx.gds | 222.9 MB | the flow's KLayout merge (def2stream.py), a copy of 6_final.gds |
| bmrx.lef | 74 kB | OpenROAD write_abstract_lef, obstructions redrawn over the L |
| bmrx_ss.lib, bmrx_tt.lib, bmrx_ff.lib | 315, 314, 314 kB | OpenROAD write_timing_model, func mode, one corner a session; estimates (typical-only SRAM views) |
| bmrx.v, bmrx_logic.v | 44.3 MB, 35.4 MB | OpenROAD write_verilog, with and without the 213,645 physical-only cells |
| bmrx_ss.spef, bmrx_tt.spef, bmrx_ff.spef | 238.8 MB each | OpenROAD extract_parasitics and write_spef, one extraction |
| bmrx_func.sdc, bmrx_capture.sdc, bmrx_shift.sdc | 194 kB, 199 kB, 1.7 MB | OpenROAD write_sdc, each read back alone and compared with its mode file |
| bmrx_pins.csv, bmrx_pins.rst | 27 kB, 5 kB | OpenROAD, scripts/handoff_pins.py |

`make occ` on the final netlist: 320 trials over 64 trigger phases, exactly
the programmed pulses, none truncated, none in shift, every return to shift
passed (runs/r20-closing.rst, section 5). doc/integration.rst gives the
integration notes, with run 20's port arrivals, IR drop and power.

Listed misses of the release, none of them a limit: the clock pin slew of
57.6 ps at TT against the 55 ps aimed at (one 37-flop leaf whose wire sets
it), hold at FF +4.7 ps against the 5 ps aimed at, and the other items
under Open items. The hand-off views were built from 3b75b36 and name it
in their headers; no input of the views has changed since. No sign-off run
reads the views, and the timing models were not compared with flat timing.

## Using it

The project needs these tools on the PATH: `make`, `python3`, `verilator`,
`iverilog`, `yosys`, `openroad` with OpenROAD-flow-scripts in `$FLOW_HOME`,
`klayout`, and `signoff`,
the machine's sign-off command, which judges every result. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: case files against their generator, the model's self-test, `signoff run --only lock,design,bench,mutants,coverage`, the lane latency bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `make place`, `make scan` | Synthesis, then floorplan, scan flops, global placement and chains |
| `make placed-timing` | Placed timing in func, shift and capture |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Clock trees with hold repair in each mode, global routing, detailed routing, last repairs on the routed database, fill with netlist and SPEF, GDS |
| `make own-checks` | The project's own checks on the final database: floorplan and scan, skew and insertion, scan shift, four-state, controller phases, lane latencies |
| `make signoff` | From a clean checkout, everything to GDS, then `signoff run` with the own checks beside it |
| `make ir-sources` | Writes the bump feed points for the IR analysis into `signoff/bmrx.toml` |
| `make handoff` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode) in `build/handoff/`, from `RESULTS` (default `build/flow/results`), with `RUN` named in their headers; doc/integration.rst, section 7 |
| `make occ` | The 64-phase clock controller simulation on the release netlist (`OCC_NETLIST`, default the final netlist) |

Build output goes to `build/`, which is not committed. `.ci/run` runs `make ci`
from a clean clone with an empty HOME; on commit 42f0f6d it passed in 31
minutes (1,869 s) on this 15-core machine, beside run 21's tree and hold
stages. `make signoff` ran 5 h 29 min
from synthesis to the start of the sign-off run (run 20, twelve flow
threads); the sign-off run itself took 1 h 42 min alone on twelve cores
(`-j 12`). Both run outside CI. The own checks also need `iverilog` and `vvp`.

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
