.. ==========================================================================
.. handoff.rst  Views of the VMOU databases for chip integration
.. ==========================================================================

==================
VMOU Hand-off Data
==================

1. Block
========

The VMOU is a flat hard block in ASAP7 of 180.468 um by 107.19 um, with eight register-file macros, placed in
each vector core beside the LSU. It connects to vector issue on the west edge, the L2 slice on the north edge
and the LSU on the south edge, with the register port, clocks, resets and scan on the east edge. Two databases
are handed over, with the same pins, macros, power grid and clock trees. The 870 MHz base serves the first
stepping. The 909 MHz database, made from the frozen base by a timing ECO, serves the second. In its one round
the ECO resized 68 cells, moving 10 of them by at most 0.65 um, and swapped the threshold voltage of 574 (run
21), so both databases have one logic function. The ports and their behaviour are given in VMOU Interface, and
the rules that the neighbouring blocks must keep in VMOU Integration Notes.

The base was signed off with SIGNOFF PASS in run 20, on commit 4c8cb98, and the ECO database with SIGNOFF PASS
in run 21. Both passed again in the release runs of release 1.0 (run 22, commit 26ebd81), which also compared
the views kept in the repository with those just built. Each figure in this document names the run of the runs record that made it. Figures that rest on the
register files' typical-only views (paths through the macros, power, leakage and IR drop) are estimates.

The main figures of the two databases are given in the following table.

======================================  ==========================  ===============================
Figure                                  Base, 870 MHz               ECO, 909 MHz
======================================  ==========================  ===============================
core_clk period                         1149 ps                     1100 ps
Setup worst slack at SS                 +42.1 ps (run 20)           +23.6 ps (run 21)
Hold worst slack at FF                  +12.7 ps (run 20)           +12.7 ps (run 21)
Standard cells routed, their area       47,271, 7,576 um2 (run 20)  47,271, 7,576 um2 (run 21)
Cells changed by the ECO                none                        642 (1.36%), one round (run 21)
SLVT share of the cells                 1.8% (run 20)               1.9% (run 21)
Power on the workload (estimate)        63.23 mW (run 20)           65.61 mW (run 21)
Static IR drop, VDD and VSS (estimate)  1.65%, 1.80% (run 22)       1.72%, 1.86% (run 22)
Sign-off                                SIGNOFF PASS (run 20)       SIGNOFF PASS (run 21)
======================================  ==========================  ===============================

2. Views
========

Each database is handed over as the views in the following table, with the same file names for both. The
abstract, the two timing models and the two constraint files are kept in the repository, under
``views/vmou/`` for the base and ``views/vmou_eco/`` for the ECO database. The layout, netlist and parasitics
are not kept in the repository and are built by ``make views`` (section 3).

======================  ==================  ====  ================================================
View                    File                Kept  Use in the chip
======================  ==================  ====  ================================================
Layout                  ``vmou.gds``        no    GDS merge, with the register-file layouts added
Abstract                ``vmou.lef``        yes   Floorplan and routing
Slow timing model       ``vmou_slow.lib``   yes   Setup at SS, 0.63 V, 100 C
Fast timing model       ``vmou_fast.lib``   yes   Hold at FF, 0.77 V, 0 C
Netlist                 ``vmou.v``          no    Flat timing of the chip, gate-level simulation
Parasitics              ``vmou.spef``       no    Flat timing of the chip, at both corners
Functional constraints  ``vmou_func.sdc``   yes   Timing of the block's netlist in functional mode
Shift constraints       ``vmou_shift.sdc``  yes   Timing of the block's netlist in scan shift
======================  ==================  ====  ================================================

Every kept view begins with a line that names ``make views`` as its generator, and none is edited by hand.
Sign-off compares the kept views of a database with those that ``make views`` has just built from it, and fails
if they differ. In run 21 the five kept views of the ECO database matched those just built, and in the release
runs (run 22) the five of each database matched those built from a clean checkout.

2.1 Layout
----------

The GDS is streamed from the final DEF with the kit's cell layouts. It holds the standard cells with the taps
and fillers, the routing, the supply grid and the pins, and the block's own shapes stop at M9. The kit has no
layout for its register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``), so the eight macros are empty
cells of those names, and the chip's GDS merge must supply them.

2.2 Abstract
------------

The abstract is written from the routed database as a block of the full die size. Its 572 signal pins lie on
the die edge, on M5 and M7 along the north and south edges and on M4 and M6 along the west and east edges, in
the order of section 12. VDD and VSS are pins on the 2 um wide M9 straps of the supply mesh, 6 um apart for
each rail, which run from the south to the north edge of the core. The obstructions cover M1 to M9 over the
block's cells and wiring, with M8 and M9 obstructed over the whole mesh, and the threshold-voltage implant
layers of the placed cells. The chip therefore routes no signal over the block and reaches the block's supply
only through the M9 pins.

2.3 Timing models
-----------------

Each Liberty model is written from the routed block with its extracted parasitics and propagated clock trees,
in a session with only its own corner loaded, so that each model takes the delays of its own corner. Both
models are of the functional mode, with scan_en held at 0. They hold the setup and hold checks and
clock-to-output arcs of the ports, the insertion delay of the two clock trees, the pin capacitances and the
clocks' minimum period and pulse width. The reset inputs have combinational arcs to the valid, ready and
acknowledge outputs and to sn_hit and ls_hold, because those outputs are forced low after their flop by the
asserted reset (VMOU Block Specification, section 6.2).

The models are written from ``constraints/views.sdc``, which is the functional constraints without the input
driving cell (BUFx2_ASAP7_75t_R). The chip times its own drivers, and the driver's delay would otherwise be
counted twice. The models leave out the following, which the chip's timing must allow for.

- The exceptions that end at a clock or a port. These are the bounds of one core_clk period between cfg_clk
  and core_clk at the register port crossing, the hold false paths between the two clocks, and the one-period
  bounds on the quiet scan outputs. Those paths are timed in the model as plain clocked paths, which is tighter
  than the block's constraints and not looser.
- Shift mode. The chip times scan shift on the block's netlist with ``vmou_shift.sdc``.
- Exact register-file timing. The register files have a typical view only, so every arc through them is an
  estimate, derated by 10% in the block's constraints.

2.4 Netlist and parasitics
--------------------------

The netlist is the final one of the layout, with the scan chains stitched, the clock trees, and the repair,
hold and port buffers. It holds 47,271 standard cells in either database (runs 20 and 21) and the eight
register files. Taps and fillers carry no logic and are left out. The kit's extraction rules hold one RC model,
so one SPEF serves both corners, and sign-off measures the same wire capacitance at SS and FF, 65.68 pF in the
base (run 20) and 65.61 pF in the ECO database (run 21). A flat timing run of the chip can read the netlist and
SPEF in place of the timing models, with the kit's Liberty for the cells and the register files' typical view.

2.5 Constraints
---------------

``vmou_func.sdc`` and ``vmou_shift.sdc`` hold the constraints of each mode as sign-off reads them
(``constraints/func.sdc`` with ``constraints/interfaces.sdc`` at the database's period, and
``constraints/shift.sdc``), written out from the routed block with every value resolved. They give the clocks
and their uncertainties, the port delays, driving cells and loads, the exceptions, the derates, and scan_en
held at 0 or 1. Each port delay is referenced to the clock pin of one register whose clock arrives at the mean
arrival of its clock, so the files serve the block's netlist and SPEF and cannot be applied to the timing
models. In the shift file, the ports that are not timed in shift have bounds of one shift period only.

3. Building the views
=====================

