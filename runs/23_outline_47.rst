===============================================================
Run 23: the base at 47% starting utilization, pins in order
===============================================================

1. Outline
==========

Release 1.0 started at 47.90% utilization, because the die limit of 19,400 um2 had been set from the netlist
before the forward-progress and staging changes and left no room for the frozen netlist. The specification's
die limit is now 19,600 to 19,820 um2. The synthesis of the frozen RTL (commit dcdcb2e) was repeated with the
tool commands split into one include a step, and gave a netlist byte for byte equal to that of run 20, with
8,971 um2 of cells and macros after the scan swap. The core was set from it for 47% at 1.7 to 1, in whole
sites and rows, as the following table gives.

===============================  ==========================  ==========================
Figure                           Run 20 (release 1.0)        Run 23
===============================  ==========================  ==========================
Core                             178.31 x 105.03 um          180.31 x 105.84 um
Sites, rows                      3,302, 389                  3,339, 392
Die                              180.47 x 107.19 um,         182.47 x 108.00 um,
                                 19,344 um2                  19,706 um2
Utilization at the floorplan     47.90%                      47.01%
Ratio                            1.698                       1.704
===============================  ==========================  ==========================

The floorplan check now holds the utilization within 0.3 points of 47%, the band that the die limit allows.
Given the placed DEF of run 20 in place of a floorplan, it fails (``FAIL utilization: 49.55% of 18728 um2
... is not within 0.3 of 47.0%``). On this run it passes 7 of 7 checks, with ``47.01% of 19084 um2, core
180.31 x 105.84 um (ratio 1.704)``.

The macros, keep-outs, channels, CAM band and power grid follow the outline by query, as before. The corner
columns stay flush with the south-west corner, and the record-bank pairs move 1.03 and 1.51 um east with their
shares of the wider core. The bump rows moved 0.4 um north with the taller core, so the sign-off source points
were copied again from the floorplan's ``power_sources.toml``.

2. Pins
=======

The pin placer had packed the 195 west pins into 12.24 um at the foot of their span and spread the 74 north
pins over 55 um east of the range CAM's broadcast point. The floorplan script now places the north and west
pins itself, in the interface's pin order, four tracks apart (0.192 um) on M5 and M4 (VMOU Block
Specification, section 9.3). The first clock tree on that floorplan missed setup by 2.8 ps, on the paths by
which ``core_rst_n`` forces ``sn_hit`` and ``sn_ack`` low::

    -2.79   404.94  core_rst_n    sn_hit[0]    top
    -2.19   404.34  core_rst_n    sn_ack[0]    top

Such a path starts at the mean clock arrival (291 ps there) and must reach the pin 746.85 ps before the next
edge, so it has about 111 ps. The north outputs had moved 46 um west, away from the reset pin in the middle of
the east edge. ``core_rst_n`` is now placed at the north end of the east edge, nearest the north outputs. The
same paths then had +21.4 ps after the clock tree and +49.3 ps after routing, and the worst of them is
+49.3 ps in the final base.

3. Base
=======

The base was rebuilt from synthesis through routing, leakage recovery, fill and GDS (``make finish``, 11.7
minutes on 8 threads). Global routing ended with no overflow, and detailed routing with no violation. The
flow's figures per stage, at SS for setup and FF for hold, are given in the following table.

=============================  ===========  ==========  ========
Stage                          Setup WS     Hold WS     Overflow
=============================  ===========  ==========  ========
Placement                      +53.6 ps     -9.9 ps     -
Clock tree and repair          +21.4 ps     +10.0 ps    -
Global route and repair        +24.2 ps     +10.2 ps    0
Detailed route, extracted      +49.3 ps     +10.1 ps    0
Leakage recovery, final        +44.1 ps     +11.7 ps    0
=============================  ===========  ==========  ========

Recovery margin. The margin of the leakage recovery was chosen again by a trial of the 909 MHz ECO on this
base, with the recovery and the ECO run in build folders of their own for 30 ps and 60 ps beside the
committed 45 ps. The results are given in the following table.

