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
final netlist (``make occ``) go with it.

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
