.. -----------------------------------------------------------------------------
.. releases.rst  Releases of bmrx: the run, the release check and the views
.. -----------------------------------------------------------------------------

========
Releases
========

A release is one run's final database that ``signoff run signoff/bmrx.toml
--release`` passed: the sign-off checks under the release bars, with the
record check, which compares the run's main figures with runs/signoff.csv.
The hand-off views (``make handoff``) and the controller simulation on the
final netlist (``make occ``) go with it. Release 1.1.1 (section 3) is the
current one: release 1.1's database with new timing models.

1. Release 1.0: Run 20
======================

Release 1.0 is run 20's final database: flow commit e68cc80, signed off on
it by the sign-off run from 2aec3b3 (r20-closing.rst, section 6), with its
figures recorded in ec214e2. ``signoff run signoff/bmrx.toml --release -j
12`` ran once on the same results from ec214e2, alone on the machine, and
gave **SIGNOFF PASS** under the release bars: 29 checks passed, none failed,
the record check among them (16 of 16 items: every main figure within 2% of
runs/signoff.csv); not applicable: frozen, antenna, rebuilt, levels, faults.
It took 1 h 43 min. An earlier release run, started beside the first
sign-off step, ended without a verdict when the machine stopped
(r20-closing.rst, section 6).

``make handoff RUN=20`` built every view from run 20's final results into
build/handoff/ (not committed) and passed its own checks; each header names
run 20 and commit 3b75b36 (clean tree) where the format has comments:

=====================================  ===================  ==========================================
View                                   Size                 Written by
=====================================  ===================  ==========================================
bmrx.gds                               222.9 MB             the flow's KLayout merge (def2stream.py),
                                                            a copy of 6_final.gds
bmrx.lef                               74 kB                OpenROAD write_abstract_lef, obstructions
                                                            redrawn over the L
bmrx_ss.lib, bmrx_tt.lib, bmrx_ff.lib  315, 314, 314 kB     OpenROAD write_timing_model, func mode, one
                                                            corner a session; estimates (typical-only
                                                            SRAM views)
bmrx.v, bmrx_logic.v                   44.3 MB, 35.4 MB     OpenROAD write_verilog, with and without
                                                            the 213,645 physical-only cells
bmrx_ss.spef, bmrx_tt.spef,            238.8 MB each        OpenROAD extract_parasitics and
bmrx_ff.spef                                                write_spef, one extraction
bmrx_func.sdc, bmrx_capture.sdc,       194 kB, 199 kB,      OpenROAD write_sdc, each read back alone
bmrx_shift.sdc                         1.7 MB               and compared with its mode file
bmrx_pins.csv, bmrx_pins.rst           27 kB, 5 kB          OpenROAD, scripts/handoff_pins.py
=====================================  ===================  ==========================================

``make occ`` on the final netlist: 320 trials over 64 trigger phases,
exactly the programmed pulses, none truncated, none in shift, every return
to shift passed (r20-closing.rst, section 5). doc/integration.rst gives the
integration notes, with run 20's port arrivals, IR drop and power.

Listed misses of release 1.0, none of them a limit: the clock pin slew of
57.6 ps at TT against the 55 ps aimed at (one 37-flop leaf whose wire sets
it), hold at FF +4.7 ps against the 5 ps aimed at, and the other open items
of its day. The hand-off views were built from 3b75b36 and name it in their
headers. No sign-off run reads the views, and the timing models were not
compared with flat timing.


2. Release 1.1: Run 23
======================

