.. ==========================================================================
.. handoff.rst  Views of the VMOU databases for chip integration
.. ==========================================================================

==================
VMOU Hand-off Data
==================

1. Block
========

The VMOU is a flat hard block in ASAP7 of 182.466 um by 108.00 um, with eight register-file macros, placed in
each vector core beside the LSU. It connects to vector issue on the west edge, the L2 slice on the north edge
and the LSU on the south edge, with the register port, clocks, resets and scan on the east edge. Two databases
are handed over, with the same pins, macros, power grid and clock trees. The 870 MHz base serves the first
stepping. It is release 1.5's base, built from the RTL in the outline, pins and supply mesh of release 1.2,
with 32 groups of spare cells, all of them free (section 11). The 909 MHz database, made from the base by a
timing ECO, serves the second. In three rounds the ECO resized 63 cells and swapped the threshold voltage of
511, 574 cells in all, and moved 6 of the resized cells by at most 1.13 um (run 36), so both databases have
one logic function. The ports and their behaviour are given in VMOU Interface, and the rules that the
neighbouring blocks must keep in VMOU Integration Notes.

Both databases gave SIGNOFF PASS in whole sign-off runs that recorded their figures (run 36), and the release
runs of release 1.5, commit bd3f39f, signed them off again from a clean checkout against those figures (run
37). Each figure in
this document names the run of the runs record that made it. Figures that rest on the register files'
typical-only views (paths through the macros, power, leakage and IR drop) are estimates.

The main figures of the two databases are given in the following table.

======================================  ============================  ===================================
Figure                                  Base, 870 MHz                 ECO, 909 MHz
======================================  ============================  ===================================
core_clk period                         1149 ps                       1100 ps
Setup worst slack at SS                 +52.4 ps (run 36)             +29.0 ps (run 36)
Hold worst slack at FF                  +10.2 ps (run 36)             +10.2 ps (run 36)
Standard cells placed, their area       47,129, 7,598 um2 (run 36)    47,129, 7,597 um2 (run 36)
Spare cells among them                  288 in 32 groups, all free    the same
                                        (run 36)
Cells changed by the timing ECO         none                          574 (1.22%), three rounds (run 36)
Power on the workload (estimate)        46.53 mW (run 36)             48.15 mW (run 36)
SLVT share of the cells                 2.0% (run 36)                 2.1% (run 36)
Static IR drop, VDD and VSS (estimate)  1.17%, 1.68% (run 36)         1.21%, 1.74% (run 36)
Sign-off                                SIGNOFF PASS (runs 36, 37)    SIGNOFF PASS (runs 36, 37)
======================================  ============================  ===================================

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
Sign-off compares the kept views of a database with those that ``make views`` has just built from it, and
fails if they differ. In run 36 the five kept views of each database matched those just built, and the release
runs (run 37) compare them with those built from a clean checkout.

2.1 Layout
----------

The GDS is streamed from the final DEF with the kit's cell layouts. It holds the standard cells with the taps
and fillers, the routing, the supply grid and the pins, and the block's own shapes stop at M9. The kit has no
layout for its register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``), so the eight macros are
empty cells of those names, and the chip's GDS merge must supply them.

2.2 Abstract
------------

The abstract is written from the routed database as a block of the full die size. Its 572 signal pins lie on
the die edge, on M5 along the north edge, M5 and M7 along the south edge, M4 along the west edge and M4 and M6
along the east edge, in the order of section 13. VDD and VSS are pins on the 2 um wide M9 straps of the supply
mesh, 6 um apart for each rail, which run from the south to the north edge of the core. The obstructions cover
M1 to M9 over the block's cells and wiring, with M8 and M9 obstructed over the whole mesh, and the
threshold-voltage implant layers of the placed cells. The chip therefore routes no signal over the block and
reaches the block's supply only through the M9 pins.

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
hold and port buffers. It holds 47,129 standard cells in the base and 47,129 in the ECO database (run 36),
the spare cells among them, and the eight register files. Taps and fillers carry no logic and are left out.
The kit's extraction rules hold one RC model, so one SPEF serves both corners, and sign-off measures the same
wire capacitance at SS and FF, 65.97 pF in the base and 66.05 pF in the ECO database (run 36). A flat timing
run of the chip can read the netlist and SPEF in place of the timing models, with the kit's Liberty for the
cells and the register files' typical view.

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

``make views`` makes both databases first if they are out of date. The GDS, netlist and SPEF are copies of
those in ``final/``. ``flow/views.tcl`` writes the abstract, the timing models and the constraints, one kind
of view per session. The ECO rounds do not restitch the scan chains, so one chain report serves both
databases. The round report lists each round's worst setup slack, the cells touched and the
largest move, and ``changes_round1.txt`` lists every cell that the round changed.

4. Outline and pins
===================

The block's coordinates have their origin at the lower left corner of the die. The outline is derived in VMOU
Block Specification, section 9.1, and its figures are given in the following table.

===========================  =================================================================================
Item                         Value
===========================  =================================================================================
Die                          182.466 um x 108.00 um (19,706 um2)
Core                         180.306 um x 105.84 um (19,083.6 um2), from (1.08, 1.08)
Rows                         392 rows of 3,339 sites, each site 0.054 um by 0.27 um
Utilization                  47.28% at the floorplan with the spare cells, 51.02% routed (run 36)
Signal layers                M1 to M7, pins on M4 to M7
Supply layers                M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
Register files               four ``fakeregfile_128x64`` of 8.36 um x 33.60 um on the south edge east of
                             centre, four ``fakeregfile_64x64`` of 8.36 um x 28.00 um in the south-west corner
===========================  =================================================================================

The signal pins of each edge are counted in the following table, which agrees with VMOU Block Specification,
section 9.3. Their layers and spans come from the generated table of section 13 (run 36), and every pin
lies exactly where it lay in release 1.2.

=====  ==============================  ====  ======  ================================
Edge   Ports                           Pins  Layers  Span along the edge
=====  ==============================  ====  ======  ================================
North  ``sn_*``                        74    M5      x = 98.60 um to 112.62 um
West   ``vi_*``, ``cm_*``              195   M4      y = 65.87 um to 103.12 um
South  ``ls_*``                        205   M5, M7  x = 18.13 um to 163.79 um
East   ``rg_*``, clocks, resets, scan  98    M4, M6  y = 7.21 um to 106.43 um
=====  ==============================  ====  ======  ================================

The north and west pins are placed by the floorplan script in the pin order of VMOU Interface, section 10,
four tracks (0.192 um) apart. The ``sn_*`` pins run from west to east on M5, centred over the range CAM's
broadcast point at 0.58 of the core width. On the west edge the ``vi_*`` pins come first from the north and
the ``cm_*`` pins below them, all on M4 and above the corner macros and their pin channels. The south and east
pins were placed by the pin placer next to the logic that they serve in release 1.1, and the floorplan
puts them back at those places from a table (``flow/pin_places.txt``), so on those edges ports and bus bits
interleave. No south pin lies in front of a record macro or its halo, and the four ``ls_visible_*`` pins lie
in the channel between the corner macro columns, at x = 18.1 um to 18.5 um. On the east edge the ``rg_*``
pins lie between y = 11.96 um and 27.71 um near the south-east corner, with cfg_clk and cfg_rst_n among them,
and core_clk lies at y = 50.0 um on M6. core_rst_n is placed by the floorplan script at the north end of the
east edge (y = 106.43 um), nearest the north outputs that it forces low. The scan ports of the eight core
chains are placed by the flow at the middle of the band of rows that each chain covers. The exact positions
are those of the abstract and of section 13.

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

Both clocks enter at the east edge, and each drives a tree of its own built from LVT buffers. No phase
relation between core_clk and cfg_clk is needed, because the register port crossing is synchronized inside the
block. The chip's clock must not need more uncertainty at the block than the table gives.

The trees are measured by sign-off and by the project's own clock report (``make measure`` and ``make
measure-eco``), as given in the following table. The insertion delay is counted from the clock pin. The
project's report walks each tree from its port and counts the registers, the register files and the clock
gates apart, each at the midpoint of its early and late arrival.

