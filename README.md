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

![Routed bmrx, run 18](runs/routed.png)

## Status

The block is **not signed off**. The RTL is frozen (commit 19bd00e) inside
the outline of the specification, section 7.1: a 285.768 x 238.140 um die
with a 142.884 x 119.070 um notch at the lower right, 51,039.6 um2. The last
complete `make signoff` from a clean clone is run 13 (SIGNOFF FAIL, 25
checks passed). Run 18 (commit ce1606e) is the latest routed database: a
new clock tree, hold stages and repair margins, taken from run 15's
placement to a filled database and GDS. Its own checks all pass, among
them every skew and insertion target, and a partial sign-off run finds
one scan input path 4.3 ps short of hold in shift mode at FF; every other
slack item and every electrical item passes. The ECO stage that repairs
such a path now stands between routing and fill (run 17) but has not run
on run 18. The records in runs/ give each run's cause, fix and figures,
and runs/runs.rst lists them all.

## Targets and results

Figures come from the run and commit named beside them. Figures that rest on
the typical-only SRAM models are estimates, as are all before extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | run 18, partial run of eight checks: SIGNOFF FAIL, six passed (placement, parasitics, corners, ir, drc, routing), slack failed on one shift hold path, electrical only on a pending row to be removed; run 13, full: SIGNOFF FAIL, 25 passed | sign-off, run 18, ce1606e; `make signoff`, run 13, 163540b | open |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +13.6 ps setup (repair to a 10 ps margin), +16.2 ps hold, SS and FF, estimated | run 18, ce1606e | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | setup +32.5 ps func and +32.0 ps capture at SS; hold +4.9 ps func and capture at FF; shift hold -4.3 ps at FF (one path, scan_in[7] into chain 7's first flop); 62 of 64 slack items (the other failure asks for a pending row to be removed) | sign-off slack (partial run), run 18, ce1606e | open: shift hold at FF |
| Detailed routing | no violation | 0 after seven passes, 874,555 um of wire, 1,516,166 vias, 1 h 38 min on six threads | run 18, ce1606e | met (sign-off routing: 0 opens in 163,940 nets, 0 shorts, 0 rule violations; DRC 258 rules clean; LVS last run on run 13) |
| Global routing overflow | none | 0, 24.94% of capacity used | run 18, ce1606e | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | no violator in any mode (run 15: four slews up to 0.340 ns) | sign-off electrical (partial run), run 18, ce1606e | met |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | run 18: controller registers behind buffers of their own; worst register clock pin 59.8 ps at TT, none over 60 (own measure, scripts/clock_segments.tcl); not yet judged by sign-off. Run 15: controller registers on the ports, 15 pins over 60 ps, worst 67.1 ps; port skew met | own measure, run 18, ce1606e; sign-off clocks, run 15, 00b2c5f | open until sign-off judges it |
| Starting utilization of the L core | 52% | 53.3% (56.9% in the final database) | floorplan check, run 18, ce1606e | met |
| SLVT share of cells | at most 35% | 33.0% after placement, 31.9% of 163,079 in the final database | floorplan check, run 18, ce1606e | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 792, 11,596 scan flops, in the placed and final databases | floorplan check, run 18, ce1606e | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 856-bit pattern, longest 792 | `scan_shift.sh` on run 18's final netlist, ce1606e | met |
| Clock skew, clk_core | 80 ps | 58.4 ps at SS, 43.9 ps at FF, func and capture; routed, extracted (run 15: 66.7 and 45.3 ps) | `make clock-check`, run 18, ce1606e | met |
| Insertion delay, clk_core, through the controller | 350 ps | 298.4 ps func and 335.2 ps capture at SS, 209.0 and 231.0 ps at FF (run 15: 332.4 and 375.1 ps at SS) | same | met, 14.8 ps inside the limit in capture at SS |
| Clock skew, clk_rx | 80 ps | 48.4 ps at SS, 44.8 ps at FF, func and capture (run 15: 77.8 and 69.1 ps) | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 243.7 ps func and 279.3 ps capture at SS, 176.5 and 197.7 ps at FF (run 15: 282.0 and 323.4 ps at SS) | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss | `make own-checks` (controller phases) on run 18's final netlist, ce1606e | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits | `make four-state`, run 18, ce1606e | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | lane bench, run 18, ce1606e | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | lane bench, run 18, ce1606e | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 59.86 Gb/s | sign-off bench, run 13, 163540b | met |
| Top-level bench on the RTL | every run passes | 12 of 12 | sign-off bench, run 13, 163540b | met |
| Coverage | 90% of lines and of branches | 98.6% and 96.6% | sign-off coverage, run 13, 163540b | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (run 13); 30 of 30, 20 of 20 with the burst counter step | sign-off mutants, run 13, 163540b; `signoff run --only lock,design,bench,mutants` on da197f2's bench | met |
| Static IR drop per rail | at most 3% | VDD 1.03%, VSS 1.68% (run 15: 1.10% and 1.72%; run 13 on the old grid: 2.81% and 3.79%) | sign-off ir (partial run), run 18, ce1606e (estimates: the SRAM power is assumed) | met |
| Cells | about 50,000 (estimate); ceiling 292,000, twice the corrected planned size of 146,000 (specification, section 3.1) | 145,544 at synthesis, 163,079 in the final database (run 18) | sign-off size, run 13, 163540b; sign-off placement, run 18, ce1606e | ceiling met, far above the estimate |
| Die area | at most 68,053 um2, the 285.768 x 238.140 um bounding box of the outline frozen at RTL freeze | 68,052.8 um2 bounding box (51,039.6 um2 inside the L) | sign-off figures, run 18, ce1606e (the goals check was not run) | met |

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

Each item below stands in signoff/pending or in a run record with its
figure and cause.

| Item | Figure | Cause and next step |
|---|---|---|
| Shift hold at FF (sign-off slack) | -4.3 ps, scan_in[7] into chain 7's first flop (run 18) | the scan input budget counts from a register clocked 54 ps before the flop; the ECO stage's shift session at FF repairs it (run 17) and has not run on run 18 |
| Clock tree and clock slew (sign-off clocks) | worst register clock pin 59.8 ps at TT in the own measure, eight pins over 55 ps on one leaf (run 18) | the tree stage now buffers the controllers' registers; sign-off's clocks check has not judged run 18 |
| Insertion margin, clk_core capture at SS | 335.2 ps, 14.8 ps inside the 350 ps limit (run 18) | met; 0.2 ps short of the 15 ps margin aimed at. Three tree attempts and a trimming pass are recorded in runs/r18-closure.rst |
| Hold buffers | 11,597 (run 18, 12,366 in run 15 by the same count) | scan links take most of them; global routing still repaired func hold 5 ps higher than the hold stages in run 18, which commit 0ca06bb removes |
| Full `make signoff` with the ECO stage | not run since run 13 | the next closing run, from a clean clone |

Other weaknesses: in shift mode the flow's timer leaves the flops behind
clock gates untimed, since a gate whose SE is held at 1 passes no clock
edge in OpenSTA, so the capture stage's repair of the SI pins covers those
scan links; the hand-off shift SDC's scan port budgets count from a
different reference register than sign-off's (runs/r15-handoff.rst); and
the ECO stage's detailed route takes about an hour and 27 GB however few
nets it routes (runs/r17).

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
| `make signoff` | From a clean checkout, everything to GDS, then `signoff run` and the own checks |
| `make ir-sources` | Writes the bump feed points for the IR analysis into `signoff/bmrx.toml` |
| `make handoff` | The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC per mode) in `build/handoff/`, from `RESULTS` (default `build/flow/results`), with `RUN` named in their headers; doc/integration.rst, section 7 |
| `make occ` | The 64-phase clock controller simulation on the release netlist (`OCC_NETLIST`, default the final netlist) |

Build output goes to `build/`, which is not committed. `.ci/run` runs `make ci`
from a clean clone with an empty HOME; on commit 2a26d70 it passed in 21
minutes on this 15-core machine. `make signoff` took 3 h 51 min (run 13) and runs outside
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
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, run records and the layout picture |
