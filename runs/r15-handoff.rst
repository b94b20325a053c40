.. -----------------------------------------------------------------------------
.. r15-handoff.rst  Hand-off views and controller simulation on run 15
.. -----------------------------------------------------------------------------

===================================================
Run 15: Hand-off Views and Controller Simulation
===================================================

The hand-off views and the controller simulation were built from run 15's
final results (6_final.odb, 6_final.gds, 6_final.v) with
``make handoff RESULTS=<run 15's results> RUN=15`` and
``make occ RESULTS=<run 15's results>``, on commit 8c66849 with the
working-copy changes that added both targets. OpenROAD ran four threads,
one session at a time.

Controller Simulation
=====================

The bench of tests/occ/ had covered one and two programmed pulses on each
controller, pulses in shift, truncated pulses and the return to shift. It
did not cover a pattern that programs neither controller. Such a pattern
captures the clk_fab domain on a scan_clk pulse in capture, which neither
controller may pass, since their AND-OR selects the pulse gate while scan_en
is 0. The bench now runs 64 such patterns, one scan_clk pulse in each
capture window, at 64 phases of scan_en against clk_core. Its log on run
15's final netlist::

    controller  domain    program   phases  passed  pulses  short  long  in shift  idle pulses  return  latency cycles  narrowest ns
    u_occ_core  clk_core  1 pulse       64      64    1-1      0     0         0            0   64/64     2.016-3.000        0.5000
    u_occ_core  clk_core  2 pulses      64      64    2-2      0     0         0            0   64/64     2.016-3.000        0.5000
    u_occ_rx    clk_rx    1 pulse       64      64    1-1      0     0         0            0   64/64     2.016-3.000        0.8037
    u_occ_rx    clk_rx    2 pulses      64      64    2-2      0     0         0            0   64/64     2.016-3.000        0.8037
    clk_fab pattern, neither controller programmed, scan_clk pulsed once in capture: 64 of 64 phases passed, 0 fast pulses, 0 scan_clk pulses passed
    FIGURE occ_trials 320
    FIGURE occ_misses 0
    PASS

The new trials were seen to fail once. In a copy of the cut netlist, the
scan_en input of u_occ_core's test select (u_test_select/A1) was tied to
its synchronizer's tie-high cell, so that scan_clk reaches clk_core's
registers in capture too. The programmed trials still passed, and every
clk_fab trial failed::

    MISS clk_fab pattern phase 0: capture scan_clk pulse passed on core
    ...
    clk_fab pattern, neither controller programmed, scan_clk pulsed once in capture: 0 of 64 phases passed, 0 fast pulses, 64 scan_clk pulses passed
    FIGURE occ_misses 64
    FAIL

Views
=====

``make handoff`` passed in 18 min 40 s. The table gives its sessions and
what they wrote.

========================  ==========  =====================================================
Session                   Minutes     Output
========================  ==========  =====================================================
views                     2.6         bmrx.lef (74 kB), bmrx.v (44.8 MB), bmrx_logic.v
                                      (35.9 MB, 212,847 physical-only instances removed),
                                      bmrx_ss/tt/ff.spef (243.6 MB each), bmrx_pins.csv
sdc, one per mode         2.0 to 2.6  bmrx_func.sdc (205 kB), bmrx_shift.sdc (1.7 MB),
                                      bmrx_capture.sdc (199 kB)
sdc read back, per mode   1.6 to 1.8  the same slacks and clocks as the mode file
liberty, one per corner   1.5         bmrx_ss.lib, bmrx_tt.lib, bmrx_ff.lib (314 kB each)
view check                0.1         abstract and timing models read back
GDS notch check           0.2         no drawn shape in the notch of bmrx.gds (226.6 MB)
========================  ==========  =====================================================

The slacks of the SDC read-back sessions, one corner (SS) loaded, against
sign-off's partial run on the same database, are given below in ps.

