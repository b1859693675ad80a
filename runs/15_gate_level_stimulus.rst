=======================================
Run 15: gate-level stimulus divergence
=======================================

1. Symptom
==========

In run 14, sign-off's gate-level simulation of ``+test=random +seed=2`` stopped on the bench's watchdog at cycle
15612 on both the synthesized and the routed netlist, from every start state, while the RTL run passed.

2. Diagnosis
============

The inputs of the netlist run were recorded and replayed into the RTL from which that netlist was
synthesized. Over 15,611 cycles the RTL's outputs matched the netlist's with no difference, including the
last commit at cycle 11,610, so the netlist was not at fault. The op generator and the LSU model's accept
process both drew from the simulator's one random generator and woke on the same edge. The RTL and netlist
builds ran them in opposite order, so from the first cycle in which both drew (cycle 181) the two builds got
different tests. Forcing one order in a copy of the bench reproduced either run exactly.

3. Fix
======

Each process of the bench that draws random numbers now owns a stream seeded from ``+seed`` and its stream
number, and the op source tops up its queue after the cycle's handshake (commit 3be9453). Adding a zero delay
to any drawing process leaves the port traces unchanged. Sign-off's gate-level check then passed 22 of 22
items, every run on both netlists from four start states.

4. Weakness found
=================

The test that stopped shows real behaviour of the design, not a fault of the netlist. With intake full, the
random source's invalidations kept hitting three loads, one of them with a range that covers the whole
address pool, and each replayed again before it could commit. When the invalidations stop, every entry
commits within about 450 cycles. The specification gives no forward-progress guarantee for a load that an
invalidation stream keeps hitting, and about a third of other seeds of the random run hit the watchdog this
way. The runs in the bench list keep seeds 1 and 2; the weakness is listed in the testbench notes and the
README.
