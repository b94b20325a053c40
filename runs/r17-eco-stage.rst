.. -----------------------------------------------------------------------------
.. r17-eco-stage.rst  ECO stage in the chain, on run 15's routed database
.. -----------------------------------------------------------------------------

===================================================
Run 17: ECO Stage Between Detailed Routing and Fill
===================================================

Run 16's routing session counted 1.7 million violations 30% into the
router's first pass, on a database in which a few dozen nets had lost
their wires. Run 17 found the cause, rewrote flow/eco.tcl around it, put
the stage between detailed routing and fill, and ran it on a copy of run
15's 5_2_route.odb (routed, 0 violations, not filled). The repair sessions
ran on four threads and the routing session on six.

Cause
=====

Parasitic extraction rewrites the wires of every net in the database.
Before it extracts, OpenRCX orders each net's wire in place
(odb::orderWires in Ext::extract), which merges the router's paths into
one path per net, marks the pins, and drops the router's patches. Run 16's
repair sessions extracted and then wrote the database, so the routing
session read every net in the ordered form. The router's reader takes
each segment's layer from the start of its path and not from the vias in
between, so by its source a wire that steps down through a via is read
back on the wrong layer. That last point was read from the source and not
tested on its own.

Trials on copies of run 15's 5_2_route.odb, each compared net by net with
the input by an odb script:

=================================================  ==================  ==============  ===============
Database                                           Wires unchanged     Router patches  Guides changed
=================================================  ==================  ==============  ===============
Input (run 15)                                     167,655 nets        265,004         n/a
Incremental global route started and ended         167,655             265,004         0
The same, then extract_parasitics and write_db     43                  0               0
Run 16's func session (run 13's database)          43 of 172,225       269,067 to 0    25,802
=================================================  ==================  ==============  ===============

The routing of the extracted copy, with no edit at all, at the settings of
flow/route.tcl on six threads, repeated run 16's failure, and it was
stopped there (21 minutes, 26.8 GB)::

    Completing 20% with 0 violations.
    Completing 30% with 1681007 violations.

One net before and after extraction, as the wire decoder gives it::

    before  PATH M2 | POINT | POINT | PATH M3 | POINT | POINT | PATH M1 | POINT | TECH_VIA VIA12 | ... | RECT
    after   PATH M1 | POINT | ITERM | TECH_VIA VIA12 | TECH_VIA VIA23 | POINT | TECH_VIA VIA23 | POINT | TECH_VIA VIA12 | ITERM

Run 16's repair sessions also ended and restarted the incremental global
route between rounds with ``-allow_congestion``, which changed the guides
of 25,802 nets. That was not the cause, but the new script ends the
incremental route exactly once a session.

Fix
===

No session writes a database after it has extracted. Each repair session
reads its input, removes any filler, starts the incremental global route,
reads the SPEF that the previous session extracted from that input,
makes its edits, legalizes the new and resized cells with every other
cell LOCKED (PLACED again after), strips the wires of each net whose pins
changed or whose cells moved, ends the incremental global route and writes
its database. Only then does it extract its own result, for its after
figures and for the next session. A separate first session extracts run
15's database. The routing session runs detailed_route, and on DRT-1231
it strips the named pins' nets as well and routes again (not needed in
this run).

Reading a SPEF leaves the nets that it lacks without parasitics. In a
first pass of the FF sessions this read hold 7 to 10 ps short on the nets
that the earlier sessions had stripped, so a delay buffer made its path
look worse (capture FF, 3.07 ps before and -4.15 ps after). Each net
without wires is now estimated from its global route after the SPEF is
read. The func_ss, func_ff and capture_ss sessions below ran before that
change; their edits do not depend on it, but their after figures count
the 23 stripped nets without wire load, so func_ss's +39.49 ps of setup is
optimistic (the resizer itself read +8.73 ps).

One mode and one corner are loaded a session: setup (margin 5 ps) and
slew (margin 10%) are repaired at SS, hold (margin 5 ps) at FF. A hold
endpoint gets one or two BUFx2 cells of the R flavour at its pin, about
8 ps each at FF, unless the SS sessions listed it within 50 ps of a setup
miss; the shift sessions need no such list, since shift setup has over
400 ps at SS. The controller-register clock buffers of run 16 are no
longer part of the stage.

Sessions
========

The stage's report (build/flow/reports/5_3_eco.rpt)::

    extract  5_2_route.odb -> 5_2_route.spef
    func_ss          before repair  setup    -0.17 ps  hold    26.32 ps
    func_ss  8 cells added, 3 resized, 0 nets stripped, 23 nets without wires
    func_ss          after repair   setup    39.49 ps  hold    26.40 ps
    func_ss  3 endpoints within 50.0 ps of setup at SS
    func_ff          before repair  setup   252.58 ps  hold     7.40 ps
    func_ff  0 cells added, 0 resized, 0 nets stripped, 23 nets without wires
    func_ff          after repair   setup   252.58 ps  hold     7.40 ps
    capture_ss       before repair  setup    33.01 ps  hold    18.75 ps
    capture_ss  0 cells added, 0 resized, 0 nets stripped, 23 nets without wires
    capture_ss       after repair   setup    33.01 ps  hold    18.75 ps
    capture_ss  3 endpoints within 50.0 ps of setup at SS
    capture_ff       before repair  setup   247.85 ps  hold     3.07 ps
    capture_ff  u_grant_align/queue_length[1][6]$_DFFE_PP_/SI hold 3.07 ps, 1 buffer(s)
    capture_ff  1 cells added, 0 resized, 1 nets stripped, 25 nets without wires
    capture_ff       after repair   setup   247.85 ps  hold     5.84 ps
    shift_ff         before repair  setup   416.05 ps  hold    -2.25 ps
    shift_ff  u_grant_align/in_onu[3]$_DFF_P_/SI hold -2.25 ps, 2 buffer(s)
    shift_ff  2 cells added, 0 resized, 1 nets stripped, 28 nets without wires
    shift_ff         after repair   setup   416.05 ps  hold     5.00 ps
    route    28 nets to route
    route    0 violations, 0 nets without wires, 1 attempt(s)
    check_capture_ss routed         setup     1.84 ps  hold    29.03 ps
    check_func_ss    routed         setup     1.84 ps  hold    32.14 ps
    check_func_ff    routed         setup   252.58 ps  hold     9.74 ps
    check_shift_ss   routed         setup   358.45 ps  hold     3.42 ps
    check_shift_ff   routed         setup   416.05 ps  hold     5.02 ps
    check_capture_ff routed         setup   247.85 ps  hold     9.74 ps

