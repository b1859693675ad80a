=====================================================================
Run 33: release runs of release 1.3
=====================================================================

1. Runs
=======

Release 1.3 is commit c1f6caa. It was cloned into a folder beside the locked limits, so that the lock was
compared, with ``build/`` a link to an empty folder, and built and signed off by one command::

    make -j3 signoff SIGNOFF_FLAGS=--release THREADS=8

The command rebuilt both databases from synthesis, the pictures, the clock reports and gate enables, the ECO
and the views of both databases, ran the project's own checks and then the two release runs. It took 97
minutes, and it ended with exit status 0. The verdicts of the two runs were::

    SIGNOFF PASS vmou: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vmou_eco: 31 passed; not applicable: antenna, levels, faults

Each run compared the lock (3 of 3 items in the base's run, 2 of 2 in the ECO's), the kept views with those
just built (5 of 5) and its figures with those recorded in run 32 (26 of 26, within 2%). The ECO's frozen check
compared it with the base just built (10 of 10). The pictures of the base and the ten kept views of both
databases (LEF, Liberty at both corners, SDC of both modes) came out byte for byte as those committed from run
31 (``cmp``), and the clock report gave run 31's figures. The DEF and GDS of runs 31 and 32 were not kept, so
they were not compared.

2. The project's own checks
===========================

The checks that ``make signoff`` runs beside sign-off all passed on the clean build, as given in the
following table.

=====================================================  =========================================================
Check                                                  Result
=====================================================  =========================================================
Four-state reset check of the RTL                      reset check: PASS
Register-file clock edges against accesses             clock edges equal to accesses at every port
Forced clock-gate enables, 33 cases                    0 errors; every gate forced low caught by the bench
Equivalence of the placed, routed and ECO netlists     EQUIVALENT, each
Floorplan check                                        8 of 8 checks pass, spares included
Scan shift, routed base and ECO netlists               scan check: PASS, 9 chains, each
SLVT share, base and ECO                               1.2% (limit 25%), 1.5% (limit 35%)
=====================================================  =========================================================

The rtl check printed on both databases, as in run 32::

    note: not a full proof: 1 of 29186 compare points rest on 20000 random cycles (u_intake.i2_high[10])

The project's equivalence proof of the same netlists, in the table above, covers that point.

3. Clock skew of the base
=========================

Sign-off gave core_clk a skew of 37.7 ps at the registers in run 32, against 18.2 ps in release 1.2. To find
where the spread lies, the clock report now also groups the registers (commit 0a95f7a) by whether a gate lies
above them and by the cell that drives their clock pin. It was run at SS on the base that the release run built
(the same DEF and SPEF as in run 31), with each arrival taken midway between early and late as before::

    clock      sinks            count     least      mean      most      skew
    core_clk   registers         9177     224.7     248.2     262.9      38.1
    core_clk   ungated           2184     224.7     243.1     251.0      26.3
    core_clk   gated             6993     238.5     249.7     262.9      24.3

The registers that no gate clocks hang on 70 leaf buffers of the main tree and arrive 6.6 ps before the gated
ones on average. 32 of those leaves, with 977 registers, are more than 5 ps ahead of the registers' mean, and
the earliest by 22.7 ps (the commit unit's pending counts, at 225.4 ps). Next come the range CAM's hit
registers and the intake (18 ps ahead) and the domain counters, replay and register port in the south-east
(10 to 14 ps ahead). At the other end, only 14 of the 493 buffers below clock gates, with 120 registers, are
more than 10 ps after the mean, at most 14.6 ps (in the entry table and address generation). So the tree
builder balanced the gated branches, which carry three quarters of the registers, and left the main tree's own
leaves early by up to a gate's delay. Hold passes at both corners with 1,389 hold buffers, fewer than release
1.1's 1,473, and the port registers' skew stays inside sign-off's limit, so the tree was left as it is.
Release 1.0's base had 38.7 ps of skew (run 20), so the balance that the tree builder reaches varies from
build to build.
