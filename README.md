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

![Routed bmrx, run 15](runs/routed.png)

The block is **not signed off**. The RTL is frozen (commit 19bd00e) inside
the outline of the specification, section 7.1: a 285.768 x 238.140 um die
with a 142.884 x 119.070 um notch, 51,039.6 um2. Run 13 (runs/r13) is
`make signoff` run once, as one command, in a clean clone of commit
163540b: synthesis and the flow to a filled database, netlist, SPEF and
GDS in 2 h 50 min (detailed routing with no router violation after five
passes), then the full `signoff run` and the project's own checks, 3 h
51 min in all. Sign-off ended SIGNOFF FAIL with 25 checks passed, among
them rtl, equiv, gatesim, crossings, routing, DRC, LVS, power, bench,
coverage and mutants. Slack fails on one path, a scan input into its
chain's first flop in shift mode at FF (-0.75 ps); electrical (one pin at
0.360 ns against 0.32), clocks (the controllers' registers on the clock
ports, clock slew at TT) and IR on VSS (3.79% against 3%) stood open with
their causes in signoff/pending. Of the own checks, all pass but the clock
check: both trees miss insertion at SS and clk_rx misses skew.

Two fixes followed. Each SRAM got its own M5 and M7 straps and the M8 and
M9 pitch was halved (runs/r14), which read 1.18% on VDD and 1.75% on VSS
in sign-off's ir check on run 12's database with only the grid rebuilt,
and cost 0.6% of the routing capacity. The clock tree is now built without
the tree builder's obstruction awareness, which had hung two lanes on a
branch point across the notch, with larger register clusters and without
the register trees' top buffers (runs/r15). Run 15 took both fixes to a
routed, filled database and GDS: it meets seven of the eight clock targets
in the own check, and in a partial sign-off run its grid passes ir (VDD
1.10%, VSS 1.72%) and DRC, its worst clock pin slew at TT falls from 127.4
to 67.1 ps (60 allowed), while slack misses by 0.17 ps of setup and 2.8 ps
of shift hold and four pins exceed the slew limit by up to 20 ps.
These last single-path misses are mended by the ECO stage between
detailed routing and fill, whose first trial (runs/r16) broke the
database in its routing. Run 17 found the cause (extraction rewrites every
wire, and the sessions wrote the database after it) and ran the stage on
run 15's routed database (runs/r17).

## Targets and results

