======================================
Run 22: release runs of both databases
======================================

1. Run
======

Commit 26ebd81 was cloned into an empty folder beside the locked limits, with its build folder a link to an
empty scratch folder, and ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` was run in a clean environment
(only ``PATH``, a new ``HOME`` and ``TERM`` set). It built the base from synthesis to GDS, the pictures, the
project's clock report and SLVT share, the 909 MHz ECO database and the views of both databases. It then ran
the four-state reset check, equivalence of the placed netlist, the floorplan check, the scan shift through
all nine chains of the base's and of the ECO database's routed netlists, and the two release runs one after
the other. The whole took 96 minutes, while a CI run shared the machine for its first 20 minutes.

The project's own checks ended as follows::

    pass  slvt share: 1.8% of 47271 cells, limit 25%
    pass  slvt share: 1.9% of 47271 cells, limit 35%
    reset check: PASS
    PASS: 7 of 7 checks pass on build/vmou/place/placed.def
    scan check: PASS, 9 chains
    scan check: PASS, 9 chains

The base's final DEF, GDS and synthesized netlist are byte for byte those of the working build of runs 20
and 21 (equal SHA-256 sums), so the flow repeats exactly from a clean checkout, on 6 threads as on 8.

2. Release runs
===============

Both ended with SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    ...
    PASS  ir           2 of 2 items passed, 2428 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vmou: 30 passed; not applicable: frozen, antenna, levels, faults

and::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 5 s
    PASS  frozen       10 of 10 items passed, 687 s
    PASS  rtl          7 of 7 items passed, 1770 s
    PASS  ir           2 of 2 items passed, 2116 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vmou_eco: 31 passed; not applicable: antenna, levels, faults

The lock check compared the locked limits with the project's copy, and the rebuilt check compared the
kept abstract, timing models and constraints of each database in ``views/`` with those just built. The record
check held the main figures of each database within 2% of ``runs/signoff.csv``. The frozen check of the ECO
database again compared it with the base just built.

The source points of the IR check moved to the present bump rows at commit e3d3c3f, 0.81 um higher on the
same straps and under the same pads, so the drop was measured again. The other figures equal those of runs
20 and 21. They are compared in the following table.

===============================  ====================  ====================
Figure                           870 MHz base          909 MHz database
===============================  ====================  ====================
Setup worst slack, SS            +42.1 ps              +23.6 ps
Hold worst slack                 +12.7 ps              +12.7 ps
Static IR drop, runs 20 and 21   1.62%, 1.82%          1.69%, 1.88%
Static IR drop, this run         1.65%, 1.80%          1.72%, 1.86%
Workload power, TT               63.23 mW              65.61 mW
===============================  ====================  ====================

Power and IR drop rest on the register files' typical-only views and are estimates.

3. Checks seen to fail
======================

The replacement of the tool's header line in each view (``tools/tools.mk``) is checked by counting the new
header in every file that the session wrote. Run by hand on a file headed by another tool's line, beside a
good one, the count was 1 of 2 and the check exited 1; on the good file alone it exited 0.

4. Not checked
==============

The lock check of the first trial of these runs, on a clone in a folder without the locked limits beside it,
was not applicable, so these runs were made again in a folder that has them. That trial's base run also
passed. Antennas are not judged, because the kit has no antenna rules, and the DRC deck ran on 42 of the die's
209 windows, as sign-off draws them.
