==========================================
Run 16: whole sign-off of the 870 MHz base
==========================================

1. Result
=========

``signoff run signoff/vmou.toml --record`` was run whole on commit 3be9453 (RTL of commit a53fcbf, power grid of
run 13, bench of run 15), in 10 minutes on the machine's 15 cores, and ended with SIGNOFF PASS. It recorded
its figures in ``runs/signoff.csv``. The report's verdict lines are::

    signoff 1.6d: vmou (block, asap7); logs in build/signoff/vmou
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 130 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  corners      11 of 11 items passed, 208 s
    PASS  slack        42 of 42 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  gatesim      22 of 22 items passed, 398 s
    PASS  drc          3 of 3 items passed, 440 s
    PASS  rtl          7 of 7 items passed, 442 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  constrained  19 of 19 items passed, 500 s
    PASS  clocks       16 of 16 items passed, 500 s
    PASS  exceptions   3 of 3 items passed, 500 s
    PASS  sdc          21 of 21 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 515 s
    PASS  power        4 of 4 items passed, 516 s
    PASS  ir           2 of 2 items passed, 590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_window_start_ns=772 bench_window_end_ns=3072 bench_alloc_per_kcycle=1000 bench_completions_per_
    SIGNOFF PASS vmou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The main figures of the run are given in the following table.

================================  ================================================
Figure                            Value
================================  ================================================
Setup slack at 870 MHz, SS        +52.2 ps (func); +2,984 ps (shift)
Hold slack, FF and SS             +8.2 ps and +21.2 ps
Clock skew, latency, slew         22.2 ps, 233.5 ps at SS, 30.8 ps at TT
Port skew                         9.2 ps
Static IR drop                    1.70% (11.9 mV), both rails within 3%
Power on the workload             63.1 mW at TT, 48.1 mW of it in the register files (estimate)
Cells                             37,247 synthesized, 45,186 placed, 7,272 um2
Utilization                       51.7% (cells, taps and macros over the core)
Wire length, vias                 349,404 um, 516,530
DRC                               0 judged markers; 41,189 in rules that stock blocks also break
Router violations                 0
Coverage                          100% of lines and branches
Mutants                           100% of 30, 95% of 20 in control logic
Bench figures                     1000 allocations, 2000 completions, 2000 snoops per 1000 cycles;
                                  snoop acknowledge 4 cycles, hold release 3 cycles
================================  ================================================

Paths through the register files and the drop and power figures rest on the register files' typical-only
views, so they are estimates. The DRC deck ran on 40 of the die's 198 windows, as sign-off draws them.
