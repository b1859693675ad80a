====================================
Run 10: finish, GDS and sign-off
====================================

1. Result
=========

The routed design of run 09 was finished by the finish stage (``make finish``, 8 threads): filler cells in
every row, the supply connections, the final database, DEF, netlist and SPEF, then the GDS and the layout
picture. The floorplan of this run has the stacked register files 0.08 um apart (run 09, section 3). The
whole flow from the floorplan to the GDS takes about 75 s of layout tool time on 8 threads, as given in
the following table (wall time of each stage's own run).

===================================  =========  ============
Stage                                Wall time  Peak memory
===================================  =========  ============
Floorplan, scan swap, power grid     1.3 s      0.3 GB
Global placement and scan stitch     5.9 s      0.7 GB
Repair and detailed placement        3.3 s      0.6 GB
Clock trees and repair               22.8 s     1.5 GB
Global and detailed routing          27.3 s     1.9 GB
Fillers, final views, extraction     9.3 s      1.4 GB
GDS (KLayout)                        5.3 s      0.4 GB
===================================  =========  ============

The final design holds 45,204 standard cells in 7,274 um2 (taps, fillers and macros aside), 2,651 taps and
282,567 fillers, and utilization (cells, taps and macros over the core) is 51.7%. The fillers are plain
``FILLER`` and ``FILLERxp5`` cells of all three flavours, and no site of any row is left empty. The GDS
holds the 201 cell layouts that the design uses. The two register file masters stay empty cells, because
the kit ships no layout for them. The SPEF is one file, since the kit's extraction rules hold one model.

2. Sign-off of the routed design
================================

``signoff run signoff/vmou.toml --only slack,electrical,clocks,routing`` was run on the final DEF, in
about 7.5 minutes. The first run failed ``electrical``::

    FAIL  electrical   12 of 13 items passed, 145 s
            fail port_buffers: 33 ports meet logic with no buffer or pad between: cfg_rst_n,
            ls_cpl0_valid, ls_cpl1_valid, ls_hold[0], ls_hold[1] and 28 more

The clock stage now buffers every switching port (run 08). The second run, on this layout, passed all four
groups::

    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        42 of 42 items passed, 187 s
            note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views
            are typical only
    PASS  routing      6 of 6 items passed, 261 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 440 s
    figures: wire_length_um=3.3884e+05 period_ns=1.149 setup_slack_ns=0.053099 hold_slack_ns=0.008542
    SIGNOFF PARTIAL vmou (not signed off): 4 passed

The flow's own figures and sign-off's are compared in the following table. Sign-off's timing rests on the
register files' typical view, so the slack of paths through them is an estimate.

==================================  ==================  ==================
Figure                              Flow (extracted)    Sign-off
==================================  ==================  ==================
Setup worst slack, SS               +58.4 ps            +53.1 ps
Setup worst slack, FF               +200.0 ps           +193.1 ps
Hold worst slack, SS                +21.6 ps            +21.4 ps
Hold worst slack, FF                +9.3 ps             +8.5 ps
Clock skew of core_clk, SS          29.2 ps             27.8 ps
Mean clock arrival of core_clk, SS  226.7 ps            230.5 ps
Port skew of core_clk, SS           -                   11.9 ps (limit 57.5)
Clock slew at registers, TT         -                   31.1 ps (limit 60)
Router markers                      0                   0
Signal wire                         338,835 um          338,836 um
==================================  ==================  ==================

The worst setup path at sign-off is the forcing of ``sn_ack[0]`` low from ``core_rst_n`` (+53.1 ps),
ahead of the range CAM's compares (+67.1 ps). The worst hold is a scan path into
``u_agen.fetch_kind[1]`` at FF (+8.5 ps).

3. Measured by the project's scripts
====================================

``make measure`` reads the final DEF and SPEF. The clock report runs in OpenROAD once for each corner,
with that corner's Liberty alone, and takes each register's latency midway between its early and late
arrival. Its figures, in ps, are given in the following table.

=======  ==============  =====  =====  =====  =====  =====
Corner   Sinks           Count  Least  Mean   Most   Skew
=======  ==============  =====  =====  =====  =====  =====
SS       core_clk flops  8,932  211.1  226.7  240.3  29.2
SS       register files  16     218.6  224.4  229.9  11.4
SS       cfg_clk flops   78     55.8   56.4   57.1   1.3
FF       core_clk flops  8,932  125.5  135.8  143.6  18.2
FF       register files  16     128.0  135.2  140.6  12.6
FF       cfg_clk flops   78     32.2   32.8   33.4   1.3
=======  ==============  =====  =====  =====  =====  =====

The SLVT share is 3.3% (1,482 of 45,204 cells; LVT 32.6%, RVT 64.1%), within the 25% at which the base
is to close and the specification's 35%.

4. Not checked here
===================

Sign-off's other groups (DRC, LVS, IR drop, power, equivalence, the bench and the rest) were not run on
this layout; a whole run is left to the next full sign-off. The GDS was read back only by the picture's
reader, not by a DRC deck. The routed netlist was not proved equivalent to the RTL.
