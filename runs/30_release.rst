=====================================================================
Run 30: release 1.2, both release runs
=====================================================================

1. Runs
=======

On a clean checkout of commit 2356811, with the build folder empty, ``make -j3 signoff
SIGNOFF_FLAGS=--release THREADS=8`` built both databases from the committed files and ran the project's own
checks and both release runs, in 82 minutes. Synthesis read rtl/ with the patch's RTL change taken back,
and its netlist and the recovered database were byte for byte those of release 1.1. The patch stage found::

    patch compare: 101 patch cells, 24 resized, 0 moved, 0 removed, 84 nets with changed pins,
    0 other nets routed again, 0 faults

The final DEFs, netlists and GDS files of both databases were byte for byte those of runs 28 and 29. The
project's own checks passed: the reset check, the floorplan check (7 of 7), the scan shift through all nine
chains of the patched base and of the ECO database, the SLVT shares (2.0% at the base against 25%, 2.1% after
the ECO against 35%), and the proofs of the placed netlist against release 1.1's RTL and of the patched
synthesized, routed and ECO netlists against rtl/. The two release runs ended as follows::

    PASS  frozen       10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS vmou: 31 passed; not applicable: antenna, levels, faults

    PASS  frozen       10 of 10 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS vmou_eco: 31 passed; not applicable: antenna, levels, faults

The base's frozen check, against release 1.1's routed database before fill, counted 101 cells added, none
removed or moved, 24 resized (the patch's flavour swaps) and 185 nets routed again, the patch's 101 new nets and
84 nets that gained or lost a pin. The ECO's frozen check compared its DEF with the patched base's.

2. Figures
==========

The figures of both databases are given in the following table, from sign-off. Timing is at SS with 5% OCV
and hold at FF, and power and IR drop rest on the register files' typical-only views and are estimates.

==================================  ==========================  ==========================
Figure                              Base, 870 MHz               ECO, 909 MHz
==================================  ==========================  ==========================
Setup worst slack                   +43.2 ps                    +18.7 ps
Hold worst slack                    +8.2 ps                     +8.6 ps
Static IR drop                      VDD 1.61%, VSS 1.78%        VDD 1.67%, VSS 1.84%
Clock skew, port skew (core_clk)    18.2 ps, 7.7 ps             18.2 ps, 7.7 ps
Workload power at TT                63.30 mW                    65.69 mW
DRC markers in stock-block rules    41,198                      41,282
Coverage, mutants                   100%, 100%; 30/30, 20/20    100%, 100%; 30/30, 20/20
Registers proved by the RTL check   9,256 of 9,256              9,256 of 9,256
==================================  ==========================  ==========================

The ECO's frozen check counted 667 cells resized (the flavour swaps and resizes of both rounds) and 7 moved,
none added or removed, and 1,442 nets routed again, with ports, pins, pin order, outline, clock tree and logic
unchanged against the patched base. The DRC markers counted above are in the 13 rules that the kit's stock
blocks also break, which sign-off does not judge; DRC found no other violation in its sample of windows.

Not checked in these runs: antenna rules (the kit has none), levels (no hardened block) and faults (none
listed).