=========================================  ==============  ==================  ==================
Figure                                     Measured by     Base                ECO
=========================================  ==============  ==================  ==================
core_clk skew at SS                        sign-off        28.6 ps (run 36)    28.7 ps (run 36)
Skew of the port registers at SS           sign-off        10.7 ps (run 36)    10.7 ps (run 36)
core_clk mean insertion at SS              sign-off        245.1 ps (run 36)   245.3 ps (run 36)
core_clk mean insertion at FF              sign-off        146.9 ps (run 36)   146.9 ps (run 36)
cfg_clk mean insertion at SS               sign-off        56.3 ps (run 36)    56.3 ps (run 36)
cfg_clk mean insertion at FF               sign-off        32.8 ps (run 36)    32.8 ps (run 36)
core_clk register spread at SS             project report  30.4 ps (run 36)    30.5 ps (run 36)
core_clk register spread at FF             project report  20.4 ps (run 36)    20.3 ps (run 36)
core_clk registers, mean insertion at SS   project report  243.7 ps (run 36)   244.0 ps (run 36)
core_clk registers, mean insertion at FF   project report  145.6 ps (run 36)   145.8 ps (run 36)
Register files, mean insertion at SS       project report  168.3 ps (run 36)   168.4 ps (run 36)
Register files, mean insertion at FF       project report  100.7 ps (run 36)   100.8 ps (run 36)
Register files, least and most at SS       project report  151.3, 186.0 ps     151.3, 186.2 ps
                                                           (run 36)            (run 36)
Register-file gates before the registers'  project report  120 to 158 ps       the same
mean at SS                                                 (run 36)
Register-file gates before the registers'  project report  69 to 89 ps         the same
mean at FF                                                 (run 36)
Register-file clock pins before the        project report  58 to 92 ps         58 to 93 ps
registers' mean at SS                                      (run 36)            (run 36)
Register-file clock pins before the        project report  34 to 53 ps         35 to 52 ps
registers' mean at FF                                      (run 36)            (run 36)
Clock gates, mean insertion at SS          project report  181.8 ps (run 36)   182.0 ps (run 36)
Clock gates, mean insertion at FF          project report  111.0 ps (run 36)   111.1 ps (run 36)
Clock gates, earliest at SS                project report  85.8 ps (run 36)    86.2 ps (run 36)
cfg_clk registers, mean insertion at SS    project report  56.8 ps (run 36)    56.8 ps (run 36)
cfg_clk registers, mean insertion at FF    project report  33.0 ps (run 36)    33.0 ps (run 36)
=========================================  ==============  ==================  ==================

The report's 9,181 core_clk registers are the same set as sign-off's, and the two skews at SS agree within 1.8
ps. The skew is 28.6 ps against 18.2 ps in release 1.2, within the tree builder's bound of 40 ps, and the port
registers keep 10.7 ps, well inside sign-off's limit. The registers that no gate clocks arrive first, their
earliest leaf 11.3 ps before the mean, since the tree builder balanced the gated branches and left its own
leaves early (run 36).
The register files are clocked through their port gates, which hang on an early branch of core_clk on
purpose, so that the macros' clock pins lie 75 ps ahead of the registers' mean arrival at SS on average (run
36) and their inputs need no hold buffer (VMOU Block Specification, section 9.5). Each clock gate sees its
clock before the flops it drives by its own delay and that of the buffer levels below it, 52 ps on average
with one level and 120 ps with three (run 36), and its enable path is timed with that arrival (VMOU Block
Specification, section 7.1). The ECO keeps the clock trees of its base.

6. Port budgets
===============

Each interface's budget is the share of its clock's period that belongs to the neighbouring block, counted
from the mean clock arrival at the block's registers, so the insertion delay is not charged to the chip. The
rest is left inside the block for the wires and buffers from pin to register. The outside shares are derived
in VMOU Block Specification, section 7.3, and given in ps in the following table.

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

The minimum delay outside the block is 0 for every port, as the specification's limits require, so the
block meets hold for any input that changes at the mean clock arrival or later, and hold repair buffers the
input paths (756 buffers in the base, run 36). Inputs are taken as driven by BUFx2_ASAP7_75t_R and
outputs as loaded with 5 fF, and each switching port is buffered inside the block. The resets have a bound of
one period of their own clock in place of a budget, and their assertion has no hold requirement. In the
sign-off's timing of the base at SS, the worst output path runs from core_rst_n to sn_hit[1], at +53.0 ps,
against +52.4 ps for the worst path of the block (run 36).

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
base are given in the following table (the chain report of run 36), and the ECO keeps them.

===================  ============  =============  ========  ====================================
Chain                Input         Output         Clock     Length (flops)
===================  ============  =============  ========  ====================================
Core chains 0 to 7   scan_in[7:0]  scan_out[7:0]  core_clk  1,147 on chains 0 to 6, 1,148 on chain
                                                            7
Register port chain  scan_in[8]    scan_out[8]    cfg_clk   77
All chains                                                  9,254
===================  ============  =============  ========  ====================================

In shift mode scan_en is 1 and both clocks run at 10 ns. scan_en is also the test enable of every clock gate,
so every scan flop is clocked in shift, and so is every register file. The scan ports have 50% of the shift period, the ``sn_*`` ports keep
their 65% budget, and the other ports are not timed in shift. In functional mode scan_en must be held at 0.
The order of the flops on each chain is in the chain report of section 3. The scan shift through all nine
chains passed on the routed netlists of both databases (run 36), and the release runs (run 37) repeat it.
The spare cells hold no flop and are on no chain.

9. Registers
============

The register port is a four-phase handshake on cfg_clk with an 8-bit word index and 32-bit data, and has no
fixed latency. The register map (identification, configuration, control, status, four counters and eight
domain counts) is given in VMOU Interface, section 7.1, and the handshake in section 7.2.

10. Power and IR drop
=====================

Power is taken by sign-off at the typical corner on the sustained workload, which accepts one op and takes two
completions and two invalidations every cycle, with the activity counted over 2,000 cycles of the run (2,300
ns at 870 MHz, 2,200 ns at 909 MHz). The activity comes from a simulation without cell delays, so glitch power
is left out. The register files have a typical-only view, so every figure below is an estimate. The figures
are given in the following table.

==========================================  ==================  ==================
Figure                                      Base, run 36        ECO, run 36
==========================================  ==================  ==================
Power on the workload                       46.53 mW            48.15 mW
Of it in the eight register files           31.77 mW            32.73 mW
Of it in the clock network                  3.16 mW             3.31 mW
Of it in the sixteen register-file gates    0.02 mW             0.02 mW
Leakage at TT                               1.058 mW            1.059 mW
Standard-cell leakage at SS, from the flow  226.1 uW            not recorded
Static IR drop, VDD                         1.17% (8.18 mV)     1.21% (8.47 mV)
Static IR drop, VSS                         1.68% (11.8 mV)     1.74% (12.2 mV)
==========================================  ==================  ==================

The register files' share is their Liberty power, 22.17 mW on the base, and the 1.2 mW for each macro that the
specification's limits assume, 9.6 mW. In release 1.2 every clock pin of the macros toggled in every cycle and
their share was 48.16 mW of 63.30 mW. The port clock gates leave the seven ports that the workload never
accesses without a clock, which saves 16.4 mW in the register files on the workload, as predicted from the
access rates (VMOU Block Specification, section 9.6), and more on lighter traffic.

The static drop is held to 3% per rail inside the block, measured from the bump sites below with ideal
supplies. The grid was sized for 1.2 mW in each register file (VMOU Block Specification, section 9.4), while
the workload puts up to 6.1 mW in each of the busiest ones (run 36). The worst VSS drop lies at metadata A in
the south-west corner. The drops of the chip's grid and the block's grid add, so the chip must hold its own
drop to these sites within what its budget leaves after the block's 3%.

The mesh is fed at bump sites with 16 um pads on a 50 um pitch for each rail. Both rails share two rows, and
the columns alternate between the rails every 25 um, starting with VDD flush with the west edge of the core,
over the south-west register files. The sites are written by ``flow/power_grid.tcl`` and given to sign-off in
``signoff/vmou_common.toml``, each as three points 6 um apart along every M9 strap of its rail that lies
wholly under its pad. The sites that sign-off assumes are given in the following table, as pad centres in
block coordinates.

