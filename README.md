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

![Routed bmrx, run 12](runs/routed.png)

The block is **not signed off**. The RTL is frozen (commit 19bd00e) inside
the outline of the specification, section 7.1: a 285.768 x 238.140 um die
with a 142.884 x 119.070 um notch, 51,039.6 um2. Run 12 (runs/r12) takes it
from synthesis through the clock trees, global routing without overflow and
detailed routing with no router violation (eight passes, 1 h 32 min) to a
filled database, netlist, SPEF and GDS, with the fixes that run 9's sign-off
called for: register names kept through synthesis for the comparison with
the RTL, clock gates split and SRAM clock pins buffered, a denser M8 and M9
grid, buffered test inputs, more hold margin, the shift constraints' hold
cut by endpoint, and every clock-domain crossing listed. The full
`signoff run` on run 12 ended SIGNOFF FAIL with 25 checks passed: slack in
every mode and corner (setup +6.5 ps, hold +0.3 ps at worst), rtl, equiv,
gatesim, crossings, routing, DRC, LVS, power, bench, coverage and mutants
among them. It fails electrical (slew at the scan
enable's clock gate pins), clocks (the controllers' registers on the clock
ports, clock slew at TT) and IR on VSS (3.79% against 3%), and both clock
trees miss skew or insertion at SS in the project's own check. Each open
item now stands in signoff/pending with its cause; the rows were written
after the run, which therefore ended FAIL rather than OPEN.

## Targets and results

Figures come from the run and commit named beside them. Figures that rest on
the typical-only SRAM models are estimates, as are all before extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +7.9 ps setup, +16.8 ps hold, SS and FF, estimated | run 12, a0bcaec | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | setup +14.3 ps func and +6.5 ps capture at SS, hold +6.5 ps func and capture and +0.3 ps shift at FF; 63 of 63 slack items | sign-off slack on run 12, a0bcaec | met |
| Detailed routing | no violation | 0 after eight passes, 893,013 um of wire, 1,562,187 vias, 1 h 32 min on six threads | run 12, a0bcaec | met (sign-off routing: 0 opens in 172,333 nets, 0 rule violations) |
| Global routing overflow | none | 0, 25.4% of capacity used | run 12, a0bcaec | met |
| Starting utilization of the L core | 52% | 53.3% (58.0% in the final database) | floorplan check on CI's build of a0bcaec; final check on run 12, a0bcaec | met |
| SLVT share of cells | at most 35% | 33.0% after placement, 30.4% of 171,472 in the final database | final check on run 12, a0bcaec | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 792, 11,596 scan flops, in the placed and final databases | floorplan check on run 12, 33a5c1f | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush a 856-bit pattern, longest 792 | `scan_shift.sh` on run 12's final netlist, a0bcaec | met |
| Clock skew, clk_core | 80 ps | 80.6 ps func SS, 80.5 ps capture SS, 72.4 ps at FF (routed, extracted) | `clock_tree_check.tcl` on run 12, a0bcaec | open by 0.6 ps at SS |
| Insertion delay, clk_core, through the controller | 350 ps | 370.2 ps func SS, 412.6 ps capture SS, 264.2 and 289.6 ps at FF | same | open at SS (run 9: 429.6 ps func SS) |
| Clock skew, clk_rx | 80 ps | 100.9 ps at SS, 86.2 ps at FF, func and capture | same | open (run 9: 79.6 ps func SS) |
| Insertion delay, clk_rx, through the controller | 350 ps | 358.6 ps func SS, 399.7 ps capture SS, 256.2 and 280.6 ps at FF | same | open at SS (run 9: 337.4 ps func SS) |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 256 trials, no miss | `occ_phases.sh` on run 12's final netlist, 3de489d | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits | `make four-state`, a0bcaec | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | lane bench, a0bcaec | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | lane bench, a0bcaec | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 59.86 Gb/s | sign-off bench on run 12, a0bcaec | met |
| Top-level bench on the RTL | every run passes | 12 of 12 | sign-off bench on run 12, a0bcaec | met |
| Coverage | 90% of lines and of branches | 98.6% and 96.6% | sign-off coverage on run 12, a0bcaec | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants on run 12, a0bcaec | met, one survivor listed |
| Static IR drop per rail | at most 3% | VDD 2.81%, VSS 3.79% (26.5 mV) at u_grant3 on the die's right edge (run 9: 6.42% and 8.15%) | sign-off ir on run 12, a0bcaec (estimate: the SRAM power is assumed) | open on VSS |
| Cells | about 50,000 (estimate), at most 1.5 times the 100,000 of the locked limits | 145,544 at synthesis, 171,472 in the final database | sign-off size on run 12, a0bcaec | size bar met, far above the estimate |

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

Both clock trees miss their targets at SS on the routed database. On
clk_core, splitting the clock gates and buffering the SRAM clock pins
(runs/r11) took insertion from 429.6 to 370.2 ps and skew from 102.5 to
80.6 ps in func mode; the latest pins are still the grant FIFO write sides
beside the notch, which the tree builder reaches from its branch over the
right arm. Capture mode adds about 42 ps through the controller's test
path. clk_rx regressed from 79.6 to 100.9 ps of skew and from 337.4 to
358.6 ps of insertion; its latest pin (lane 2's delimiter register) and its
earliest (lane 1's keystream register) are both lane flops, and the cause is
not yet analysed. clk_core meets both targets at FF; clk_rx misses skew
there too (86.2 ps).

The remaining survivor of the mutant draw is bit 13 of a PORT_STAT burst
counter, which only 8,192 bursts on one port reach; catching it would add
about 75% to the bench's time.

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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | Clock trees with hold repair in each mode, global routing, detailed routing, fill with netlist and SPEF, GDS |
| `make own-checks` | The project's own checks on the final database: floorplan and scan, skew and insertion, scan shift, four-state, controller phases, lane latencies |
| `make signoff` | From a clean checkout, everything to GDS, then `signoff run` and the own checks |
| `make ir-sources` | Writes the bump feed points for the IR analysis into `signoff/bmrx.toml` |

Build output goes to `build/`, which is not committed. `.ci/run` runs `make ci`
from a clean clone with an empty HOME; on commit 920849e it passed in 17.4
minutes on this 15-core machine. `make signoff` takes hours and runs outside
CI. The own checks also need `iverilog` and `vvp`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bmrx` |
| `macros/` | Simulation models of the two SRAM macros |
| `tb/` | Top-level self-checking bench and its pending list |
| `tests/` | Lane latency bench, scan shift, four-state and controller benches, case files written by the model |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Synthesis settings and the project's own Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records and the layout picture |
