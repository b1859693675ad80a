===========================================================
Run 18: store visibility, staging credits and the new base
===========================================================

1. Cause
========

Six cases of a second review of the plan were each run as a directed test on the design of commit bceb7ec,
in the new bench run ``+test=ordering_cases``. Four passed, because the specification had already settled them
(VMOU Design Review, DR-12, DR-13, DR-15 and DR-16). Two failed:

- A store's completion only means that the LSU has staged it. A release of the same domain could commit, and
  so become visible, while the older store was still staged, and a load behind a fence could commit before a
  store ahead of the fence was visible (DR-11)::

      ERROR ... release #52 (domain 0 ...) committed while 1 older stores or releases of its domain had not
      been reported visible

- With one kind of credit, stores that the LSU had staged and that waited for their commit held every
  credit, and the reissue of the older load that they waited for found none (DR-14)::

      ERROR ... group 0 of store #60 ... issued with no staging credit left
      ERROR ... the marked load was not reissued ...
      ERROR ... watchdog: no commit for 4000 cycles

The message model, once it staged committed stores and made them visible in a later step, rejected the old
commit rule in the same way (a release in 11 steps, a fence and a load in 13), and showed that the stores of a
domain must take staging space in age order.

2. Fix
======

The LSU now reports each committed store or release once it is visible (ls_visible_valid and
ls_visible_domain). Each domain counts the reports it still waits for, and a fence or release commits only while
that count is zero, with the count in its readiness and checked again in K4. Stores and releases take one of 64
staging credits per group (ls_stage_credit) when their pair enters the issue slots, so a replay passes a store
that waits for them, and lane credits never wait for a commit. The RTL grew by 1,214 cells at synthesis, 85 of
them flops (VMOU Block Specification, sections 4.4 and 4.5; VMOU Interface, sections 2, 6.3, 6.5 and 7).

3. Layout
=========

The first layout run of the new RTL stopped after the repair on global routes::

    [INFO GRT-9011] Tightest area (93.5, 5.7) (95.8, 8.0) um: 115% of what detailed routing can fill
    M6              396882        120778           30.43%             1 /  0 /  7
    Error: ... global route: 7 gcell edges over their adjusted capacity (route/repaired.congestion.rpt)

Every edge over its capacity was an M6 edge over address-record bank 0, carrying nets of address generation
across the back-to-back pair, with one or two tracks left between the macro grid's M6 straps. With M6 given no
share of its tracks back (it has no cell pins), the same wires went round the bank through the die margin
beneath it, where 5 edges were full (30 of 30 tracks). The M6 straps of the macro grids were then narrowed from
0.288 um to 0.16 um, because they only join the M5 and M7 straps above each macro. Global routing then ended
with no overflow, and detailed routing with no violation.

4. Sign-off
===========

``signoff run signoff/vmou.toml --record`` was run whole on commit 06a71d5, in 15 minutes on the machine's 15
cores, and ended with SIGNOFF PASS. It recorded its figures in ``runs/signoff.csv``. Its verdict lines are::

    signoff 1.6d: vmou (block, asap7); logs in build/signoff/vmou
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  crossings    7 of 7 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  corners      11 of 11 items passed, 264 s
    PASS  slack        42 of 42 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  bench        16 of 16 items passed, 338 s
    PASS  macros       11 of 11 items passed, 340 s
    PASS  routing      6 of 6 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 571 s
    PASS  drc          3 of 3 items passed, 594 s
    PASS  rtl          7 of 7 items passed, 634 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  exceptions   3 of 3 items passed, 882 s
    PASS  constrained  19 of 19 items passed, 882 s
    PASS  clocks       16 of 16 items passed, 882 s
    PASS  sdc          21 of 21 items passed, 882 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run of the same design was stopped after 20 minutes, when the compile of the bench had run
for 18 of them and had not ended: the simulator had inlined every test into one initial block and built a
function of about 166,000 lines. The tests now run in initial blocks of their own (commit 06a71d5), and the
bench compiles in about a minute.

The whole run was repeated without --record on commit d453a84, after a directed check had been added for
the one control mutant that survived (loads and acquires waiting for staging credits, which they do not
take). It gave SIGNOFF PASS with 29 checks passed, the record check among them (every figure within 2% of
this run's), and the mutation check caught 30 of 30 mutants and 20 of 20 in control logic.

5. Figures
==========

The sign-off figures of the new base are compared with those of run 16 in the following table.

===============================  ==============================  ==============================
Figure                           Run 16                          Run 18
===============================  ==============================  ==============================
Setup slack at SS, 1149 ps       +52.2 ps                        +58.8 ps (a port path)
Worst register-to-register path  not recorded                    +108.3 ps (range CAM compare)
Hold slack at FF                 +8.2 ps                         +8.6 ps
Clock skew, port skew            22.2 ps, 9.2 ps                 27.8 ps, 9.9 ps
Static IR drop, VDD and VSS      1.43%, 1.70%                    1.29%, 1.82%
Power on the workload            63.1 mW (48.1 mW in macros)     63.5 mW (48.1 mW in macros)
Synthesized cells                37,247                          38,461 (9,088 flops)
Placed cells, cell area          45,186, 7,272 um2               47,148, 7,480 um2
Utilization                      51.7%                           52.9%
Wire length, vias                349,404 um, 516,530             377,635 um, 545,393
DRC                              0 judged, 41,189 stock          0 judged, 40,757 stock
Coverage, lines and branches     100%, 100%                      100%, 100%
Mutants, all and control         30 of 30, 19 of 20              30 of 30, 19 of 20 (20 of 20 on d453a84)
===============================  ==============================  ==============================

Power, IR drop and the paths through the register files rest on their typical-only views and are estimates.
The flow's own figures were +60.1 ps of setup at SS and +9.1 ps of hold at FF after detailed routing, and
+42.9 ps of setup at 1100 ps (run 19).

6. Unchecked
============

The random run was tried on seeds 1 to 150 outside the run list. 20 of them stop on the watchdog while one
load is replayed again and again under aimed invalidations and the ops of its domain fill the block, which is
the design's known lack of a forward-progress guarantee (specification, section 4.3). Four fail on the
bench's DOMAIN_COUNT read window. Both are listed as pending. The ordering models do not cover the K4 check of
the visibility count or the delay from a report to a commit, which only the bench runs.
