====
Runs
====

1. Runs of the flow
===================

The block was built with the flow of this repository on the RTL of commit 282e8d4 (``ENTRIES`` = 64), at the
slow corner (SS) and 870 MHz (1149 ps), on 8 threads. Each run that decided something has a record beside
this file, titled by its number. Timing is at SS with the 5% derates and 34.5 ps of setup uncertainty, on
wires estimated from the placement and with ideal clocks up to run 05, so hold there is only indicative.
From run 08 on, the RTL is that of commit f84e8af, clocks are propagated through the built trees, setup is
given at SS and hold at the fast corner (FF), and the floorplan has the stacked register files 0.08 um apart
(run 09). Run 09's detailed route is timed on extracted wires, and run 10's figures are sign-off's. Area is
of the standard cells (taps and fillers aside) unless noted; utilization counts cells, taps and macros over
the core. The runs are listed in the following table.

===  ===========================  =================  =========  =========  ========  =======  ==========================
Run  Stage reached                WNS (ps)           TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)
===  ===========================  =================  =========  =========  ========  =======  ==========================
01   synthesis                    -24 (estimate)     not timed  not timed  -         not run  7,854 with macros
02   floorplan                    -                  -          -          -         not run  8,551 with macros (47.02%)
03   global placement             -11.1              -11.1      -9.9       0.099     not run  6,705
03   detailed placement           0.0 (worst +76.3)  0.0        -9.8       legal     not run  6,730
04   constraints, early sign-off  -                  -          -          -         not run  -
05   floorplan check, bad input   -                  -          -          -         not run  -
06   reset check, bad inputs      -                  -          -          -         -        -
07   scan shift check, bad input  -                  -          -          -         -        -
08   clock tree and repair        0.0 (worst +20.7)  0.0        +10.0 FF   -         not run  7,209
09   global route                 0.0 (worst +14.5)  0.0        +1.5 FF    0         -        7,209
09   repair on global routes      0.0 (worst +32.5)  0.0        +9.8 FF    0         -        7,274
09   detailed route, extracted    0.0 (worst +58.4)  0.0        +9.3 FF    0         0        7,274
10   finish, sign-off (4 groups)  0.0 (worst +53.1)  0.0        +8.5 FF    0         0        7,274 (51.7%)
11   measurement, bad inputs      -                  -          -          -         -        -
12   ECO at 1100 ps, sign-off     0.0 (worst +27.9)  0.0        +8.5 FF    -         0        7,274 (commit 0195a46)
12   ECO at 1100 ps, no change    0.0 (worst +36.5)  0.0        +8.3 FF    -         0        7,261 (commit a53fcbf)
13   power grid, IR sign-off      0.0 (worst +57.0)  0.0        +9.0 FF    0         0        7,272 (51.8%)
14   whole sign-off, 4 checks     0.0 (worst +53.1)  0.0        +8.5 FF    0         0        7,274 (commit db10b95)
15   gate-level stimulus          -                  -          -          -         -        -
16   whole sign-off, PASS         0.0 (worst +52.2)  0.0        +8.2 FF    0         0        7,272 (commit 3be9453)
17   ECO sign-off at 1100 ps      0.0 (worst +35.1)  0.0        +8.2 FF    0         0        7,272 (no round needed)
18   new base, whole sign-off     0.0 (worst +58.8)  0.0        +8.6 FF    0         0        7,480 (commit 06a71d5)
19   ECO sign-off at 1100 ps      0.0 (worst +41.7)  0.0        +8.6 FF    0         0        7,480 (no round needed)
20   forward progress, recovery   0.0 (worst +42.1)  0.0        +12.7 FF   0         0        7,576 (commit 4c8cb98)
21   ECO at 1100 ps, sign-off     0.0 (worst +23.6)  0.0        +12.7 FF   0         0        7,576 (commit 387f146)
22   release runs, both           0.0 (worst +42.1)  0.0        +12.7 FF   0         0        7,576 (commit 26ebd81)
23   47% outline, whole sign-off  0.0 (worst +45.9)  0.0        +8.6 FF    0         0        7,566 (commit f3546cb)
24   ECO at 1100 ps, sign-off     0.0 (worst +21.9)  0.0        +7.7 FF    0         0        7,566 (commit f3546cb)
25   release runs, both           0.0 (worst +45.9)  0.0        +8.6 FF    0         0        7,566 (commit 9075ae1)
26   ordering models, review      -                  -          -          -         -        -
27   bench checks, staging floor  -                  -          -          -         -        -
28   claim patch on release 1.1   0.0 (worst +22.6)  0.0        +11.7 FF   0         0        7,575 (commit c3e1295)
28   ECO at 1100 ps on the patch  0.0 (worst +20.1)  0.0        +11.7 FF   -         0        7,575 (commit c3e1295)
29   recorded figures, 8 checks   0.0 (worst +43.2)  0.0        +8.2 FF    0         0        7,575 (commit c3e1295)
30   release runs, both           0.0 (worst +43.2)  0.0        +8.2 FF    0         0        7,575 (commit 2356811)
31   gated base, flow             0.0 (worst +42.8)  0.0        +11.4 FF   1 track   0        7,605 (commit 8caff0b)
31   ECO at 1100 ps, flow         0.0 (worst +20.2)  0.0        +11.4 FF   -         0        7,605 (commit 8caff0b)
32   whole sign-off --record      0.0 (worst +49.8)  0.0        +7.6 FF    1 track   0        7,605 (commit 8caff0b)
32   ECO sign-off --record        0.0 (worst +28.5)  0.0        +7.7 FF    1 track   0        7,605 (commit 8caff0b)
33   release runs, both           0.0 (worst +49.8)  0.0        +7.6 FF    1 track   0        7,605 (commit c1f6caa)
34   metal-only change, --record  0.0 (worst +49.4)  0.0        +7.6 FF    1 track   0        7,605 (commit 23d2b5f)
34   ECO with the change, record  0.0 (worst +28.5)  0.0        +7.5 FF    1 track   0        7,605 (commit 23d2b5f)
35   release runs, both           0.0 (worst +49.4)  0.0        +7.6 FF    1 track   0        7,605 (commit 77e99b0)
36   first port fix, sign-off     0.0 (worst +46.5)  0.0        +7.7 FF    2 tracks  0        7,559 (commit c22c832)
36   new base, flow               0.0 (worst +44.3)  0.0        +10.6 FF   7 tracks  0        7,598 (commit 0aa45d0)
36   ECO at 1100 ps, flow         0.0 (worst +20.3)  0.0        +10.6 FF   -         0        7,597 (commit 0aa45d0)
36   whole sign-off --record      0.0 (worst +52.4)  0.0        +10.2 FF   7 tracks  0        7,598 (commit b5eccad)
36   ECO sign-off --record        0.0 (worst +29.0)  0.0        +10.2 FF   7 tracks  0        7,597 (commit b5eccad)
37   release runs, both           0.0 (worst +52.4)  0.0        +10.2 FF   7 tracks  0        7,598 (commit bd3f39f)
===  ===========================  =================  =========  =========  ========  =======  ==========================