==============  =============  ===============  ======================  ===========================
Setup margin    Cells swapped  Leakage at SS    Setup at 1100 ps        Cells the ECO touches
==============  =============  ===============  ======================  ===========================
none            0              480.3 uW         -                       -
30 ps           13,341         202.3 uW         -20.0 ps                1,001 (2.12%), 2 rounds
45 ps           12,949         210.7 uW         -4.9 ps                 529 (1.12%), 1 round
60 ps           12,659         218.5 uW         +4.1 ps                 269 (0.57%), 1 round
==============  =============  ===============  ======================  ===========================

45 ps stays. It saves 8 uW at SS per core against 60 ps, and leaves the ECO about 1% of the instances in one
round. At 30 ps the second round's repair took its last step back but left the wires of the nets in that step
removed, and the ECO ended with open nets (section 4 of run 24 gives the fix).

Hold buffers. The routed base holds 1,473 hold buffers against 1,596 in run 20. Each chain of hold buffers was
traced from the final netlist to the pins that it feeds and back to its source, which gave the causes in the
following table.

=================================  ======  ======  ============================================================
Endpoint                           Run 20  Run 23  Cause
=================================  ======  ======  ============================================================
Flop D from an input port          956     765     Inherent: the minimum input delay is 0 from the mean clock
                                                   arrival. 9 of them pass a gate or buffer on the way.
Scan input from a chain neighbour  476     483     Chain neighbours across clock leaf buffers
Flop D from a flop                 115     161     Short paths, inherent. 5 of them pass a gate on the way.
Output ports                       -       26      Outputs with a minimum output delay of 0
Scan input from a scan_in port     30      24      Inherent
SRAM input pins                    0       14      Register-file write data, through bus pins
Total                              1,577   1,473   3.1% of the routed cells
=================================  ======  ======  ============================================================

The run-20 column is that record's count, made by endpoint alone on the RTL of run 18 (1,577 in all; the
run-20 base held 1,596), and has no row for output ports. Why 190 fewer input-port buffers were needed was not
examined.

Of 47,181 cells, 2.0% are SLVT, 5.2% LVT and 92.8% RVT after recovery (``make measure``).

4. Equivalence, reset and scan
==============================

The placed, routed and ECO netlists of this run were each proved equal to the frozen RTL by the project's
equivalence job (``make equivalence equivalence-final``), every one of 2,224 compare points, in 25 to 27 s on 4
threads. The routed base with one full adder's carry input tied to another net was not equal (``Found
difference for PO: vi_ready``, exit 1). The four-state reset check passed on the RTL, and the scan shift
passed through all nine chains of the routed base and of the ECO netlist (``scan check: PASS, 9 chains``).

5. Whole sign-off
=================

``signoff run signoff/vmou.toml --record`` was run whole on commit f3546cb, in 68 minutes while the ECO
database's sign-off and other work shared the machine, and ended with SIGNOFF PASS. It recorded its figures in
``runs/signoff.csv``. Its last lines are::

    PASS  rebuilt      5 of 5 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmou: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rtl check proved all 9,256 registers' next states equal to the frozen RTL (``9256 of 9256 registers' next
states proved equal to the RTL``), with no point left to random runs. On the base of run 20, with the same
synthesized netlist, it had left the 12 registers of ``u_intake.i2_high`` to 64 random runs of 20,000 cycles.
Those points lie behind a carry-save tree that synthesis built for the line-end sum, and the check's SAT pass
gives each point 3,000 conflicts. Whether it decides them depends on the cells that layout repair leaves in
that cone, which is a limit of the check, not a fault of the design. The project's equivalence job proves every
point on both bases (section 4). The base is compared with that of run 20 in the following table, with
sign-off's figures.

=====================================  ==================  ==================
Figure                                 Run 20              Run 23
=====================================  ==================  ==================
Die                                    19,344 um2          19,706 um2
Utilization at the floorplan           47.90%              47.01%
Cells routed, cell area                47,271, 7,576 um2   47,181, 7,566 um2
Setup worst slack, SS                  +42.1 ps            +45.9 ps
Hold worst slack, FF                   +12.7 ps            +8.6 ps
Hold buffers                           1,596               1,473
Wire length                            407,537 um          405,164 um
Workload power, TT                     63.23 mW            63.29 mW
IR drop, VDD and VSS                   1.65%, 1.80%        1.61%, 1.78%
Clock skew, port skew (sign-off)       38.7 ps, 11.9 ps    18.2 ps, 7.8 ps
Mean clock arrival at SS (sign-off)    235.7 ps            243.7 ps
SLVT share                             1.8%                2.0%
DRC, stock-rule markers                0, 39,515           0, 41,128
=====================================  ==================  ==================

