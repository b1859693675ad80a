===============
Run 09: routing
===============

1. Result
=========

The clock stage's database (run 08) was routed by the route stage (``make route``, 8 threads): a global
route on M2 to M7 (clocks on M4 to M7, M8 and M9 left to the supply mesh), repair of setup and hold on
the global routes, a second full global route of the repaired placement, and detailed routing. The figures
at each step are given in the following table. Timing at the global routes rests on their estimates, and
after detailed routing on wires extracted with the kit's rules.

=====================================  =============  =============  ==================
Figure                                 Global route   After repair   Detailed route
=====================================  =============  =============  ==================
Setup worst slack, SS                  +14.5 ps       +32.5 ps       +58.4 ps
Setup worst slack, FF                  +181.5 ps      +179.9 ps      +200.0 ps
Hold worst slack, SS                   +21.9 ps       +25.9 ps       +21.6 ps
Hold worst slack, FF                   +1.5 ps        +9.8 ps        +9.3 ps
Gcell edges over adjusted capacity     0              0              -
Router markers                         -              -              0
Hold buffers added                     -              723            -
Standard cells, taps aside             -              45,204         45,204 (7,274 um2)
Signal wire                            438,400 um     439,500 um     338,800 um
=====================================  =============  =============  ==================

The stage took 27 s of wall time, 12 s of it in detailed routing, whose marker count fell from 5,369 to 0
in seven passes. The worst setup paths after routing are the range CAM's compares (``line0`` to ``hit0``,
+58.4 ps) and the reset-forcing paths from ``core_rst_n`` to ``sn_ack`` (+61.2 ps).

2. Global routing
=================

Global routes were judged before any detailed routing. With the same share of tracks kept back on every
layer, the overflow over the adjusted capacity was as given in the following table. All edges that overflowed
still had free tracks, and the usage of the whole die was about 20%.

===================================  ==============================  =====================================
Adjustment                           Edges over adjusted capacity    Tightest gcells
===================================  ==============================  =====================================
0.25 on M2 to M7                     18                              commit logic at (54, 17) um
0.20 on M2 to M7                     1                               commit logic
0.15 on M2 to M7                     3                               commit logic
0.25 on M2, 0.15 above               0, then 1 and 2 in later runs   M2 and M6 in the commit logic
0.20 on M2, 0.10 above (kept)        0 in both global routes         pin edge of the first record bank
===================================  ==============================  =====================================

The commit unit (``u_commit``, about 3,500 cells) is the densest spot. M2 keeps the largest share because it
carries most pin access. The route stage stops before detailed routing if any gcell edge of the second
global route is over its adjusted capacity; with 0.3 on every layer it stopped so, on 5 edges.

3. Detailed routing
===================

The first detailed routes ended with 155 and then 182 markers, which no longer fell. Two causes were found.

Trunk rule. Double width cannot be drawn on ASAP7: the width table of M4 goes from 0.024 um to 0.12 um,
and the router wrote the 1,600 um of ruled trunk wire back at the least width, without the rule's spacing,
which added markers in its last pass. The trunks now keep the least width and get double spacing alone.

Register file pins. Nearly all markers lay on M4 and V3 along the pin edge of
``u_agen.g_bank[1].u_record.u_macro`` (x = 109.2 um), as in these lines of the report::

    Metal Spacing M4 109.1760 1.1520 109.2370 1.1760 net:u_agen._0626_ inst:u_agen.g_bank\[1\].u_record.u_macro
    Lef58SpacingEndOfLine M4 109.2280 1.1120 109.2370 1.2000 net:u_agen._0626_ net:VSS

The pins are 0.024 um wide on the macro's very edge, and its M4 obstruction starts 0.1 um inside. The wire
of ``rdata_out[0]`` came down from M5 on the track at x = 109.260 um, inside the pin, and the via's M4
enclosure (0.023 um each side) reached within 0.061 um of the obstruction, where the wide-metal spacing is
0.072 um. On the other banks an M5 track happens to lie further out. Moving the first pair of banks by one
site changed which bank was hit (887 markers), as the cause predicts. The route stage now puts a strip of
M5 obstruction along every register file's pin edge, 0.041 to 0.064 um inside, which bars exactly the
tracks whose vias would land too close, and removes the strips after routing. The markers fell to 2.

Stacked register files. The last two markers lay between the two macros of each south-west column, whose
M4 obstructions stand 0.032 um apart (the upper macro sits on the M4 grid just above the lower one)::

    Metal Spacing M4 1.1800 29.1040 9.3400 29.1360 inst:u_commit.u_meta_a.u_macro inst:u_replay.u_meta_b.u_macro

The router cannot mend these. Sign-off's routing check, run on that layout, passed all 6 items, so it does
not count them; the router's own end check does. With the upper macro of each column raised to the first
M4 grid line at least 0.072 um above the lower one, in a trial of the floorplan, the route ended with no
marker, and this run was made on that floorplan. That floorplan change is proposed but not part of the
committed floorplan script; without it the route stage ends with these 2 markers.

4. Also seen
============

In the trial that moved the first pair of record banks by one site to the east, the scan stitch stopped
(``synchronizer stage u_reg_port.u_req_sync.meta has no second stage``): the two stages of a synchronizer
fell into different chain bands. The stitch's order within a band does not allow for that.

5. Not checked here
===================

Antennas are not checked, because the ASAP7 technology LEF states no antenna rules. Crosstalk is not
analysed. Timing here is the layout tool's; sign-off's is in run 10.
