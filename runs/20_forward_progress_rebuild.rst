===============================================================================
Run 20: forward progress, the staging claim and the base with leakage recovered
===============================================================================

1. Cause
========

Random seeds 1 to 150 of ``+test=random`` on the base of run 18 stopped on the watchdog in 20 cases. In each,
one load was hit again and again by aimed invalidations and replayed without end, the younger ops of its
domain filled the block, and a store that then waited for staging credits stopped address generation for
every domain (VMOU Design Review, DR-20). The new forward-progress stress test of the bench showed it on the
old design as::

    ERROR ... load #53 replayed for the 2nd time since it became the oldest of its domain in cycle 199
    FIGURE max_replays_per_op 152          (with that check removed: watchdog in cycle 8545)

and the new directed run for DR-20 as::

    FIGURE blocked_domain_stall_cycles 174
    ERROR ... load of domain 1 taken in cycle 233 issued in cycle 414, expected 240

2. Fix
======

The oldest uncommitted load or acquire of each domain is protected: an invalidation hit on it sets no mark
and no sn_hit, so it replays at most once more, for a mark taken before, and then commits (VMOU Block
Specification, section 4.3). Two earlier forms of the rule, which also asked for every group of the pass to
be complete and for the entry to be unmarked, left a window at each replay in which the oldest load was
marked again. A reading review (DR-23 to DR-27), the first RTL with its probes, the bench and both models all
found that window, and the pipeline model now rejects both forms. Stores and releases take the staging
credits of all their groups when they are released to address generation, and one that does not fit parks
with its own domain's younger ops behind it, so address generation never waits for staging credits. The
first store refused takes a claim, a floor of its need that other domains' stores must leave free (section
4.5). The RTL grew from 38,461 to 40,723 cells at synthesis, 9,256 of them flops, and is frozen at commit
dcdcb2e.

3. Layout
=========

The larger netlist gave 49.32% at the floorplan of the old outline. 47% would need a die of about
19,700 um2, above the specification's outline limit of 19,400 um2, so the core was set to the largest at 1.7
to 1 within it: 3,302 sites by 389 rows, 178.3 by 105.0 um, with a die of 19,344 um2 and 47.90% at the
floorplan (the project's floorplan check, 7 of 7 checks passed).

Hold buffers. On the base of run 18 the routed block held 3,919 hold buffers. Their endpoints were counted
and the hold paths at FF read, which gave the causes in the following table, with the counts on that RTL
before and after the fixes.

=================================  ======  =====  ===========================================================
Endpoint                           Before  After  Cause and fix
=================================  ======  =====  ===========================================================
Scan input from a chain neighbour  2,051   476    4,860 of 9,073 shift pairs crossed clock leaf buffers. The
                                                  chains are now stitched again after the clock tree, in the
                                                  order of their leaves, and 990 pairs cross.
SRAM input pins                    1,013   0      The register files were late leaves of the register tree
                                                  (141 to 153 ps at FF against 120 to 130 ps at the flops
                                                  that launch into them). Their leaf buffers are now fed
                                                  three levels up the tree, so the macros are clocked at 87
                                                  to 102 ps, with at least 293 ps of setup slack into them.
Flop D from an input port          754     956    Inherent: the minimum input delay is 0 from the mean clock
                                                  arrival. Hold repair leaves 2 or 3 buffers a bit.
Flop D from a flop                 76      115    Short paths, inherent.
Scan input from a scan_in port     25      30     Inherent.
Total                              3,919   1,577  8.3% of the routed cells before, 3.5% after
=================================  ======  =====  ===========================================================

On the RTL of this run the routed block holds 1,596 hold buffers.

Leakage recovery. A new stage after routing (``flow/recover.tcl``) swaps to RVT every cell but the clock
tree's whose setup slack at SS stays above 45 ps, in batches, with hold at FF and the electrical limits checked
after each batch and a batch taken back whole if it breaks one. Sizes are left as they are, because a trial
that also sized 1,716 cells down saved only 0.8 uW more and would need an incremental route. The margin was
chosen against the 909 MHz timing ECO, tried at placement-level cost on the run-18 RTL, as the following
table gives.

==============  =============  ===============  ======================  ===========================
Setup margin    Cells swapped  Leakage at SS    Setup at 1100 ps        Cells the ECO touches
==============  =============  ===============  ======================  ===========================
none            0              468.2 uW         +26.6 ps                0
20 ps           13,108         182.1 uW         -30.0 ps                1,096 (2.45%), 2 rounds
45 ps           12,592         194.1 uW         -4.9 ps                 521 (1.17%)
70 ps           12,110         204.1 uW         +20.0 ps                0
==============  =============  ===============  ======================  ===========================

45 ps saves 10 uW at SS per core against 70 ps, and leaves the ECO about 1% of the instances to touch, well
inside its 5%. On the RTL of this run the stage swapped 12,732 cells (12,036 LVT and 696 SLVT to RVT), and the
standard cells' leakage at SS fell from 466.0 to 207.2 uW. At the power check's corner (TT) the standard
cells' leakage on the run-18 RTL fell from 54.6 to 23.5 uW and the workload's power from 63.52 to 62.93 mW;
on this RTL the power check gives 63.23 mW with 1.055 mW of leakage, of which 1.031 mW is the macros' (an
estimate from their typical view). The share of SLVT cells is 1.8%, LVT 6.1% and RVT 92.2%.