Clock report. The project's clock report read 118.6 ps of register skew at SS on the base of run 20, against
sign-off's 38.7 ps. Its earliest "registers" were the read clock pins (``rclk``) of the eight register files,
which the macros' Liberty gives a clock-to-output arc, so that timing counts them as register clocks. They
hang on the register files' early branch on purpose (VMOU Block Specification, section 9.5), and no flop
sits on that branch. They are given in the following table, with their arrival at SS on the base of run 20.

=========================================  ====================================  ============================  =======
Register file (pin ``rclk``)               Unit                                  Leaf buffer                   Arrival
=========================================  ====================================  ============================  =======
``u_agen.g_bank[1].u_record.u_macro``      Address generation, record bank 1     ``clkbuf_leaf_75_core_clk``   137.3
``u_agen.g_bank[2].u_record.u_macro``      Address generation, record bank 2     ``clkbuf_leaf_100_core_clk``  140.3
``u_agen.g_bank[0].u_record.u_macro``      Address generation, record bank 0     ``clkbuf_leaf_73_core_clk``   142.9
``u_agen.g_bank[3].u_record.u_macro``      Address generation, record bank 3     ``clkbuf_leaf_96_core_clk``   147.7
``u_fence_queue.u_payload_low.u_macro``    Fence hold queue                      ``clkbuf_leaf_41_core_clk``   152.1
``u_replay.u_meta_b.u_macro``              Replay, metadata B                    ``clkbuf_leaf_48_core_clk``   157.0
``u_fence_queue.u_payload_high.u_macro``   Fence hold queue                      ``clkbuf_leaf_52_core_clk``   157.6
``u_commit.u_meta_a.u_macro``              Completion and commit, metadata A     ``clkbuf_leaf_44_core_clk``   165.9
=========================================  ====================================  ============================  =======

Each is reached through ``clkbuf_0_core_clk``, ``clkbuf_1_0__f_core_clk``, one ``clkbuf_macro`` buffer of the
early branch and its leaf buffer. The earliest flops, ``u_intake.busy``, arrived at 218.0 ps, about five buffers
deep. Clock gates, cfg_clk registers and the reset synchronizers were not in the register count. The report now walks each tree from its port and sorts its
sinks into registers, register files and clock gates, and fails on any other sink, on a tree net without
parasitics, and on a register set that differs from timing's. On the base of run 20 it then read 37.9 ps over
the same 9,177 registers as sign-off's 38.7 ps. It was seen to fail on an empty DEF, a missing SPEF, a placed
DEF with the routed SPEF, a SPEF without the clock nets, and constraints that put core_clk on ``scan_en``. Its
figures on this base, in ps at the midpoint of early and late arrival, are given in the following table
(``make measure measure-eco``).

===========================  =====  ===================  ===================  ===================
Sinks                        Count  SS least, mean,      FF least, mean,      ECO database, SS
                                    most (skew)          most (skew)          skew, FF skew
===========================  =====  ===================  ===================  ===================
core_clk registers           9,177  234.1, 242.9, 252.3  135.9, 144.7, 152.3  18.1, 16.3
                                    (18.1)               (16.3)
core_clk register files      16     142.8, 153.1, 171.5  86.2, 94.4, 110.3    28.7, 24.2
                                    (28.7)               (24.2)
core_clk clock gates         274    149.4, 183.9, 210.2  91.4, 111.4, 127.3   60.8, 36.0
                                    (60.8)               (36.0)
cfg_clk registers            79     57.2, 57.6, 58.0     32.8, 33.2, 33.6     0.8, 0.8
                                    (0.8)                (0.8)
===========================  =====  ===================  ===================  ===================

The register files' early branch reaches them 90 ps before the registers' mean arrival at SS, as designed for
their 50 ps of hold. The flow's own stage reports (``final.clocks.txt``) still count the register files' read
clocks among the registers; they were not changed.