====  =====================================  ==============  =====================  ======
Rail  Pad centres, x (um)                    Rows, y (um)    M9 straps under pads   Points
====  =====================================  ==============  =====================  ======
VDD   9.08, 59.08, 109.08, 159.08            29.00, 79.00    3, 2, 2, 3             60
VSS   34.08, 84.08, 134.08                   29.00, 79.00    2, 3, 2                42
====  =====================================  ==============  =====================  ======

A VSS column at x = 184.08 um would leave the core and is left out, so VSS has six sites against VDD's eight.
The points lie at y = 23, 29 and 35 um in the lower row and 73, 79 and 85 um in the upper. The rows are
centred on the core, and run 36 measured the drop from these sites.

11. Spare cells and later changes
=================================

The base holds 32 groups of spare cells for metal-only changes, placed in the floorplan before any design
cell on an even grid of 7 columns and 5 rows over the core (VMOU Block Specification, section 9.2; the runs
record, run 31). Each group is one row of 53 sites, 0.773 um2, with the cells of the following table from
west to east. The cells are fixed and dont_touch, their inputs are tied to the group's own tie cells, and
their outputs are open.

==========  ======================  ==========
Role        Cell                    Inputs
==========  ======================  ==========
tiehi       TIEHIx1_ASAP7_75t_R     (drives the group's _high net)
nor2        NOR2x1_ASAP7_75t_R      high
tielo       TIELOx1_ASAP7_75t_R     (drives the group's _low net)
inv0, inv1  INVx2_ASAP7_75t_R       low
nand2       NAND2x1_ASAP7_75t_R     low
aoi21       AOI21x1_ASAP7_75t_R     low
oai21       OAI21x1_ASAP7_75t_R     low
xor2        XOR2x2_ASAP7_75t_L      low
==========  ======================  ==========

A cell is named spare_cCC_rRR_ROLE, with the column counted from the west and the row from the south, and the
tie nets spare_cCC_rRR_low and spare_cCC_rRR_high. The groups stand at the places in the following table,
which give the lower-left corner of each group's first cell in the base and the ECO database alike
(``build/vmou/floorplan/spare_cells.txt``, written by the floorplan). The grid cells c00_r00, c05_r00 and
c00_r01 lie on macros and hold no group.

===============  =========  =========
Group            x (um)     y (um)
===============  =========  =========
spare_c01_r00       41.580     11.610
spare_c02_r00       64.044     11.610
spare_c03_r00       81.162     11.340
spare_c04_r00      122.364     11.610
spare_c06_r00      167.076     11.610
spare_c01_r01       41.580     32.670
spare_c02_r01       64.044     32.670
spare_c03_r01       89.802     35.910
spare_c04_r01      115.560     35.910
spare_c05_r01      141.318     35.910
spare_c06_r01      167.076     32.670
spare_c00_r02       12.528     58.320
spare_c01_r02       41.580     53.730
spare_c02_r02       64.044     53.730
spare_c03_r02       89.802     53.730
spare_c04_r02      115.560     53.730
spare_c05_r02      141.318     53.730
spare_c06_r02      167.076     53.730
spare_c00_r03       12.528     75.060
spare_c01_r03       38.286     75.060
spare_c02_r03       64.044     75.060
spare_c03_r03       89.802     75.060
spare_c04_r03      115.560     75.060
spare_c05_r03      141.318     75.060
spare_c06_r03      167.076     75.060
spare_c00_r04       12.528     96.120
spare_c01_r04       38.286     96.120
spare_c02_r04       64.044     96.120
spare_c03_r04       89.802     96.120
spare_c04_r04      115.560     96.120
spare_c05_r04      141.318     96.120
spare_c06_r04      167.076     96.120
===============  =========  =========

A metal-only change connects spare inputs and outputs to design nets on M1 to M7 and leaves the inputs that
it does not use tied. It keeps every cell's place and master, the base layers (the cells, their wells and
pins, and fill), the supply mesh (M8, M9 and the straps below it) and the clock tree, and it routes only the
nets that it changes. The groups hold no flop, clock gate or strong buffer (VMOU Design Review, DR-44): the
utilization band of the outline left room for 24.7 um2 of spares, 0.36% of the cell area, and a scan flop in
each group did not fit.

Every spare of both databases is free, 224 logic cells in 32 groups. Release 1.4 made its change to the
staging claim on 16 of release 1.3's spares with a metal-only stage (``flow/metal.tcl`` at commit 77e99b0,
the runs record, run 34). That stage gave each gate a free spare of its master in the group nearest its pins,
least slack first, routed only the changed nets while every other net near them and every clock net was held,
and was held to its start by sign-off's frozen check with ``base_layers``. Release 1.5 has that change in its
RTL and builds its databases from it, so its build has no metal-only stage. A later metal-only change
on release 1.5's databases takes the stage from commit 77e99b0 and points it at the final databases of this
release.

A logic change that needs new cells can instead be made as a functional patch, as release 1.2 fixed the
staging claim on release 1.1's base. ``make patch PATCH=eco/NAME PATCH_PREFIX=PREFIX`` synthesizes the added
gates of ``eco/NAME.sv`` within ``eco/NAME.sdc``, joins them to the design by the pin table ``eco/NAME.tcl``,
places them on free sites beside the pins that they connect after leakage recovery, routes only the changed
nets while the wires of every other net near them and of the clock nets are held, and repairs the patch's
paths by flavour alone (``flow/patch.tcl``). ``make equivalence-patch`` proves the synthesized netlist with
the patch equal to the changed RTL, and the finish stage and ``make eco`` then follow as for the base.

12. Open items
==============

The items in the following table are open at hand-off, each with its reason.