The views are built from a clean checkout with the targets in the following table. ``build`` stands for the
Makefile's ``BUILD`` folder. ``CORE_PERIOD_PS`` stays at its default of 1149 for both databases, because the
ECO sets its own period of 1100 ps.

=====================  ===============================================  ========================================
Target                 Result                                           Location
=====================  ===============================================  ========================================
``make finish``        Base database: final DEF, netlist, SPEF, GDS     ``build/vmou/final/``
``make clock``         Clock trees, and the scan chains stitched again  ``build/vmou/clock/``, with
                       in the order of the clock leaves                 ``scan_chains.txt``
``make eco``           909 MHz database and its GDS, from the ECO       ``build/vmou_eco/final/``, with
                       rounds of ``eco/eco.tcl``                        ``rounds.txt`` and ``changes_round1.txt``
``make views``         The views of section 2 for both databases        ``build/vmou/views/`` (base),
                                                                        ``build/vmou_eco/views/`` (ECO)
``make update-views``  Copies of the kept views                         ``views/vmou/``, ``views/vmou_eco/``
=====================  ===============================================  ========================================

``make views`` makes the base and the ECO database first if they are out of date. The GDS, netlist and SPEF
are copies of those in ``final/``. ``flow/views.tcl`` writes the abstract, the timing models and the
constraints, one kind of view per session. The ECO rounds do not restitch the scan chains, so one chain report
serves both databases. The round report lists each round's worst setup slack, the cells touched and the
largest move, and ``changes_round1.txt`` lists every cell that the round changed.

4. Outline and pins
===================

The block's coordinates have their origin at the lower left corner of the die. The outline is derived in VMOU
Block Specification, section 9.1, and its figures are given in the following table.

===========================  =================================================================================
Item                         Value
===========================  =================================================================================
Die                          180.468 um x 107.19 um (19,344 um2)
Core                         178.308 um x 105.03 um (18,728 um2), from (1.08, 1.08)
Rows                         389 rows of 3,302 sites, each site 0.054 um by 0.27 um
Utilization                  47.90% at the floorplan, 51.9% routed (run 20)
Signal layers                M1 to M7, pins on M4 to M7
Supply layers                M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
Register files               four ``fakeregfile_128x64`` of 8.36 um x 33.60 um on the south edge east of
                             centre, four ``fakeregfile_64x64`` of 8.36 um x 28.00 um in the south-west corner
===========================  =================================================================================

The signal pins of each edge are counted in the following table, which agrees with VMOU Block Specification,
section 9.3. Their layers and spans come from the generated table of section 12.

=====  ==============================  ====  ======  ================================
Edge   Ports                           Pins  Layers  Span along the edge
=====  ==============================  ====  ======  ================================
North  ``sn_*``                        74    M5, M7  x = 103.84 um to 158.67 um
West   ``vi_*``, ``cm_*``              195   M4, M6  y = 62.03 um to 74.27 um
South  ``ls_*``                        205   M5, M7  x = 58.32 um to 162.26 um
East   ``rg_*``, clocks, resets, scan  98    M4, M6  y = 7.16 um to 100.04 um
=====  ==============================  ====  ======  ================================

Within an edge the pins are ordered by the pin placer, so ports and bus bits interleave. On the west edge the
``cm_*`` pins lie below the ``vi_*`` pins, and all of them lie above the corner macros and their pin channels.
No south pin lies in front of a record macro or its halo. On the east edge the ``rg_*`` pins lie between y =
14.94 um and 30.54 um, with cfg_clk and cfg_rst_n among them, and core_clk and core_rst_n lie near the middle
of the edge. The scan ports of the eight core chains are placed by the flow at the middle of the band of rows
that each chain covers. The exact positions are those of the abstract and of section 12.

5. Clocks
=========

The clocks that the block needs are given in the following table.

========  =====  ==============================  =================  ================
Clock     Mode   Period                          Setup uncertainty  Hold uncertainty
========  =====  ==============================  =================  ================
core_clk  func   1.149 ns (870 MHz), base        34.5 ps            8 ps
core_clk  func   1.100 ns (909 MHz), ECO         34.5 ps            8 ps
cfg_clk   func   5.0 ns (200 MHz), asynchronous  150 ps             8 ps
both      shift  10 ns (100 MHz)                 300 ps             8 ps
========  =====  ==============================  =================  ================

Both clocks enter at the east edge, and each drives a tree of its own built from LVT buffers. No phase relation
between core_clk and cfg_clk is needed, because the register port crossing is synchronized inside the block.
The chip's clock must not need more uncertainty at the block than the table gives. The trees are measured by
sign-off and by the project's own script (``make measure``), as given in the following table. The mean
insertion delay is counted from the clock pin to the registers, and the project's script counts the register
files apart from the other registers.

====================================  ==============  =================  =================
Figure                                Measured by     Base               ECO
====================================  ==============  =================  =================
core_clk skew at SS                   sign-off        38.7 ps (run 20)   38.7 ps (run 21)
core_clk mean insertion at SS         sign-off        235.7 ps (run 20)  235.7 ps (run 21)
core_clk mean insertion at FF         sign-off        141.5 ps (run 20)  141.5 ps (run 21)
cfg_clk mean insertion at SS          sign-off        59.6 ps (run 20)   59.6 ps (run 21)
cfg_clk mean insertion at FF          sign-off        34.1 ps (run 20)   34.1 ps (run 21)
Skew of the port registers at SS      sign-off        11.9 ps (run 20)   11.9 ps (run 21)
core_clk register skew at SS          project script  118.6 ps (run 20)  not measured
core_clk mean insertion at SS         project script  235.3 ps (run 20)  not measured
core_clk mean insertion at FF         project script  140.9 ps (run 20)  not measured
Register files, mean insertion at SS  project script  150.0 ps (run 20)  not measured
Register files, mean insertion at FF  project script  91.0 ps (run 20)   not measured
====================================  ==============  =================  =================

The register files are clocked early on purpose, to remove hold buffers from their inputs (the runs record,
run 20). The two measurements of the register skew disagree, which is an open item (section 11). The ECO keeps
the clock trees of its base, and its round report finds no clock net whose wire length differs from the base
(run 21).

6. Port budgets
===============

Each interface's budget is the share of its clock's period that belongs to the neighbouring block, counted
from the mean clock arrival at the block's registers, so the insertion delay is not charged to the chip. The
rest is left inside the block for the wires and buffers from pin to register. The outside shares are derived in
VMOU Block Specification, section 7.3, and given in ps in the following table.

==================  =====  =========  =========  =========
Ports               Share  870 MHz    909 MHz    Shift
==================  =====  =========  =========  =========
``sn_*``            65%    747 ps     715 ps     6500 ps
``vi_*``            40%    460 ps     440 ps     not timed
``cm_*``            50%    575 ps     550 ps     not timed
``ls_*``            45%    517 ps     495 ps     not timed
``rg_*`` (cfg_clk)  50%    2500 ps    2500 ps    not timed
``scan_*``          50%    not timed  not timed  5000 ps
==================  =====  =========  =========  =========

The minimum delay outside the block is 0 for every port. Inputs are taken as driven by BUFx2_ASAP7_75t_R and
outputs as loaded with 5 fF, and each switching port is buffered inside the block. The resets have a bound of
one period of their own clock in place of a budget, and their assertion has no hold requirement. The base's
worst setup path at SS runs from core_rst_n to sn_hit[1], with +42.1 ps (run 20).

7. Resets
=========

core_rst_n resets core_clk's domain and cfg_rst_n resets cfg_clk's. Both are active low, asserted
asynchronously and released through a two-flop synchronizer in their own domain, behind which every flop
resets synchronously. The chip must keep to the sequence below.

