=======================================
Run 13: power grid and static IR drop
=======================================

1. Failure
==========

A whole sign-off run of the base, built with the grid of commit db10b95, failed the static drop on both
rails against the specification's 3% (21 mV at 0.7 V)::

    FAIL  ir           0 of 2 items passed, 474 s
            fail drop/VDD: 6.6339 % (at most 3), 46.4 mV at u_replay.u_meta_b.u_macro (5.26, 43.104)
            fail drop/VSS: 15.225 % (at most 3), 107 mV at u_commit.u_meta_a.u_macro (5.26, 15.024)

The workload gave 63.0 mW at the typical corner, and 48.1 mW of it is in the eight register files: each
draws 4.8 mW by its Liberty view at the workload's activity, plus the 1.2 mW that the limits add, so about
8.6 mA flows in each rail of each macro. All eight stand at the south edge. The standard cells of the
bottom 45 um dropped 25 to 75 mV on VSS and 13 to 29 mV on VDD, and those of the top half stayed under
11 mV.

2. Diagnosis
============

The drop analysis was repeated on the same database with sign-off's layer resistances and sources, each
time with one layer or via layer set to a negligible resistance. The worst drop that remained is given in
the following table, in mV.

==============================  ===========  ==========================  ===========
Layer made ideal                VSS, macro   VSS, cells of bottom 45 um  VDD, macro
                                             (median)
==============================  ===========  ==========================  ===========
None                            106.6        22.6                        46.4
M1 to M3 and V1 to V3           101.8        22.6                        45.4
M4 and V4 (macro pin bars)      97.6         22.5                        39.6
M5                              67.9         11.0                        32.8
M6                              27.3         21.1                        13.7
M7                              79.9         10.0                        29.1
M8 and M9                       74.3         5.6                         33.5
V5, V6, or V7 and V8            103 to 106   21 to 23                    -
==============================  ===========  ==========================  ===========

The rails, the M2 to M5 via stacks and the vias above M4 carry little of the worst drop. The macros' current
is held up by M6: it left each macro on the core's M6 straps (0.288 um wide, 1.3 ohm per um) and ran 13
to 20 um sideways to the only M7 strap of its rail, 20 um apart, with three M6 straps across each macro
sharing 8.6 mA. In the south-west corner, where four macros draw 34 mA a rail, the VSS mesh had no M8
strap below y = 17.5 um and no M9 strap west of x = 17.5 um, and the nearest VSS bump stood at (37.5,
37.5), with no VSS row below it. The mesh of 1.6 um straps 10 um apart (2.5 ohm a square for each rail
and layer) then spread the current of the whole south band from bumps 25 to 40 um away, which set the
drop of the bottom cells.

3. Changes
==========

Each change was first judged by the same analysis on the failing database with its grid rebuilt by the
changed script, and then all went into one run of the flow. The grid as built is given in the following
table.

=========================  ==============================  ============================================
Item                       Before                          After
=========================  ==============================  ============================================
Bump rows                  VDD at y = 12.5 + 50j,          both rails at y = 27.8 and 77.8, centred on
                           VSS at y = 37.5 + 50j           the core
Bump columns               VDD at x = 12.5 + 50i,          every 25 um from x = 9.08 (pad flush with the
                           VSS at x = 37.5 + 50i           west edge), alternating VDD and VSS
Source points              3 on one M9 strap a bump        3 on every M9 strap of the rail under the
                                                           16 um pad (2 or 3 straps)
M8 and M9 mesh             1.6 um, 10 um pitch a rail      2.0 um, 6 um pitch a rail (1 um spacing)
M7 straps                  0.544 um, 20 um pitch a rail    0.544 um, 10 um pitch a rail
Over each register file    M5 at 2.16 um pitch, to M6      M5, M6 and M7 at 2.16 um pitch, to M8
M1, M2, M5, M6 in core     unchanged                       unchanged
=========================  ==============================  ============================================

With the rails on the same rows, both edges of the core lie within 28 um of a row, and the bottom row
sits over the macros. The steps were taken in the order of the following table, each on top of the one
before, and the worst drop on the rebuilt grid is given in mV. From the second step on, each bump is
given as points on every strap of its rail under its pad.

