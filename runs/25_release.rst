===============================================
Run 25: release runs of release 1.1
===============================================

1. Run
======

Commit 9075ae1 was cloned into an empty folder beside the locked limits, with its build folder a link to an
empty scratch folder, and ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8`` was run. It built the base from
synthesis to GDS, the pictures, the project's clock report of both databases and the SLVT share, the 909 MHz
ECO database and the views of both databases. It then ran the four-state reset check, the equivalence of the
placed, routed and ECO netlists, the floorplan check, the scan shift through all nine chains of the base's
and of the ECO database's routed netlists, and the two release runs one after the other. The whole took
87 minutes, while a CI run of the same commit shared the machine for its first 19 minutes.

The project's own checks ended as follows::

    pass  slvt share: 2.0% of 47181 cells, limit 25%
    pass  slvt share: 2.1% of 47181 cells, limit 35%
    reset check: PASS
    PASS: 7 of 7 checks pass on build/vmou/place/placed.def
    touch .../build/vmou/equivalence/pass
    touch .../build/vmou/equivalence_final/pass
    touch .../build/vmou_eco/equivalence/pass
    scan check: PASS, 9 chains
    scan check: PASS, 9 chains

Each ``pass`` file of the equivalence is written only when the job ends with exit 0. The base's and the ECO
database's final DEF, GDS and netlist are byte for byte those of the working build of runs 23 and 24 (equal
SHA-256 sums), so the flow repeats exactly from a clean checkout.

2. Release runs
===============

Both ended with SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  rtl          6 of 6 items passed, 975 s
    PASS  ir           2 of 2 items passed, 2304 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vmou: 30 passed; not applicable: frozen, antenna, levels, faults

and::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       10 of 10 items passed, 424 s
    PASS  rtl          6 of 6 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 2113 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vmou_eco: 31 passed; not applicable: antenna, levels, faults

The lock check compared the locked limits with the project's copy, and the rebuilt check compared the kept
abstract, timing models and constraints of each database in ``views/`` with those just built. The record check
held the main figures of each database within 2% of ``runs/signoff.csv``, written by runs 23 and 24. The
frozen check of the ECO database compared it with the base just built. The figures equal those of runs 23 and
24.
