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

![Routed bmrx, run 28 (present RTL, before its ECO stage)](runs/r28-routed.png)

Release 1.1.1 (run 23) draws the picture of run 22, runs/r22-routed.png.

## Status

The block is **signed off**, and its release is **1.1.1**: release 1.1's
database with new timing models. Release 1.1 is run 23, `make
signoff` from a clean clone of commit c17ca17 with an empty build folder
(flow inputs of 42f0f6d), synthesis to GDS with the ECO stage between
routing and fill. On its kept results, from commit 3bf8751 (no stage input
changed), `signoff run signoff/bmrx.toml --release` gave **SIGNOFF PASS**
under the release bars: 29 checks passed, none failed, the record check
among them (16 of 16 figures equal to runs/signoff.csv); not applicable:
frozen, antenna, rebuilt, levels, faults. The project's own checks beside
it passed, and `make handoff RUN=23` built the views (runs/releases.rst).
Release 1.1.1's views were built again from the same results by `make
handoff RUN=23` from b15a66b, with timing models that carry the on-chip
derates, a late and an early model a corner (runs/r23-views.rst); sign-off
reads no view and was not run again.
Run 22, the same flow, is the run that runs/signoff.csv records; run 23
repeats it figure for figure.

Release 1.1.1 is a release of earlier RTL. Since then the RTL has changed
three times, and none of the changes is yet laid out to the end or signed
off:

* The clock controllers' output stage (since eaa6733): one AO222 gate for
  the functional, pulse and scan clocks, so a capture pulse passes two
  cells instead of three (specification, section 2.4), with a second
  buffer at each scan output port and registers moved off the tree's trunk
  nets in the flow. Run 24 laid it out to detailed routing with 0
  violations; extracted before its ECO stage, it read clk_core's capture
  insertion at SS at 327.2 ps (22.8 ps inside the limit) with 66.3 ps of
  skew (runs/r24-controller.rst). Its results were lost with the machine
  before the ECO stage ended.
* The receive path (since e1353c1, the list in runs/r25-receive-path.rst):
  a full receive FIFO cuts a burst in whole words (status 4); the grant
  FIFOs count the frame starts that their head grant waited through, so a
  late grant is closed however long its lane was held; the FEC intake has
  a descriptor and a header queue per port, reads out by port, divides
  its 192 words of pool and overflow buffer into 3-word blocks and
  releases a codeword only for a port that its own full queue holds back;
  and a reset reaches logic that it does not reset only through flops of
  that logic's own clock. The interface states the longest MAC stall that
  the block absorbs at the rated load, 40 cycles. Bench, mutants and
  coverage pass on the RTL (table below). Run 25 reached global routing
  with no overflow and +10.03 ps of setup, but its tree estimate puts
  clk_core's capture insertion at 374.2 ps with 85.6 ps of skew, above
  both limits, and its placed utilization at 54.1%, above the 52 +- 2%
  target. The RTL of 30ff93f takes out the decode flag copy (43 um2 and
  48 one-flop clock gates): it places at 53.97%, and run 26's tree
  estimate reads 351.7 ps with 55.6 ps of skew; it reached global
  routing with no overflow at 25.33%, setup +16.57 ps and hold +12.00 ps. Its
  picture after global routing is runs/r26-placed.png. 7ff815d and 7053c2e then keep
  a core reset from restarting a register request, which the reset
  simulation caught on 30ff93f (runs/r25-receive-path.rst).

Run 28, `make gds` from a clean clone of ff496da (the stage inputs of
7053c2e), is the first run of the present RTL through detailed routing:
0 violations after eight passes, and on the routed, extracted database
setup +21.49 ps at SS and hold -0.11 ps at FF before the ECO stage's
repairs, +7.02 ps after them. Its ECO routing session then stopped at 87
router violations, because the router's state from a call stopped by a
pin without access point carried into the next call in the same session.
The stage now routes each attempt in a new session. Run by hand on a copy
of run 28's repaired database, the third such session routed with 0
violations after six passes, and the stage's check sessions read setup
+21.63 ps (func) and +19.60 ps (capture) at SS and hold +7.04 ps at FF in
every mode (runs/r28-layout.rst). Run 28 has no final
database, GDS or sign-off.

* The FEC intake's unprotected bursts (since 03e1c1d): a burst's header
  and trailer are stored with its data in its pool chunk, so a one-word
  burst takes one descriptor entry and no header entry. Behind a codeword
  that waits for its decoder result, a port's queues held about three
  one-word bursts before, and the overload run's part overload_late_result
  showed codewords released inside the sustained limit, and a cut burst,
  once a codeword was solved last. They now hold eight, and the part, with
  three more patterns of 12 one-word bursts 272 line bits apart, decodes
  every codeword, releases none and cuts no burst (specification, section
  5.2). signoff/pending is empty and has been removed. Run 29 lays this RTL
  out (below).

Until run 29 or a later run is signed off, the layout rows of the table
below are release 1.1's, of the earlier RTL, and the function rows are
those of the present RTL where they name its commit. All lie inside the
outline of the specification, section 7.1: a 285.768 x 238.140 um die with
a 142.884 x 119.070 um notch at the lower right, 51,039.6 um2. No item is
pending. Of release 1.1.1, two of the project's
own aims are missed, though no limit is: clk_core's insertion in capture
mode at SS is 338.5 ps, 11.5 ps inside the 350 ps limit where 15 ps of
margin is aimed at; and the hand-off early timing models read hold at the
scan outputs up to 9.0 ps better than flat timing, so `make
timing-model-check` fails (every other port within 4.3 ps; Open items).
Each run has a record in runs/, listed in runs/runs.rst.

## Targets and results

Figures come from the run and commit named beside them. Run 23 is release
1.1: `make signoff` from a clean clone of c17ca17 (flow inputs of 42f0f6d)
with the release run on its results from 3bf8751; "sign-off X" names a
check of that release run, "ECO check sessions" the ECO stage's one-corner
timing sessions on the routed, extracted result, and "own checks" the
project's checks that `make signoff` runs beside sign-off. Figures that
rest on the typical-only SRAM models are estimates, as are all before
extraction.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks passed, none failed (record 16 of 16); not applicable: frozen, antenna, rebuilt, levels, faults | `signoff run --release`, run 23, c17ca17 (checks from 3bf8751) | closed |
| Placed setup, clk_core (func, SS) | no worse than -50 ps at placement | +1.9 ps | run 9, 19bd00e | met |
| Placed setup, clk_rx (func, SS) | no worse than -80 ps at placement | +157.3 ps | run 9, 19bd00e | met |
| Placed setup, clk_fab (func, SS) | no worse than -125 ps at placement | +594.6 ps | run 9, 19bd00e | met |
| Setup and hold, func, after global routing | no negative slack | +9.27 ps setup (repair to a 10 ps margin), +11.85 ps hold, estimated | run 23, c17ca17 | met before extraction |
| Setup and hold in every mode, extracted | no negative slack | sign-off slack 63 of 63 items: setup +6.342 ps func and capture, +369.007 ps shift at SS; hold +7.062 ps func, +7.061 ps capture and shift at FF; TNS 0 in every mode and corner; the ECO check sessions read the same | sign-off slack, run 23, c17ca17 | met |
| Detailed routing | no violation | 0 after seven passes (32,235, 3,576, 2,149, 47, 2, 2, 0), 873,765 um of wire, 1,501,987 vias; the ECO stage's route of 140 nets, 0 | run 23, c17ca17 | met (sign-off routing 5 of 5, drc 3 of 3, lvs 7 of 7) |
| Global routing overflow | none | 0, at 24.96% of capacity | run 23, c17ca17 | met |
| Electrical (slew, capacitance) | Liberty's and the SDC's limits | 19 of 19 electrical items | sign-off electrical, run 23 | met |
| Clock pins (sign-off clocks) | a built tree; clock slew at most 60 ps at TT; port registers within 30 ps or 5% of the mean | 27 of 27 items; worst register clock pin 48.97 ps at TT (0 of 20,576 over); port register skew at SS clk_core 19.6, clk_rx 23.7, clk_fab 5.0 ps | sign-off clocks, run 23 | met, and the 55 ps aimed at |
| Starting utilization of the L core | 52% | 53.3% at placement (56.4% in the final database) | own checks, run 23, c17ca17 | met |
| SLVT share of cells | at most 35% | 32.5% of 159,907 in the final database (33.0% of 148,577 placed) | own checks, run 23 | met |
| Scan chains | 16 of at most 900 flops, one domain each | 16, longest 792, 11,596 scan flops, in the placed and final databases | own checks, run 23 | met |
| Scan shift simulation | every chain flushes | 16 of 16 chains flush an 856-bit pattern, longest 792, 0 mismatches | own checks (`scan_shift.sh` on the final netlist), run 23 | met |
| Clock skew, clk_core | 80 ps | 61.7 ps at SS, 46.7 ps at FF, func and capture; routed, extracted | own checks (`make clock-check`), run 23 | met |
| Insertion delay, clk_core, through the controller | 350 ps | 301.6 ps func and 338.5 ps capture at SS, 210.6 and 232.7 ps at FF | same | met; 11.5 ps inside the limit in capture at SS, under the 15 ps margin aimed at (Open items) |
| Clock skew, clk_rx | 80 ps | 50.9 ps at SS, 48.9 ps at FF, func and capture | same | met |
| Insertion delay, clk_rx, through the controller | 350 ps | 246.6 ps func and 282.1 ps capture at SS, 182.4 and 203.6 ps at FF | same | met |
| Controller pulses over 64 trigger phases | exact, none truncated, none in shift | 320 trials (one and two pulses on each controller, and clk_fab patterns that program neither), no miss | own checks on the final netlist, run 23 | met |
| No control output unknown after reset (Icarus) | none | 0 of 23 bits over 7,696 samples | own checks (`make four-state`), run 23 | met |
| Phase decision after the 64th preamble bit | at most 6 rx cycles | 3 | own checks (lane bench), run 23 | met |
| Last delimiter bit to first aligned FIFO word | at most 5 rx cycles | 4 | own checks (lane bench), run 23 | met |
| Decoder sustained rate (`bench_fec_gbps`) | at least 39.8 Gb/s | 60.73 Gb/s on the present RTL, since the bench time-stamps every burst's last codeword (58.6 Gb/s before, when 19 of 24 bursts lost that time stamp and two pairs of intervals were counted as one; 59.86 Gb/s in release 1.1.1 with the same bench fault) | sign-off bench, 7c14edb | met |
| Top-level bench on the RTL | every run passes | 18 of 18 bench items, overload_late_result and frames_three_starts among them; gate-level simulation 24 of 24 on release 1.1.1 (not yet run on the present RTL) | sign-off bench, 7c14edb; gatesim, run 23 | met on the RTL |
| Coverage | 90% of lines and of branches | 99.48% of lines (1,535 of 1,543) and 98.23% of branches (611 of 622) | sign-off coverage, b5edfc1 (the same RTL and bench as 7c14edb) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 caught and 20 of 20 in control (1 proved equivalent and 3 set aside by the tool, redrawn) | sign-off mutants, b5edfc1 | met |
| Static IR drop per rail | at most 3% | VDD 1.03% (7.23 mV), VSS 1.68% (11.8 mV) | sign-off ir, run 23 (estimates: the SRAM power is assumed, 4 mW each) | met |
| Power in func mode (workload run, TT) | no limit stated; activity of the top-level bench's workload | 111.57 mW: SRAM 70.75 (of it 36.0 the 4 mW per SRAM stated in the limits), combinational 19.13, sequential 11.94, clock network 9.74; leakage 2.08 | sign-off power, run 23 (estimate) | reported |
| Cells | about 50,000 (estimate); ceiling 292,000, twice the corrected planned size of 146,000 (specification, section 3.1) | 145,544 at synthesis, 159,907 in the final database | sign-off size and own checks, run 23 | ceiling met, far above the estimate |
| Die area | at most 68,053 um2, the 285.768 x 238.140 um bounding box of the outline frozen at RTL freeze | 68,052.8 um2 bounding box (51,039.6 um2 inside the L) | sign-off goals (2 of 2 items), run 23 | met |

## Design notes

The design is almost three times the estimate of the requirements. ASAP7 has
no flip-flop with an enable, the decoder carries 97 general GF(2^8)
multipliers in its solver, each lane has a 16-offset correlator, and the FEC
intake holds 64 words of overflow buffer beside the codeword SRAM. The planned
size is therefore corrected from the measured synthesis, and neither function
is cut nor logic added to reach a number (specification, section 3.1).

Storage arrays in flip-flops (8,896 flops: the receive FIFO entries, the FEC
overflow buffer and queues, the syndrome queue) are clock-gated register files
kept off the scan chains like the SRAMs, so scan neither controls nor observes
them. In shift mode the hold checks into functional D inputs are cut, except
on the D inputs that input ports reach (review W3); the scan shift simulation
drives every D input unknown and every chain still flushes.

## Open items

Each item below stands in a run record with its figure and cause.

| Item | Figure | Cause and state |
|---|---|---|
| clk_core insertion margin in capture at SS | 338.5 ps, 11.5 ps inside the 350 ps limit, under the 15 ps aimed at (runs 21 to 23; run 20 read 334.9 ps, 15.1 ps inside) | **listed miss** after three attempts. The latest pin sits behind the clock gates' tree: 19.2 ps of wire delay on one 14-load gate trunk net where run 20 read 5.9 ps, on top of the controller's 66 ps capture path and the 114 um root net. Gates split at 15 flops and wide trunk nets split made it later (378.7 and 402.4 ps estimated, against 360.5; runs/r21-leaf-split.rst, section 6); the gates' subtrees collapsed onto ICGx5 gates gained 3.4 ps estimated, too little (runs/r22-clean-rebuild.rst, section 3). On run 23's tree, 1% of the pins lie within 4.6 ps of the latest and 10% within 12.6 ps, so taking delay buffers out of the latest branches cannot give 10 ps (runs/r23-release.rst, section 2). A fourth attempt is run 24: the controllers' test select off the clock path (64.1 ps of controller delay in capture on run 23, 22.5 ps of it the test select); its tree estimate is 344.0 ps against run 23's 360.5 ps, and routed and extracted before the ECO stage it read 327.2 ps (functional 313.3 ps, skew 66.3 ps); its results were lost with the machine before the ECO stage ended, and run 25 carries the same output stage (runs/r24-controller.rst, runs/r25-receive-path.rst) |
| Setup margin at SS | +6.34 ps (runs 21 to 23), against +34.36 ps in run 20 | met; u_fec_in/read_block[1] to stage1_data[49] is launched at 299.0 ps of clock latency and captured behind its clock gate at 245.4 ps; global routing's repair left it near its 10 ps margin and extraction took the rest, as in run 15 |
| Hold buffers | 8,389 (tree 2,459, shift 2,489, capture 3,039, global route 334, ECO stage 68; run 22, and run 23 the same by stage) | reported; the scan links of the test modes take most of them (runs/r18-closure.rst, section 3) |
| Hand-off timing models against flat timing | release 1.1.1's models: every input within 4.11 ps of flat timing, every output within 0.65 ps for setup and, but for the scan outputs, 4.33 ps for hold; hold at 15 of 16 scan outputs reads 5.1 to 8.97 ps better at SS (11 at TT, 6 at FF) | **fails** `make timing-model-check` (5 ps allowed; run 23's results, b15a66b). The scan output buffers sit up to 138.6 ps of wire from their ports, and the early model adds the driver's lumped delay change for the port's load, where flat timing sees it behind the wire's resistance; a fix moves the buffers to the ports, a change of the flow (runs/r23-views.rst), which runs 24 and 25 make (a second buffer at each port); no views have been built with it. Release 1.1's models carried no derate and read up to 30.5 ps better |
| Tester timing of scan_en (review C1) | scan_en moved during a scan_clk pulse passed a 0.2 ns runt pulse to the clk_core tree in RTL simulation, in the previous controller structure as in the new | a tester rule, not enforced by the block: scan_en moves only while scan_clk is low (specification, section 2.4; integration notes, sections 2 and 3); the constraints now budget scan_en and test_mode 5,000 to 8,000 ps after scan_clk's rising edge (from 0422bee, run 25) |
| Enables of the controllers' output gate (review C5) | OpenSTA infers no clock gating check on the AO222 (nor on the AO22 before it) | no sign-off mode times the enables against their clocks; on an unplaced RVT netlist at SS they moved at least 154 ps after their clock fell; an own check is not yet written |
| Layout and sign-off of the present RTL | run 28 (ff496da) routed with 0 violations; extracted, setup +21.49 ps at SS, hold -0.11 ps at FF before the ECO repairs and +7.02 ps after; its ECO routing session stopped at 87 violations | **open**; the ECO routing session now routes each attempt in a new session, which routed run 28's repaired database with 0 violations when run by hand (runs/r28-layout.rst); no final database, GDS or sign-off of the present RTL exists, so release 1.1.1 stands for the earlier RTL |
| Clock tree of the present RTL | tree estimate at SS, capture: clk_core 353.8 ps insertion, 58.6 ps skew (run 28, ff496da); 357.3 and 74.3 ps (run 27, 7ff815d); 351.7 and 55.6 ps (run 26, 30ff93f); run 25 374.2 and 85.6, run 24 344.0 and 56.7 | **open**: 1.7 to 7.3 ps above the limit at the estimate, where run 23's extraction read 22 ps lower, and one flop of RTL moved it by 5.6 ps; not yet read on an extracted final database; run 25's miss came from the decode flag copy's 48 one-flop clock gates, taken out (runs/r25-receive-path.rst, sections 4 and 6) |
| Placed utilization of the present RTL | 53.95% of the L core (run 28, ff496da, twelve threads, 22,111.6 um2; the check prints 54.0); 53.97% (30ff93f, eight and twelve threads) | met with almost no margin; the receive path mends added about 0.7% over release 1.1.1's 53.3% (runs/r25-receive-path.rst, section 5) |
| Short bursts behind a codeword that waits for the decoder | a port holds eight one-chunk bursts behind its waiting codeword and trailer, one in its token register and one in its receive FIFO; with one-word bursts 272 line bits apart, the overload run's victim 0 case (last codeword of eight) received exactly 10 in its 274.6 ns wait | met without margin: no release and no cut burst in any of the six patterns (sign-off bench, 7c14edb), but a burst more would fill the receive FIFO. Bursts closer than 272 line bits behind a waiting codeword, or grants closed without a burst at that rate, can release codewords or lose words; the specification (sections 4 and 5.2) guarantees neither for them |
| Frame starts counted by the grant FIFOs | exact if a grant reaches its FIFO within about 60 clk_core cycles of its allocation | argued from the aligner's lookup priority against the 64-cycle minimum between frame starts, not proven; the bench's frames_three_starts makes a grant wait through three frame starts (closed as late, later grants received) and fails with the count-3 rule taken out of a scratch copy of the RTL |
| Register commands under contention | at most 328 wait states if every burst's preamble is at least 64 bits (218 before 03e1c1d, when a port's FEC intake held 5 trailers where it now holds 13); no bound below that | the context memory arbiter serves lookups, then counter updates, then register commands, and reserves no cycle for them; a scratch simulation with trailers and lookups in every free cycle held a command 5,000 cycles (interface specification, section 7.3) |
| Detailed routing time | 47 min on twelve threads and the ECO stage's repair sessions 25 min (run 28); 1 h 49 min and 2 h 08 min for run 23 on the same threads | the machine's speed varies between sessions; the ECO stage's route of about 140 nets walks the whole block |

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
trials on the earlier RTL). The crossing check has not run on the two new
synchronizers. In shift mode the flow's timer leaves the flops behind
clock gates untimed, since a gate whose SE is held at 1 passes no clock
edge in OpenSTA, so the capture stage's repair of the SI pins covers those
scan links; the hand-off shift SDC's scan port budgets count from a
different reference register than sign-off's (runs/r15-handoff.rst); the
ECO stage's recipe now puts its six check sessions' lines in a fixed order
in 5_3_eco.rpt, tested on run 23's report but not yet run inside a flow
(runs/r23-release.rst, section 6); global routing's hold margin (7 ps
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
from a clean clone with an empty HOME; on commit ebeab1b it passed in about
15 minutes on this 15-core machine, bench, coverage and mutants among its
checks, beside a layout run. `make signoff` took 4 h 02 min
from synthesis to GDS on twelve flow threads and then 1 h 54 min for the
sign-off run (`-j 11`) with the own checks beside it (run 22); on this
machine, 5 h 16 min to the GDS and 2 h 01 min for the release run with
the own checks (run 23), and `make handoff` 26 minutes. All run outside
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