=====================================================================  =====  =====
Step                                                                   VDD    VSS
=====================================================================  =====  =====
Grid of commit db10b95                                                 46.4   106.6
Rows centred, rails offset in x alone, columns centred, VSS first      52.6   68.9
M7 straps over each macro, 2.16 um pitch                               40.2   16.9
Columns from the west edge, VDD first (VSS first: 34.5 and 17.8)       20.2   34.2
Mesh of 2.0 um straps at 6 um                                          10.2   16.6
Core M7 at 10 um                                                       9.1    16.5
M6 straps over each macro, 2.16 um pitch                               8.7    13.9
Mesh and M7 offsets at a quarter pitch, as the flow writes them        8.7    12.2
=====================================================================  =====  =====

Whichever rail has the second column, 25 um east of the first, reads about 34 mV at the corner macros
on the old mesh, with either order, and the mesh of the widest strap that the kit allows on M8 and M9, at the least
spacing that it needs, halves that. The last step changes only which straps lie under each pad. Other
choices were tried in place of a step and left out: the mesh at 8 um (14.0 and 18.8 mV, against 10.2
and 16.6), 1.9 um mesh straps (8.9 and 14.8 mV, against 8.7 and 13.9), and core M6 straps twice as wide
(no change). Core M6 at half the pitch gave 14.1 mV on VSS, what the M6 straps over the macros give, at
the cost of the core's M6 tracks. With the core M7 left at 20 um, the cells at the south edge between
the record pairs read 17.9 mV on VSS, against 10.2 mV.

4. Result
=========

The block was built from commit 8474c70 with the grid of this run. ``make finish`` (4 threads) passed
every end check of each stage, with no overflow and no router marker, and ``signoff run
signoff/vmou.toml --only power,ir`` passed both groups on its database::

    PASS  power        4 of 4 items passed, 221 s
    PASS  ir           2 of 2 items passed, 318 s
            note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 42 points
            of power.sources
    figures: power_mw=63.081

The report's items for the two rails read::

    drop/VDD: 1.4311 % (at most 3), 10 mV at clkbuf_leaf_2_u_issue__001_ (131.814, 7.83)
    drop/VSS: 1.7014 % (at most 3), 11.9 mV at u_commit.u_meta_a.u_macro (5.26, 15.024)

The figures before and after are compared in the following table. Timing is the flow's own, on extracted
wires.

===================================  ========================  ========================
Figure                               Before                    After
===================================  ========================  ========================
Static drop, VDD                     46.4 mV (6.63%)           10.0 mV (1.43%)
Static drop, VSS                     107 mV (15.2%)            11.9 mV (1.70%)
Power at the workload, TT            63.05 mW                  63.08 mW
Setup worst slack, SS / FF           +62.0 / +199.2 ps         +57.0 / +194.0 ps
Hold worst slack, SS / FF            +19.1 / +8.2 ps           +20.1 / +9.0 ps
M7 tracks left to global routing     423,015                   370,172
M7 and M6 usage at global route      9.3% and 27.9%            9.4% and 28.0%
Overflow, router markers             0, 0                      0, 0
Standard cells, area                 45,025, 7,261 um2         45,186, 7,272 um2
===================================  ========================  ========================

The largest drops left are the corner macro on VSS, whose rail's nearest column stands 25 to 33 um east
of it, and the clock and issue cells at the south edge between the two record pairs on VDD. The same
database then passed sign-off's grid, macros, routing, DRC and LVS groups. Of the DRC markers in rules
that stock blocks break too, which are not judged, V7.M8.AUX.2 rose from 4,977 to 23,288 in the 40
windows drawn, from the wider M8 straps and the added M7.

5. Not checked
==============

The drop rests on the register files' typical Liberty power and the assumed 1.2 mW, so it is an estimate.
The other sign-off groups were not run on this database, and the ECO database at 909 MHz (run 12) was
not rebuilt on it. The bump sites now sit on rows and columns that chip integration must be given.
