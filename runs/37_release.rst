======================================================================
Run 37: release runs of release 1.5
======================================================================

The release runs were made on a clean clone of commit bd3f39f beside the shared folder of the lock, with an
empty build folder, by ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8``. The build, the project's own
checks and both whole sign-off runs took 50 minutes, and the command ended with exit 0::

    SIGNOFF PASS vmou: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vmou_eco: 31 passed; not applicable: antenna, levels, faults

The record check of each run compared every measured figure with ``runs/signoff.csv`` of run 36 and found
none missing or out of its band. The mutation check caught 30 of 30 and 20 of 20 mutants on each database,
and the lines and branches of the RTL were all covered. The project's own checks passed: the four-state reset
check, the reset crossing check on the RTL and on both final netlists, the register files' activity check, the
equivalence proofs of the placed, routed and ECO netlists, the floorplan check, the scan shift through all
nine chains of both routed netlists, and the SLVT share (2.0% and 2.1%).

The synthesized netlist, the final DEF, GDS, netlist and SPEF of the base, the final DEF, GDS and netlist of
the 909 MHz database and the layout picture came out byte for byte as those of run 36, and the five kept views
of each database equal those in ``views/``. The layout, unit and congestion pictures in ``runs/`` are those of
this base.

Not run here: the random seeds and the ordering models, which are outside ``make signoff``. Seeds 1 to 300
passed on the same RTL in run 36; the ordering models were last run in run 34 and this release does not reach
them.
