=========================================================
Run 21: timing ECO of the recovered base and its sign-off
=========================================================

1. Rounds
=========

``make eco`` was run on the base of run 20 (commit 4c8cb98, leakage recovered) with core_clk at 1100 ps,
setup at SS with 5% OCV and 34.5 ps of uncertainty, and hold at FF and SS. At that period the base misses
setup by 5.0 ps on the flow's extraction, so one round was made. It resized cells and swapped their flavour,
legalized the changed cells with every other cell locked, routed the changed nets again and extracted the
block before it was judged. The ECO script is ``eco/eco.tcl``. Its round table, with slacks in ps at the
worst of both corners on the flow's extraction and cells counted without taps and fillers, is given in the
following table.

=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====
Round  Setup WS  Setup TNS  Hold WS  Resized  Swapped  Added  Moved  Touched  Share  Largest     SLVT
                                                                                     move (um)
=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====
Base   -5.0      -262.1     +11.2    -        -        -      -      0        0.00%  -           1.8%
1      +20.6     0.0        +11.2    68       574      0      10     642      1.36%  0.65        1.9%
=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====

The limit is 2,363 cells (5% of the base's 47,271) for all rounds together. Of the 574 swaps, 520 went from
RVT to LVT, 37 from LVT to SLVT and 17 from RVT to SLVT, so the round gave back some of the leakage that run
20 recovered. Of the 68 resized cells, 48 are buffers that repair had added in
earlier stages, and the rest are gates of the commit, snoop and intake logic. The 10 cells that moved, each
with its resize, moved by at most 0.65 um. No clock net's wire changed length. The SLVT share is the
project's own count (``scripts/slvt_share.py``): 1.8% before and 1.9% after, against 35%.

The script stops on each of its limits. Copies of it, each changed in one place, were run on this base
outside the repository, and each stopped with exit status 2 as the following table shows.

====================================================  ===========================================================================
Change in the copy                                    Message
====================================================  ===========================================================================
Touch limit of 0.01% (4 cells)                        ``eco: rounds 1 to 1 touched 642 cells, over the limit of 4``
One cell moved by 20 um after the repair              ``eco: round 1 moved a cell by 20.0 um, over the limit of 10.0 um``
A tree buffer swapped to RVT, its mark cleared first  ``eco: clkbuf_0_cfg_clk on a clock net was changed``
A clock net's wire destroyed after the round          ``eco: 1 clock nets were routed again, which the ECO does not allow``
One cell removed after the repair                     ``eco: 1 cells were removed, which the ECO does not allow``
====================================================  ===========================================================================

The clock-wire check counted such nets before this run but did not stop the ECO; it now does. The unchanged
script gave a DEF byte for byte equal to that of ``make eco``, on 8 and on 4 threads.

2. Sign-off of the ECO database
===============================

``signoff run signoff/vmou_eco.toml --record`` was run whole on commit 387f146 and ended as follows::

    PASS  frozen       10 of 10 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 12 of 29170 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=65.613 period_ns=1.1 setup_slack_ns=0.023563 hold_slack_ns=0.012678 ...
    SIGNOFF PASS vmou_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the ECO's DEF with the base's. Ports, pins, pin order, outline, clock tree and logic
had no change, nor had V7, M8, V8 and M9. It counted 642 cells resized (its count takes in the flavour
swaps), 10 moved, none added or removed, and 1,205 nets routed again. A first whole run, started before the last
pending row was dropped, had passed every check and failed only on that stale row. The rtl check proves
9,244 of the 9,256 registers' next states equal to the frozen RTL. The other 12 (``u_intake.i2_high``) rest on
64 random runs of 20,000 cycles with no difference, as on the base in run 20. The base and the ECO database are
compared in the following table, with sign-off's figures.

==============================  ================================  ==============================
Figure                          Base at 1149 ps (run 20)          ECO database at 1100 ps
==============================  ================================  ==============================
Setup worst slack, SS           +42.1 ps                          +23.6 ps
Hold worst slack                +12.7 ps                          +12.7 ps
Cells routed, cell area         47,271, 7,576.2 um2               47,271, 7,576.4 um2
Clock skew, port skew           38.7 ps, 11.9 ps                  38.7 ps, 11.9 ps
Power on the workload, TT       63.23 mW                          65.61 mW
Leakage, register-file power    1.055 mW, 48.16 mW                1.056 mW, 49.87 mW
Static IR drop, VDD and VSS     1.62%, 1.82%                      1.69%, 1.88%
DRC, stock-rule markers         0, 39,515                         0, 39,587
==============================  ================================  ==============================

Power is at TT. Power, IR drop and every path through the register files rest on their typical-only
views and are estimates.

3. What limits the next step
============================

The worst paths of the ECO database at SS are of three kinds.

- The reset-to-output paths (``core_rst_n`` to ``sn_hit[1]``, ``cm_valid``, ``sn_ack[0]``, ``sn_hit[0]``,
  ``sn_ack[1]``), at +23.6 to +25.6 ps. Each output is forced low by the asynchronously asserted reset after
  its flop, through an input buffer, an inverter, a NOR2 and the output buffer, about 100 ps of cells. The
  bound of one period counts from the register clock that the port budgets use, which arrives 258 ps after
  the edge at the clock port, and the output budget takes 65% of the period on the north edge (50% for
  ``cm_valid``). Sizing gains little more on four cells, and the clock tree is frozen, so these paths set the
  limit of a further timing ECO.
- The range CAM compares, from the snoop line broadcast registers to the hit flops of an entry (``line0[0]``
  to ``g_entry[30].hit0``), at +29.2 ps. The 34-bit bound compare is a chain of about 17 OA and MAJ gates,
  922 ps from the broadcast register to the hit flop, above the plan's 800 ps target. A faster compare needs a
  tree-shaped comparator in the RTL, which the freeze excludes.
- The 32-bit allocation counter of the register bank (``alloc_count[0]`` to ``alloc_count[31]``), at +30.7 ps.

4. Not checked here
===================

The project's own clock report (``make measure``) was run on the base only. The scan shift simulation of the
ECO netlist is run by ``make signoff`` (run 22). Crosstalk is not analysed, and one RC model serves both
corners. The DRC deck ran on 42 of the die's 209 windows, as sign-off draws them, and 39,587 markers in rules
that stock blocks also break are not judged.
