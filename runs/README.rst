====
Runs
====

1. Runs of the flow
===================

The block was built with the flow of this repository on the RTL of commit 282e8d4 (``ENTRIES`` = 64), at the
slow corner (SS) and 870 MHz (1149 ps), on 8 threads. Each run that decided something has a record beside
this file, titled by its number. Timing is at SS with the 5% derates and 34.5 ps of setup uncertainty, on
wires estimated from the placement and with ideal clocks, since no clock tree has been built yet. Hold is
therefore only indicative. Area is of the standard cells (taps aside) unless noted; utilization counts cells
and macros over the core. The runs are listed in the following table.

===  ===========================  =================  =========  =========  ========  =======  ==========================
Run  Stage reached                WNS (ps)           TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)
===  ===========================  =================  =========  =========  ========  =======  ==========================
01   synthesis                    -24 (estimate)     not timed  not timed  -         not run  7,854 with macros
02   floorplan                    -                  -          -          -         not run  8,551 with macros (47.02%)
03   global placement             -11.1              -11.1      -9.9       0.099     not run  6,705
03   detailed placement           0.0 (worst +76.3)  0.0        -9.8       legal     not run  6,730
04   constraints, early sign-off  -                  -          -          -         not run  -
05   floorplan check, bad input   -                  -          -          -         not run  -
===  ===========================  =================  =========  =========  ========  =======  ==========================

2. Not run yet
==============

Clock tree synthesis, routing, extraction, DRC and the ECO are later stages, so no run has a DRC count or
timing with a built tree.
