============================
Run 01: first full synthesis
============================

1. Result
=========

The full RTL (commit 282e8d4, ``ENTRIES`` = 64) was synthesized at the slow corner with ``make synth``
against ``constraints/func.sdc`` at 1149 ps. LVT and RVT were open to logic, flops were LVT, and SLVT was
barred. The run took 7 s on 8 threads. By the synthesis estimate of the layout (wires, clock tree and port
buffers) it gave 37,054 cells, 9,002 of them registers, in 7,853.7 um2, and missed the 1149 ps clock by
24 ps, at the sn_hit output path.

The area includes the eight register files at their Liberty area (2,018 um2), so the standard cells take
5,836 um2. Registers are 8,996 DFFHQN flops, to be swapped for scan flops, and the six stages of the three
reset synchronizers (DFFASRHQNx1), which stay without scan. The 274 clock gates are the RTL's own
ICGx1_ASAP7_75t_L.

2. Cells by unit
================

Cells were counted by the first name component of the flat netlist, in which every unit of 50 gates or
more keeps its path. Logic that synthesis placed between units has no unit and is counted as top. The
counts by unit, against the planned size of the specification, are given in the following table.

=====================================  ======  =====  ===========  ==========  ==============  ================
Unit                                   Cells   Flops  Clock gates  Logic       Planned flops   Planned logic
=====================================  ======  =====  ===========  ==========  ==============  ================
Range CAM (``u_snoop.u_cam``)          15,583  4,480  64           11,039      4,500           24,000
Entry table (``u_entry_table``)        5,445   1,855  128          3,462
Snoop pipeline (``u_snoop``, rest)     502     356    8            138
Entry table and snoop, together        5,947   2,211  136          3,600       2,300           7,500
Intake (``u_intake``)                  1,458   525    2            931
Address generation (``u_agen``)        2,937   736    68           2,133
Issue (``u_issue``)                    277     164    2            111
Intake, address generation, issue      4,672   1,425  72           3,175       900             5,000
Trackers (``g_domain[0..7]``)          2,153   240    0            1,913
Fence queue (``u_fence_queue``)        1,153   124    0            1,029
Commit (``u_commit``)                  3,484   156    1            3,327
Replay (``u_replay``)                  1,003   120    0            883
Trackers, queue, commit, replay        7,793   640    1            7,152       600             4,000
Register port and bank                 1,098   244    1            853         600             1,200
Core reset synchronizer                2       2      0            0
Top-level logic                        1,951   0      0            1,951
Total                                  37,046  9,002  274          27,770      8,900           41,700
=====================================  ======  =====  ===========  ==========  ==============  ================

The eight macros are left out of the cell counts; the planned 1,000 hold buffers come with the clock tree
and are not in this netlist. The flops match the plan within 1%. Logic is 27,770 cells against 41,700
planned, mostly because the range CAM's comparators came out at 11,039 cells against 24,000. The whole is
37,046 cells against about 51,600 planned (50,000 aimed at), with ``ENTRIES`` already at its largest legal
value of 64, so the planned size in the specification is to be corrected rather than the design padded.

3. Constraint fault found
=========================

An earlier run missed cfg_clk by 1422 ps, by the synthesis report, on the path from cfg_rst_n to rg_ack.
Both resets were bounded by ``set_max_delay`` of one core period (1149 ps). On the path that forces rg_ack
low, the output delay of 2500 ps counts against that bound, so nothing could meet it. Each reset is now
bounded by one period of its own clock (core_rst_n 1149 ps, cfg_rst_n 5000 ps), so the forcing paths are
held as clocked paths would be. The estimate then closed to the 24 ps above.

4. Not checked here
===================

Timing in this run rests on the synthesis estimate of wires and ideal clocks. The layout figures are in the
placement record.