#. Reset vector issue and the LSU together with core_clk's domain, because the block drops every op that has
   not committed and every outstanding group. The LSU's reset drops its staged stores and releases, committed
   ones included. A system that must keep committed stores across the reset drains the LSU first, until
   STATUS[25] reads 0.
#. Assert the reset with its clock running, and hold it low for at least 4 cycles of that clock.
#. Release it at any time. The order of the two domains is free, and either domain may be reset alone.
#. Expect inputs to be taken from the fourth rising edge after the release at the latest. Inputs at the first
   two edges are dropped, and vi_ready can rise at the earliest in the cycle after the first edge at which
   inputs are taken.

The outputs in reset, the state after it, and the handling of a register handshake across either reset are
given in VMOU Interface, section 8, and in VMOU Integration Notes, section 3.

8. Scan
=======

Every flop except the six of the three reset synchronizers is a scan flop on one of nine chains. The chains
are stitched again after the clock tree is built, in the order of the clock tree's leaves. The chains of the
base are given in the following table (the chain report of run 20), and the ECO keeps them.

===================  ============  =============  ========  ====================================
Chain                Input         Output         Clock     Length (flops)
===================  ============  =============  ========  ====================================
Core chains 0 to 7   scan_in[7:0]  scan_out[7:0]  core_clk  1,146 on chains 0, 2 and 5, 1,147 on
                                                            chains 1, 3, 4, 6 and 7
Register port chain  scan_in[8]    scan_out[8]    cfg_clk   77
All chains                                                  9,250
===================  ============  =============  ========  ====================================

In shift mode scan_en is 1 and both clocks run at 10 ns. scan_en is also the test enable of every clock gate,
so every scan flop is clocked in shift. The scan ports have 50% of the shift period, the ``sn_*`` ports keep
their 65% budget, and the other ports are not timed in shift. In functional mode scan_en must be held at 0.
The order of the flops on each chain is in the chain report of section 3. The scan shift through all nine
chains of the routed netlist passed in run 20.

9. Registers
============

The register port is a four-phase handshake on cfg_clk with an 8-bit word index and 32-bit data, and has no
fixed latency. The register map (identification, configuration, control, status, four counters and eight
domain counts) is given in VMOU Interface, section 7.1, and the handshake in section 7.2.

10. Power and IR drop
=====================

Power is taken by sign-off at the typical corner on the sustained workload, which accepts one op and takes two
completions and two invalidations every cycle, with the activity counted over 2,000 cycles of the run (2,300 ns
at 870 MHz, 2,200 ns at 909 MHz). The activity comes from a simulation without cell delays, so glitch power is
left out. The register files have a typical-only view, so every figure below is an estimate. The figures are
given in the following table.

==========================================  ==================  ==================
Figure                                      Base, run 20        ECO, run 21
==========================================  ==================  ==================
Power on the workload                       63.23 mW            65.61 mW
Of it in the eight register files           48.16 mW            49.87 mW
Of it in the clock network                  3.28 mW             3.43 mW
Leakage at TT                               1.055 mW            1.056 mW
Of the leakage in the register files        1.031 mW            not recorded
Standard-cell leakage at SS, from the flow  207.2 uW            not recorded
Static IR drop, VDD, run 22                 1.65% (11.5 mV)     1.72% (12.0 mV)
Static IR drop, VSS, run 22                 1.80% (12.6 mV)     1.86% (13.0 mV)
==========================================  ==================  ==================

The static drop is held to 3% per rail inside the block, measured from the bump sites below with ideal
supplies. The grid was sized for 1.2 mW in each register file (VMOU Block Specification, section 9.4), while
the workload puts 48.16 mW in the eight of them (run 20). The worst VSS drop of the base lies at a register
file of the south-west corner (run 20). The drops of the chip's grid and the block's grid add, so the chip
must hold its own drop to these sites within what its budget leaves after the block's 3%.

The mesh is fed at bump sites with 16 um pads on a 50 um pitch for each rail. Both rails share two rows, and
the columns alternate between the rails every 25 um, starting with VDD flush with the west edge of the core,
over the south-west register files. The sites are written by ``flow/power_grid.tcl`` and given to sign-off in
``signoff/vmou_common.toml``, each as three points 6 um apart along every M9 strap of its rail that lies wholly
under its pad. The sites that sign-off assumes are given in the following table, as pad centres in block
coordinates.

====  =====================================  ==============  =====================  ======
Rail  Pad centres, x (um)                    Rows, y (um)    M9 straps under pads   Points
====  =====================================  ==============  =====================  ======
VDD   9.08, 59.08, 109.08, 159.08            28.60, 78.60    3, 2, 2, 3             60
VSS   34.08, 84.08, 134.08                   28.60, 78.60    2, 3, 2                42
====  =====================================  ==============  =====================  ======

A VSS column at x = 184.08 um would leave the core and is left out, so VSS has six sites against VDD's eight.
Runs 20 and 21 took sign-off's points in rows set on the outline before run 20, 0.81 um below the present
rows, on the same straps and under the same pads. The release runs (run 22) measured the drop again from the
sites above.

11. Open items
==============

The items in the following table are open at hand-off, each with its reason.

+-----------------------------------+---------------------------------------------------------------------------+
| Item                              | Reason                                                                    |
+===================================+===========================================================================+
| Starting utilization 47.90%       | The specification asks for 47% at the floorplan, but the die limit of     |
| against 47%                       | 18,700 to 19,400 um2 leaves no room for the larger netlist of run 20. 47% |
|                                   | would need a die of about 19,700 um2, so the core is the largest at 1.7   |
|                                   | to 1 within the limit (VMOU Block Specification, section 9.1).            |
+-----------------------------------+---------------------------------------------------------------------------+
| Register skew of the project's    | The project's clock report reads 118.6 ps of register skew at SS, with    |
| clock report                      | the earliest register at 137.3 ps against a mean of 235.3 ps, while       |
|                                   | sign-off reads 38.7 ps (run 20). The early registers behind the           |
|                                   | difference have not been identified.                                      |
+-----------------------------------+---------------------------------------------------------------------------+
| Hold buffers on input-port paths  | The constraints take a minimum input delay of 0 from the mean clock       |
|                                   | arrival, so hold repair adds 2 or 3 buffers to each input bit, 956 on the |
|                                   | RTL of run 18 with the fixes of run 20. A chip whose drivers give a real  |
|                                   | minimum delay needs fewer. The surplus costs area and leakage but no      |
|                                   | function.                                                                 |
+-----------------------------------+---------------------------------------------------------------------------+
| Ordering models                   | The pipeline model's configuration with two snoop lanes was searched to   |
|                                   | 13.7 million states without an error but did not finish (VMOU Block       |
|                                   | Specification, section 11.2). The message model does not check that the   |
|                                   | staging claim is fair to every domain.                                    |
+-----------------------------------+---------------------------------------------------------------------------+
| Testbench                         | The bench prints the workload's rates but does not judge them, so a bench |
|                                   | run outside sign-off does not fail on a low rate. Sign-off's goals hold   |
|                                   | the rates to their limits (runs 20 and 21). Replays of a load before it   |
|                                   | becomes protected have no bound, and the most seen for one op is 16 (run  |
|                                   | 20).                                                                      |
+-----------------------------------+---------------------------------------------------------------------------+
| Equivalence of 12 registers       | Sign-off proves 9,244 of the 9,256 registers' next states equal to the    |
|                                   | frozen RTL in both databases. The other 12 (u_intake.i2_high) rest on 64  |
|                                   | random runs of 20,000 cycles with no difference, not on a proof (runs 21  |
|                                   | and 22).                                                                  |
+-----------------------------------+---------------------------------------------------------------------------+
| Register-file layouts             | The kit has none, so the GDS holds the eight macros as empty cells, and   |
|                                   | sign-off's DRC and layout check take them as their LEF pins.              |
+-----------------------------------+---------------------------------------------------------------------------+
| Figures through the register      | The register files have a typical-only view, so the paths through them,   |
| files                             | the power and the IR drop are estimates.                                  |
+-----------------------------------+---------------------------------------------------------------------------+
| DRC markers in stock-block rules  | Sign-off's DRC ran on 42 of the die's 209 windows. It does not judge the  |
|                                   | markers in 15 rules that the kit's stock blocks also break, which were    |
|                                   | 39,515 on the base (run 20) and 39,587 on the ECO database (run 21).      |
+-----------------------------------+---------------------------------------------------------------------------+
| One RC model for both corners     | The kit's extraction rules hold one RC model, so the slow and the fast    |
|                                   | corner are timed on the same wire parasitics (section 2.4).               |
+-----------------------------------+---------------------------------------------------------------------------+

