==============================================
Run 07: scan shift check on bad netlist copies
==============================================

1. Check
========

``make scan_check`` shifts a pattern through every scan chain of the placed netlist (``SCAN_NETLIST``
names another, such as the routed one). The kit's behavioural models of its RVT cells are renamed at run
time for the LVT and SLVT cells of the netlist, in the build folder, and the register files run on their
models in ``models/``. The netlist is simulated in four states without cell timing. Flop outputs get a
10 ps delay in the generated models, so that clocks behind gates and buffers cannot race the data.

Before the simulation, ``scripts/scan_lengths.py`` reads the chain report of the scan stitch, checks that
each chain's header agrees with the flops listed under it, and that the nine chains hold every scan flop of
the netlist. The testbench (``sim/scan_check_tb.sv``) then holds scan_en at 1 and runs both clocks at
10 ns, cfg_clk 3 ns behind core_clk. Each chain takes its own pseudo-random pattern of length + 256 bits.
Starting from unknown flops, a chain of length L must show its first known bit after exactly L rising
edges, and then the 256 pattern bits in order, inverted where L is odd (SDFH has only QN).

On the placed netlist of the current flow (8,996 scan flops) the check passes::

    scan_lengths: 9 chains, 8996 scan flops, all on chains
    scan check: chain 0  core_clk  length  1115  first known after edge  1115  256 of 256 bits match, inverted  pass
    ...
    scan check: chain 7  core_clk  length  1115  first known after edge  1115  256 of 256 bits match, inverted  pass
    scan check: chain 8  cfg_clk   length    76  first known after edge    76  256 of 256 bits match  pass
    scan check: PASS, 9 chains

2. Bad inputs
=============

Three copies were made in the build folder from the placed netlist and its chain report, each with one
change. In the first, the scan input of flop 500 of chain 3 (``u_intake.in_op[115]``) was left open. In
the second, flop 701 of chain 5 (``u_snoop.u_cam.g_entry[12].u_entry.low[15]``) took its scan input from
flop 699, so that flop 700 dropped out of the chain. In the third, one flop was deleted from the list of
chain 2 in the chain report and its header count lowered to 1114. Every copy failed with exit status 1,
as the following table shows.

==========================  =======================================================  ========
Input                       Seen                                                      Result
==========================  =======================================================  ========
Netlist as placed           9 chains pass                                             pass
Open scan input, chain 3    chain 3 never known, 0 of 256 bits match                  fail
Flop bypassed, chain 5      chain 5 known after edge 1114, 123 of 256 bits match      fail
Flop left off the report    8996 scan flops in the netlist, 8995 on chains            fail
==========================  =======================================================  ========

The other eight chains passed in each of the first two copies. The second copy shows that the length is
fixed exactly: the chain was one flop short, so its first known bit came one edge early and the inversion
no longer matched. The lines of the first two runs were::

    scan check: chain 3  core_clk  length  1115  first known never              0 of 256 bits match, inverted  FAIL
    scan check: chain 5  core_clk  length  1115  first known after edge  1114  123 of 256 bits match, inverted  FAIL

3. Not checked here
===================

The check covers shift only: capture, the scan enable's timing and hold on the shift paths are not
simulated. The six reset synchronizer flops have no scan twin and stand on no chain. The cell models are
the kit's typical RVT ones renamed, and no timing is applied. The routed netlist does not exist yet, so the
check has run on the placed netlist only.