+-----------------------------------+---------------------------------------------------------------------------+
| Item                              | Reason                                                                    |
+===================================+===========================================================================+
| Minimum input delay               | The constraints take a minimum input delay of 0 from the mean clock       |
|                                   | arrival, as the specification's limits require, so hold repair adds       |
|                                   | buffers to the input bits, 756 of the base's 1,458 hold buffers (run 36). |
|                                   | A chip whose drivers give a real minimum delay needs fewer, but the       |
|                                   | limits allow no larger figure. The surplus costs area and leakage but no  |
|                                   | function.                                                                 |
+-----------------------------------+---------------------------------------------------------------------------+
| Spare cells                       | The utilization band of the outline left room for 32 groups, 24.7 um2 or  |
|                                   | 0.36% of the cell area, against the 1% aimed at, and the groups hold no   |
|                                   | flop, clock gate or strong buffer (DR-44). All 224 logic spares are free  |
|                                   | (section 11).                                                             |
+-----------------------------------+---------------------------------------------------------------------------+
| Clock gates' lead                 | Each clock gate sees its clock before its flops by its own delay and that |
|                                   | of the buffer levels below it, 31.6 to 119.9 ps at SS, and the register   |
|                                   | files' gates 120 to 158 ps before the registers' mean, so their worst     |
|                                   | enable path keeps +91.8 ps at 870 MHz (run 36). VMOU Block Specification, |
|                                   | section 7.1, states these figures in place of the 30 to 50 ps first       |
|                                   | assumed.                                                                  |
+-----------------------------------+---------------------------------------------------------------------------+
| Gate enables stuck high           | A register-file gate whose enable is stuck high wastes power but changes  |
|                                   | nothing at the pins, so the bench cannot see it. The activity check sees  |
|                                   | it only on the seven ports that the workload does not access, not on the  |
|                                   | nine that the workload accesses in every cycle (runs/rf_gate_force.txt).  |
+-----------------------------------+---------------------------------------------------------------------------+
| Clock skew                        | core_clk's skew at the registers is 28.6 ps at SS, against 18.2 ps in     |
|                                   | release 1.2, within the tree builder's bound of 40 ps and with the port   |
|                                   | registers inside sign-off's limit. The registers that no gate clocks      |
|                                   | arrive first, their earliest leaf 11.3 ps before the mean, as the tree    |
|                                   | builder left its own leaves early (run 36). It was left, since hold and   |
|                                   | port skew pass.                                                           |
+-----------------------------------+---------------------------------------------------------------------------+
| RVT scan flops                    | The leakage recovery swaps flops to RVT where their paths keep 45 ps of   |
|                                   | setup slack at SS, as VMOU Block Specification, section 7.1, allows. An   |
|                                   | RVT flop takes about 135 ps for clock to output and setup, against the 97 |
|                                   | ps of an LVT flop in the budget, so only timing shows the margin of their |
|                                   | paths.                                                                    |
+-----------------------------------+---------------------------------------------------------------------------+
| Passes of a refused store         | A store or release refused staging credits can be passed by stores of     |
|                                   | another domain that fit above the floor while its own claim waits for its |
|                                   | fit test and pick (DR-30). It still takes the claim in turn and is        |
|                                   | released within 10 cycles of the return of its need. The number of such   |
|                                   | passes in the worst case was not established, and the message model's     |
|                                   | runs claim, claim_at_once and visible_bound stop on them (run 34). DR-37  |
|                                   | is fixed in release 1.4 and DR-38 passes its run at the pins. While       |
|                                   | other domains keep stores parked, the claim of release 1.4 no longer      |
|                                   | lapses, and a store of a domain with nothing parked then needs 8 more     |
|                                   | credits free on port 1 (DR-46).                                           |
+-----------------------------------+---------------------------------------------------------------------------+
| Ordering models                   | The two-lane pipeline configuration is searched to the end with one line, |
|                                   | so lanes hitting different entries in one cycle are not searched (DR-33,  |
|                                   | run 26). The bound on passes of a refused store is searched only where it |
|                                   | fails.                                                                    |
+-----------------------------------+---------------------------------------------------------------------------+
| Testbench                         | The workload run judges its own rates and latencies, and each check was   |
|                                   | seen to fail once (run 27). Replays of a load before it becomes protected |
|                                   | have no bound in count, because the older ops' commits wait on the LSU,   |
|                                   | and their spacing is checked (DR-31). The claimant's 10-cycle bound is    |
|                                   | reached exactly with seven parked stores ahead of it (DR-32), but the     |
|                                   | cycles that a waiting release on port 0 or a replay start add to it are   |
|                                   | not exercised.                                                            |
+-----------------------------------+---------------------------------------------------------------------------+
| Register-file layouts             | The kit has none, so the GDS holds the eight macros as empty cells, and   |
|                                   | sign-off's DRC and layout check take them as their LEF pins.              |
+-----------------------------------+---------------------------------------------------------------------------+
| Figures through the register      | The register files have a typical-only view, so the paths through them,   |
| files                             | the power and the IR drop are estimates.                                  |
+-----------------------------------+---------------------------------------------------------------------------+
| DRC markers in stock-block rules  | Sign-off's DRC does not judge the markers in 15 rules that the kit's      |
|                                   | stock blocks also break, which were 41,794 on the base and 41,891 on the  |
|                                   | ECO database (run 36).                                                    |
+-----------------------------------+---------------------------------------------------------------------------+
| One RC model for both corners     | The kit's extraction rules hold one RC model, so the slow and the fast    |
|                                   | corner are timed on the same wire parasitics (section 2.4).               |
+-----------------------------------+---------------------------------------------------------------------------+

Sign-off's rtl check proved the next states of all 9,276 registers, the 242 outputs and the 1,160 macro inputs
equal to the frozen RTL in each database, with no compare point left to random runs (run 36). The project's
equivalence job proves the placed, routed and ECO netlists of the same databases equal to the RTL at every
compare point (run 36).

13. Pin table
=============

The signal pins are listed in the following table by edge, north, west, south and east, and in order along
each edge, counted from west to east on the north and south edges and from south to north on the west and east
edges. Each position is the centre of the pin shape. The table is generated by ``scripts/pin_table.py --rst``
from the final DEF of the base of run 36 and must not be edited by hand. Every pin lies where it lay in
releases 1.1 and 1.2. The pins are frozen for the ECO, and the frozen check of run 36 found no change to them,
so the table serves both databases. It is made again with
``python3 scripts/pin_table.py --update doc/handoff.rst build/vmou/final/vmou.def``.

.. pin table begin
   Generated by scripts/pin_table.py --rst from the DEF vmou.def. Do not edit by hand.

