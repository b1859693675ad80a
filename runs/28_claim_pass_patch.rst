=====================================================================
Run 28: the staging-claim fix as a functional patch on release 1.1
=====================================================================

1. The fix and its form
=======================

The bench and the message model showed that a store or release that fits the free staging credits but not the
floor of another domain's claim is never refused, so it never takes the claim, and every claim of that domain can
pass it (VMOU Design Review, DR-28, +test=staging_floor, run 27). The RTL now passes the claim on in the cycle in
which it ends, to the next domain in turn with a ready waiting release or a parked head store that did not fit in
that cycle or in the cycle before (VMOU Specification, section 4.5). The change is in the claim update of the
fence hold queue alone, and no port, memory, pipeline depth or other unit changed.

The first form passed the claim with its op's need as the floor, as a refused op takes it. Synthesized alone as
the gates to add, it took 172 cells, most of them to select the need of the chosen domain, against 88 with a
fixed floor of 8 credits, the most that any op needs. The ECO form keeps the floor of 8 for a passed claim. The
message model then found that a store which fits for the first time in the cycle in which the claim ends was
not passed the claim, so the claim lapsed and the next store of the same domain took it again (run lapse, case
model_staging_lapse). The registered fit test of each head marks that store, so the claim now also passes to a
head that did not fit in the cycle before, for 8 more inputs. The added logic is 101 cells.

2. The patch
============

The patch is the gates of ``eco/claim_pass.sv``, synthesized alone against the budget of
``eco/claim_pass.sdc``, and the table of register pins in ``eco/claim_pass.tcl``. Its inputs read the
inverted outputs of the claim, tracker and head-fit registers and the reset synchronizer, and the nets on the D
pins of the claim and head-fit registers, which carry release 1.1's next state. Its outputs take over the D pins
of the seven claim registers (claim_valid, claim_domain, claim_last). No cell is removed, since the old next
state stays in use, and no register is added, so the scan chains, their order and the clock tree are as in
release 1.1. The cells added are given by kind in the following table; 68 are RVT, 25 LVT and 8 SLVT after the
patch's repair.

=========================================  =====
Kind                                       Cells
=========================================  =====
Inverters (INVx1)                          27
NOR2, NAND2, OAI21, OAI22                  19
AND2 to AND5                               17
OR2, OR3                                   10
OA21, OA211, OA33, OA332                   15
AO21, AO221, AO32, AO33, AO331             13
Total                                      101
=========================================  =====

3. Layout
=========

``make`` rebuilds release 1.1 from this commit: synthesis reads rtl/ with the patch's RTL change taken back
(``eco/claim_pass_rtl.patch``), and its netlist and the recovered DEF came out byte for byte as released
(``cmp`` against the build of release 1.1). The patch stage then works on the recovered database, before fill.

Each new cell takes the nearest free sites, from the mean of the pins that it connects, with two free sites
beside it and only where an M2 track over each of its pins is clear of the design's wires. The router then
routes the 101 new nets and the 84 nets that gained or lost a pin. During that route every other net with a
wire near them (12,099 nets with 371,116 wire shapes) and every clock net is made special, with its shapes as
special wires, and its own wire is put back afterwards. The stage's comparison with the recovered DEF
(``build/vmou/patch/compare.txt``) reads::

    cells before              49890
    cells added by the patch  101
    cells resized             24
    cells moved               0
    cells removed             0
    nets added by the patch   101
    nets with changed pins    84
    other nets routed again   0
    supply nets unchanged     yes
    0 faults

The patch's paths end at the claim registers behind release 1.1's next-state logic, which had kept 45 ps after
leakage recovery, and the patch's last gate came on top. The stage repaired the ends under the flow's setup
margin of 20 ps, which were the patch's alone, by flavour only, with the clock nets and their cells kept as
built. It swapped 37 cells: 13 of the patch and 24 of the claim registers' old next-state cones, in the fence
queue and the tracker outputs that feed it (22 RVT to LVT, 12 LVT to SLVT, 3 RVT to SLVT in all). The 24 cells
of release 1.1 are AO32x1 (4), AND4x1, AO221x1, AO22x2, AO33x2, INVx1, OA331x1 and OA331x2 (2 each), and
AO21x1, AO22x1, AO332x2, INVx3, NAND2x1 and OR2x2 (1 each), 17 from RVT to LVT, 6 from LVT to SLVT and 1 from
RVT to SLVT; the stage's comparison lists them by name. Flavours share
footprints, so no cell moved and no wire changed for them. The slack of each claim register after the stage, in
ps on the flow's extraction, is given in the following table.

