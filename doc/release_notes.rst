.. ==========================================================================
.. release_notes.rst  Releases of the VMOU block
.. ==========================================================================

==================
VMOU Release Notes
==================

1. Release 1.0
==============

Release 1.0 of the VMOU is commit 26ebd81. It delivers two databases of one netlist: the 870 MHz base for the
first stepping and the 909 MHz database, made from the frozen base by a timing ECO, for the second. On a
clean checkout of that commit, with the build folder empty, ``make signoff SIGNOFF_FLAGS=--release`` built
both databases from the committed files, ran the project's own checks, and ran the sign-off command against
its release bars on each. Both runs ended with SIGNOFF PASS (the runs record, run 22). Later commits change
documents and run records only.

The release holds the items in the following table.

==============================  ===========================================================================
Item                            Where
==============================  ===========================================================================
RTL, frozen at commit dcdcb2e   ``rtl/``, with the specification in VMOU Block Specification
Testbench and reference model   ``tb/``, run by sign-off
Constraints of both modes       ``constraints/func.sdc`` (1149 or 1100 ps) and ``constraints/shift.sdc``
Flow, RTL to GDS                ``flow/``, ``tools/`` and the ``Makefile``
ECO script                      ``eco/eco.tcl``, run by ``make eco`` on the routed base
Sign-off configurations         ``signoff/vmou.toml`` (base) and ``signoff/vmou_eco.toml`` (ECO database)
Abstract, timing models, SDC    ``views/vmou/`` and ``views/vmou_eco/``
GDS, netlist, SPEF              built by ``make views``, not kept in the repository
Register map and pin order      VMOU Interface, section 7, and VMOU Hand-off Data, section 12
Hand-off notes                  VMOU Hand-off Data and VMOU Integration Notes
==============================  ===========================================================================

2. Results
==========

The main results of both databases are given in the following table, from sign-off unless marked. Timing
is at SS with 5% OCV, hold at FF and SS. Power, IR drop and paths through the register files rest on their
typical-only views and are estimates.

===============================  ==========================  ============================  ====
Figure                           870 MHz base                909 MHz database              Run
===============================  ==========================  ============================  ====
core_clk period                  1149 ps                     1100 ps
Setup worst slack                +42.1 ps                    +23.6 ps                      22
Hold worst slack                 +12.7 ps                    +12.7 ps                      22
Standard cells routed, area      47,271, 7,576 um2           47,271, 7,576 um2             22
Die, utilization at floorplan    19,344 um2, 47.90%          the same                      22
Cells changed by the ECO         none                        642 (1.36%) in one round      21
SLVT share (own script)          1.8%                        1.9%                          21
Workload power at TT             63.23 mW                    65.61 mW                      22
Static IR drop, VDD and VSS      1.65%, 1.80%                1.72%, 1.86%                  22
Snoop acknowledge, hold release  4 and 3 cycles              4 and 3 cycles                22
Coverage, mutants                100%, 100%; 30/30, 20/20    100%, 100%; 30/30, 20/20      22
===============================  ==========================  ============================  ====

3. Open items
=============

Nothing is open in sign-off: ``signoff/pending`` is empty and both release runs passed. The items that remain
open for the integrator are listed with their reasons in VMOU Hand-off Data, section 11. The main ones are the
starting utilization of 47.90% against 47%, which the die limit enforces, the 12 registers of 9,256 whose
equivalence with the frozen RTL rests on random simulation rather than proof, and the register files'
typical-only views, on which every figure through them is an estimate.
