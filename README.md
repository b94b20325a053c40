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

![Placed bmrx](runs/placement.png)

The block is **not signed off**. It is synthesized and placed with its scan
chains, not yet clock-tree built or routed, and no full `signoff run` has been
made. The state of each target is in the table below.

## Targets and results

Figures come from the run and commit named beside them. Figures that rest on the
typical-only SRAM models are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | -67.7 ps, TNS -0.48 ns, 12 endpoints | run 6, 3a072a5 | open |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +46.8 ps | run 6, 3a072a5 | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +587.4 ps | run 6, 3a072a5 | met |
| Setup and hold in every mode, SS and FF, routed | no negative slack | not routed | | open |
| Starting utilization of the L core | 52% | 52.8% after placement, repair buffers included | run 6, 3a072a5 | met |
| SLVT share of cells | at most 35% | 33.0% after placement (37.7% at synthesis) | run 6, 3a072a5 | met at placement |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 792, 11,602 scan flops | run 6, 3a072a5 | met at placement |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | lane bench, 682b415 | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | lane bench, 682b415 | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 59.86 Gb/s | bench workload, 3a072a5 | met |
| Top-level bench on the RTL | every run passes | 12 of 12 | sign-off bench, 3a072a5 | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants, 3a072a5 | met, one survivor listed |
| Clock skew and insertion, clk_core and clk_rx | 80 ps and 350 ps | no clock tree yet | | open |
| Static IR drop per rail | at most 3% | not routed | | open |
| Controller pulses over 64 trigger phases | exact, none in shift | unit simulation only, not on the netlist | | open |
| Cells | about 50,000 (estimate) | 145,581 at synthesis | run 6, 3a072a5 | far above the estimate |

The design is almost three times the estimate of the requirements. ASAP7 has
no flip-flop with an enable, the decoder carries 97 general GF(2^8)
multipliers in its solver, each lane has a 16-offset correlator, and the FEC
intake holds 64 words of overflow buffer beside the codeword SRAM. The planned
size is therefore corrected from the measured synthesis, and neither function
is cut nor logic added to reach a number (specification, section 3.1).

Storage arrays in flip-flops (8,944 flops: the receive FIFO entries, the FEC
overflow buffer and queues, the syndrome queue) are clock-gated register files
kept off the scan chains like the SRAMs, so scan neither controls nor observes
them.

The remaining survivor of the mutant draw is bit 13 of a PORT_STAT burst
counter, which only 8,192 bursts on one port reach; no bench run within the
time budget gets there.

## Using it

The project needs these tools on the PATH: `make`, `python3`, `verilator`,
`yosys`, `openroad` with OpenROAD-flow-scripts in `$FLOW_HOME`, and `signoff`,
the machine's sign-off command, which judges every result. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: case files against their generator, the model's self-test, `signoff run --only lock,design,bench`, the lane latency bench, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `make place` | Synthesis, then floorplan, scan flops, global placement and chains |
| `make placed-timing` | Placed timing in func, shift and capture |
| `make signoff` | The whole sign-off run |

Build output goes to `build/`, which is not committed. `.ci/run` runs `make ci`
from a clean clone with an empty HOME; on commit 9fefdb0 it took 32.5 minutes
on this 15-core machine (synthesis about 17 minutes), above the 20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bmrx` |
| `macros/` | Simulation models of the two SRAM macros |
| `tb/` | Top-level self-checking bench and its pending list |
| `tests/` | Lane latency bench, case files written by the model |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | Synthesis settings and the project's own Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records and the layout picture |