===========================  ==========  ==========  =========  =========
Register                     Setup SS    Setup FF    Hold SS    Hold FF
===========================  ==========  ==========  =========  =========
claim_valid                  +53.2       +554.4      +230.8     +102.1
claim_domain[0]              +25.8       +546.0      +197.8     +89.5
claim_domain[1]              +26.7       +545.8      +206.5     +92.6
claim_domain[2]              +22.6       +546.6      +205.2     +92.5
claim_last[0]                +40.7       +556.9      +200.8     +98.8
claim_last[1]                +23.4       +557.2      +146.6     +71.6
claim_last[2]                +23.5       +558.0      +150.7     +72.9
===========================  ==========  ==========  =========  =========

The base's worst setup slack is now the patch's +22.6 ps (release 1.1: +45.9 ps), hold is unchanged at +11.7 ps
on the flow's extraction, and the registers' clock skew is 18.1 ps at SS.

4. Equivalence
==============

The project's equivalence proved release 1.1's synthesized netlist with the patch equal to rtl/
(``make equivalence-patch``, in CI), and the patched routed netlist and the 909 MHz netlist equal to it
(``make equivalence-final``): equivalent, exit 0, each. The same proof of the patched routed netlist against
release 1.1's RTL failed, as it must: the job found 3,498 points that differ, the first at the output
ls_hold[7], and ended not equivalent, with exit 1.

A change of rtl/ that ``eco/claim_pass_rtl.patch`` does not hold stops the build when the patch is taken back,
and a change of the patch's gates or of the RTL alone fails ``make equivalence-patch``.

5. The timing ECO
=================

``make eco`` at 1100 ps on the patched base made two rounds, counted against the patched base, so apart from the
patch's cells, as given in the following table (slacks in ps at the worst of both corners on the flow's
extraction).

=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====
Round  Setup WS  Setup TNS  Hold WS  Resized  Swapped  Added  Moved  Touched  Share  Largest     SLVT
                                                                                     move (um)
=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====
Base   -26.4     -459.0     +11.7    -        -        -      -      0        0.00%  -           2.0%
1      +17.1     0.0        +11.7    68       594      0      7      662      1.40%  0.92        2.1%
2      +20.1     0.0        +11.7    2        5        0      0        7      0.01%  0.00        2.1%
=====  ========  =========  =======  =======  =======  =====  =====  =======  =====  ==========  =====

Together the rounds touched 667 cells (1.41%), since 2 cells of round 2 had been touched in round 1, against
the limit of 2,364 (5% of the patched base's 47,282 standard cells). No clock net's wire changed.

6. Models, bench and review
===========================

``make model`` on the final rule (3 checker threads, 17 min 20 s) ended with exit 0: the ten runs that must
pass passed, claim_floor (3,254,630 states) and messages_bound (2,736,152) now among them; the twenty-one
rejected rules were rejected, the claim of release 1.1 (run lapse) among them; and claim, claim_at_once and
visible_bound still stop with "staging: write waiting for credits passed more often than the bound", on a
write of the other domain that fits above the floor while the claiming write waits for its fit test and pick
(DR-30). The bench's twelve runs pass on the changed RTL, +test=staging_floor with its claim-lapse case, which
fails with four passes on the first form of the fix and on release 1.1, and the staging_wait_turn group
reaches the claimant's bound of 10 cycles exactly and fails with a limit of 9 (DR-32). Coverage was 821 of 821
lines and 286 of 286 branches, and 30 of 30 and 20 of 20 mutants were caught (``--only
design,bench,coverage,mutants``, and again in CI on commit 2356811). A review of the RTL change, the staging
rules and the model change by a reader who had not written them gave five findings, DR-35 to DR-39 of VMOU
Design Review.

7. What failed on the way
=========================

- The router moves wires of other nets to make way. Routed plainly, the patch moved the wires of 15 to 27
  other nets, one of them a clock net. Nets made special without special wires were not seen at all, and the
  new wires shorted them. Their shapes as obstructions kept the route from closing (810,938 violations after
  22 minutes). As special wires of their own nets they hold, and the route closes.
- With the wires held, a pin of a new cell could be shut in (``DRT-0073``), and the patch's own nets crowded
  each other where its cells stood close (2 to 7 violations left). The placement now checks the M2 tracks over
  each pin and keeps two free sites beside each cell; the stage still moves a shut-in cell or the drivers of
  crowded nets and routes again, up to five times, though the run above needed none.
- The patch's repair first swapped the reset synchronizer's flop, a sink of the clock tree. The clock cells are
  now kept out of it.
- The timing ECO's route moved one clock net, then eight, once the patch had changed the base. Its rounds now
  hold every clock net and the other nets near the changed ones in the same way.
