.. -----------------------------------------------------------------------------
.. r23-views.rst  Run 23's timing models rebuilt with the on-chip derates
.. -----------------------------------------------------------------------------

======================================================
Run 23's Views Rebuilt: Timing Models with the Derates
======================================================

Release 1.1's timing models read every port better than flat timing, since
write_timing_model leaves the SDC's set_timing_derate out of the arcs
(r23-release.rst, section 7). This record gives the cause of each part of
that difference, the change to ``make handoff`` that removes it, and the
comparison of the new models with flat timing. No stage of the flow
changed: the views are written again from run 23's final results
(6_final.odb, 6_final.gds), and the layout, the sign-off verdict and every
figure of release 1.1 stand. The rebuilt views are release 1.1.1
(releases.rst, section 3).

1. Causes
=========

Each was found on run 23's final database at SS, on single ports read in
full (mac_valid, scan_out[3], scan_out[10], ahb_haddr[0]) in both the flat
session and the model's wrapper.

* **No derate in the arcs.** OpenSTA's model writer sets the SDC's
  derating factors aside with the port delays, loads and clock insertions
  while it builds the model (MakeTimingModel::saveSdc), on purpose (OpenROAD
  issue 4359). Delays annotated from an SDF stay. write_sdf writes the
  graph's delays before any derate, so the derates can be applied to them
  outside the timer and read back.
* **One delay per arc.** A Liberty arc has one delay, which the timer takes
  for early and late paths alike, and the writer builds the clock-to-output
  arcs from the late arrival only. Hold at the outputs then read the late
  delay: release 1.1's model gave mac_valid 424.4 ps for early paths, where
  flat timing's early path is 380.1 ps. A second model, written from delays
  that are all at their derated minimum, gives the early clock-to-output
  arcs; its input checks are wrong (a check needs late delays on one side),
  so the early model takes each input pin's group from the late model.
* **Output loads counted twice.** The model's output table adds the
  driver's Liberty delay change with the load to the arrival at the
  session's load. The session's parasitics are reduced with the pin loads
  that they first meet, and a later ``set_load`` does not reduce them
  again; the writer sets the SDC's 5 fF loads aside but the arrival keeps
  them, so in a trial with derated annotations every output read about
  14 ps late (mac_valid 464.3 ps against 449.8 ps flat, annotated, at
  5.6 fF). The SDF without loads is therefore written after
  ``set_load -pin_load 0`` and a second read_spef, and the model is
  written in that state.
* **The wire to the port.** The table varies the driver's delay with the
  load, not the wire's. Scan outputs hang on long wires (scan_out[3]: a
  BUFx4 and 138.6 ps of wire at SS with the 5 fF load, 114.2 ps without),
  where the 5 fF at the far end adds up to 24 ps. The wires that end on an
  output port are therefore annotated from an SDF written with the SDC's
  loads.
* **SDF names.** OpenSTA's SDF writer escapes every character of a name that
  is not a letter, digit or underscore, and its reader takes an escaped
  divider back as an escaped one. 150,590 of the SDF's 159,510 cells have a
  divider in their names, and the reader did not find them (STA-0195 on each
  that it printed, up to its limit of 1,000 warnings). scripts/derate_sdf.py
  writes each instance under its name in the database, spelled so that the
  reader restores it.

2. Change
=========

flow/handoff.tcl writes each corner's models in one session (three sessions
side by side, four threads each): it reads the func SDC without
set_driving_cell, writes the SDF with the SDC's loads, removes the loads
and reads the SPEF again, takes the worst setup and hold slack at the
registers' data pins, writes the SDF again, and runs
scripts/derate_sdf.py. The script derates each delay as the SDC says
(minimum times the early factor, maximum times the late factor; 0.95 and
1.05 for cells and wires, 0.90 and 1.10 for the SRAM macros' own cells),
leaves out the timing checks, takes the wires to output ports from the
loaded SDF, and writes a late SDF and one with both ends at the derated
minimum. The session reads the late SDF, sets the derates aside, and
requires the same worst register slacks as with the derates (within
0.05 ps); then it writes bmrx_CORNER.lib, reads the early SDF, writes the
all-early model, and scripts/early_model.py assembles bmrx_CORNER_early.lib.
The view check reads all six models. The SoC reads the late model for late
(setup) analysis and the early one for early (hold) analysis, and exempts
the models' cell from its own derates (doc/integration.rst, section 7).

``make timing-model-check`` now reads both models of a corner and judges
them as the SoC is told to time them: the func SDC's global derates at the
top with the models' cell set to 1.0. The models alone, and under the
global derates without the exemption, are printed as readings.

Both scripts are seen to fail on bad input (tests on hand-written files in
a scratch folder): derate_sdf.py on a derate form that it does not read
(-clock), on an SDF line that it does not read, on a loaded SDF that
differs in more than its delays, on an instance that the database lacks,
on an SDC without a global derate, and on a wire whose pin pair it cannot
rewrite; early_model.py on models that differ in their pins and on a pin
without a direction.

3. Result
=========

``make handoff RUN=23 RESULTS=<run 23's results>`` from b15a66b (clean
tree) built every view in 29 min and passed its checks: each SDC read back
to its mode file's timing, the abstract's notch empty, all six models with
428 pins and arcs against clk_core, clk_rx and clk_fab, no drawn shape in
the notch. The annotation check of each model session (worst setup and
hold slack at the registers' data pins, derated against annotated, ps):

======  =====================  =====================
Corner  Setup                  Hold
======  =====================  =====================
SS      6.342 / 6.342          20.229 / 20.229
TT      178.319 / 178.334      12.792 / 12.792
FF      238.901 / 238.901      7.061 / 7.061
======  =====================  =====================

TT's worst setup path at the registers (mac_ready to
u_formatter/mac_sideband[7]) has 0.015 ps more slack annotated, in this
session and in the builds from 8a40b04 and af08925; a separate session that
read the same SDF after the same constraints, load removal and second
read_spef, but wrote no SDF first, timed it at 178.319 ps annotated. The
cause was not found, and the check allows 0.05 ps. Every cell arc and
362,107 of 362,275 internal wire arcs were annotated; the derating of
592,542 cell arcs and 362,530 wires took about a minute a corner.

