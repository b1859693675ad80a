=====================================================================
Run 24: timing ECO of the 47% base and its sign-off
=====================================================================

1. Rounds
=========

``make eco`` was run on the base of run 23 with core_clk at 1100 ps, setup at SS with 5% OCV and 34.5 ps of
uncertainty, and hold at FF and SS. At that period the base misses setup by 4.9 ps on the flow's extraction,
so one round was made. It resized cells and swapped their flavour, legalized the changed cells with every
other cell locked, routed the changed nets again and extracted the block before it was judged. Its round table,
with slacks in ps at the worst of both corners on the flow's extraction and cells counted without taps and
fillers, is given in the following table.

=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====
Round  Setup WS  Setup TNS  Hold WS  Resized  Swapped  Added  Moved  Touched  Share  Largest     SLVT
                                                                                     move (um)
=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====
Base   -4.9      -121.2     +11.7    -        -        -      -      0        0.00%  -           2.0%
1      +19.9     0.0        +11.7    51       478      0      9      529      1.12%  1.03        2.1%
=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====

The limit is 2,359 cells (5% of the base's 47,181) for all rounds together. Of the 478 swaps, 432 went from
RVT to LVT, 25 from LVT to SLVT, 18 from RVT to SLVT, 2 from SLVT to RVT and 1 from SLVT to LVT. The 9 cells
that moved, each with its resize, moved by at most 1.03 um. No clock net's wire changed length. The SLVT
share is the project's own count (``scripts/slvt_share.py``): 2.0% before and 2.1% after, against 35%.

Round 1 ended 0.1 ps short of the ECO's own target of 20 ps, so a second round was started. Its repair found
no change that paid, took its last step back, and changed no cell. That step had still removed the detailed
wires of the 344 nets in it (``GRT-1347``), and the script, finding no changed cell, stopped without routing.
Extraction then found the open nets::

    [ERROR RCX-0570] Net _04403_ is open: its metal does not reach all its pins.
    [ERROR RCX-0577] 344 faults of the layout; no parasitics are kept.

The same happened in the margin trials of run 23 (3 nets at 60 ps, 336 at 30 ps). A round that changes no
cell now routes any net without wires, and every round stops on the first net still without wires after
routing, before extraction. With that change the ECO ends as in the table above, with the 344 nets routed
again and no violation.

2. Sign-off of the ECO database
================================

``signoff run signoff/vmou_eco.toml --record`` was run whole on commit f3546cb, beside the base's run, in 67
minutes, and ended as follows::

    PASS  frozen       10 of 10 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=65.667 period_ns=1.1 setup_slack_ns=0.021874 hold_slack_ns=0.007739 ...
    SIGNOFF PASS vmou_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the ECO's DEF with the base's. Ports, pins, pin order, outline, clock tree and logic
had no change. It counted 529 cells resized (its count takes in the flavour swaps), 9 moved, none added or
removed, and 1,052 nets routed again. The rtl check proved all 9,256 registers' next states equal to the
frozen RTL, and the project's equivalence job proved the ECO netlist equal to it, every one of 2,224 compare
points (run 23, section 4). The base and the ECO database are compared in the following table, with
sign-off's figures.

==============================  ================================  ==============================
Figure                          Base at 1149 ps (run 23)          ECO database at 1100 ps
==============================  ================================  ==============================
Setup worst slack, SS           +45.9 ps                          +21.9 ps
Hold worst slack, FF            +8.6 ps                           +7.7 ps
Cells routed, cell area         47,181, 7,565.9 um2               47,181, 7,565.8 um2
Clock skew, port skew           18.2 ps, 7.8 ps                   18.2 ps, 7.8 ps
Power on the workload, TT       63.29 mW                          65.67 mW
Leakage, register-file power    1.056 mW, 48.16 mW                1.056 mW, 49.86 mW
Static IR drop, VDD and VSS     1.61%, 1.78%                      1.67%, 1.84%
DRC, stock-rule markers         0, 41,128                         0, 41,232
==============================  ================================  ==============================

The worst setup paths of the ECO database in the flow run from the entry table's valid bits to a domain's
hold register (+19.9 ps) and from the column broadcast registers to the range CAM's hit registers (+20.1 ps),
with the commit head select close behind. A further ECO would meet those paths first. Sign-off's hold margin
at FF fell by 0.9 ps; the path behind it was not read.

3. What was not checked
=======================

The ECO's limits (touch, move, clock cell, clock wire, removed cell) were seen to stop the script on the base
of run 21, and were not tried again on this base. The margin trials of run 23 ran the ECO at 30 and 60 ps
outside the repository, in build folders of their own.