12. Pin table
=============

The signal pins are listed in the following table by edge, north, west, south and east, and in order along each
edge, counted from west to east on the north and south edges and from south to north on the west and east
edges. Each position is the centre of the pin shape. The table is generated by ``scripts/pin_table.py --rst``
from the final DEF of the base of run 20 and must not be edited by hand. The pins are frozen for the ECO, and
the frozen check of run 21 found no change to them, so the table serves both databases. It is made again with
``python3 scripts/pin_table.py --update doc/handoff.rst build/vmou/final/vmou.def``.

.. pin table begin
   Generated by scripts/pin_table.py --rst from the DEF vmou.def. Do not edit by hand.

=====  =====  ====================  =====  =======  =======
Edge   Order  Pin                   Layer  x (um)   y (um)
=====  =====  ====================  =====  =======  =======
North  1      sn_inv1_line[32]      M5     103.836  107.148
North  2      sn_inv0_valid         M5     125.820  107.148
North  3      sn_inv1_valid         M5     126.108  107.148
North  4      sn_inv1_line[33]      M5     126.588  107.148
North  5      sn_inv1_line[31]      M5     126.876  107.148
North  6      sn_inv0_line[33]      M7     126.928  107.156
North  7      sn_inv0_line[29]      M7     127.056  107.156
North  8      sn_inv0_line[12]      M7     127.184  107.156
North  9      sn_inv0_line[30]      M7     127.312  107.156
North  10     sn_inv1_line[30]      M5     127.548  107.148
North  11     sn_inv0_line[25]      M5     127.836  107.148
North  12     sn_inv0_line[32]      M5     128.028  107.148
North  13     sn_inv1_line[22]      M7     128.208  107.156
North  14     sn_inv0_line[31]      M5     128.316  107.148
North  15     sn_inv1_line[21]      M7     128.592  107.156
North  16     sn_inv0_line[19]      M7     128.848  107.156
North  17     sn_inv0_line[28]      M5     128.892  107.148
North  18     sn_inv1_line[27]      M5     128.988  107.148
North  19     sn_inv0_line[27]      M7     129.104  107.156
North  20     sn_inv1_line[29]      M5     129.276  107.148
North  21     sn_inv1_line[25]      M5     129.372  107.148
North  22     sn_inv1_line[16]      M5     129.468  107.148
North  23     sn_inv0_line[23]      M7     129.488  107.156
North  24     sn_inv1_line[28]      M5     129.564  107.148
North  25     sn_inv0_line[26]      M5     129.756  107.148
North  26     sn_inv0_line[10]      M5     129.852  107.148
North  27     sn_inv0_line[15]      M7     129.872  107.156
North  28     sn_inv0_line[18]      M5     129.948  107.148
North  29     sn_inv0_line[24]      M5     130.044  107.148
North  30     sn_inv1_line[26]      M7     130.128  107.156
North  31     sn_inv1_line[19]      M5     130.140  107.148
North  32     sn_inv0_line[17]      M5     130.236  107.148
North  33     sn_inv1_line[23]      M7     130.256  107.156
North  34     sn_inv0_line[16]      M5     130.332  107.148
North  35     sn_inv1_line[24]      M7     130.384  107.156
North  36     sn_inv0_line[9]       M5     130.428  107.148
North  37     sn_inv0_line[21]      M7     130.512  107.156
North  38     sn_inv0_line[20]      M5     130.524  107.148
North  39     sn_inv0_line[22]      M5     130.620  107.148
North  40     sn_inv0_line[11]      M7     130.640  107.156
North  41     sn_inv1_line[17]      M7     130.768  107.156
North  42     sn_inv0_line[8]       M5     130.812  107.148
North  43     sn_inv1_line[20]      M7     131.024  107.156
North  44     sn_inv0_line[7]       M7     131.536  107.156
North  45     sn_inv0_line[3]       M5     131.868  107.148
North  46     sn_inv0_line[6]       M7     132.048  107.156
North  47     sn_inv0_line[4]       M5     132.444  107.148
North  48     sn_inv0_line[13]      M5     132.540  107.148
North  49     sn_ack[0]             M5     132.636  107.148
North  50     sn_ack[1]             M5     132.828  107.148
North  51     sn_inv0_line[2]       M5     133.116  107.148
North  52     sn_inv0_line[5]       M7     133.328  107.156
North  53     sn_inv0_line[14]      M7     133.712  107.156
North  54     sn_inv0_line[0]       M5     134.364  107.148
North  55     sn_hit[1]             M7     134.736  107.156
North  56     sn_inv0_line[1]       M5     134.844  107.148
North  57     sn_inv1_line[6]       M7     135.248  107.156
North  58     sn_inv1_line[18]      M7     135.632  107.156
North  59     sn_inv1_line[5]       M5     135.708  107.148
North  60     sn_inv1_line[15]      M5     136.092  107.148
North  61     sn_inv1_line[9]       M5     136.380  107.148
North  62     sn_inv1_line[10]      M7     136.656  107.156
North  63     sn_inv1_line[14]      M7     137.040  107.156
North  64     sn_inv1_line[13]      M7     137.296  107.156
North  65     sn_inv1_line[2]       M7     137.424  107.156
North  66     sn_inv1_line[12]      M5     137.916  107.148
North  67     sn_inv1_line[4]       M7     137.936  107.156
North  68     sn_inv1_line[11]      M5     138.012  107.148
North  69     sn_inv1_line[3]       M7     138.576  107.156
North  70     sn_inv1_line[8]       M5     140.508  107.148
North  71     sn_inv1_line[7]       M7     141.904  107.156
North  72     sn_inv1_line[0]       M7     144.464  107.156
North  73     sn_inv1_line[1]       M5     145.212  107.148
North  74     sn_hit[0]             M7     158.672  107.156
West   1      cm_entry[0]           M6     0.035    62.032
West   2      cm_entry[1]           M4     0.042    62.076
West   3      cm_entry[2]           M6     0.035    62.160
West   4      cm_entry[3]           M4     0.042    62.172
West   5      cm_entry[4]           M4     0.042    62.268
West   6      cm_entry[5]           M6     0.035    62.288
West   7      cm_kind[0]            M4     0.042    62.364
West   8      cm_kind[1]            M6     0.035    62.416
West   9      cm_kind[2]            M4     0.042    62.460
West   10     cm_tag[0]             M6     0.035    62.544
West   11     cm_tag[10]            M4     0.042    62.556
West   12     cm_tag[11]            M4     0.042    62.652
West   13     cm_tag[12]            M6     0.035    62.672
West   14     cm_tag[13]            M4     0.042    62.748
West   15     cm_tag[14]            M6     0.035    62.800
West   16     cm_tag[15]            M4     0.042    62.844
West   17     cm_tag[16]            M6     0.035    62.928
West   18     cm_tag[17]            M4     0.042    62.940
West   19     cm_tag[18]            M4     0.042    63.036
West   20     cm_tag[19]            M6     0.035    63.056
West   21     cm_tag[1]             M4     0.042    63.132
West   22     cm_tag[20]            M6     0.035    63.184
West   23     cm_tag[21]            M4     0.042    63.228
West   24     cm_tag[22]            M6     0.035    63.312
West   25     cm_tag[2]             M4     0.042    63.324
West   26     cm_tag[3]             M4     0.042    63.420
West   27     cm_tag[4]             M6     0.035    63.440
West   28     cm_tag[5]             M4     0.042    63.516
West   29     cm_tag[6]             M6     0.035    63.568
West   30     cm_tag[7]             M4     0.042    63.612
West   31     cm_tag[8]             M6     0.035    63.696
West   32     cm_tag[9]             M4     0.042    63.708
West   33     cm_valid              M4     0.042    63.804
West   34     vi_op[0]              M6     0.035    63.824
West   35     vi_op[100]            M4     0.042    63.900
West   36     vi_op[101]            M6     0.035    63.952
West   37     vi_op[102]            M4     0.042    63.996
West   38     vi_op[103]            M6     0.035    64.080
West   39     vi_op[104]            M4     0.042    64.092
West   40     vi_op[105]            M4     0.042    64.188
West   41     vi_op[106]            M6     0.035    64.208
West   42     vi_op[107]            M4     0.042    64.284
West   43     vi_op[108]            M6     0.035    64.336
West   44     vi_op[109]            M4     0.042    64.380
West   45     vi_op[110]            M6     0.035    64.464
West   46     vi_op[111]            M4     0.042    64.476
West   47     vi_op[112]            M4     0.042    64.572
West   48     vi_op[113]            M6     0.035    64.592
West   49     vi_op[114]            M4     0.042    64.668
West   50     vi_op[115]            M6     0.035    64.720
West   51     vi_op[116]            M4     0.042    64.764
West   52     vi_op[117]            M6     0.035    64.848
West   53     vi_op[118]            M4     0.042    64.860
West   54     vi_op[119]            M4     0.042    64.956
West   55     vi_op[11]             M6     0.035    64.976
West   56     vi_op[120]            M4     0.042    65.052
West   57     vi_op[121]            M6     0.035    65.104
West   58     vi_op[122]            M4     0.042    65.148
West   59     vi_op[123]            M6     0.035    65.232
West   60     vi_op[124]            M4     0.042    65.244
West   61     vi_op[125]            M4     0.042    65.340
West   62     vi_op[126]            M6     0.035    65.360
West   63     vi_op[127]            M4     0.042    65.436
West   64     vi_op[128]            M6     0.035    65.488
West   65     vi_op[129]            M4     0.042    65.532
West   66     vi_op[12]             M6     0.035    65.616
West   67     vi_op[130]            M4     0.042    65.628
West   68     vi_op[131]            M4     0.042    65.724
West   69     vi_op[132]            M6     0.035    65.744
West   70     vi_op[133]            M4     0.042    65.820
West   71     vi_op[134]            M6     0.035    65.872
West   72     vi_op[135]            M4     0.042    65.916
West   73     vi_op[136]            M6     0.035    66.000
West   74     vi_op[137]            M4     0.042    66.012
West   75     vi_op[138]            M4     0.042    66.108
West   76     vi_op[139]            M6     0.035    66.128
West   77     vi_op[13]             M4     0.042    66.204
West   78     vi_op[140]            M6     0.035    66.256
West   79     vi_op[141]            M4     0.042    66.300
West   80     vi_op[142]            M6     0.035    66.384
West   81     vi_op[147]            M4     0.042    66.396
West   82     vi_op[14]             M4     0.042    66.492
West   83     vi_op[15]             M6     0.035    66.512
West   84     vi_op[143]            M4     0.042    66.588
West   85     vi_op[148]            M6     0.035    66.640
West   86     vi_op[16]             M4     0.042    66.684
West   87     vi_op[1]              M6     0.035    66.768
West   88     vi_op[2]              M4     0.042    66.780
West   89     vi_op[3]              M4     0.042    66.876
West   90     vi_op[4]              M6     0.035    66.896
West   91     vi_op[5]              M4     0.042    66.972
West   92     vi_op[73]             M6     0.035    67.024
West   93     vi_op[74]             M4     0.042    67.068
West   94     vi_op[75]             M6     0.035    67.152
West   95     vi_op[144]            M4     0.042    67.164
West   96     vi_op[76]             M4     0.042    67.260
West   97     vi_op[77]             M6     0.035    67.280
West   98     vi_op[78]             M4     0.042    67.356
West   99     vi_op[79]             M6     0.035    67.408
West   100    vi_op[80]             M4     0.042    67.452
West   101    vi_op[81]             M6     0.035    67.536
West   102    vi_op[82]             M4     0.042    67.548
West   103    vi_op[83]             M4     0.042    67.644
West   104    vi_op[150]            M6     0.035    67.664
West   105    vi_op[85]             M4     0.042    67.740
West   106    vi_op[87]             M6     0.035    67.792
West   107    vi_op[88]             M4     0.042    67.836
West   108    vi_op[90]             M6     0.035    67.920
West   109    vi_op[92]             M4     0.042    67.932
West   110    vi_op[93]             M4     0.042    68.028
West   111    vi_op[146]            M6     0.035    68.048
West   112    vi_op[94]             M4     0.042    68.124
West   113    vi_op[145]            M6     0.035    68.176
West   114    vi_op[86]             M4     0.042    68.220
West   115    vi_op[89]             M6     0.035    68.304
West   116    vi_op[95]             M4     0.042    68.316
West   117    vi_op[53]             M4     0.042    68.412
West   118    vi_op[96]             M6     0.035    68.432
West   119    vi_op[21]             M4     0.042    68.508
West   120    vi_op[10]             M6     0.035    68.560
West   121    vi_op[91]             M4     0.042    68.604
West   122    vi_op[57]             M6     0.035    68.688
West   123    vi_op[97]             M4     0.042    68.700
West   124    vi_op[98]             M4     0.042    68.796
West   125    vi_op[99]             M6     0.035    68.816
West   126    vi_op[84]             M4     0.042    68.892
West   127    vi_ready              M6     0.035    68.944
West   128    vi_op[149]            M4     0.042    68.988
West   129    vi_valid              M6     0.035    69.072
West   130    vi_op[20]             M4     0.042    69.084
West   131    vi_op[151]            M4     0.042    69.180
West   132    vi_op[154]            M6     0.035    69.200
West   133    vi_op[59]             M4     0.042    69.276
West   134    vi_op[19]             M6     0.035    69.328
West   135    vi_op[8]              M4     0.042    69.372
West   136    vi_op[62]             M4     0.042    69.564
West   137    vi_op[17]             M6     0.035    69.584
West   138    vi_op[6]              M4     0.042    69.852
West   139    vi_op[60]             M4     0.042    69.948
West   140    vi_op[22]             M6     0.035    69.968
West   141    vi_op[159]            M4     0.042    70.044
West   142    vi_op[9]              M6     0.035    70.096
West   143    vi_op[152]            M4     0.042    70.140
West   144    vi_op[61]             M6     0.035    70.224
West   145    vi_op[69]             M4     0.042    70.236
West   146    vi_op[67]             M4     0.042    70.332
West   147    vi_op[68]             M6     0.035    70.352
West   148    vi_op[158]            M4     0.042    70.524
West   149    vi_op[34]             M6     0.035    70.608
West   150    vi_op[50]             M6     0.035    70.864
West   151    vi_op[26]             M4     0.042    70.908
West   152    vi_op[18]             M6     0.035    70.992
West   153    vi_op[58]             M4     0.042    71.004
West   154    vi_op[153]            M4     0.042    71.100
West   155    vi_op[64]             M6     0.035    71.120
West   156    vi_op[63]             M4     0.042    71.196
West   157    vi_op[55]             M6     0.035    71.248
West   158    vi_op[7]              M4     0.042    71.292
West   159    vi_op[71]             M4     0.042    71.388
West   160    vi_op[25]             M4     0.042    71.484
West   161    vi_op[155]            M4     0.042    71.580
West   162    vi_op[157]            M6     0.035    71.632
West   163    vi_op[48]             M6     0.035    71.760
West   164    vi_op[70]             M4     0.042    71.868
West   165    vi_op[47]             M6     0.035    72.016
West   166    vi_op[51]             M4     0.042    72.060
West   167    vi_op[52]             M6     0.035    72.144
West   168    vi_op[43]             M4     0.042    72.156
West   169    vi_op[66]             M4     0.042    72.252
West   170    vi_op[54]             M6     0.035    72.272
West   171    vi_op[156]            M4     0.042    72.348
West   172    vi_op[65]             M6     0.035    72.400
West   173    vi_op[36]             M4     0.042    72.444
West   174    vi_op[38]             M6     0.035    72.528
West   175    vi_op[44]             M6     0.035    72.784
West   176    vi_op[41]             M4     0.042    72.828
West   177    vi_op[72]             M4     0.042    72.924
West   178    vi_op[56]             M4     0.042    73.020
West   179    vi_op[42]             M6     0.035    73.040
West   180    vi_op[37]             M4     0.042    73.212
West   181    vi_op[45]             M6     0.035    73.296
West   182    vi_op[40]             M4     0.042    73.308
West   183    vi_op[46]             M4     0.042    73.404
West   184    vi_op[49]             M6     0.035    73.424
West   185    vi_op[23]             M4     0.042    73.692
West   186    vi_op[29]             M4     0.042    73.788
West   187    vi_op[39]             M6     0.035    73.808
West   188    vi_op[32]             M4     0.042    73.884
West   189    vi_op[31]             M6     0.035    73.936
West   190    vi_op[28]             M4     0.042    73.980
West   191    vi_op[27]             M6     0.035    74.064
West   192    vi_op[35]             M4     0.042    74.076
West   193    vi_op[24]             M4     0.042    74.172
West   194    vi_op[30]             M6     0.035    74.192
West   195    vi_op[33]             M4     0.042    74.268
South  1      ls_visible_valid      M7     58.320   0.035
South  2      ls_visible_domain[2]  M7     58.704   0.035
South  3      ls_visible_domain[0]  M5     58.908   0.042
South  4      ls_visible_domain[1]  M5     59.292   0.042
South  5      ls_stage_credit[1]    M5     63.324   0.042
South  6      ls_stage_credit[0]    M5     63.420   0.042
South  7      ls_cpl0_tag[7]        M5     90.492   0.042
South  8      ls_cpl0_tag[8]        M5     90.684   0.042
South  9      ls_cpl0_tag[6]        M5     91.260   0.042
South  10     ls_cpl0_tag[5]        M7     91.344   0.035
South  11     ls_cpl0_tag[4]        M5     91.356   0.042
South  12     ls_cpl0_tag[3]        M5     91.452   0.042
South  13     ls_cpl0_tag[2]        M7     91.472   0.035
South  14     ls_cpl0_tag[1]        M5     91.548   0.042
South  15     ls_cpl0_tag[0]        M7     91.600   0.035
South  16     ls_cpl1_tag[0]        M7     112.720  0.035
South  17     ls_cpl1_tag[1]        M5     112.764  0.042
South  18     ls_cpl1_tag[2]        M7     112.848  0.035
South  19     ls_cpl1_tag[3]        M5     112.860  0.042
South  20     ls_cpl1_tag[4]        M5     112.956  0.042
South  21     ls_cpl1_tag[5]        M7     112.976  0.035
South  22     ls_cpl1_tag[6]        M5     113.052  0.042
South  23     ls_cpl1_tag[7]        M7     113.104  0.035
South  24     ls_cpl1_tag[8]        M5     113.148  0.042
South  25     ls_cpl0_valid         M5     119.388  0.042
South  26     ls_cpl1_valid         M5     123.420  0.042
South  27     ls_iss1_record[40]    M5     123.612  0.042
South  28     ls_iss1_record[41]    M7     123.728  0.035
South  29     ls_iss1_record[42]    M5     123.900  0.042
South  30     ls_iss1_record[43]    M7     123.984  0.035
South  31     ls_iss1_record[44]    M5     124.188  0.042
South  32     ls_iss1_record[0]     M5     124.476  0.042
South  33     ls_iss1_record[45]    M5     124.668  0.042
South  34     ls_iss1_record[1]     M5     124.860  0.042
South  35     ls_iss1_record[3]     M7     125.520  0.035
South  36     ls_iss1_record[4]     M5     125.532  0.042
South  37     ls_iss1_record[10]    M5     125.628  0.042
South  38     ls_iss1_record[15]    M7     125.776  0.035
South  39     ls_iss1_record[8]     M7     125.904  0.035
South  40     ls_iss1_record[5]     M7     126.160  0.035
South  41     ls_iss1_record[23]    M7     126.544  0.035
South  42     ls_iss1_record[24]    M7     126.672  0.035
South  43     ls_iss1_tag[11]       M7     127.312  0.035
South  44     ls_iss1_record[12]    M5     127.452  0.042
South  45     ls_iss1_record[20]    M7     127.696  0.035
South  46     ls_cpl0_tag[11]       M5     127.740  0.042
South  47     ls_iss1_record[19]    M5     128.028  0.042
South  48     ls_cpl0_tag[9]        M7     128.080  0.035
South  49     ls_iss1_record[9]     M5     128.412  0.042
South  50     ls_cpl0_tag[10]       M7     128.464  0.035
South  51     ls_iss1_tag[0]        M7     128.592  0.035
South  52     ls_iss1_record[18]    M7     128.976  0.035
South  53     ls_iss0_tag[11]       M5     129.084  0.042
South  54     ls_iss0_tag[0]        M7     129.104  0.035
South  55     ls_iss0_record[3]     M7     129.232  0.035
South  56     ls_iss1_record[31]    M5     129.276  0.042
South  57     ls_iss0_record[29]    M5     129.372  0.042
South  58     ls_iss1_tag[9]        M5     129.468  0.042
South  59     ls_iss0_record[10]    M7     129.616  0.035
South  60     ls_iss1_record[17]    M5     129.660  0.042
South  61     ls_iss1_record[13]    M7     129.744  0.035
South  62     ls_iss0_tag[9]        M5     129.756  0.042
South  63     ls_iss1_record[28]    M7     130.000  0.035
South  64     ls_iss0_record[1]     M5     130.044  0.042
South  65     ls_iss1_record[14]    M7     130.128  0.035
South  66     ls_iss1_replay        M5     130.140  0.042
South  67     ls_cpl1_tag[11]       M5     130.236  0.042
South  68     ls_iss1_tag[10]       M5     130.332  0.042
South  69     ls_iss0_record[40]    M7     130.384  0.035
South  70     ls_iss0_tag[10]       M5     130.428  0.042
South  71     ls_iss1_record[61]    M7     130.512  0.035
South  72     ls_iss0_replay        M5     130.524  0.042
South  73     ls_iss0_record[4]     M5     130.620  0.042
South  74     ls_cpl1_tag[10]       M7     130.640  0.035
South  75     ls_iss1_record[29]    M5     130.716  0.042
South  76     ls_iss1_tag[1]        M7     130.896  0.035
South  77     ls_cpl1_tag[9]        M5     131.004  0.042
South  78     ls_iss0_record[45]    M7     131.024  0.035
South  79     ls_iss0_tag[1]        M5     131.100  0.042
South  80     ls_iss1_record[26]    M7     131.152  0.035
South  81     ls_iss1_record[27]    M7     131.280  0.035
South  82     ls_iss0_record[26]    M5     131.292  0.042
South  83     ls_iss0_record[9]     M7     131.408  0.035
South  84     ls_iss1_record[53]    M7     131.536  0.035
South  85     ls_iss1_record[56]    M7     131.664  0.035
South  86     ls_iss1_tag[6]        M5     131.676  0.042
South  87     ls_iss0_record[39]    M5     131.772  0.042
South  88     ls_iss1_record[63]    M7     131.792  0.035
South  89     ls_iss0_record[27]    M7     131.920  0.035
South  90     ls_iss0_record[28]    M5     131.964  0.042
South  91     ls_iss0_tag[3]        M7     132.048  0.035
South  92     ls_iss0_record[22]    M5     132.060  0.042
South  93     ls_iss0_tag[7]        M5     132.156  0.042
South  94     ls_iss1_record[35]    M7     132.304  0.035
South  95     ls_iss1_record[37]    M5     132.348  0.042
South  96     ls_iss0_record[47]    M7     132.432  0.035
South  97     ls_iss1_tag[7]        M5     132.444  0.042
South  98     ls_iss1_record[62]    M7     132.560  0.035
South  99     ls_iss0_record[31]    M5     132.636  0.042
South  100    ls_iss0_record[16]    M7     132.688  0.035
South  101    ls_rpl_entry[4]       M5     132.732  0.042
South  102    ls_iss1_record[36]    M7     132.816  0.035
South  103    ls_iss0_record[43]    M7     132.944  0.035
South  104    ls_iss1_record[38]    M5     133.020  0.042
South  105    ls_iss0_record[11]    M7     133.072  0.035
South  106    ls_hold[7]            M5     133.116  0.042
South  107    ls_iss1_tag[3]        M7     133.200  0.035
South  108    ls_iss0_tag[2]        M5     133.212  0.042
South  109    ls_iss1_tag[8]        M5     133.308  0.042
South  110    ls_iss1_record[49]    M7     133.328  0.035
South  111    ls_iss0_tag[5]        M5     133.404  0.042
South  112    ls_iss0_record[34]    M7     133.456  0.035
South  113    ls_iss0_record[20]    M5     133.500  0.042
South  114    ls_iss1_tag[5]        M7     133.584  0.035
South  115    ls_iss1_tag[2]        M5     133.596  0.042
South  116    ls_iss1_record[59]    M5     133.692  0.042
South  117    ls_iss0_record[44]    M7     133.712  0.035
South  118    ls_iss0_record[42]    M5     133.788  0.042
South  119    ls_iss0_record[37]    M7     133.840  0.035
South  120    ls_hold[0]            M5     133.884  0.042
South  121    ls_iss0_record[8]     M7     133.968  0.035
South  122    ls_iss0_record[59]    M5     133.980  0.042
South  123    ls_iss1_record[30]    M5     134.076  0.042
South  124    ls_iss0_record[41]    M7     134.096  0.035
South  125    ls_iss1_record[34]    M5     134.172  0.042
South  126    ls_iss0_record[38]    M7     134.224  0.035
South  127    ls_iss0_record[18]    M5     134.268  0.042
South  128    ls_iss0_tag[6]        M7     134.352  0.035
South  129    ls_hold[1]            M5     134.364  0.042
South  130    ls_iss0_record[13]    M5     134.460  0.042
South  131    ls_hold[4]            M5     155.580  0.042
South  132    ls_iss0_record[0]     M7     155.600  0.035
South  133    ls_iss0_record[12]    M5     155.676  0.042
South  134    ls_iss0_record[19]    M7     155.728  0.035
South  135    ls_iss0_tag[8]        M5     155.772  0.042
South  136    ls_rpl_entry[5]       M5     156.252  0.042
South  137    ls_iss0_record[14]    M7     156.496  0.035
South  138    ls_iss0_record[62]    M5     156.540  0.042
South  139    ls_iss0_record[49]    M7     156.624  0.035
South  140    ls_iss0_tag[4]        M5     156.636  0.042
South  141    ls_iss0_record[35]    M5     156.732  0.042
South  142    ls_rpl_entry[3]       M7     156.752  0.035
South  143    ls_iss0_record[5]     M5     156.828  0.042
South  144    ls_iss0_record[36]    M7     156.880  0.035
South  145    ls_rpl_entry[2]       M5     156.924  0.042
South  146    ls_iss0_record[63]    M7     157.008  0.035
South  147    ls_iss0_record[53]    M5     157.020  0.042
South  148    ls_rpl_entry[0]       M5     157.116  0.042
South  149    ls_iss0_record[17]    M7     157.136  0.035
South  150    ls_rpl_entry[1]       M5     157.212  0.042
South  151    ls_iss0_record[23]    M5     157.308  0.042
South  152    ls_iss1_tag[4]        M7     157.392  0.035
South  153    ls_iss0_record[15]    M5     157.404  0.042
South  154    ls_iss1_record[47]    M5     157.500  0.042
South  155    ls_iss0_record[56]    M7     157.520  0.035
South  156    ls_iss1_record[16]    M5     157.596  0.042
South  157    ls_iss1_record[22]    M7     157.648  0.035
South  158    ls_iss1_record[39]    M5     157.692  0.042
South  159    ls_iss1_record[11]    M7     157.904  0.035
South  160    ls_iss0_record[30]    M5     157.980  0.042
South  161    ls_iss0_record[61]    M5     158.076  0.042
South  162    ls_iss0_record[58]    M5     158.268  0.042
South  163    ls_iss0_record[2]     M7     158.416  0.035
South  164    ls_iss0_record[24]    M5     158.652  0.042
South  165    ls_iss0_record[46]    M7     158.800  0.035
South  166    ls_iss0_record[32]    M7     158.928  0.035
South  167    ls_iss1_record[58]    M5     158.940  0.042
South  168    ls_iss0_record[52]    M5     159.036  0.042
South  169    ls_iss1_record[2]     M5     159.132  0.042
South  170    ls_iss0_record[48]    M5     159.228  0.042
South  171    ls_iss0_credit        M7     159.312  0.035
South  172    ls_iss0_record[57]    M5     159.420  0.042
South  173    ls_iss0_record[54]    M7     159.440  0.035
South  174    ls_iss1_record[52]    M5     159.708  0.042
South  175    ls_hold[2]            M5     159.900  0.042
South  176    ls_iss0_record[21]    M7     160.080  0.035
South  177    ls_hold[6]            M5     160.092  0.042
South  178    ls_iss1_record[46]    M7     160.208  0.035
South  179    ls_iss0_record[55]    M5     160.284  0.042
South  180    ls_hold[3]            M7     160.336  0.035
South  181    ls_iss1_record[21]    M5     160.380  0.042
South  182    ls_iss0_record[60]    M7     160.464  0.035
South  183    ls_iss0_record[6]     M5     160.572  0.042
South  184    ls_iss0_record[7]     M7     160.592  0.035
South  185    ls_iss0_record[50]    M5     160.668  0.042
South  186    ls_iss0_record[51]    M7     160.720  0.035
South  187    ls_iss0_record[33]    M5     160.764  0.042
South  188    ls_hold[5]            M7     160.848  0.035
South  189    ls_iss0_record[25]    M5     160.860  0.042
South  190    ls_iss0_valid         M5     160.956  0.042
South  191    ls_rpl_valid          M7     160.976  0.035
South  192    ls_iss1_valid         M5     161.148  0.042
South  193    ls_iss1_record[60]    M7     161.232  0.035
South  194    ls_iss1_record[57]    M5     161.244  0.042
South  195    ls_iss1_record[32]    M5     161.340  0.042
South  196    ls_iss1_credit        M5     161.436  0.042
South  197    ls_iss1_record[54]    M5     161.820  0.042
South  198    ls_iss1_record[25]    M7     161.872  0.035
South  199    ls_iss1_record[51]    M5     161.916  0.042
South  200    ls_iss1_record[48]    M7     162.000  0.035
South  201    ls_iss1_record[33]    M5     162.012  0.042
South  202    ls_iss1_record[55]    M5     162.108  0.042
South  203    ls_iss1_record[6]     M7     162.128  0.035
South  204    ls_iss1_record[50]    M5     162.204  0.042
South  205    ls_iss1_record[7]     M7     162.256  0.035
East   1      scan_in[0]            M4     180.426  7.164
East   2      scan_out[0]           M4     180.426  8.124
East   3      rg_addr[4]            M4     180.426  14.940
East   4      rg_addr[6]            M4     180.426  15.036
East   5      rg_write              M4     180.426  15.132
East   6      rg_addr[5]            M6     180.434  15.184
East   7      rg_addr[7]            M6     180.434  15.824
East   8      rg_req                M6     180.434  15.952
East   9      rg_ack                M4     180.426  16.380
East   10     cfg_rst_n             M6     180.434  16.464
East   11     rg_wdata[16]          M4     180.426  16.860
East   12     rg_wdata[31]          M4     180.426  17.148
East   13     rg_rdata[17]          M4     180.426  17.244
East   14     rg_rdata[15]          M6     180.434  17.488
East   15     rg_wdata[30]          M4     180.426  17.532
East   16     rg_wdata[17]          M4     180.426  17.628
East   17     rg_rdata[20]          M6     180.434  17.872
East   18     rg_rdata[31]          M4     180.426  17.916
East   19     rg_rdata[30]          M6     180.434  18.256
East   20     rg_wdata[19]          M4     180.426  18.300
East   21     rg_wdata[15]          M6     180.434  18.896
East   22     rg_rdata[16]          M4     180.426  18.972
East   23     rg_wdata[18]          M4     180.426  19.164
East   24     rg_rdata[29]          M4     180.426  19.452
East   25     rg_rdata[19]          M4     180.426  20.028
East   26     rg_wdata[20]          M6     180.434  20.048
East   27     scan_in[1]            M4     180.426  20.316
East   28     rg_rdata[28]          M4     180.426  20.412
East   29     rg_wdata[14]          M4     180.426  20.604
East   30     rg_rdata[22]          M6     180.434  21.072
East   31     rg_wdata[29]          M4     180.426  21.084
East   32     rg_rdata[21]          M4     180.426  21.180
East   33     scan_out[1]           M4     180.426  21.276
East   34     rg_wdata[21]          M6     180.434  21.328
East   35     rg_wdata[22]          M4     180.426  22.044
East   36     rg_wdata[28]          M6     180.434  22.096
East   37     rg_rdata[12]          M4     180.426  22.140
East   38     rg_wdata[13]          M4     180.426  22.428
East   39     rg_rdata[27]          M4     180.426  22.620
East   40     cfg_clk               M4     180.426  22.908
East   41     rg_wdata[12]          M4     180.426  23.004
East   42     rg_wdata[23]          M4     180.426  23.100
East   43     rg_rdata[13]          M6     180.434  23.120
East   44     rg_rdata[23]          M6     180.434  23.248
East   45     rg_rdata[14]          M4     180.426  23.964
East   46     rg_wdata[27]          M6     180.434  24.016
East   47     rg_wdata[11]          M4     180.426  24.156
East   48     rg_wdata[24]          M4     180.426  24.348
East   49     rg_rdata[26]          M6     180.434  24.400
East   50     rg_rdata[24]          M4     180.426  24.924
East   51     rg_wdata[26]          M6     180.434  25.168
East   52     rg_rdata[10]          M4     180.426  25.308
East   53     rg_wdata[10]          M4     180.426  25.884
East   54     rg_rdata[11]          M6     180.434  25.936
East   55     rg_addr[0]            M4     180.426  26.268
East   56     rg_rdata[18]          M6     180.434  26.320
East   57     rg_wdata[25]          M6     180.434  26.448
East   58     rg_rdata[25]          M4     180.426  26.748
East   59     rg_wdata[9]           M6     180.434  26.832
East   60     rg_addr[1]            M4     180.426  27.324
East   61     rg_rdata[6]           M6     180.434  27.344
East   62     rg_wdata[8]           M4     180.426  27.420
East   63     rg_rdata[9]           M4     180.426  27.708
East   64     rg_wdata[7]           M4     180.426  27.900
East   65     rg_rdata[7]           M6     180.434  27.984
East   66     rg_addr[2]            M6     180.434  28.240
East   67     rg_wdata[6]           M4     180.426  28.284
East   68     rg_rdata[3]           M6     180.434  28.624
East   69     rg_rdata[1]           M4     180.426  28.668
East   70     rg_wdata[5]           M6     180.434  28.752
East   71     rg_rdata[4]           M4     180.426  28.860
East   72     rg_rdata[0]           M4     180.426  29.244
East   73     rg_wdata[4]           M6     180.434  29.392
East   74     rg_addr[3]            M4     180.426  29.436
East   75     rg_rdata[8]           M6     180.434  29.520
East   76     rg_rdata[2]           M4     180.426  29.532
East   77     rg_rdata[5]           M6     180.434  29.648
East   78     rg_wdata[2]           M6     180.434  30.288
East   79     rg_wdata[3]           M6     180.434  30.416
East   80     rg_wdata[0]           M4     180.426  30.492
East   81     rg_wdata[1]           M6     180.434  30.544
East   82     scan_in[2]            M4     180.426  33.420
East   83     scan_out[2]           M4     180.426  34.380
East   84     scan_in[3]            M4     180.426  46.572
East   85     scan_out[3]           M4     180.426  47.532
East   86     scan_in[8]            M4     180.426  51.180
East   87     core_clk              M4     180.426  51.228
East   88     scan_out[8]           M4     180.426  55.980
East   89     scan_in[4]            M4     180.426  59.676
East   90     core_rst_n            M4     180.426  60.540
East   91     scan_out[4]           M4     180.426  60.636
East   92     scan_en               M4     180.426  63.420
East   93     scan_in[5]            M4     180.426  72.828
East   94     scan_out[5]           M4     180.426  73.788
East   95     scan_in[6]            M4     180.426  85.932
East   96     scan_out[6]           M4     180.426  86.892
East   97     scan_in[7]            M4     180.426  99.084
East   98     scan_out[7]           M4     180.426  100.044
=====  =====  ====================  =====  =======  =======

.. pin table end