Figures come from the run and commit named beside them. Figures that rest on
the typical-only SRAM models are estimates, as are all before extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; slack failed, electrical, clocks and ir open | `make signoff`, run 13, 163540b | open |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +6.1 ps setup, +16.8 ps hold, SS and FF, estimated | run 13, 163540b | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | setup +15.7 ps func and +6.7 ps capture at SS; hold +6.9 ps func and capture at FF, -0.75 ps shift at FF (one path, scan_in[6] into chain 6); 62 of 63 slack items | sign-off slack, run 13, 163540b; run 15 (partial run): setup -0.17 ps func and capture SS, hold -2.8 ps shift FF, 60 of 63 | open |
| Detailed routing | no violation | 0 after five passes, 892,842 um of wire, 1,562,984 vias, 1 h 25 min on six threads | run 13, 163540b | met (sign-off routing: 0 opens in 172,225 nets, 0 rule violations; DRC 258 rules clean; LVS pass) |
| Global routing overflow | none | 0, 25.44% of capacity used | run 13, 163540b | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | one pin at 0.360 ns (0.32 allowed) at SS in every mode (run 13); four pins, worst 0.340 ns (run 15); capacitance met | sign-off electrical, run 13, 163540b; run 15, 00b2c5f | open |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | controller registers on the clock ports; 15 pins over 60 ps, worst 67.1 ps (run 15; 41 pins, 127.4 ps in run 13); port skew met | sign-off clocks, run 15, 00b2c5f; run 13, 163540b | open |
| Starting utilization of the L core | 52% | 53.3% (58.0% in the final database) | floorplan check, run 13, 163540b | met |
| SLVT share of cells | at most 35% | 33.0% after placement, 30.4% of 171,364 in the final database | floorplan check, run 13, 163540b | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 792, 11,596 scan flops, in the placed and final databases | floorplan check, run 13, 163540b | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 856-bit pattern, longest 792 | `scan_shift.sh` on run 13's final netlist, 163540b | met |
| Clock skew, clk_core | 80 ps | 66.7 ps func and 66.6 ps capture at SS, 45.3 ps at FF (run 15); 80.0 ps at SS, 72.2 ps at FF on the old tree (run 13); routed, extracted | `clock_tree_check.tcl`, run 15, 00b2c5f; run 13, 163540b | met |
| Insertion delay, clk_core, through the controller | 350 ps | 332.4 ps func SS, 375.1 ps capture SS, 224.4 and 250.0 ps at FF (run 15); 369.4 and 412.1 ps at SS on the old tree (run 13) | same | open in capture at SS |
| Clock skew, clk_rx | 80 ps | 77.8 ps at SS, 69.1 ps at FF, func and capture (run 15); 99.7 and 85.0 ps on the old tree (run 13) | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 282.0 ps func SS, 323.4 ps capture SS, 201.5 and 226.1 ps at FF (run 15); 357.6 and 398.7 ps at SS on the old tree (run 13) | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss | `make occ` on run 15's final netlist (runs/r15-handoff.rst); 256 trials on run 13's | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits | `make four-state`, run 13, 163540b | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | lane bench, run 13, 163540b | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | lane bench, run 13, 163540b | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 59.86 Gb/s | sign-off bench, run 13, 163540b | met |
| Top-level bench on the RTL | every run passes | 12 of 12 | sign-off bench, run 13, 163540b | met |
| Coverage | 90% of lines and of branches | 98.6% and 96.6% | sign-off coverage, run 13, 163540b | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (run 13); 30 of 30, 20 of 20 with the burst counter step | sign-off mutants, run 13, 163540b; `signoff run --only lock,design,bench,mutants` on da197f2's bench | met |
| Static IR drop per rail | at most 3% | VDD 1.10%, VSS 1.72% (run 15); VDD 2.81%, VSS 3.79% on the old grid (run 13) | sign-off ir, run 15, 00b2c5f; run 13, 163540b (estimates: the SRAM power is assumed) | met (run 15) |
| Cells | about 50,000 (estimate), at most 1.5 times the 100,000 of the locked limits | 145,544 at synthesis, 171,364 in the final database | sign-off size, run 13, 163540b | size bar met, far above the estimate |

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

Both clock trees of runs 12 and 13 miss their targets at SS on the routed
database. On clk_rx the tree builder's obstruction awareness pulled branch
points out of the notch, so the flops of lanes 2 and 3 hung on a branch
point at the notch's left edge, about 100 um away. On clk_core one
last-level buffer fed the grant FIFO write sides over 136 um, and each
register tree began with a top buffer that cost every register about
20 ps. Capture mode adds about 43 ps through the controller's test path,
which no tree setting removes. The tree of run 15 removes the first three
causes (runs/r15). Routed and extracted, it meets seven of the eight
targets: clk_core reads 332.4 ps and 66.7 ps in func mode at SS and clk_rx
323.4 ps and 77.8 ps in capture mode at SS. clk_core's insertion in capture
mode at SS, 375.1 ps, still misses by 25 ps, which needs a shorter trunk or
a faster test path in the controller.

The ECO stage (`make eco`, flow/eco.tcl) runs between detailed routing
and fill, one mode and one corner a session (runs/r17). Its in-session
figures after a repair use global-route estimates for the nets it
stripped, and only its check sessions after routing read every net
extracted. Other weaknesses: the shift hold repair runs
before global routing only, which is where run 13's and run 15's scan
input paths lose their hold at FF; the extra 12 ps of hold margin costs
about 12,000 buffers over the stages (run 15); and the flow's own slew
report after global routing still lists one scan_out buffer, which
sign-off's extraction does not.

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
from a clean clone with an empty HOME; on commit 0c5a13f it passed in 18.5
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
