.. -----------------------------------------------------------------------------
.. r19-eco-on-run18.rst  Sign-off clocks on run 18, and the ECO stage on its route
.. -----------------------------------------------------------------------------

=================================================================
Run 19: Sign-off Clocks on Run 18, and the ECO Stage on Its Route
=================================================================

Run 19 had two parts: sign-off's clocks check on run 18's final database,
which the partial sign-off run of run 18 had left out, and ``make signoff``
in a clean clone whose build folder was seeded with run 18's results up to
detailed routing. The second part was cut off in the ECO stage's routing
session when the machine was replaced, and its build folder and logs went
with it; the figures below were read from its reports before that.

1. Sign-off Clocks on Run 18
============================

A sign-off run of the clocks check alone on run 18's final database
(commit ce1606e's results) passed 27 of its 29 items. It failed only on the
pending rows for the clock tree and the clock slew, under which nothing
failed any more::

    tree, func, shift and capture   20,585 clock pins behind the built tree
    slew, func, TT                  worst 59.776 ps (limit 60 ps), 0 of 20,576
                                    pins over; u_rs_dec/u_syndrome/check_nonzero[0]
    port skew                       every item passes

Commit b8909a2 removed the two rows from signoff/pending. The figures
agree with scripts/clock_segments.tcl in run 18's record (59.8 ps at the
same pin). The 55 ps aimed at for the clock slew at TT is not reached:
eight pins on one leaf read over 55 ps.

2. The ECO Stage on Run 18's Route
==================================

The clean clone of commit b8909a2 had its build folder seeded with run 18's
results from synthesis to detailed routing, with the content stamps of
those stages. Every stamp's hash matched its inputs (commit 9f1bc48 had
put global routing's hold margin back to run 18's 12 ps for this), so
``make signoff SIGNOFF="signoff run signoff/bmrx.toml --record"`` started
at the ECO stage. Its report (build/flow/reports/5_3_eco.rpt) read, in ps:

===========  ===========================  ===========================  ==============
Session      Setup, before / after         Hold, before / after          Cells added
===========  ===========================  ===========================  ==============
func_ss      +32.48                        +16.63                        1
func_ff      n/a                           +4.94 / +5.38                 1
capture_ss   +32.24                        +23.03                        0
capture_ff   +221.45                       +5.38                         0
shift_ff     n/a                           -4.73 / +5.48                 3
===========  ===========================  ===========================  ==============

The func_ff buffer went on a key equation solver register's SI pin
(u_rs_dec/u_kes/...theta_q[6]); the shift_ff session put two buffers on
u_grant_align/in_onu[3]/SI, the scan input path that failed run 18's
sign-off slack, and one on u_grant_align/queue_length[1][6]/SI. The routing
session had nine nets to route on six threads when the machine was
replaced, about 20 minutes in. No check session ran; the shift hold figure
after routing is not known.

3. What Follows
===============

Run 18's databases were lost with the machine, so the closing run (run 20)
starts from synthesis in a clean clone. Without a routed database to
reuse, the 12 ps global-route hold margin has no purpose, and commit
5c977cc returns to the 7 ps that the measured extraction loss justifies.
To fit the chain into one working day, commit e68cc80 runs the flow on
twelve threads, the six ECO check sessions side by side, and the own
checks beside the sign-off run.
