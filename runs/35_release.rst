=====================================================================
Run 35: release runs of release 1.4
=====================================================================

1. Runs
=======

Release 1.4 is commit 77e99b0. It was cloned into a folder beside the locked limits, so that the lock was
compared, with ``build/`` a link to an empty folder, and built and signed off by one command::

    make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8

The command built release 1.3's two databases from synthesis, from rtl/ with the change taken back, then the
metal-only change on each, the pictures, the clock reports and gate enables, the views of both changed
databases and of both unchanged ones, ran the project's own checks and then the two release runs and the
frozen check of the 909 MHz database against the changed base. It took 86 minutes and ended with exit status
0. The verdicts were::

    SIGNOFF PASS vmou: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vmou_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       10 of 10 items passed, 185 s      (signoff/vmou_eco_timing.toml, --only frozen)

Each release run compared the lock, the kept views with those just built (5 of 5) and its figures with
those recorded in run 34 (29 of 29, within 2%), and its frozen check held the changed database against its
own release 1.3 layout built in the same folder (11 of 11, 0 cells added, removed, resized or moved, 48 nets
rerouted). The figures were those of run 34: setup +49.4 ps and hold +7.6 ps on the base, +28.5 ps and
+7.45 ps on the 909 MHz database, 46.82 mW and 48.47 mW on the workload.

2. The start and the result against the working build
======================================================

``make start-compare`` printed::

    start-compare: release 1.3's kept views of both databases and its pictures are equal byte for byte

The unchanged databases that the clean build made were also compared with those of run 33, the release build
of commit c1f6caa (``cmp``): the base's DEF, GDS, netlist and SPEF, its layout, unit and congestion pictures,
and the 909 MHz database's DEF, GDS, netlist and picture were all equal byte for byte, so the start of the
change is release 1.3 exactly. The changed databases, their GDS, the spares chosen, the synthesized netlist
with the change's gates and the ten kept views came out byte for byte as those of the working build of run 34,
whose views are committed.

3. The project's own checks
===========================

The checks that ``make signoff`` runs beside sign-off all passed on the clean build, as given in the
following table.

=====================================================  =========================================================
Check                                                  Result
=====================================================  =========================================================
Release 1.3's views and pictures                       equal byte for byte (start-compare)
Four-state reset check of the RTL                      reset check: PASS
Register-file clock edges against accesses             clock edges equal to accesses at every port
Forced clock-gate enables, 33 cases                    0 errors; every gate forced low caught by the bench
Equivalence: placed netlist against release 1.3's RTL  EQUIVALENT
Equivalence: synthesized netlist with the gates, both  EQUIVALENT, each
changed netlists, against rtl/
Floorplan check                                        8 of 8 checks pass, spares included
Scan shift, both changed netlists                      scan check: PASS, 9 chains, each
SLVT share, base and ECO                               1.2% (limit 25%), 1.5% (limit 35%)
=====================================================  =========================================================

The forced-gate runs gave the verdicts of release 1.3's table in every case. Their cycle counts and times
grew with the two new groups of +test=staging_floor, and ``runs/rf_gate_force.txt`` now holds this build's
table.

The rtl check printed on both databases, as in run 34::

    note: not a full proof: 1 of 29186 compare points rest on 20000 random cycles (u_intake.i2_high[10])

The project's equivalence proof of the same netlists covers that point.
