=======================================
Run 06: reset check on bad RTL copies
=======================================

1. Check
========

``make reset_check`` simulates the RTL of ``vmou`` with the register file and clock gate models in four
states (``sim/reset_check_tb.sv``). Every flop and memory starts unknown. Both resets fall at 0.1 ns, and
each is released after 8 rising edges of its own clock (core_clk at 1.149 ns, cfg_clk at 5.0 ns), so the
core domain runs for about 31 ns while cfg_clk's domain is still in reset. Data inputs are unknown whenever
their valid (or ``rg_req``) is low. From the first cycle after each reset, six ops of every kind but the
reserved ones are offered, both snoop lanes invalidate for 12 cycles (lane 0 on the first load's line), a
simple LSU returns credits and completions, and the register port reads STATUS, writes CTRL and reads
ALLOC_COUNT.

The control outputs (``vi_ready``, ``cm_valid``, ``sn_ack``, ``sn_hit``, both issue valids, ``ls_rpl_valid``,
``ls_hold``, ``rg_ack``) are read once before either clock rises, then in every cycle through reset and for
300 core_clk cycles after both resets end. Data outputs are read in cycles where their valid is high
(``rg_rdata`` on reads). Any unknown bit is an error. The run also fails if the traffic did not complete,
so that an idle design cannot pass.

On the RTL of commit f84e8af the check passes::

    reset check: 336 core_clk and 77 cfg_clk samples, 0 unknown
    reset check: 6 of 6 ops taken, 6 commits, 14 groups issued, 1 replays
    reset check: 10 cycles with sn_ack, 9 with sn_hit, 19 with ls_hold, 3 register acks
    reset check: PASS

2. Bad inputs
=============

Two copies of ``rtl/`` were made in the build folder, each with one change, and checked with
``make reset_check RESET_CHECK_RTL_DIR=COPY``. In the first, the reset of the issue credit counters
(``count0``, ``count1`` in ``vmou_issue.sv``) was deleted. In the second, ``vi_ready`` was driven straight
from its flop, without the raw ``core_rst_n`` term. Both failed with exit status 1, as the following
table shows.

====================================  =========  ==========================================  ========
Input                                 Unknowns   First unknown                               Result
====================================  =========  ==========================================  ========
RTL as committed                      0          none                                        pass
Credit counter reset deleted          636        ``ls_iss0_valid``, 21.102 ns, after reset   fail
``vi_ready`` without raw reset        1          ``vi_ready``, 0.287 ns, in reset            fail
====================================  =========  ==========================================  ========

The first copy runs cleanly until the first op reaches issue, about 10 cycles after the core reset ends.
The unknown credit count then makes both issue valids unknown, nothing commits, and the run also reports
that the traffic did not complete::

    reset check: 336 core_clk and 77 cfg_clk samples, 636 unknown
    reset check: 6 of 6 ops taken, 0 commits, 0 groups issued, 0 replays

The second copy shows why the outputs are also read before the first clock edge. Its ``vi_ready`` is
unknown only until the first core_clk edge resets the flop, so only the first read catches it.

3. Also seen
============

A reset that is low from time zero gives the reset synchronizers no falling edge in simulation, so they
reset only at the first clock edge. The check therefore starts with both resets high and lowers them at
0.1 ns, as a reset pin does after power-up. The design itself was not changed.

4. Not checked here
===================

The check runs on the RTL only, in one order of reset release (core first), with one short traffic
sequence. A reset asserted in mid-traffic and each reset alone are left to the testbench. ``scan_out``
(tied low in the RTL) and internal state are not read, and unknown values inside the design that never
reach a port in this run are not found.