=======  ===========  ===========  ===========  ===========
Mode     Setup, read  Setup,       Hold, read   Hold,
         back         sign-off     back         sign-off
=======  ===========  ===========  ===========  ===========
func     -0.173       -0.173       +32.153      +32.153
capture  -0.173       -0.173       +28.760      +28.760
shift    +358.452     +358.452     -19.800      +7.065
=======  ===========  ===========  ===========  ===========

The shift mode's hold differs, as the next section explains.

The abstract was the first problem. write_abstract_lef with
``-bloat_occupied_layers`` obstructs every occupied layer over the whole
bounding box, the notch included::

    LAYER M1 ;
     RECT  0 0 285.768 238.14 ;

Without the option it writes every shape (8.7 MB), and the database's notch
obstructions with them. The kit's technology LEF has its overlap layer
commented out, so an L cannot be stated as a macro overlap shape. The
session therefore keeps the bloated abstract's pins and replaces its
obstructions with two rectangles per layer, one per arm, on M1 to M8. M9
carries only the supply pins. The view check reads the abstract back with
the database, and finds no pin or obstruction in the notch, every signal
pin on the outline (126 on the left edge, 172 on the top, 65 on each notch
edge) and M1 to M7 obstructed over exactly the two arms. On the bloated
abstract the same check fails with an obstruction in the notch on every
layer. It also reads each timing model back and finds the 428 signal ports
and arcs against every functional clock::

    model ss   clk_core    240 arcs
    model ss   clk_rx      274 arcs
    model ss   clk_fab     142 arcs

The GDS holds no drawn shape in the notch. Its DIEAREA polygon (235/0) is
the L, and the check judges it by polygon, not bounding box. The GDS also
carries the ten placement blockages on layer 31/0, which KLayout's DEF
reader produces and the kit does not draw. One of them covers the notch,
so the check reports it as a note. With the notch moved 2 um into the arm,
the check fails on 802 drawn shapes.

The extraction in the view session equals the flow's own 6_final.spef
except for its date, and equals sign-off's SS, TT and FF parasitics in every
value. Sign-off writes the names with a different hierarchy divider.

Each SDC read back alone gives the slacks and clocks of its mode file. The
check was seen to fail on a copy of bmrx_func.sdc without its derate lines
(worst setup slack 56.851 ps against -0.173 ps) and on a copy that begins
with a ``source`` line.

Shift Mode Reference Register
=============================

The shift SDC written from the session holds a different reference register
for its port budgets than sign-off chose, and its scan port hold reads
worse::

    sign-off, shift, SS    -reference_pin u_rx_fifo3/rdata[16]$_DFFE_PP_/CLK      hold +7.065 ps
    bmrx_shift.sdc, SS     -reference_pin u_lane0/half_count_q[0][10]$_DFF_P_/CLK  hold -19.800 ps

The path is the same in both, from scan_in[5] into chain 5's first flop,
and so is its capture clock (420.3 ps). Only the reference register's
arrival differs, 314.1 ps against 340.9 ps. In shift mode scan_en holds the
test enable of every clock gate at 1, and the OpenROAD timer then passes no
rising edge through the gate, a trap that the sign-off notes on closing
describe. The session that reads bmrx_shift.sdc finds scan_clk at 7,882
register clock pins, without the gated registers, and the register storage
of u_rx_fifo0 is among those left out. The mean arrival of those pins, and
the register nearest it, come out about 27 ps earlier than sign-off's mean
over every register (368.8 ps). The func and capture files hold the same
reference registers as sign-off's at SS.

The shift file is therefore 27 ps pessimistic for hold and optimistic for
setup at the scan ports against sign-off. The flow's own shift sessions read
the same constraints in the same timer, so they also leave the gated
registers untimed in shift mode. Neither was changed here.

Not Run
=======

No sign-off run reads the views. The timing models were not compared with
flat timing of the netlist, and the abstract was not used in a placement.
The controller bench does not cover the exit from test mode, nor a capture
window shorter than 12 cycles.
