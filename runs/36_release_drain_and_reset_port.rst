=============================================================================
Run 36: a waiting release against the S3 hits, and the register port in reset
=============================================================================

1. The failing tests
====================

Two defects of release 1.4 were reported at the block's ports and in its RTL (VMOU Design Review, DR-51 and
DR-52). Each got a test or check first, which failed on release 1.4's RTL.

The release_drain group of +test=ordering_cases (commit 302383a) takes a 1-group release, fence or acquire of
domain 4 against an invalidation of an older, completed and unprotected load, on each lane. In form A the
count is already zero when the barrier is taken in cycle t, and the invalidation comes in t-2 to t+1. In
form B the barrier waits for a held load that completes in cycle c, and the invalidation comes in c-2 to
c+1. On release 1.4's RTL sign-off's bench run stops at::

    %Error: vmou_tb.sv:4712: Assertion failed in vmou_tb.bound_error: release drain, form A, release,
    lane 0, invalidation in t+0: release of domain 4 left its waiting register in t+3, in or after the S3
    cycle t+3 of the invalidation that marked the load, and issued in t+8, before the reissued group of the
    load completed in t+12

and a simulator run with errors not capped gives the same for form B in c+0 and for lane 1, four failures in
48 cases. Fences and acquires pass in every case: their hold rises and falls on the drain test of the
current cycle.

``make reset-crossings`` (``scripts/reset_crossings.py``, commit f0f7fc6) reads the design into single-bit
gates and propagates each asynchronously asserted reset's asserted value in three states. Every register,
clock gate or macro input that a reset reaches must be reset by it or be a synchronizer's first stage. On
release 1.4's RTL and on its synthesized netlist it fails::

    CROSSING  u_core_reset.rst_n_out$_DFF_PN0_   u_reg_port.ack_core$_SDFFE_PP0P_      register
    CROSSING  u_core_reset.rst_n_out$_DFF_PN0_   u_reg_port.u_rdata_gate.u_icg         clock gate enable
    reset crossings: FAIL

These are the two elements that sampled the access term apart at an asserting edge: the acknowledge flop,
which the core reset does not clear, and the latch of the read data's clock gate. When the first took 1 and
the second 0, rg_ack rose with the previous read's data.

The cfg side's part of DR-52, address, write flag and data registers that kept sampling rg_* after cfg_rst_n
fell, is tested by the cfg_reset_write group of +test=reset_traffic (commit 526ca5d). It runs core_clk at 2.2
ns, so that a cfg_clk edge can come between the fall of cfg_rst_n and the write, because at 1.149 ns none
can. On release 1.4's register port it fails in three forms from 0.25 ns after the request leaves the
synchronizer to 0.25 ns before the next cfg_clk edge, for example::

    register 0x04 read 0x44444444, expected 0x6d000002
    register 0x05 read 0x92fffffd, expected 0x55555555, the changed data

2. The fixes
============

A waiting release left its register on ``wait_ready = wait_valid & zero_q & ~|add_q``, where ``zero_q`` is
the drain test of the cycle before, so an S3 hit in the leave cycle went unseen. The current S3 term of the
domain is now part of it, as in the barrier's block:

.. code-block:: systemverilog

    assign wait_ready = wait_valid & zero_q & ~|add_q & ~s3_any;

All 48 release_drain cases pass. The release of form A with the invalidation in t+0 now leaves in t+15 and
issues in t+20. The claim_replay group's release, which also sees the S3 hit now, waits 12 cycles against a
bound of 19 (11 and 18 before), and every other bench figure is unchanged. The ordering models hold no
waiting register and release atomically on the drained state, so the cause lay outside them.

The first form of the register port fix (commit 031bedd) held the bank off with a copy of the core reset
taken through two core_clk flops (``u_bank_hold_sync``), and loaded the cfg side's fields only with a new
request. With it ``make reset-crossings`` passed, every bench run passed, and a whole sign-off of the base
gave SIGNOFF PASS (29 passed, setup +46.5 ps, hold +7.7 ps). A review of that form by a reader who had not
written it (DR-53 to DR-57) showed that the bank's registers take the core reset at their own edges within
the first two after its assertion, so a read served at the second edge could return a mix of the values
before and after the reset, and that a cfg reset reaching the acknowledge flop and the request synchronizer
at different edges could let one write request make two accesses. The run was stopped during the 909 MHz
database's sign-off, and the port changed again (commit 0aa45d0, where the RTL is frozen again):

- Each access is followed by two flops, ``served_q`` and ``confirmed_q``. The acknowledge rises only if the
  held-off copy stayed low for the two edges after the access. Otherwise the access met a bank in reset and is
  made again when the reset has ended.
- ``served_q``, ``confirmed_q`` and ``ack_core`` have no reset. The port reset clears the synchronized
  request, and they follow it within two edges, so one request never makes two accesses.

The acknowledge now comes two core_clk edges later, and the workload run takes 3,351 cycles against 3,307.
The review also showed the check passing a one-flop copy of the reset, a register with an asynchronous reset
of another source, and a gated clock. The check now reports all three (commit 86c2c1e), each seen to fail on
a throwaway copy of the RTL. It still does not follow two registers that take one reset at different edges,
which the two-edge confirmation covers in the port, and which no simulation without delays can show.

3. Layout
=========

