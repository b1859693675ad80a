======================================================================
Run 31: register-file clock gates, spare cells and a new base
======================================================================

1. The RTL change
=================

Release 1.2's power report gave 48.16 of the workload's 63.29 mW to the eight register files (run 23), almost
all of it clock-pin energy, because rclk and wclk of every macro toggled in every cycle. The accesses of each
port were first counted on the sustained workload, on the RTL before the change (``make rf-activity``, table
``runs/rf_activity.txt``, 2,000 cycles of the steady window). Seven of the sixteen ports are never accessed
there: both ports of address records 2 and 3, the read ports of records 0 and 1 and of metadata B. Every other
port is accessed in every cycle. From the macros' typical view (1.345 pJ for each clock-pin rise and fall)
this predicted 16.4 mW less on the workload (VMOU Block Specification, section 9.6).

Each register-file wrapper now gates its read and write clocks through a vmou_clock_gate of its own, enabled
by the port's ren or wen and with scan_en on its test enable (commit 3542ef0, where the RTL is frozen again).
The activity run on the gated RTL counts exactly as many clock edges as accesses at every port, with the same
accesses as before::

    pass  rf activity: accesses as in runs/rf_activity.txt, clock edges equal to accesses at every port

On the ungated RTL the same check fails with seven faults, one of them
``u_replay.u_meta_b.u_macro read: 2000 clock edges for 0 accesses``, and a doctored run with 1,000 edges for
2,000 writes of metadata A fails too.

Sign-off of the sources on the gated RTL (``--only lock,design,bench,coverage,mutants``) passed all twelve
runs, with 821 of 821 lines and 286 of 286 branches covered, and 30 of 30 and 20 of 20 mutants caught. One
drawn mutant held a record bank's read enable at 0 and was caught by +test=replays. ``make rf-gate-force``
forces each gate's enable latch low and then high from time 0 and runs the twelve runs
(``runs/rf_gate_force.txt``). Every gate forced low is caught, by +test=workload or, for records 2 and 3, by
+test=replays. Every gate forced high survives the bench, because a clock edge without an access changes
nothing at the pins, and the activity check catches the seven ports that the workload never accesses. The
nine ports that are accessed in every cycle show no difference on the workload, so a forced-high gate there
is seen by neither.

2. Floorplan and spare cells
============================

The outline, macros and supply mesh of release 1.2 stay, and the floorplan's macros and special nets came
out identical to release 1.2's routed DEF. The pin placer, given the new netlist, put 279 of the 303 south
and east pins in other slots, so those pins are now placed from a table of release 1.2's places
(``flow/pin_places.txt``), and all 574 pins match release 1.2's DEF.

The gated RTL gives 47.16% at the floorplan, against 47.01% in release 1.1. The band ends at 47.3%, so 32
spare groups of 0.773 um2 fit (24.73 um2, 0.36% of the cell area), where 1% had been aimed at: 47.29%. The
grid is 7 by 5, and three of its cells lie on macros. The floorplan check, whose spares check fails on a
moved spare, a retied input and a missing group, passes::

    pass  utilization: 47.29% of 19084 um2, core 180.31 x 105.84 um (ratio 1.704)
    pass  spares: 32 groups of 9 cells, 24.73 um2

3. Layout
=========

The base was built from synthesis to fill at 870 MHz with the flow's settings unchanged (``THREADS=8``).
Synthesis gave 41,335 cells, 290 of them clock gates. The flow's worst slack at SS after each stage is given
in the following table.

==========================  ===========  =========  =======================================================
Stage                       Setup        Hold       Note
==========================  ===========  =========  =======================================================
Placed, ideal clocks        -74.5 ps     -9.1 ps    the 32-bit allocation counter of the register bank
Clock tree, repaired        +21.7 ps     +10.0 ps   1,022 hold buffers
Routed                      +42.5 ps     +8.6 ps    357 more; overflow 1 track on 1 gcell edge, 0 DRC
Leakage recovery            +42.8 ps     +11.5 ps   12,432 cells to RVT, 450.6 to 200.9 uW at SS
Final, filled               +42.8 ps     +11.4 ps
==========================  ===========  =========  =======================================================

The 909 MHz database was made from it by ``make eco`` in three rounds (WNS at 1100 ps -6.2, +14.9, +19.8,
+20.2 ps): 63 cells resized, 688 swapped in flavour, 6 moved by at most 0.27 um, 751 cells in all (1.58%),
with the clock nets held and the spares untouched. The SLVT share is 1.2% in the base and 1.5% in the ECO
database.

4. Clock tree and the clock gates
=================================

The register files' two gates each are moved up the tree after it is built, both through one branch buffer.
The tree has up to 9 levels here, and every branch buffer hangs on the root net. The project's clock report
(``make measure``) gives the arrivals in the following table, midway between early and late.

============================================  ===========  ===========
Sinks (core_clk)                              SS           FF
============================================  ===========  ===========
Registers, mean (9,177)                       248.2 ps     148.6 ps
Registers, spread                             38.1 ps      22.0 ps
Register-file clock pins, mean (16)           150.3 ps     90.0 ps
Register-file clock pins before the           75 to 117    39 to 75
registers' mean                               ps           ps
Register-file gates before the registers'     142 to 176   -
mean                                          ps
Clock gates, mean (290)                       185.4 ps     112.8 ps
============================================  ===========  ===========

