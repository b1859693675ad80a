=====================
Run 08: clock tree
=====================

1. Result
=========

The placed design was given its clock trees, port buffers and timing repair by the clock stage
(``make clock``, 8 threads), and the flow went on to routing from it. From this stage on both corners are
loaded as scenes: setup is repaired and judged at the slow corner (SS) and hold at the fast one (FF), each
with the register files' typical view. Timing is on wires estimated from the placement, with propagated
clocks and the port budgets counted from the mean clock arrival of the built tree. The figures of the run
that the routing of run 09 went on from are given in the following table.

=========================================  ============================
Figure                                     After the clock stage
=========================================  ============================
Setup worst slack, SS                      +20.7 ps
Setup worst slack, FF                      +166.1 ps
Hold worst slack, SS                       +24.3 ps
Hold worst slack, FF                       +10.0 ps (margin 10 ps)
core_clk tree, estimated                   8,924 sinks, 696 buffers, 7 levels
core_clk latency and skew, estimated (SS)  236 to 262 ps, 26 ps
cfg_clk tree                               78 sinks, 5 buffers, 2 levels
Port buffers                               312 inputs, 251 outputs
Hold buffers                               3,169
Standard cells, taps aside                 44,471 (7,209 um2)
Utilization, cells and macros              51.4%
Wall time                                  21 s
=========================================  ============================

The tree is built of LVT ``BUFx12f`` cells with a skew bound of 40 ps, on clock wires estimated on M5.
The 18 nets between tree buffers get a rule of double spacing. scan_en keeps the buffer tree that placement
repair gave it (600 buffers in the routed design, at most 43 loads a buffer).

2. Register files on the tree
=============================

The register files were first taken off core_clk before the tree and hung on it afterwards, each through a
buffer of its own fed from the net above the nearest ungated leaf buffer. An earlier try hung them on the
nearest ungated leaf net directly. The tree builder used here does not give the macros a tree of their own,
though: left on core_clk as sinks, they were clocked within the spread of the flops around them. The last two
ways are compared in the following table, before timing repair except for the last two rows, on a run
without port buffers.

=====================================  ====================  ===================
Figure                                 Own buffer            Sinks of the tree
=====================================  ====================  ===================
Macro clock latency (SS)               196 to 286 ps         239 to 249 ps
Register clock latency (SS)            234 to 262 ps         236 to 266 ps
Worst hold (FF)                        -38.1 ps              -36.6 ps
Hold ends under the 10 ps margin (FF)  1,998                 1,678
Hold buffers after repair              3,371                 2,626
Setup worst slack after repair (SS)    +23.7 ps              +26.7 ps
=====================================  ====================  ===================

Hung directly on a leaf net, the ``u_commit.u_meta_a`` macro got one 36 um away, whose wire alone took
78 ps, and its inputs missed hold by up to 99.6 ps at FF. The macros are therefore left on the tree as its
sinks. Skew bounds of 25 and 60 ps gave 3,095 and 2,685 hold buffers against 2,626 at 40 ps, and a tree of
mixed buffer sizes gave nothing better than ``BUFx12f`` alone.

3. Faults met on the way
========================

- The fast RVT Liberty gives the XOR2 and XNOR2 cells arcs of another sense than the slow one, and the
  fast scene skipped those arcs, which would hide hold paths through them. The 65 such cells
  are swapped to LVT when the scenes are set up, and RVT exclusive-or cells are kept out of repair.
- The first sign-off run of the routed design (run 10) failed ``port_buffers``: 33 ports met logic with no
  buffer between, such as ``cfg_rst_n``, ``ls_cpl0_valid`` and ``ls_hold[0]``. Every switching port now
  gets a buffer before the tree. The tool's default was ``BUFx3`` in SLVT; ``BUFx2`` in LVT is named
  instead, so that the SLVT share stays free for the ECO.
- After the tree, the paths that force ``sn_ack`` and ``sn_hit`` low from ``core_rst_n`` missed by up to
  106 ps. The reset's input delay of 0 is counted from the mean clock arrival (about 282 ps), while its
  bound of one period ignores clock latency at the capture end, so the port budget of 65% leaves about
  120 ps for the path. OpenROAD's own timer reads it the same way (-117.9 ps on the same database).
  Repair closed it (+61.2 ps in the routed design), but the margin rests on a short path and is noted
  for the constraints.
- The layout tool's end checks time the first scene alone, so the stage scripts hold setup and hold of
  both scenes to zero themselves.

4. Not checked here
===================

Timing here rests on placement estimates; the routed figures are in run 09. The scan shift paths are timed
only through the functional constraints with scan_en left free.
