=============================
Run 12: timing ECO to 909 MHz
=============================

1. Result
=========

The ECO stage (``make eco``, 8 threads) reads the base's final database and SPEF, times it at 1100 ps
with the clock tree built, and repairs setup in rounds on the routed design. A round may resize cells,
swap them to another threshold flavour, insert buffers and move cells by up to 10 um (x and y distance
added). Clock nets and every cell on them stay as built, since a resized flop would move its clock pin.
Each round's edits are legalized with every unchanged cell locked, the wires of the changed nets are
removed, and the nets are routed again by an incremental global route and a detailed route, then
extracted before the next round is judged. Rounds end once setup has 20 ps in hand at both corners (the
flow's own setup margin) and hold is met. A round that would touch more than 5% of the base's standard
cells (2,260), move a cell further than 10 um, remove a cell or change a cell on a clock net stops the run.

The stage was first run on the base built from commit 0195a46. It needed one round, whose figures are
given in the following table, with slacks in ps at the worst of both corners and on the flow's own
extraction. Cells are standard cells, taps and fillers aside.

=======  ========  =========  =======  =======  =======  =====  =====  =======  ==========  =====
Round    Setup WS  Setup TNS  Hold WS  Resized  Swapped  Added  Moved  Touched  Largest     SLVT
                                                                                 move (um)
=======  ========  =========  =======  =======  =======  =====  =====  =======  ==========  =====
Base     +9.4      0.0        +9.3     -        -        -      -      0        -           3.3%
1        +20.1     0.0        +9.3     2        3        0      1      5        1.24        3.3%
=======  ========  =========  =======  =======  =======  =====  =====  =======  ==========  =====

Setup at 1100 ps was limited by the range CAM's compares (``line0`` to ``hit0`` of entry 2, the path of
run 09). The round sized up the two buffers of the snoop line broadcast on it (``rebuffer1133``, moved
1.24 um by the resize, and ``rebuffer3073``, both to ``BUFx4f`` in SLVT) and swapped three RVT gates of
entries 2 and 49 to LVT. Seven nets were routed again, with no router marker, and no clock net's wire
changed length. The stage took about 20 s of wall time, GDS and picture included.

2. Sign-off of the ECO database
===============================

``signoff run signoff/vmou_eco.toml -D build=BUILD --only slack,electrical,clocks,routing,frozen`` was run
on that ECO database, in about 6.5 minutes, and passed all five groups::

    PASS  frozen       10 of 10 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 173 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 378 s
    figures: wire_length_um=3.3883e+05 period_ns=1.1 setup_slack_ns=0.027857 hold_slack_ns=0.008542
    SIGNOFF PARTIAL vmou_eco (not signed off): 5 passed

The frozen group compared the ECO's DEF with the base's: ports, pins, pin order, outline, clock tree and
logic had no change, nor had the supply mesh on V7 to M9. It counted 5 cells resized (its count takes in
the flavour swaps), 1 moved, none added or removed, and 7 nets rerouted. The flow's own figures and
sign-off's are compared in the following table.

=========================  ================  ==========================================
Figure                     Flow (extracted)  Sign-off
=========================  ================  ==========================================
Setup worst slack, SS      +20.1 ps          +27.9 ps (``line1`` to ``hit1``, entry 49)
Setup worst slack, FF      +182.8 ps         +175.6 ps
Hold worst slack, SS       +21.6 ps          +21.4 ps
Hold worst slack, FF       +9.3 ps           +8.5 ps
Port skew of core_clk, SS  -                 11.9 ps
Clock slew at registers    -                 31.1 ps at TT (limit 60)
SLVT share                 3.3%              -
=========================  ================  ==========================================

The ECO script of the repository reproduces this ECO database byte for byte (DEF, netlist and SPEF)
from the base of commit 0195a46.

3. The base of commit a53fcbf
=============================

Commit a53fcbf changed the register port's read data path, and the rebuilt base came out with more
slack: at 1100 ps it reads +25.5 ps of setup on the flow's extraction and +8.2 ps of hold at FF, so the
ECO stage made no round and its DEF is the base's, byte for byte. Sign-off then passed slack, electrical,
clocks and routing (setup +36.5 ps at SS, from ``core_rst_n`` to ``sn_ack[1]``, and +42.2 ps between
registers; hold +8.3 ps at FF), but the frozen group could not run::

    ERROR frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself

A trial with the setup aim raised to 40 ps changed 2 cells and reached +44.9 ps on the flow's extraction,
where the paths that force ``sn_ack`` and ``sn_hit`` low from ``core_rst_n`` stop it. Sizing and flavour
swaps gain nothing further on them, and sign-off reads them 8 ps worse than the flow does.

4. Bad inputs
=============

Copies of the ECO script, each changed in one place and run outside the repository on the base of
commit a53fcbf with a 40 ps aim, stopped with exit status 2 as follows.

=====================================================  ==================================================================
Change                                                 Message
=====================================================  ==================================================================
Touch limit of 0.002% (no cell)                        ``eco: round 1 touched 2 cells, over the limit of 0``
A buffer moved by 20 um after the repair               ``eco: round 1 moved a cell by 20.412 um, over the limit of 10.0 um``
A tree buffer swapped to RVT, its mark cleared first   ``eco: clkbuf_0_cfg_clk on a clock net was changed``
A buffer removed after the repair                      ``eco: 1 cells were removed, which the ECO does not allow``
=====================================================  ==================================================================

With the clock marks left on, the swap of the tree buffer was refused by the database itself
(ODB-0368).

5. Not checked here
===================

Sign-off's other groups (equivalence, structure, crossings, placement, IR drop, power, DRC, LVS and the
rest) were not run on either ECO database, and neither GDS was read by a DRC deck. The scan shift
simulation and the project's clock report were not run on the ECO netlist. Crosstalk is not analysed.
Sign-off holds the period to the specification's 1.149 ns and to the design's target_ns of 1.149 ns, so the
1100 ps of the ECO configuration rests on its functional mode's ``CORE_PERIOD_PS`` alone; a tighter
``[[timing.clock]]`` entry in that configuration was tried and did not bind.