The lead of a clock gate, the mean arrival of its sinks less its own, follows the buffer levels below it, as
the following table gives at SS.

============================  =====  ==========
Levels below the gate         Gates  Mean lead
============================  =====  ==========
1                             194    50.2 ps
2 (CAM entries, 68 flops)     78     79.2 ps
3 (I2 and one more)           2      106.1 ps
Register-file gates (1)       16     62.7 ps
============================  =====  ==========

The 59 ps on average and 94 ps at the earliest of release 1.1 are the same effect: the timing budget's 30 to
50 ps hold only for a gate without a buffer below it, so section 7.1 of the specification now gives the
measured figures. The enable paths of the register files' gates (``make gate-enables``) have at most 534 ps
of logic placed with ideal clocks, 610 ps with 168.8 ps of slack placed with the tree and the clock that the
gates see, and 644 ps with 122.3 ps of slack routed, 127.4 ps in the ECO database at 1100 ps. The
worst enable of any gate keeps 53.8 ps in the base and 29.9 ps in the ECO database.

5. Hold buffers
===============

``scripts/hold_buffers.py`` follows each hold buffer to what it feeds and back to its source. The routed base
holds 1,389, against 1,473 in release 1.1 (run 23), as given in the following table.

=====================================  =========  =========
Load and source                        Run 23     Run 31
=====================================  =========  =========
Flop data from an input port           765        810
Scan input from a flop                 483        441
Flop data from a flop or logic         161        104
Output ports                           26         0
Scan input from a scan_in port         24         25
Register-file inputs                   14         7
Scan input from logic                  -          2
Total                                  1,473      1,389
=====================================  =========  =========

Run 23's counts were made by hand from its netlist and this run's by the script, so the kinds may not be
counted alike. The minimum input delay stays 0 from
the mean clock arrival, because the specification's limits allow no larger one (the SDC's minimum must be at
most the limit's 0). The 810 input-port buffers therefore stay, and VMOU Integration Notes, section 2, says
so.

6. Correlation with sign-off
============================

``make timing-correlation`` timed sign-off's 20 worst setup and 20 worst hold endpoints of the base (from the
record run, run 32) again, once on the flow's SPEF and once on sign-off's, with the committed SDC, and set the
finish stage's own slack beside them. On sign-off's SPEF the slack equals sign-off's to 0.0 ps at every
endpoint, and the derates and the budgets' reference pins are the same, so what is left is extraction and the
layout tool's own timer. The figures are given in the following table (a is the flow's SPEF).

====================================  ==========================  ========================
Figure                                Setup at SS                 Hold at FF
====================================  ==========================  ========================
Worst at sign-off                     +49.8 ps, sn_ack[1]         +7.6 ps, cpl1_tag_q[0]
Worst on the flow's SPEF              +44.9 ps, claim_domain[0]   +8.4 ps, cpl1_tag_q[0]
Worst in the finish stage's report    +42.8 ps, claim_domain[0]   +11.4 ps, cpl1_tag_q[0]
Flow's SPEF less sign-off, mean       -6.0 ps                     +0.2 ps
Least and most                        -10.5 ps, +2.0 ps           -0.2 ps, +0.8 ps
====================================  ==========================  ========================

The flow's extraction is pessimistic on register paths by 6 to 10 ps, almost all of it in cell delay from
loads 3 to 7% higher than sign-off's, and optimistic by 2 ps on the four north outputs, whose long nets see no
via resistance in the flow's extraction. On hold the two extractions agree within 0.8 ps, and the finish
stage's own report is 3.8 ps optimistic at the worst endpoint, because each stage reads the constraints before
its parasitics and takes the input budgets' reference pin on stale timing. The repair margins therefore stay
as they were: 20 ps of setup covers the flow's 2 ps of optimism at routing with room for the error of the
estimated wires before it, and 10 ps of hold covers the 3.8 ps. In release 1.2 the flow's worst path (+22.6
ps) and sign-off's (+43.2 ps) lay on the same family of staging-claim registers, and the same script gave 11
to 28 ps of flow pessimism there, most of it in multi-input cells whose arcs the layout tool times more
slowly.

7. Not checked, or left
=======================

- The clock tree now has up to 9 levels, and its spread at the registers grew from 18 ps to 38 ps at SS. The
  cause was not looked into; port skew and every timing check pass.
- At placement, with ideal clocks, the 32-bit allocation counter of the register bank missed by 74.5 ps. The
  clock stage's repair mended it, and the placement was not changed for it.
- The spares' effect on routing was not measured apart: the global route ended with 1 track of overflow on one
  gcell edge and the detailed route with no violation.
- A first build of this base without the pin table (the pin placer's own south and east pins) was signed off
  in part and then set aside; its figures appear only in the review findings of VMOU Design Review, DR-41,
  DR-42 and DR-45.
