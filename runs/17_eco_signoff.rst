=====================================
Run 17: sign-off of the 909 MHz ECO
=====================================

1. Result
=========

``make eco`` was run on the routed base of run 16 (commit 3be9453). At 1100 ps the base already has 37.4 ps of
setup slack at SS on the flow's own extraction, more than the ECO's 20 ps aim, so no round was needed, as the
round report shows::

    core_clk period 1100 ps, at most 2259 cells touched a round
    round  setup WS setup TNS   hold WS  resized  swapped  added  moved  touched   share move um   SLVT
    base       37.4       0.0       9.0        -        -      -      -        0   0.00%    0.00   3.4%
    clock nets whose wire length differs from the base: 0

The ECO database therefore equals the base. ``signoff run signoff/vmou_eco.toml --record`` was run whole on it
(commit 407e0e2, workload at 1.1 ns for power), in 10 minutes, and ended with SIGNOFF OPEN::

    signoff 1.6d: vmou_eco (block, asap7); logs in build/signoff/vmou_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    OPEN  frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself [open: the timing ECO needed no round: the 870 MHz 
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  crossings    7 of 7 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  corners      11 of 11 items passed, 249 s
    PASS  slack        42 of 42 items passed, 250 s
    PASS  bench        15 of 15 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  macros       11 of 11 items passed, 326 s
    PASS  gatesim      22 of 22 items passed, 432 s
    PASS  drc          3 of 3 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  routing      6 of 6 items passed, 466 s
    PASS  rtl          7 of 7 items passed, 489 s
    PASS  power        4 of 4 items passed, 509 s
    PASS  constrained  19 of 19 items passed, 553 s
    PASS  exceptions   3 of 3 items passed, 553 s
    PASS  clocks       16 of 16 items passed, 553 s
    PASS  sdc          21 of 21 items passed, 553 s
    PASS  ir           2 of 2 items passed, 575 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmou_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, fau

Setup slack at 909 MHz is +35.1 ps at SS and hold slack +8.2 ps at FF. Power on the workload at 1.1 ns is
65.4 mW (estimate), and the IR drop stays within 3% on both rails.

2. Open
=======

The frozen check stops with "frozen.start is the final layout itself", since the ECO made no change. It stands
in the pending list. The ECO script's rounds were exercised on an earlier base in run 12, where one round
touched 5 cells; on the final base it has no work to do. An earlier attempt of this run failed power and IR
drop because the workload ran at 1.15 ns against the 1.1 ns that the mode signs off; each configuration now
names its workload's period.