=====  =====  ====================  =====  =======  =======
Edge   Order  Pin                   Layer  x (um)   y (um)
=====  =====  ====================  =====  =======  =======
North  1      sn_inv0_valid         M5     98.604   107.958
North  2      sn_inv1_valid         M5     98.796   107.958
North  3      sn_inv0_line[0]       M5     98.988   107.958
North  4      sn_inv0_line[1]       M5     99.180   107.958
North  5      sn_inv0_line[2]       M5     99.372   107.958
North  6      sn_inv0_line[3]       M5     99.564   107.958
North  7      sn_inv0_line[4]       M5     99.756   107.958
North  8      sn_inv0_line[5]       M5     99.948   107.958
North  9      sn_inv0_line[6]       M5     100.140  107.958
North  10     sn_inv0_line[7]       M5     100.332  107.958
North  11     sn_inv0_line[8]       M5     100.524  107.958
North  12     sn_inv0_line[9]       M5     100.716  107.958
North  13     sn_inv0_line[10]      M5     100.908  107.958
North  14     sn_inv0_line[11]      M5     101.100  107.958
North  15     sn_inv0_line[12]      M5     101.292  107.958
North  16     sn_inv0_line[13]      M5     101.484  107.958
North  17     sn_inv0_line[14]      M5     101.676  107.958
North  18     sn_inv0_line[15]      M5     101.868  107.958
North  19     sn_inv0_line[16]      M5     102.060  107.958
North  20     sn_inv0_line[17]      M5     102.252  107.958
North  21     sn_inv0_line[18]      M5     102.444  107.958
North  22     sn_inv0_line[19]      M5     102.636  107.958
North  23     sn_inv0_line[20]      M5     102.828  107.958
North  24     sn_inv0_line[21]      M5     103.020  107.958
North  25     sn_inv0_line[22]      M5     103.212  107.958
North  26     sn_inv0_line[23]      M5     103.404  107.958
North  27     sn_inv0_line[24]      M5     103.596  107.958
North  28     sn_inv0_line[25]      M5     103.788  107.958
North  29     sn_inv0_line[26]      M5     103.980  107.958
North  30     sn_inv0_line[27]      M5     104.172  107.958
North  31     sn_inv0_line[28]      M5     104.364  107.958
North  32     sn_inv0_line[29]      M5     104.556  107.958
North  33     sn_inv0_line[30]      M5     104.748  107.958
North  34     sn_inv0_line[31]      M5     104.940  107.958
North  35     sn_inv0_line[32]      M5     105.132  107.958
North  36     sn_inv0_line[33]      M5     105.324  107.958
North  37     sn_inv1_line[0]       M5     105.516  107.958
North  38     sn_inv1_line[1]       M5     105.708  107.958
North  39     sn_inv1_line[2]       M5     105.900  107.958
North  40     sn_inv1_line[3]       M5     106.092  107.958
North  41     sn_inv1_line[4]       M5     106.284  107.958
North  42     sn_inv1_line[5]       M5     106.476  107.958
North  43     sn_inv1_line[6]       M5     106.668  107.958
North  44     sn_inv1_line[7]       M5     106.860  107.958
North  45     sn_inv1_line[8]       M5     107.052  107.958
North  46     sn_inv1_line[9]       M5     107.244  107.958
North  47     sn_inv1_line[10]      M5     107.436  107.958
North  48     sn_inv1_line[11]      M5     107.628  107.958
North  49     sn_inv1_line[12]      M5     107.820  107.958
North  50     sn_inv1_line[13]      M5     108.012  107.958
North  51     sn_inv1_line[14]      M5     108.204  107.958
North  52     sn_inv1_line[15]      M5     108.396  107.958
North  53     sn_inv1_line[16]      M5     108.588  107.958
North  54     sn_inv1_line[17]      M5     108.780  107.958
North  55     sn_inv1_line[18]      M5     108.972  107.958
North  56     sn_inv1_line[19]      M5     109.164  107.958
North  57     sn_inv1_line[20]      M5     109.356  107.958
North  58     sn_inv1_line[21]      M5     109.548  107.958
North  59     sn_inv1_line[22]      M5     109.740  107.958
North  60     sn_inv1_line[23]      M5     109.932  107.958
North  61     sn_inv1_line[24]      M5     110.124  107.958
North  62     sn_inv1_line[25]      M5     110.316  107.958
North  63     sn_inv1_line[26]      M5     110.508  107.958
North  64     sn_inv1_line[27]      M5     110.700  107.958
North  65     sn_inv1_line[28]      M5     110.892  107.958
North  66     sn_inv1_line[29]      M5     111.084  107.958
North  67     sn_inv1_line[30]      M5     111.276  107.958
North  68     sn_inv1_line[31]      M5     111.468  107.958
North  69     sn_inv1_line[32]      M5     111.660  107.958
North  70     sn_inv1_line[33]      M5     111.852  107.958
North  71     sn_ack[0]             M5     112.044  107.958
North  72     sn_ack[1]             M5     112.236  107.958
North  73     sn_hit[0]             M5     112.428  107.958
North  74     sn_hit[1]             M5     112.620  107.958
West   1      cm_kind[2]            M4     0.042    65.868
West   2      cm_kind[1]            M4     0.042    66.060
West   3      cm_kind[0]            M4     0.042    66.252
West   4      cm_tag[22]            M4     0.042    66.444
West   5      cm_tag[21]            M4     0.042    66.636
West   6      cm_tag[20]            M4     0.042    66.828
West   7      cm_tag[19]            M4     0.042    67.020
West   8      cm_tag[18]            M4     0.042    67.212
West   9      cm_tag[17]            M4     0.042    67.404
West   10     cm_tag[16]            M4     0.042    67.596
West   11     cm_tag[15]            M4     0.042    67.788
West   12     cm_tag[14]            M4     0.042    67.980
West   13     cm_tag[13]            M4     0.042    68.172
West   14     cm_tag[12]            M4     0.042    68.364
West   15     cm_tag[11]            M4     0.042    68.556
West   16     cm_tag[10]            M4     0.042    68.748
West   17     cm_tag[9]             M4     0.042    68.940
West   18     cm_tag[8]             M4     0.042    69.132
West   19     cm_tag[7]             M4     0.042    69.324
West   20     cm_tag[6]             M4     0.042    69.516
West   21     cm_tag[5]             M4     0.042    69.708
West   22     cm_tag[4]             M4     0.042    69.900
West   23     cm_tag[3]             M4     0.042    70.092
West   24     cm_tag[2]             M4     0.042    70.284
West   25     cm_tag[1]             M4     0.042    70.476
West   26     cm_tag[0]             M4     0.042    70.668
West   27     cm_entry[5]           M4     0.042    70.860
West   28     cm_entry[4]           M4     0.042    71.052
West   29     cm_entry[3]           M4     0.042    71.244
West   30     cm_entry[2]           M4     0.042    71.436
West   31     cm_entry[1]           M4     0.042    71.628
West   32     cm_entry[0]           M4     0.042    71.820
West   33     cm_valid              M4     0.042    72.012
West   34     vi_ready              M4     0.042    72.204
West   35     vi_op[159]            M4     0.042    72.396
West   36     vi_op[158]            M4     0.042    72.588
West   37     vi_op[157]            M4     0.042    72.780
West   38     vi_op[156]            M4     0.042    72.972
West   39     vi_op[155]            M4     0.042    73.164
West   40     vi_op[154]            M4     0.042    73.356
West   41     vi_op[153]            M4     0.042    73.548
West   42     vi_op[152]            M4     0.042    73.740
West   43     vi_op[151]            M4     0.042    73.932
West   44     vi_op[150]            M4     0.042    74.124
West   45     vi_op[149]            M4     0.042    74.316
West   46     vi_op[148]            M4     0.042    74.508
West   47     vi_op[147]            M4     0.042    74.700
West   48     vi_op[146]            M4     0.042    74.892
West   49     vi_op[145]            M4     0.042    75.084
West   50     vi_op[144]            M4     0.042    75.276
West   51     vi_op[143]            M4     0.042    75.468
West   52     vi_op[142]            M4     0.042    75.660
West   53     vi_op[141]            M4     0.042    75.852
West   54     vi_op[140]            M4     0.042    76.044
West   55     vi_op[139]            M4     0.042    76.236
West   56     vi_op[138]            M4     0.042    76.428
West   57     vi_op[137]            M4     0.042    76.620
West   58     vi_op[136]            M4     0.042    76.812
West   59     vi_op[135]            M4     0.042    77.004
West   60     vi_op[134]            M4     0.042    77.196
West   61     vi_op[133]            M4     0.042    77.388
West   62     vi_op[132]            M4     0.042    77.580
West   63     vi_op[131]            M4     0.042    77.772
West   64     vi_op[130]            M4     0.042    77.964
West   65     vi_op[129]            M4     0.042    78.156
West   66     vi_op[128]            M4     0.042    78.348
West   67     vi_op[127]            M4     0.042    78.540
West   68     vi_op[126]            M4     0.042    78.732
West   69     vi_op[125]            M4     0.042    78.924
West   70     vi_op[124]            M4     0.042    79.116
West   71     vi_op[123]            M4     0.042    79.308
West   72     vi_op[122]            M4     0.042    79.500
West   73     vi_op[121]            M4     0.042    79.692
West   74     vi_op[120]            M4     0.042    79.884
West   75     vi_op[119]            M4     0.042    80.076
West   76     vi_op[118]            M4     0.042    80.268
West   77     vi_op[117]            M4     0.042    80.460
West   78     vi_op[116]            M4     0.042    80.652
West   79     vi_op[115]            M4     0.042    80.844
West   80     vi_op[114]            M4     0.042    81.036
West   81     vi_op[113]            M4     0.042    81.228
West   82     vi_op[112]            M4     0.042    81.420
West   83     vi_op[111]            M4     0.042    81.612
West   84     vi_op[110]            M4     0.042    81.804
West   85     vi_op[109]            M4     0.042    81.996
West   86     vi_op[108]            M4     0.042    82.188
West   87     vi_op[107]            M4     0.042    82.380
West   88     vi_op[106]            M4     0.042    82.572
West   89     vi_op[105]            M4     0.042    82.764
West   90     vi_op[104]            M4     0.042    82.956
West   91     vi_op[103]            M4     0.042    83.148
West   92     vi_op[102]            M4     0.042    83.340
West   93     vi_op[101]            M4     0.042    83.532
West   94     vi_op[100]            M4     0.042    83.724
West   95     vi_op[99]             M4     0.042    83.916
West   96     vi_op[98]             M4     0.042    84.108
West   97     vi_op[97]             M4     0.042    84.300
West   98     vi_op[96]             M4     0.042    84.492
West   99     vi_op[95]             M4     0.042    84.684
West   100    vi_op[94]             M4     0.042    84.876
West   101    vi_op[93]             M4     0.042    85.068
West   102    vi_op[92]             M4     0.042    85.260
West   103    vi_op[91]             M4     0.042    85.452
West   104    vi_op[90]             M4     0.042    85.644
West   105    vi_op[89]             M4     0.042    85.836
West   106    vi_op[88]             M4     0.042    86.028
West   107    vi_op[87]             M4     0.042    86.220
West   108    vi_op[86]             M4     0.042    86.412
West   109    vi_op[85]             M4     0.042    86.604
West   110    vi_op[84]             M4     0.042    86.796
West   111    vi_op[83]             M4     0.042    86.988
West   112    vi_op[82]             M4     0.042    87.180
West   113    vi_op[81]             M4     0.042    87.372
West   114    vi_op[80]             M4     0.042    87.564
West   115    vi_op[79]             M4     0.042    87.756
West   116    vi_op[78]             M4     0.042    87.948
West   117    vi_op[77]             M4     0.042    88.140
West   118    vi_op[76]             M4     0.042    88.332
West   119    vi_op[75]             M4     0.042    88.524
West   120    vi_op[74]             M4     0.042    88.716
West   121    vi_op[73]             M4     0.042    88.908
West   122    vi_op[72]             M4     0.042    89.100
West   123    vi_op[71]             M4     0.042    89.292
West   124    vi_op[70]             M4     0.042    89.484
West   125    vi_op[69]             M4     0.042    89.676
West   126    vi_op[68]             M4     0.042    89.868
West   127    vi_op[67]             M4     0.042    90.060
West   128    vi_op[66]             M4     0.042    90.252
West   129    vi_op[65]             M4     0.042    90.444
West   130    vi_op[64]             M4     0.042    90.636
West   131    vi_op[63]             M4     0.042    90.828
West   132    vi_op[62]             M4     0.042    91.020
West   133    vi_op[61]             M4     0.042    91.212
West   134    vi_op[60]             M4     0.042    91.404
West   135    vi_op[59]             M4     0.042    91.596
West   136    vi_op[58]             M4     0.042    91.788
West   137    vi_op[57]             M4     0.042    91.980
West   138    vi_op[56]             M4     0.042    92.172
West   139    vi_op[55]             M4     0.042    92.364
West   140    vi_op[54]             M4     0.042    92.556
West   141    vi_op[53]             M4     0.042    92.748
West   142    vi_op[52]             M4     0.042    92.940
West   143    vi_op[51]             M4     0.042    93.132
West   144    vi_op[50]             M4     0.042    93.324
West   145    vi_op[49]             M4     0.042    93.516
West   146    vi_op[48]             M4     0.042    93.708
West   147    vi_op[47]             M4     0.042    93.900
West   148    vi_op[46]             M4     0.042    94.092
West   149    vi_op[45]             M4     0.042    94.284
West   150    vi_op[44]             M4     0.042    94.476
West   151    vi_op[43]             M4     0.042    94.668
West   152    vi_op[42]             M4     0.042    94.860
West   153    vi_op[41]             M4     0.042    95.052
West   154    vi_op[40]             M4     0.042    95.244
West   155    vi_op[39]             M4     0.042    95.436
West   156    vi_op[38]             M4     0.042    95.628
West   157    vi_op[37]             M4     0.042    95.820
West   158    vi_op[36]             M4     0.042    96.012
West   159    vi_op[35]             M4     0.042    96.204
West   160    vi_op[34]             M4     0.042    96.396
West   161    vi_op[33]             M4     0.042    96.588
West   162    vi_op[32]             M4     0.042    96.780
West   163    vi_op[31]             M4     0.042    96.972
West   164    vi_op[30]             M4     0.042    97.164
West   165    vi_op[29]             M4     0.042    97.356
West   166    vi_op[28]             M4     0.042    97.548
West   167    vi_op[27]             M4     0.042    97.740
West   168    vi_op[26]             M4     0.042    97.932
West   169    vi_op[25]             M4     0.042    98.124
West   170    vi_op[24]             M4     0.042    98.316
West   171    vi_op[23]             M4     0.042    98.508
West   172    vi_op[22]             M4     0.042    98.700
West   173    vi_op[21]             M4     0.042    98.892
West   174    vi_op[20]             M4     0.042    99.084
West   175    vi_op[19]             M4     0.042    99.276
West   176    vi_op[18]             M4     0.042    99.468
West   177    vi_op[17]             M4     0.042    99.660
West   178    vi_op[16]             M4     0.042    99.852
West   179    vi_op[15]             M4     0.042    100.044
West   180    vi_op[14]             M4     0.042    100.236
West   181    vi_op[13]             M4     0.042    100.428
West   182    vi_op[12]             M4     0.042    100.620
West   183    vi_op[11]             M4     0.042    100.812
West   184    vi_op[10]             M4     0.042    101.004
West   185    vi_op[9]              M4     0.042    101.196
West   186    vi_op[8]              M4     0.042    101.388
West   187    vi_op[7]              M4     0.042    101.580
West   188    vi_op[6]              M4     0.042    101.772
West   189    vi_op[5]              M4     0.042    101.964
West   190    vi_op[4]              M4     0.042    102.156
West   191    vi_op[3]              M4     0.042    102.348
West   192    vi_op[2]              M4     0.042    102.540
West   193    vi_op[1]              M4     0.042    102.732
West   194    vi_op[0]              M4     0.042    102.924
West   195    vi_valid              M4     0.042    103.116
South  1      ls_visible_valid      M7     18.128   0.035
South  2      ls_visible_domain[2]  M7     18.384   0.035
South  3      ls_visible_domain[1]  M5     18.396   0.042
South  4      ls_visible_domain[0]  M5     18.492   0.042
South  5      ls_stage_credit[1]    M5     65.148   0.042
South  6      ls_stage_credit[0]    M7     65.232   0.035
South  7      ls_iss1_tag[9]        M5     87.036   0.042
South  8      ls_iss1_tag[10]       M7     87.120   0.035
South  9      ls_iss1_tag[11]       M5     87.132   0.042
South  10     ls_iss1_tag[0]        M7     87.248   0.035
South  11     ls_iss0_tag[9]        M7     88.528   0.035
South  12     ls_iss0_tag[10]       M5     88.572   0.042
South  13     ls_iss0_tag[0]        M7     88.656   0.035
South  14     ls_iss0_tag[11]       M5     88.764   0.042
South  15     ls_iss1_record[44]    M5     90.396   0.042
South  16     ls_iss1_record[41]    M7     90.448   0.035
South  17     ls_iss1_record[43]    M7     90.704   0.035
South  18     ls_iss1_record[42]    M7     91.600   0.035
South  19     ls_iss1_record[40]    M5     92.028   0.042
South  20     ls_cpl1_tag[3]        M7     92.240   0.035
South  21     ls_cpl0_tag[6]        M5     92.316   0.042
South  22     ls_cpl0_tag[5]        M7     92.368   0.035
South  23     ls_cpl0_tag[4]        M5     92.412   0.042
South  24     ls_cpl0_tag[3]        M7     92.496   0.035
South  25     ls_cpl0_tag[2]        M5     92.508   0.042
South  26     ls_cpl0_tag[1]        M5     92.604   0.042
South  27     ls_cpl0_tag[0]        M7     92.624   0.035
South  28     ls_cpl1_tag[0]        M5     113.724  0.042
South  29     ls_cpl1_tag[1]        M7     113.744  0.035
South  30     ls_cpl1_tag[2]        M5     113.820  0.042
South  31     ls_cpl1_tag[4]        M7     113.872  0.035
South  32     ls_cpl1_tag[5]        M5     113.916  0.042
South  33     ls_cpl1_tag[6]        M7     114.000  0.035
South  34     ls_iss0_replay        M5     114.012  0.042
South  35     ls_iss1_replay        M5     114.108  0.042
South  36     ls_cpl0_tag[7]        M5     114.300  0.042
South  37     ls_cpl1_tag[7]        M5     114.492  0.042
South  38     ls_cpl0_tag[8]        M5     114.588  0.042
South  39     ls_cpl1_tag[8]        M5     114.780  0.042
South  40     ls_iss1_record[5]     M7     120.528  0.035
South  41     ls_iss1_record[45]    M5     122.172  0.042
South  42     ls_cpl0_valid         M5     122.748  0.042
South  43     ls_cpl1_valid         M7     123.216  0.035
South  44     ls_iss1_record[0]     M5     123.228  0.042
South  45     ls_iss1_record[8]     M5     123.612  0.042
South  46     ls_iss1_record[4]     M5     124.188  0.042
South  47     ls_iss1_record[10]    M5     124.284  0.042
South  48     ls_iss1_record[12]    M5     125.244  0.042
South  49     ls_iss1_record[1]     M7     125.392  0.035
South  50     ls_iss1_record[9]     M7     125.648  0.035
South  51     ls_iss1_record[3]     M5     125.724  0.042
South  52     ls_iss1_record[15]    M5     126.396  0.042
South  53     ls_iss0_record[40]    M7     126.416  0.035
South  54     ls_iss1_record[17]    M7     127.056  0.035
South  55     ls_iss1_record[20]    M5     127.164  0.042
South  56     ls_iss1_record[13]    M5     127.260  0.042
South  57     ls_iss1_record[24]    M7     127.312  0.035
South  58     ls_iss1_record[23]    M5     127.836  0.042
South  59     ls_iss0_record[43]    M5     127.932  0.042
South  60     ls_iss1_record[19]    M7     128.464  0.035
South  61     ls_cpl0_tag[11]       M7     129.104  0.035
South  62     ls_iss1_record[18]    M5     129.180  0.042
South  63     ls_iss0_record[3]     M5     129.564  0.042
South  64     ls_iss1_record[26]    M5     129.660  0.042
South  65     ls_cpl0_tag[9]        M5     129.852  0.042
South  66     ls_iss0_record[28]    M7     130.000  0.035
South  67     ls_cpl0_tag[10]       M5     130.044  0.042
South  68     ls_iss0_record[26]    M7     130.384  0.035
South  69     ls_iss1_record[28]    M5     130.716  0.042
South  70     ls_iss0_record[22]    M7     130.768  0.035
South  71     ls_iss1_tag[1]        M5     130.908  0.042
South  72     ls_iss0_record[44]    M7     131.152  0.035
South  73     ls_hold[7]            M5     131.196  0.042
South  74     ls_iss0_tag[1]        M5     131.388  0.042
South  75     ls_iss1_record[31]    M7     131.408  0.035
South  76     ls_iss1_record[14]    M5     131.484  0.042
South  77     ls_iss0_record[4]     M7     131.536  0.035
South  78     ls_cpl1_tag[11]       M5     131.580  0.042
South  79     ls_iss1_record[29]    M5     131.676  0.042
South  80     ls_iss0_record[42]    M5     131.772  0.042
South  81     ls_iss1_record[61]    M7     131.792  0.035
South  82     ls_iss0_record[41]    M7     132.048  0.035
South  83     ls_cpl1_tag[10]       M5     132.060  0.042
South  84     ls_cpl1_tag[9]        M5     132.156  0.042
South  85     ls_iss1_record[63]    M7     132.176  0.035
South  86     ls_iss0_record[46]    M5     132.252  0.042
South  87     ls_iss1_tag[7]        M7     132.304  0.035
South  88     ls_iss0_record[10]    M5     132.348  0.042
South  89     ls_iss0_record[25]    M7     132.432  0.035
South  90     ls_iss0_tag[3]        M5     132.540  0.042
South  91     ls_iss1_record[56]    M7     132.560  0.035
South  92     ls_iss0_record[47]    M5     132.636  0.042
South  93     ls_iss1_tag[6]        M5     132.828  0.042
South  94     ls_iss0_record[27]    M5     132.924  0.042
South  95     ls_iss0_record[29]    M7     132.944  0.035
South  96     ls_iss1_record[62]    M7     133.072  0.035
South  97     ls_iss1_record[53]    M7     133.200  0.035
South  98     ls_iss1_record[38]    M5     133.212  0.042
South  99     ls_iss1_record[27]    M7     133.328  0.035
South  100    ls_iss0_record[31]    M5     133.404  0.042
South  101    ls_iss0_tag[7]        M5     133.500  0.042
South  102    ls_iss0_tag[2]        M7     133.584  0.035
South  103    ls_iss0_record[20]    M5     133.596  0.042
South  104    ls_iss1_tag[3]        M7     133.712  0.035
South  105    ls_iss0_record[9]     M5     133.788  0.042
South  106    ls_iss1_record[36]    M7     133.840  0.035
South  107    ls_iss1_record[30]    M5     133.884  0.042
South  108    ls_iss1_record[49]    M5     133.980  0.042
South  109    ls_iss0_record[1]     M5     134.076  0.042
South  110    ls_iss0_tag[5]        M7     134.352  0.035
South  111    ls_iss1_tag[5]        M5     134.460  0.042
South  112    ls_iss1_record[35]    M7     134.480  0.035
South  113    ls_iss0_record[8]     M5     134.556  0.042
South  114    ls_iss0_record[6]     M7     134.608  0.035
South  115    ls_iss1_record[37]    M5     134.652  0.042
South  116    ls_iss0_record[45]    M7     134.736  0.035
South  117    ls_iss1_record[59]    M5     134.748  0.042
South  118    ls_iss1_tag[8]        M5     134.844  0.042
South  119    ls_iss1_tag[4]        M7     134.864  0.035
South  120    ls_iss1_tag[2]        M5     134.940  0.042
South  121    ls_iss1_record[47]    M7     134.992  0.035
South  122    ls_hold[0]            M5     135.036  0.042
South  123    ls_iss0_record[5]     M7     135.120  0.035
South  124    ls_iss0_record[14]    M5     135.132  0.042
South  125    ls_iss1_record[34]    M5     135.228  0.042
South  126    ls_iss0_tag[8]        M7     135.248  0.035
South  127    ls_iss0_tag[6]        M5     135.324  0.042
South  128    ls_iss0_record[15]    M7     135.376  0.035
South  129    ls_iss0_record[23]    M5     135.420  0.042
South  130    ls_iss0_record[0]     M7     135.504  0.035
South  131    ls_iss0_record[63]    M5     135.516  0.042
South  132    ls_iss0_record[59]    M5     135.612  0.042
South  133    ls_iss0_record[18]    M7     135.632  0.035
South  134    ls_iss0_record[16]    M5     135.708  0.042
South  135    ls_iss0_record[12]    M7     135.760  0.035
South  136    ls_iss0_record[13]    M5     135.804  0.042
South  137    ls_iss0_record[11]    M7     135.888  0.035
South  138    ls_hold[1]            M5     135.900  0.042
South  139    ls_iss0_record[17]    M5     157.020  0.042
South  140    ls_iss0_record[30]    M5     157.116  0.042
South  141    ls_iss0_tag[4]        M5     157.308  0.042
South  142    ls_iss0_record[38]    M5     157.884  0.042
South  143    ls_rpl_entry[0]       M7     157.904  0.035
South  144    ls_iss0_record[34]    M5     157.980  0.042
South  145    ls_rpl_entry[5]       M7     158.032  0.035
South  146    ls_iss0_record[62]    M7     158.160  0.035
South  147    ls_iss0_record[53]    M5     158.172  0.042
South  148    ls_rpl_entry[4]       M5     158.268  0.042
South  149    ls_iss0_record[49]    M7     158.288  0.035
South  150    ls_rpl_entry[1]       M7     158.544  0.035
South  151    ls_rpl_entry[3]       M5     158.556  0.042
South  152    ls_iss0_record[36]    M5     158.652  0.042
South  153    ls_iss0_record[56]    M7     158.672  0.035
South  154    ls_iss1_record[22]    M5     158.748  0.042
South  155    ls_iss0_record[37]    M7     158.800  0.035
South  156    ls_iss1_record[46]    M5     158.844  0.042
South  157    ls_iss0_record[19]    M7     158.928  0.035
South  158    ls_iss1_record[16]    M5     158.940  0.042
South  159    ls_iss0_record[61]    M5     159.036  0.042
South  160    ls_iss1_record[11]    M7     159.056  0.035
South  161    ls_rpl_entry[2]       M5     159.132  0.042
South  162    ls_iss1_record[6]     M7     159.312  0.035
South  163    ls_iss0_record[35]    M5     159.420  0.042
South  164    ls_iss0_record[58]    M5     159.612  0.042
South  165    ls_iss0_record[39]    M5     159.900  0.042
South  166    ls_iss0_record[48]    M5     160.092  0.042
South  167    ls_iss0_record[24]    M5     160.188  0.042
South  168    ls_iss0_record[51]    M7     160.208  0.035
South  169    ls_iss0_record[52]    M5     160.284  0.042
South  170    ls_iss1_record[25]    M7     160.336  0.035
South  171    ls_iss0_record[57]    M5     160.476  0.042
South  172    ls_iss1_record[39]    M7     160.592  0.035
South  173    ls_iss1_record[48]    M5     160.668  0.042
South  174    ls_iss1_record[58]    M7     160.720  0.035
South  175    ls_iss1_record[21]    M5     160.860  0.042
South  176    ls_iss0_record[32]    M5     161.052  0.042
South  177    ls_iss0_record[55]    M7     161.104  0.035
South  178    ls_iss1_record[51]    M5     161.148  0.042
South  179    ls_iss1_record[52]    M5     161.340  0.042
South  180    ls_iss0_credit        M7     161.360  0.035
South  181    ls_iss0_record[21]    M5     162.012  0.042
South  182    ls_iss0_record[50]    M5     162.108  0.042
South  183    ls_iss0_record[60]    M7     162.128  0.035
South  184    ls_iss0_record[7]     M5     162.204  0.042
South  185    ls_iss0_record[33]    M7     162.256  0.035
South  186    ls_iss1_record[32]    M5     162.300  0.042
South  187    ls_iss0_record[54]    M7     162.384  0.035
South  188    ls_iss0_record[2]     M5     162.396  0.042
South  189    ls_iss1_record[57]    M5     162.492  0.042
South  190    ls_iss0_valid         M5     162.972  0.042
South  191    ls_iss1_record[7]     M7     163.024  0.035
South  192    ls_iss1_record[55]    M5     163.068  0.042
South  193    ls_iss1_record[2]     M7     163.152  0.035
South  194    ls_hold[4]            M5     163.164  0.042
South  195    ls_iss1_record[33]    M5     163.260  0.042
South  196    ls_hold[3]            M7     163.280  0.035
South  197    ls_iss1_record[54]    M5     163.356  0.042
South  198    ls_iss1_record[50]    M7     163.408  0.035
South  199    ls_iss1_record[60]    M5     163.452  0.042
South  200    ls_hold[2]            M7     163.536  0.035
South  201    ls_hold[5]            M5     163.548  0.042
South  202    ls_hold[6]            M5     163.644  0.042
South  203    ls_rpl_valid          M7     163.664  0.035
South  204    ls_iss1_credit        M5     163.740  0.042
South  205    ls_iss1_valid         M7     163.792  0.035
East   1      scan_in[0]            M4     182.424  7.212
East   2      scan_out[0]           M4     182.424  8.172
East   3      rg_addr[4]            M4     182.424  11.964
East   4      rg_addr[6]            M6     182.431  11.984
East   5      rg_write              M4     182.424  12.060
East   6      rg_addr[5]            M4     182.424  12.444
East   7      rg_addr[7]            M6     182.431  12.880
East   8      rg_req                M4     182.424  12.924
East   9      cfg_rst_n             M4     182.424  13.404
East   10     rg_ack                M6     182.431  13.520
East   11     rg_wdata[31]          M6     182.431  14.288
East   12     rg_wdata[15]          M4     182.424  14.364
East   13     rg_wdata[30]          M6     182.431  14.544
East   14     rg_rdata[15]          M4     182.424  14.556
East   15     rg_rdata[31]          M4     182.424  14.844
East   16     rg_rdata[17]          M4     182.424  15.132
East   17     rg_rdata[30]          M4     182.424  15.420
East   18     rg_wdata[16]          M6     182.431  15.440
East   19     rg_wdata[17]          M4     182.424  15.516
East   20     rg_rdata[16]          M6     182.431  16.080
East   21     rg_rdata[29]          M4     182.424  16.092
East   22     rg_wdata[14]          M6     182.431  16.464
East   23     rg_wdata[18]          M4     182.424  16.476
East   24     rg_rdata[28]          M4     182.424  17.052
East   25     rg_wdata[19]          M6     182.431  17.232
East   26     rg_rdata[12]          M4     182.424  17.244
East   27     rg_wdata[28]          M6     182.431  17.488
East   28     rg_rdata[19]          M4     182.424  17.820
East   29     rg_wdata[29]          M4     182.424  18.012
East   30     rg_rdata[20]          M4     182.424  18.108
East   31     rg_rdata[14]          M6     182.431  18.640
East   32     rg_wdata[12]          M6     182.431  18.768
East   33     rg_wdata[13]          M4     182.424  18.972
East   34     rg_rdata[27]          M4     182.424  19.164
East   35     rg_rdata[13]          M4     182.424  19.452
East   36     rg_wdata[27]          M4     182.424  19.740
East   37     rg_wdata[21]          M6     182.431  19.792
East   38     cfg_clk               M4     182.424  20.124
East   39     rg_rdata[21]          M6     182.431  20.176
East   40     rg_rdata[22]          M6     182.431  20.304
East   41     scan_in[1]            M4     182.424  20.460
East   42     rg_wdata[20]          M4     182.424  20.508
East   43     rg_wdata[11]          M4     182.424  20.892
East   44     rg_rdata[23]          M6     182.431  21.072
East   45     rg_wdata[22]          M6     182.431  21.328
East   46     rg_rdata[10]          M4     182.424  21.372
East   47     scan_out[1]           M4     182.424  21.420
East   48     rg_wdata[23]          M6     182.431  21.712
East   49     rg_rdata[26]          M6     182.431  21.968
East   50     rg_rdata[11]          M4     182.424  22.236
East   51     rg_wdata[26]          M6     182.431  22.480
East   52     rg_wdata[10]          M4     182.424  22.716
East   53     rg_wdata[24]          M4     182.424  22.812
East   54     rg_rdata[18]          M6     182.431  23.120
East   55     rg_rdata[24]          M4     182.424  23.196
East   56     rg_wdata[9]           M4     182.424  23.484
East   57     rg_addr[0]            M4     182.424  23.580
East   58     rg_wdata[25]          M4     182.424  24.060
East   59     rg_rdata[25]          M6     182.431  24.144
East   60     rg_wdata[8]           M4     182.424  24.252
East   61     rg_addr[1]            M6     182.431  24.272
East   62     rg_rdata[6]           M4     182.424  24.636
East   63     rg_addr[2]            M6     182.431  24.912
East   64     rg_rdata[7]           M4     182.424  25.020
East   65     rg_wdata[6]           M6     182.431  25.168
East   66     rg_rdata[9]           M4     182.424  25.404
East   67     rg_wdata[7]           M4     182.424  25.500
East   68     rg_rdata[3]           M4     182.424  25.596
East   69     rg_wdata[5]           M4     182.424  25.788
East   70     rg_rdata[4]           M6     182.431  26.064
East   71     rg_addr[3]            M4     182.424  26.076
East   72     rg_wdata[4]           M4     182.424  26.268
East   73     rg_rdata[1]           M4     182.424  26.460
East   74     rg_rdata[0]           M4     182.424  26.652
East   75     rg_rdata[2]           M4     182.424  26.748
East   76     rg_rdata[5]           M4     182.424  26.940
East   77     rg_rdata[8]           M6     182.431  26.960
East   78     rg_wdata[2]           M4     182.424  27.036
East   79     rg_wdata[3]           M6     182.431  27.600
East   80     rg_wdata[1]           M4     182.424  27.612
East   81     rg_wdata[0]           M4     182.424  27.708
East   82     scan_in[2]            M4     182.424  33.660
East   83     scan_out[2]           M4     182.424  34.620
East   84     scan_in[3]            M4     182.424  46.908
East   85     scan_out[3]           M4     182.424  47.868
East   86     core_clk              M6     182.431  50.000
East   87     scan_in[8]            M4     182.424  51.612
East   88     scan_out[8]           M4     182.424  56.412
East   89     scan_in[4]            M4     182.424  60.156
East   90     scan_out[4]           M4     182.424  61.116
East   91     scan_en               M4     182.424  63.612
East   92     scan_in[5]            M4     182.424  73.356
East   93     scan_out[5]           M4     182.424  74.316
East   94     scan_in[6]            M4     182.424  86.604
East   95     scan_out[6]           M4     182.424  87.564
East   96     scan_in[7]            M4     182.424  99.804
East   97     scan_out[7]           M4     182.424  100.764
East   98     core_rst_n            M4     182.424  106.428
=====  =====  ====================  =====  =======  =======

.. pin table end