``make timing-model-check RESULTS=<run 23's results>`` then compared the
models with flat timing (5 min, three corners side by side). Largest model
minus flat slack over the ports, ps, positive where the model reads better;
release 1.1's models (the same comparison with the SDC's derates at the
top, r23-release.rst, section 7) beside:

======  =========  ==================  ===============================
Corner  Check      Release 1.1.1       Release 1.1
======  =========  ==================  ===============================
SS      setup in   1.35                30.5
SS      setup out  0.65                17.5
SS      hold in    4.11                27.0
SS      hold out   8.97 (4.33)         27.5
TT      setup in   0.97                21.8
TT      setup out  0.25                18.9
TT      hold in    3.10                20.2
TT      hold out   7.72 (4.09)         17.9
FF      setup in   0.82                17.2
FF      setup out  0.08                19.7
FF      hold in    2.43                17.1
FF      hold out   6.15 (3.87)         12.8
======  =========  ==================  ===============================

In brackets, the largest over the outputs other than scan_out. The medians
are 0.00 ps at the inputs, 0.18, -0.15 and -0.36 ps for setup at the
outputs, and 1.98, 1.70 and 1.54 ps for hold at the outputs (SS, TT, FF).
The models alone read the same as with the exemption at every port, and
the models under the top's global derates without the exemption read every
output 5.5 to 46.3 ps worse than flat timing, as derated twice.

The target's lines for the verdict, from the build of b15a66b::

    == ss: models under the top's derates, their own cell exempt
    check   ports direction                         model - flat, ps   over 5 ps
    setup     252 input     min    -0.01  median     0.00  max     1.35   0
    setup     143 output    min    -9.09  median     0.18  max     0.65   0
    hold      252 input     min     0.06  median     0.07  max     4.11   0
    hold      143 output    min     1.69  median     1.98  max     8.97   15
           optimistic     8.97 ps  scan_out[10]
           optimistic     8.63 ps  scan_out[11]
           optimistic     8.45 ps  scan_out[14]
    FAIL ss, models with their cell exempt from the top's derates: the model reads some port more than 5 ps better than flat timing
    == tt: models under the top's derates, their own cell exempt
    check   ports direction                         model - flat, ps   over 5 ps
    setup     252 input     min     0.00  median     0.00  max     0.97   0
    setup     143 output    min    -7.23  median    -0.15  max     0.25   0
    hold      252 input     min     0.00  median     0.01  max     3.10   0
    hold      143 output    min     1.41  median     1.70  max     7.72   11
           optimistic     7.72 ps  scan_out[10]
           optimistic     7.53 ps  scan_out[9]
           optimistic     7.11 ps  scan_out[1]
    FAIL tt, models with their cell exempt from the top's derates: the model reads some port more than 5 ps better than flat timing
    == ff: models under the top's derates, their own cell exempt
    check   ports direction                         model - flat, ps   over 5 ps
    setup     252 input     min    -0.01  median     0.00  max     0.82   0
    setup     143 output    min    -5.91  median    -0.36  max     0.08   0
    hold      252 input     min    -0.01  median     0.00  max     2.43   0
    hold      143 output    min     1.29  median     1.54  max     6.15   6
           optimistic     6.15 ps  scan_out[9]
           optimistic     6.13 ps  scan_out[10]
           optimistic     5.89 ps  scan_out[1]
    FAIL ff, models with their cell exempt from the top's derates: the model reads some port more than 5 ps better than flat timing
    FAIL model check

The check still fails: hold at 15 of the 16 scan outputs at SS (11 at TT,
6 at FF) reads 5.1 to 9.0 ps better in the early model than flat. The scan
output buffers sit at the chains' ends, up to 138.6 ps of wire at SS from
their ports (scan_out[3]; nine of the sixteen wires are over 29 ps, against
at most 7.6 ps on any functional output), and the early model's table adds
the Liberty's lumped delay change of the driver for the 5 fF, where flat
timing sees the load behind the wire's resistance. The miss stays listed;
removing it needs the scan output buffers near their ports, a change of
the flow.

Two earlier builds of these views, from 8a40b04 and af08925, gave the same
views but for their headers (the first's misspelt a word, mended in
af08925) and the same comparison; b15a66b then changed the scripts without
changing what they write, and the commit after it corrected a comment of
flow/handoff.tcl only.