Release 1.1 is run 23's final database: ``make signoff`` from a clean clone
of c17ca17 (flow inputs of 42f0f6d, run 22's), rebuilt to the GDS with run
22's figures (r23-release.rst, section 1). Its first release run was
stopped before a verdict; the clone, brought to 3bf8751 with every stage's
stamp unchanged, ran the target again on the kept results::

    make signoff SIGNOFF="signoff run signoff/bmrx.toml --release" THREADS=11

which went straight to the checks and gave **SIGNOFF PASS** under the
release bars: 29 checks passed, none failed, the record check among them
(16 of 16 items: every main figure equal to runs/signoff.csv, which run 22
wrote); not applicable: frozen, antenna, rebuilt, levels, faults. The own
checks beside it all passed: floorplan and scan on the placed and final
databases, the clock check, scan shift, four-state, the controller phases
over 64 trigger phases (320 trials, no miss) and the lane latencies. The
target took 2 h 01 min (r23-release.rst, section 5).

``make handoff RUN=23`` then built every view from run 23's final results
into build/handoff/ (not committed) in 26 minutes and passed its own
checks: each SDC read back to the same timing as its mode file, the
abstract's notch empty on every layer with the pins on the outline, both
timing models' 428 pins with arcs against clk_core, clk_rx and clk_fab,
and no drawn shape in the GDS's notch. Each header names run 23 and commit
3bf8751 (clean tree) where the format has comments:

=====================================  ===================  ==========================================
View                                   Size                 Written by
=====================================  ===================  ==========================================
bmrx.gds                               223.1 MB             the flow's KLayout merge (def2stream.py),
                                                            a copy of 6_final.gds
bmrx.lef                               74 kB                OpenROAD write_abstract_lef, obstructions
                                                            redrawn over the L
bmrx_ss.lib, bmrx_tt.lib, bmrx_ff.lib  315, 314, 314 kB     OpenROAD write_timing_model, func mode, one
                                                            corner a session; estimates (typical-only
                                                            SRAM views)
bmrx.v, bmrx_logic.v                   44.3 MB, 35.4 MB     OpenROAD write_verilog, with and without
                                                            the 213,523 physical-only cells
bmrx_ss.spef, bmrx_tt.spef,            239.2 MB each        OpenROAD extract_parasitics and
bmrx_ff.spef                                                write_spef, one extraction
bmrx_func.sdc, bmrx_capture.sdc,       199 kB, 201 kB,      OpenROAD write_sdc, each read back alone
bmrx_shift.sdc                         1.7 MB               and compared with its mode file
bmrx_pins.csv, bmrx_pins.rst           27 kB, 5 kB          OpenROAD, scripts/handoff_pins.py
=====================================  ===================  ==========================================

The pin table that the target wrote (bmrx_pins.rst) equals, row for row,
the one in doc/integration.rst, section 2, which now gives run 23's
figures throughout.

Release 1.1 meets the two aims that release 1.0 missed: the worst register
clock pin slew at TT is 48.97 ps (55 ps aimed at), and hold at FF is
+7.06 ps (5 ps aimed at). Its listed misses, none of them a limit: clk_core's
insertion in capture mode at SS, 338.5 ps, is 11.5 ps inside the 350 ps
limit against the 15 ps aimed at (release 1.0: 334.9 ps); clk_rx tree
buffer inputs read up to 118.3 ps at TT (register pins at most 49.0 ps);
the shift SDC's scan port budgets count from a reference register about
27 ps earlier than sign-off's; the timing models carry no on-chip derate
and read every port better than flat timing, at SS by up to 30.5 ps of
setup and 27.0 ps of hold at the inputs and 44.6 and 68.5 ps at the
outputs, so ``make timing-model-check`` fails on them (r23-release.rst,
section 7; doc/integration.rst, section 7 tells the SoC to time the
interfaces flat). No sign-off run reads the views. Release 1.0's models
were written by the same script and constraints (flow/handoff.tcl and
constraints/ are unchanged since 3b75b36), so they lack the derates too;
they were not compared.


3. Release 1.1.1: Run 23, New Timing Models
===========================================

Release 1.1.1 is release 1.1's final database (run 23) with its views built
again by ``make handoff RUN=23`` from b15a66b (clean tree), whose timing
models carry the func SDC's on-chip derates and come in pairs: a late model
for setup and an early one for hold at each corner (r23-views.rst). No
stage of the flow and no constraint changed since release 1.1, so its
release run (SIGNOFF PASS under the release bars, section 2) stands for the
database; sign-off reads no view, and it was not run again. Every view but
the timing models equals release 1.1's in content (the headers name the new
commit):

=====================================  ===================  ==========================================
View                                   Size                 Written by
=====================================  ===================  ==========================================
bmrx_ss.lib, bmrx_tt.lib, bmrx_ff.lib  315, 314, 314 kB     OpenROAD write_timing_model from delays
                                                            derated by scripts/derate_sdf.py and read
                                                            back as SDF, func mode, one corner a
                                                            session; late (setup) analysis
bmrx_ss_early.lib, bmrx_tt_early.lib,  315, 314, 314 kB     the same from the derated minimum delays,
bmrx_ff_early.lib                                           input checks from the late model
                                                            (scripts/early_model.py); early (hold)
                                                            analysis
=====================================  ===================  ==========================================

``make timing-model-check`` compares them with flat timing: every input
within 4.11 ps, every output within 0.65 ps for setup, and every output but
the scan outputs within 4.33 ps for hold, at every corner; hold at 15 of
the 16 scan outputs at SS reads up to 8.97 ps better in the early model, so
the check fails, a listed miss (release 1.1's models: up to 30.5 ps at the
inputs). The SoC exempts the models' cell from its own derates
(doc/integration.rst, section 7). The other listed misses are release
1.1's, less the models', with one more found here: the scan output buffers
sit up to 138.6 ps of wire from their ports at SS.

