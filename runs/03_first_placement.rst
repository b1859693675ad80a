=======================
Run 03: first placement
=======================

1. Result
=========

The netlist of run 01 was placed in the floorplan of run 02 (``make place``, 8 threads, seed 1). The
flow reads ``constraints/func.sdc`` with scan_en left free, at the slow corner (SS, 0.63 V, 100 C) with
the 5% derates (10% on the register files) and 34.5 ps of setup uncertainty, on wires estimated from the
placement and with ideal clocks. A first global placement for wire length placed the flops, the nine chains
were stitched by location, and the timing-driven global placement went on from there. Repair of slew and
load limits, detailed placement and the annealing that follows closed the last miss. The figures at both
steps are given in the following table.

===========================================  ================  =============================
Figure                                       Global placement  Detailed placement
===========================================  ================  =============================
Setup WNS at 1149 ps (SS)                    -11.1 ps          0.0 ps (worst slack +76.3 ps)
Setup TNS                                    -11.1 ps          0.0 ps
Hold worst slack (ideal clocks)              -9.9 ps           -9.8 ps
Density overflow                             0.099             (legal)
Standard cells, taps aside                   39,725            40,284
Standard cell area                           6,705 um2         6,730 um2
Utilization, cells and macros over the core  48.2%             48.3%
SLVT share of the cells                      2.0%              2.0%
Wall time on 8 threads                       8.6 s             4.4 s
===========================================  ================  =============================

Repair of design limits added 13 buffers and resized 13 cells, and put 546 buffers behind tie cells. The
flow's own checks passed: ``check_setup`` is clean (no unconstrained endpoint, every input and output
delayed, no loop), every supply pin is connected, and the placement is legal. The floorplan check passes all
seven checks on the placed DEF. Equivalence of the placed netlist against the RTL, with scan_en held at 0
and the scan outputs taken off, ends EQUIVALENT (exit 0) in 12.6 s.

2. Worst paths at 870 MHz
=========================

The worst setup paths after detailed placement are given in the following table. Arrival counts from the
launching clock edge and includes the flop's clock to output (58 ps).

==========  ============  ============================  ======================================  ================
Slack (ps)  Arrival (ps)  Start                         End                                     Units
==========  ============  ============================  ======================================  ================
76.3        1009.3        u_snoop.g_column[1].line0[1]  u_snoop.u_cam.g_entry[23].u_entry.hit0  snoop, range CAM
76.3        1009.7        u_commit.head[2][0]           u_commit.head_ready_q[2]                commit
76.7        1008.9        u_snoop.g_column[3].line0[3]  u_snoop.u_cam.g_entry[51].u_entry.hit0  snoop, range CAM
81.6        1008.6        u_commit.head[0][0]           u_commit.head_ready_q[0]                commit
91.5        994.9         u_commit.head[3][4]           u_commit.head_ready_q[3]                commit
==========  ============  ============================  ======================================  ================

The CAM path is an entry's 34-bit range compare, built by synthesis as a chain of about 14 AND-OR cells
(about 800 ps of it) since the clock allowed it; the commit path selects the head of a domain. Both stay inside one
unit. Before repair, the worst path (-11.1 ps) ran from the commit register (u_commit.cm_valid_q) to an
entry's in-use flag in the intake (u_intake.in_use[6]), crossing from commit to intake.

3. Clock-gate enables
=====================

The worst paths to clock-gate enables, listed apart as the design review asks, are given in the following
table.

==========  ============  ===============================  ==============================================  ==============================
Slack (ps)  Arrival (ps)  Start                            Clock gate                                      Units
==========  ============  ===============================  ==============================================  ==============================
346.7       717.0         g_domain[5].u_domain.wait_valid  u_agen.g_queue[26].u_slot_gate                  tracker 5, address generation
347.3       725.3         u_replay.start_domain[1]         u_agen.g_queue[38].u_slot_gate                  replay, address generation
358.1       713.4         u_intake.i2_domain[0]            u_agen.g_queue[25].u_slot_gate                  intake, address generation
363.5       696.7         u_intake.i2_entry[1]             u_snoop.u_cam.g_entry[46].u_entry.u_bound_gate  intake, entry table, range CAM
==========  ============  ===============================  ==============================================  ==============================

With ideal clocks the enables keep over 340 ps. Once the tree is built, each gate sees its clock 30 to 50 ps
before the flops that it drives, which the specification's budget already allows for.

4. Repeatability and run times
==============================

With the thread count and seed pinned, a second run of global and detailed placement from the same
floorplan wrote byte-identical databases and DEFs, and the content stamps then left the detailed placement
alone. The wall times of a clean run are given in the following table.

============================================  ===========
Step                                          Wall time
============================================  ===========
Synthesis                                     7.0 s
Floorplan, scan swap and power grid           1.7 s
Global placement and scan stitch              8.6 s
Repair and detailed placement                 4.4 s
Equivalence of the placed netlist             12.6 s
Floorplan check                               3.7 s
Early sign-off run (three modes and corners)  about 3 min
============================================  ===========

5. Not checked here
===================

Timing here has no clock tree and no extracted wires, so hold (-9.8 ps) and the clock-gate margins are
not yet meaningful, and no routing or DRC was run. Against the design review's logic targets, the worst
flop endpoint has about 951 ps of logic and wire after the flop (800 ps aimed at), and the worst enable
about 659 ps (700 ps aimed at); the flop paths meet 870 MHz only through the margin left in the budget.
A synthesis for 1100 ps (909 MHz) cost 1% more area and gave the same worst slack at 1149 ps (+75.9 ps).
The whole flow run at 1100 ps met it before the clock tree with +70.6 ps, on a netlist that the ECO may not
restructure. Both trials were run in separate build folders and are not part of the table in the runs
overview.