In func_ss, repair_design found eight slew violations at SS, inserted
eight buffers and resized two cells, and repair_timing resized one more
cell on the path into ``u_fec_in/stage1_data[49]`` (-0.17 ps, sign-off's
worst setup path). No slew or capacitance violator was left in the
session's own report. The FF sessions buffered two scan inputs:
``u_grant_align/queue_length[1][6]`` SI, sign-off's -2.8 ps from
scan_in[5] in shift at FF, and ``u_grant_align/in_onu[3]`` SI.

Each session's edits, the nets that lost their wires, its worst slack at
the loaded corner before and after, and its run time and peak memory
(/usr/bin/time -v) are these:

===========  ======  =====  =======  ==================  ==================  =======  =======
Session      Added   Sized  Nets     Setup (ps)          Hold (ps)           Time     Peak
===========  ======  =====  =======  ==================  ==================  =======  =======
extract      n/a     n/a    n/a      n/a                 n/a                 1:32     1.3 GB
func_ss      8       3      23       -0.17 / +39.49      +26.32 / +26.40     7:07     4.8 GB
func_ff      0       0      0        +252.58 / same      +7.40 / same        6:09     4.5 GB
capture_ss   0       0      0        +33.01 / same       +18.75 / same       7:50     5.3 GB
capture_ff   1       0      2        +247.85 / same      +3.07 / +5.84       6:35     4.9 GB
shift_ff     2       0      3        +416.05 / same      -2.25 / +5.00       5:49     4.9 GB
===========  ======  =====  =======  ==================  ==================  =======  =======

The resizer's own nets had already lost their wires when the session
compared the nets, so "0 nets stripped" in func_ss is no miss: the count
of nets without wires (23) is the one that the router sees. capture_ss
started at +33.01 ps because func_ss had mended its worst path, and its
repair_design and repair_timing found nothing to do.

Routing and result
==================

The routing session read shift_ff's database with 28 nets to route and
ran the router at the settings of flow/route.tcl on six threads, under a
lock that kept every other detailed route off the machine. Pin access took
12:25. The first pass, which on the extracted copy had exploded, counted::

    Completing 20% with 0 violations.
    Completing 30% with 28 violations.
    [INFO DRT-0199]   Number of violations = 187.

Its 187 markers lay on M2 to M6 around the rerouted nets (shorts 81,
end-of-line keep-outs 45). The second pass took as long as the first,
since it still visits the whole die, and the last three were short::

    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:48:34, elapsed time = 01:00:36, memory = 24355.39 (MB), peak = 26549.31 (MB)

The session ended with 0 violations and no net without wires, at the
first attempt (no DRT-1231), in 1:16:27 with the extraction that follows,
and a peak of 27.2 GB. The routed database is 5_3_eco.odb, and its SPEF,
extracted after it was written, fed the check sessions.

The check sessions read the routed database with its own extraction,
one mode and one corner each, against run 15's sign-off figures (its own
extraction) for the same database before the stage. Worst slack in ps:

=======  ==============  ==============  ==============  ==============
Mode     Setup SS run15  Setup SS run17  Hold FF run15   Hold FF run17
=======  ==============  ==============  ==============  ==============
func     -0.17           +1.84           +9.75           +9.74
capture  -0.17           +1.84           +9.75           +9.74
shift    +358.45         +358.45         -2.79           +5.02
=======  ==============  ==============  ==============  ==============

No slew or capacitance violator is left in any of the six checks. Setup
at SS misses its 5 ps margin: the resized path read +8.73 ps in the
resizer and +1.84 ps routed, and the endpoint behind that figure was not
reported. Hold at SS in shift mode reads +3.42 ps, which no session
repairs. Fill (flow/final.tcl on 5_3_eco.odb) then ran in 1:52 at 1.8 GB.

Not run
=======

Not run: sign-off on the filled database, the GDS, and ``make eco``
itself. The sessions were run one by one with the commands of its recipe,
because this build folder held only run 15's 5_2_route.odb and make would
have rebuilt the stages before it. The repairs ran in two passes: func_ss,
func_ff and capture_ss with the first form of the parasitic loading, the
FF sessions again from capture_ss's database with the second, so the
setup lists that guard the hold buffers (3 endpoints each) come from the
optimistic first form. The route session's own check (violations and
nets without wires) and the DRT-1231 retry were not seen to fail or run
on a bad input. shift_ff ends on +5.00 ps of hold, exactly the margin.
Each detailed route of the stage costs about an hour and 27 GB on six
threads however few nets it routes, and the in-session figures after a
repair rest on global-route estimates for the stripped nets.