The timing ECO at 1100 ps on this base (``make eco``) needed one round of 642 cells (68 resized, 574 swapped,
10 moved by at most 0.65 um), 1.36% of the instances, for +20.6 ps of setup in the flow.

4. Sign-off
===========

The groups other than the bench's were first run on the base of commit dcdcb2e, in 25 minutes while other work
shared the machine, and passed::

    PASS  size, placement, structure, grid, macros, equiv, crossings, lvs, electrical, parasitics, corners,
          slack, routing, rtl, drc, power, ir, constrained, exceptions, clocks, sdc
    figures: synth_cells=40723 die_area_um2=19344 core_area_um2=18728 cell_area_um2=7576.2
             wire_length_um=4.0754e+05 power_mw=63.23 period_ns=1.149 setup_slack_ns=0.042058
             hold_slack_ns=0.012678 timed_endpoints=39268 exceptions=11 excepted_endpoints=1377

The whole run with ``--record`` is given below. The figures before and after are compared in the
following table.

=====================================  ==================  ==================
Figure                                 Run 18              Run 20
=====================================  ==================  ==================
Synthesized cells                      38,461              40,723
Die                                    18,796 um2          19,344 um2
Utilization at the floorplan           47.02% (run 02)     47.90%
Setup worst slack, SS                  +58.8 ps            +42.1 ps
Hold worst slack                       +8.6 ps             +12.7 ps
Hold buffers                           3,919               1,596
Standard-cell leakage at SS (flow)     about 466 uW        207.2 uW
Workload power                         63.5 mW             63.23 mW
IR drop, VDD and VSS                   1.29%, 1.82%        1.62%, 1.82%
Clock skew (sign-off)                  27.8 ps             38.7 ps
SLVT share                             3.4%                1.8%
=====================================  ==================  ==================

The project's own clock report counts a register skew of 118.6 ps at SS, with the earliest register at 137.3
ps against a mean of 235.3 ps, while sign-off's skew is 38.7 ps. The early registers were not identified in
this run; the macros' own early clock is counted apart.

The placement coloured by unit and the global-route usage per gcell of this base are ``runs/units.png`` and
``runs/congestion.png`` (``make pictures``). The range CAM fills the north band and wraps the east side, the
entry table, trackers, replay and commit lie between it and the south pins, and address generation sits
between and beside the record banks. The most used gcells are M6 over the record-bank pairs.

5. Whole sign-off
=================

``signoff run signoff/vmou.toml --record`` was run whole on commit 4c8cb98, in 40 minutes while the CI run
and an unfinished ECO sign-off shared the machine, and ended with SIGNOFF PASS. It recorded its figures in
``runs/signoff.csv``. Its verdict lines are::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 89 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  structure    6 of 6 items passed, 119 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 642 s
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  crossings    7 of 7 items passed, 726 s
    PASS  electrical   13 of 13 items passed, 751 s
    PASS  parasitics   3 of 3 items passed, 754 s
    PASS  corners      11 of 11 items passed, 759 s
    PASS  slack        42 of 42 items passed, 759 s
    PASS  macros       11 of 11 items passed, 968 s
    PASS  bench        16 of 16 items passed, 1117 s
    PASS  coverage     3 of 3 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1318 s
    PASS  routing      6 of 6 items passed, 1468 s
    PASS  rtl          7 of 7 items passed, 1494 s
    PASS  mutants      2 of 2 items passed, 1570 s
    PASS  exceptions   3 of 3 items passed, 1634 s
    PASS  constrained  19 of 19 items passed, 1635 s
    PASS  clocks       16 of 16 items passed, 1635 s
    PASS  sdc          21 of 21 items passed, 1636 s
    PASS  gatesim      24 of 24 items passed, 1695 s
    PASS  power        4 of 4 items passed, 2088 s
    PASS  ir           2 of 2 items passed, 2230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its notes: DRC ran on 42 of the die's 209 windows, and 39,515 markers in 15 rules that stock blocks
also break were not judged; 12 of 29,170 compare points of the RTL check rest on 20,000 random cycles rather
than a proof; power and IR drop rest on the register files' typical view and are estimates.

The sign-off of the ECO database of this base (``signoff/vmou_eco.toml``) was started beside it and stopped
unfinished, with its first 11 groups passed, to leave the machine to this run. The 909 MHz database of this
base is therefore not signed off.
