=====================================================================
Run 29: recorded figures of the patched base and its ECO database
=====================================================================

1. Runs
=======

The patched base and the 909 MHz database of run 28 (commit c3e1295, flow and views unchanged since) were first
given to two whole sign-off runs with ``--record`` side by side. The machine has 47 GB, and the base's run was
stopped by the kernel for lack of memory while both runs checked routing in tiles and a model run and a bench
run of other work were going. The ECO's run was then stopped as well, since two whole runs one after the other
and the release runs would not have fitted in the time left. The figures were recorded instead by runs of the
checks that give them, the base's and then, once its routing tiles were done, the ECO's::

    signoff run signoff/vmou.toml     --record --only bench,size,placement,routing,power,slack,constrained,exceptions
    signoff run signoff/vmou_eco.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions

Each check passed in both, and each run wrote its 24 figures to ``runs/signoff.csv``, the new figure
``bench_max_staging_wait_cycles`` among them (commit 2356811). The whole runs against these figures are the
release runs of run 30. Before them, ``--only frozen,equiv`` on the base passed both checks: the frozen check
found release 1.1's placement, clock tree, ports, pins, pin order, outline and supply mesh kept in the patched
base (10 of 10 items), and the equivalence check passed (6 of 6).

2. Figures
==========

The figures that moved are given in the following table, against those recorded for release 1.1 (runs 23 and
24). Timing is sign-off's, at SS with 5% OCV and the uncertainty of the limits, hold at FF.

============================  ==============  ==============  ==============  ==============
Figure                        Base, 1.1       Base, patched   ECO, 1.1        ECO, patched
============================  ==============  ==============  ==============  ==============
Setup worst slack             +45.9 ps        +43.2 ps        +21.9 ps        +18.7 ps
Hold worst slack              +8.6 ps         +8.2 ps         +7.7 ps         +8.6 ps
Synthesized cells             40,723          40,824          40,723          40,824
Placed cells                  47,181          47,282          47,181          47,282
Cell area                     7,565.9 um2     7,574.9 um2     7,565.8 um2     7,574.7 um2
Wire length                   405,164 um      406,539 um      405,252 um      406,650 um
Workload power (estimate)     63.29 mW        63.30 mW        65.67 mW        65.69 mW
Staging wait figure           not recorded    203 cycles      not recorded    203 cycles
============================  ==============  ==============  ==============  ==============

Sign-off finds a worst setup slack of 43.2 ps at the base, where the flow's own report gave 22.6 ps on the
patch's paths (run 28). Which paths sign-off finds worst, and why the two differ there, was not looked into;
the flow's figure is the more cautious. The synthesized netlist that sign-off reads is release 1.1's with the
patch's 101 cells.

Not run here, and run whole in run 30: lock, design, coverage, mutants, gate-level simulation, RTL check,
structure, crossings, macros, grid, IR drop, DRC, LVS, corners, parasitics, clocks, electrical, SDC, rebuilt
views, levels, goals and faults.

3. Whole run of the base with --record
======================================

After the release runs, ``signoff run signoff/vmou.toml --record`` was run whole on the base of the same build
(commit 06b86cb, whose layout is that of commit 2356811), in 36 minutes, beside a CI run. It ended with
``SIGNOFF PASS vmou: 30 passed; not applicable: antenna, levels, faults, record``, and the 24 figures that it
wrote to ``runs/signoff.csv`` were those already recorded, so the file did not change. No whole run with
``--record`` was made of the ECO database; its figures come from the run of the eight checks above, and its
whole release run compared them and passed (run 30).

