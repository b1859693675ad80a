===================================================
Run 19: sign-off of the 909 MHz ECO of the new base
===================================================

1. Result
=========

``make eco`` was run on the routed base of run 18 (commit 06a71d5). At 1100 ps the base already has 42.9 ps of
setup slack at SS on the flow's own extraction, more than the ECO's 20 ps aim, so no round was needed, as the
round report shows::

    core_clk period 1100 ps, at most 2357 cells touched a round
    round  setup WS setup TNS   hold WS  resized  swapped  added  moved  touched   share move um   SLVT
    base       42.9       0.0       9.1        -        -      -      -        0   0.00%    0.00   3.4%
    clock nets whose wire length differs from the base: 0

The ECO database therefore equals the base. ``signoff run signoff/vmou_eco.toml --record`` was run whole on it
(commit fd1c573, workload at 1.1 ns for power), in 16 minutes, and ended with SIGNOFF OPEN::

    signoff 1.6d: vmou_eco (block, asap7); logs in build/signoff/vmou_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    OPEN  frozen       0 of 1 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  crossings    7 of 7 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 349 s
    PASS  electrical   13 of 13 items passed, 349 s
    PASS  corners      11 of 11 items passed, 350 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  macros       11 of 11 items passed, 407 s
    PASS  bench        16 of 16 items passed, 471 s
    PASS  coverage     3 of 3 items passed, 557 s
    PASS  routing      6 of 6 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 650 s
    PASS  gatesim      24 of 24 items passed, 667 s
    PASS  drc          3 of 3 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 761 s
    PASS  power        4 of 4 items passed, 791 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  exceptions   3 of 3 items passed, 920 s
    PASS  constrained  19 of 19 items passed, 920 s
    PASS  clocks       16 of 16 items passed, 920 s
    PASS  sdc          21 of 21 items passed, 920 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmou_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels,
    faults, record

2. Figures
==========

The main figures are compared with those of run 17, the ECO of the previous base, in the following table.

============================  ==========================  ==========================
Figure                        Run 17                      Run 19
============================  ==========================  ==========================
Setup slack at SS, 1100 ps    +35.1 ps                    +41.7 ps (a port path)
Worst register path at SS     not recorded                +59.3 ps (range CAM compare)
Hold slack at FF              +8.2 ps                     +8.6 ps
Static IR drop, VDD and VSS   not recorded                1.35%, 1.89%
Power on the workload         not recorded                65.9 mW at 1.1 ns
Cells touched by the ECO      0                           0
============================  ==========================  ==========================

Power, IR drop and the paths through the register files rest on their typical-only views and are estimates.

3. Open
=======

Every check passes except frozen, which refuses a start that is the final layout itself. The 909 MHz database
is therefore not signed off by the command, and stays open as the pending row ``vmou_eco:frozen``. The ECO
script's rounds were last exercised on an earlier base (run 12, one round of 5 cells). The hand-off views of
the ECO database equal those of the base.