2. State
========

Run 36 is release 1.5: the fixes of a waiting release against the S3 hits and of the register port in either
reset (VMOU Design Review, DR-51 to DR-54), each with a test or check that failed on release 1.4, a new base
built from synthesis to fill at 870 MHz in the same outline, with the same pins, macros, supply mesh and
spare cells, its timing ECO to 1100 ps, and the pair of whole sign-off runs with --record (commit b5eccad). Its
first row is the whole sign-off of the base with the first form of the register port fix, which a review
then changed. Run 37 is release 1.5's release runs (commit bd3f39f).
Run 31 is release 1.3's new base: the register files' clock gates in the RTL, 32 groups of spare cells in the
floorplan, the pins put back at release 1.2's places, the flow from synthesis to fill at 870 MHz and the
timing ECO to 1100 ps; its figures in the table are the flow's. Run 32 is the pair of whole sign-off runs
with --record on those databases, and run 33 release 1.3's release runs (commit c1f6caa), which also
locate the clock skew of the base. Run 28 was release 1.2's fix of the
staging claim (VMOU Design Review, DR-28) as a functional patch on release 1.1's routed base, run 29 recorded
its figures and run 30 is release 1.2 (commit 2356811). Run 23 is the whole sign-off of release 1.1's base at
commit f3546cb, run 24 that of its ECO database, and run 25 release 1.1 (commit 9075ae1). Runs 20 to 22
describe release 1.0, on the earlier outline of 19,344 um2 (47.90%). Runs 26 and 27 take the ordering models
and the bench further on release 1.1's RTL, without a layout, and found the defect that run 28 fixes. Run 34
is release 1.4's claim turn (DR-37) as a metal-only change on the spare cells of release 1.3's two databases,
which this repository builds again, with both whole sign-off runs with ``--record``, and run 35 its release
runs.
