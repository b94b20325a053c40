.. -----------------------------------------------------------------------------
.. runs.rst  Table of the bmrx implementation runs
.. -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slacks are
the worst figures in func mode at SS (setup) and FF (hold), in ps, with
estimated wires after placement and global-route parasitics after global
routing; run 9's slacks are those of global routing, and its DRC count that
of the detailed router. Runs 8 and 10 tried clock tree settings and stopped
at the tree. Run 11 stopped in its shift hold repair (the hold figure is
shift mode's), and run 12's slacks are those of global routing, its hold
stages having run with 661ae88's shift constraints. Runs 13 to 15 give
global routing's slacks too; run 13 is ``make signoff`` from a clean clone,
and run 14 stopped at global routing. Run 16's slacks are its func session's
on extracted parasitics; its routing session was stopped, and it ran the
script of 0c5a13f from the working copy. Run 17's slacks are those of its
check sessions on the routed and extracted ECO result, from the working
copy on 8c66849. Run 18's slacks are global routing's; it started from run 15's
placement. Run 19's slacks are those of its ECO repair sessions on run 18's
routed and extracted database; it stopped in the stage's routing session.
Run 20 is ``make signoff`` from a clean clone; its slacks are sign-off's
on the final database, extracted. Its sign-off step was cut short by a
machine stop and was run again on the same build folder from 2aec3b3,
which gave SIGNOFF PASS. Run 21 reruns run 20's flow from the tree stage
on its placement (content stamps unchanged up to the scan chains), with wide
clock leaves split and the ECO stage's hold margin 2 ps higher; its slacks
are those of the ECO stage's check sessions on the routed and extracted
result. It has not been through sign-off. Run 22 is ``make signoff``
from a clean clone of f728c35 (flow inputs of 42f0f6d, run 21's) on a new
machine; it repeats run 21's figures, and its slacks are the ECO stage's
check sessions'. Run 23 is ``make signoff`` with ``--release`` from a
clean clone of c17ca17 (the same flow inputs); it repeats run 22 to the
GDS; its first release run was stopped before a verdict, and a second
on the kept results, from 3bf8751 (no stage input changed), gave SIGNOFF
PASS under the release bars: release 1.1. Its slacks are sign-off's,
equal to the ECO stage's check sessions'. Run 24 is ``make gds`` from a
clean clone with the controllers' new output stage (an RTL change), scan
output port buffers and registers moved off the trunk nets; its tree stage
was rerun once from b8faa6c, and its slacks are global routing's; its
results were lost with the machine while its ECO stage ran. Run 25 is
``make gds`` from a clean clone of 65da96b, with the receive path mends
on top of run 24's changes; its slacks are global routing's, and it was
stopped in detailed routing when CI found its placed utilization above
target. Run 26 is ``make grt`` from a clean clone of 30ff93f, the same
RTL without the decode flag copy (r25-receive-path.rst, section 5). Run 27
(``make gds`` of f5f088d) was lost with a session stop in detailed routing;
its tree estimate is in r25-receive-path.rst, section 6. Run 28 is ``make
gds`` from a clean clone of ff496da; its slacks are the ECO stage's first
session's on the routed and extracted database, before repair, and its DRC
count is that of the ECO stage's routing session, where it stopped.

====  ===========  ==========  ==========  ========  ========  ========  =====  ===================  ==========================
Run   Stage        Commit      WNS (ps)    TNS (ns)  Hold      Overflow  DRC    Area                 Record
====  ===========  ==========  ==========  ========  ========  ========  =====  ===================  ==========================
1     synthesis    538ddfd     n/a         n/a       n/a       n/a       n/a    20,944 um2 cells     r01-first-synthesis.rst
2     placement    538ddfd     -259.0      -30.9     -10.1     n/a       n/a    294.2 x 245.2 um     r02-first-placement.rst
3     bench        e701849     n/a         n/a       n/a       n/a       n/a    19,057 um2 cells     r03-storage-and-bench.rst
4     placement    3f411db     -158.9      -2.7      -10.6     n/a       n/a    285.8 x 238.1 um     r04-reduced-placement.rst
5     placement    80a1d00     -129.8      -26.8     -11.4     n/a       n/a    285.8 x 238.1 um     r05-readout-credit.rst
6     placement    3a072a5     -67.7       -0.48     -11.7     n/a       n/a    285.8 x 238.1 um     r06-decoder-ready.rst
7     placement    256c932     +11.8       0.0       -11.6     n/a       n/a    285.8 x 238.1 um     r07-result-copies.rst
8     clock tree   256c932     n/a         n/a       n/a       n/a       n/a    285.8 x 238.1 um     r08-clock-tree-trials.rst
9     detail rte   19bd00e     +1.35       0.0       +4.16     0         0      163,589 instances    r09-first-route.rst
10    clock tree   19bd00e     n/a         n/a       n/a       n/a       n/a    285.8 x 238.1 um     r10-root-buffer.rst
11    shift hold   c2eb407     -36.6       -0.06     -52.8     n/a       n/a    285.8 x 238.1 um     r11-clock-gates.rst
12    detail rte   a0bcaec     +7.88       0.0       +16.79    0         0      171,472 cells        r12-second-route.rst
13    sign-off     163540b     +6.07       0.0       +16.84    0         0      171,364 cells        r13-make-signoff.rst
14    global rte   7b09e81     +5.17       0.0       +17.00    0         n/a    285.8 x 238.1 um     r14-sram-grid.rst
15    detail rte   00b2c5f     +0.38       0.0       +17.01    0         0      166,794 cells        r15-clock-tree.rst
16    eco          0c5a13f     +26.70      n/a       +6.18     n/a       n/a    run 13's database    r16-eco.rst
17    eco          8c66849     +1.84       n/a       +9.74     n/a       0      run 15's database    r17-eco-stage.rst
18    detail rte   ce1606e     +13.64      0.0       +16.23    0         0      163,079 cells        r18-closure.rst
19    eco          b8909a2     +32.48      0.0       +5.38     n/a       n/a    run 18's database    r19-eco-on-run18.rst
20    sign-off     e68cc80     +34.4       0.0       +4.7      0         0      159,571 cells        r20-closing.rst
21    eco          42f0f6d     +6.34       0.0       +7.06     0         0      159,907 cells        r21-leaf-split.rst
22    sign-off     f728c35     +6.34       0.0       +7.06     0         0      159,907 cells        r22-clean-rebuild.rst
23    release      c17ca17     +6.34       0.0       +7.06     0         0      159,907 cells        r23-release.rst
24    detail rte   b8faa6c     +10.65      0.0       +12.00    0         0      285.8 x 238.1 um     r24-controller.rst
25    global rte   65da96b     +10.03      0.0       +11.75    0         n/a    285.8 x 238.1 um     r25-receive-path.rst
26    global rte   30ff93f     +16.57      0.0       +12.00    0         n/a    285.8 x 238.1 um     r25-receive-path.rst
28    eco          ff496da     +21.49      0.0       -0.11     0         87     163,195 cells        r28-layout.rst
29    sign-off     03e1c1d     +23.73      0.0       +6.56     0         0      163,453 cells        r29-layout.rst
30    placement    ff272d6     -42.4       -0.15     -12.0     n/a       n/a    54.1% of L core      r32-layout.rst
31    placement    0c95b00     -140.8      -0.37     -12.5     n/a       n/a    53.9% of L core      r32-layout.rst
32    sign-off     e5c435d     +27.00      0.0       -2.50     0         0      161,989 cells        r32-layout.rst
33    sign-off     2d6724d     +23.08      0.0       +6.56     0         0      163,020 cells        r33-layout.rst
====  ===========  ==========  ==========  ========  ========  ========  =====  ===================  ==========================

Run 29 is ``make signoff`` from a clean clone of 03e1c1d, its ECO stage
and sign-off from 86667d5 (no stage input changed); its slacks are
sign-off's on the final database, extracted.

Runs 30 and 31 are ``make gds`` from clean clones, stopped in their tree
stage; their slacks are placed func timing at SS with estimated wires, and
their area is the placed share of the L core (the floorplan check allows
52 +- 2%). Run 32 is ``make gds`` from a clean clone of e5c435d, with
sign-off and the own checks from b2465b3 (the same stage inputs); its
slacks are sign-off's. Run 33 is ``make gds`` from a clean clone of
2d6724d, signed off from 7db5983 on its results; f1f09ce between them
rewrites one RTL expression that Icarus could not read, and sign-off's
equiv and rtl checks compared that RTL with run 33's netlists. Its slacks
are sign-off's.

Runs 1 and 2 used the working copy just before commit 538ddfd, and run 3's
synthesis the working copy just before e701849, as their records say.

The hand-off views and the controller simulation built from run 15's final
results are recorded in r15-handoff.rst, and release 1.1.1's views, built
again from run 23's final results with timing models that carry the
derates, in r23-views.rst.