The base was built again from synthesis to fill at 870 MHz in the same outline, with the same macros, supply
mesh, spare cells and pins (the pins from the table of release 1.2's places), and the 909 MHz database made
from it by the timing ECO. Synthesis gave 40,704 cells, 9,260 of them registers. The flow's worst slack at
SS after each stage is given in the following table.

==========================  ===========  =========  =======================================================
Stage                       Setup        Hold       Note
==========================  ===========  =========  =======================================================
Placed, ideal clocks        +49.0 ps     -9.8 ps
Clock tree, repaired        +28.7 ps     +10.0 ps   978 hold buffers
Routed                      +54.8 ps     +6.7 ps    overflow 7 tracks on 7 gcell edges, 0 DRC
Leakage recovery            +44.3 ps     +10.6 ps   14,587 cells to RVT, 525.9 to 226.1 uW at SS
Final, filled               +44.3 ps     +10.6 ps
==========================  ===========  =========  =======================================================

The ECO took three rounds at 1100 ps (WNS -4.7, +7.7, +17.6, +20.3 ps): 63 cells resized, 511 swapped in
flavour, 6 moved by at most 1.13 um, 574 cells in all (1.22%), with the clock nets held and the spares
untouched. The SLVT share is 2.0% in the base and 2.1% in the ECO database.

4. Checks and sign-off
======================

The project's own checks passed on the frozen RTL and the two databases: the four-state reset check, ``make
reset-crossings`` on the RTL and on both final netlists (0 crossings of 5 sources), the register files'
activity check, the equivalence proofs of the placed, routed and ECO netlists, the floorplan check (47.28% at
the floorplan with the spares), and the scan shift through all nine chains of both routed netlists (9,254
flops). Seeds 1 to 300 of +test=random passed on the frozen RTL. ``make rf-gate-force`` gave the same outcome
for every gate as before, and its table (``runs/rf_gate_force.txt``) changes only in its cycle counts.

Both whole sign-off runs with ``--record``, one after the other (commit b5eccad), gave::

    SIGNOFF PASS vmou: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vmou_eco: 30 passed; not applicable: antenna, levels, faults, record

The figures are compared with release 1.4's in the following table.

==================================  ====================  ====================  ====================  ====================
Figure                              Base, release 1.4     Base, release 1.5     ECO, release 1.4      ECO, release 1.5
==================================  ====================  ====================  ====================  ====================
Setup worst slack at SS             +49.4 ps              +52.4 ps              +28.5 ps              +29.0 ps
Hold worst slack at FF              +7.6 ps               +10.2 ps              +7.45 ps              +10.2 ps
Workload power at TT (estimate)     46.82 mW              46.53 mW              48.47 mW              48.15 mW
IR drop VDD, VSS (estimate)         1.38%, 1.68%          1.17%, 1.68%          1.44%, 1.74%          1.21%, 1.74%
core_clk skew, port skew            37.9 ps, 14.2 ps      28.6 ps, 10.7 ps      37.7 ps, 14.2 ps      28.7 ps, 10.7 ps
Synthesized cells (sign-off)        41,343                40,696                41,343                40,696
Placed cells, cell area             47,922, 7,605 um2     47,129, 7,598 um2     47,922, 7,605 um2     47,129, 7,597 um2
Frozen against the base             -                     -                     746 resized, 6 moved  570 resized, 6 moved
DRC markers of stock-block rules    42,344                41,794                42,371                41,891
RTL check, registers proved         9,271 of 9,272        9,276 of 9,276        9,271 of 9,272        9,276 of 9,276
Coverage, lines and branches        821, 286 of all       823, 287 of all       the same              the same
Mutants caught                      30 of 30, 20 of 20    30 of 30, 19 of 20    the same              the same
==================================  ====================  ====================  ====================  ====================

The base's worst setup path is a range compare of the CAM (``g_entry[57].high[0]`` to ``hit0``, +52.4 ps); the
snoop hit through the staging claim to ``claim_domain``, which the release's new term lengthens, kept +44.3 ps
in the flow. The RTL check proved every register, where releases 1.2 to 1.4 left ``u_intake.i2_high[10]`` to
random runs.

One control mutant survived in both runs: ``~confirmed_q`` taken out of the access term, which lets one request
make a second access two edges after the first, invisible to the reference model's window for a register
access. The counter_write_window group of +test=registers (commit c90a792) writes SNOOP_HIT_COUNT while both
lanes hit in every cycle, at eight phases of cfg_clk against core_clk, and checks the count to one of two
values from the documented latency of an access. It fails on that mutant in all eight cases (the count two to
four lower) and passes on the design. ``--only bench,coverage,mutants,gatesim`` on both databases then gave
30 of 30 and 20 of 20 mutants caught, mutant 100 by +test=registers, with every run passing on the RTL and
on both netlists (4 of 4 checks passed on each).

5. What was not done
====================

- The release_drain group found the fence and acquire of form B at c and c+1 let their hold fall at c+3 and a
  younger load issue at c+9, before the older load's reissue completes at c+12. The drain test of C2 at c+2
  does not see an invalidation of c, and section 4.2 lets the hold fall there, so the group accepts it.
- A read that meets the core reset at the bank, and a write request that meets a port reset reaching two flops
  at different edges, need delays that no simulation here has; DR-53 and DR-54 rest on reasoning and on the
  review's throwaway simulations with added delays.
- The reset crossing check does not follow two registers that take one reset at different edges.
- The first form of the fix's 909 MHz sign-off was stopped when the review's findings came, so only its base
  was signed off.
- The ordering models were not run again: they hold no waiting register, so this change does not reach them.
