======================================================================
Run 34: the claim turn as a metal-only change on release 1.3
======================================================================

1. The failing run
==================

DR-37 of VMOU Design Review said that with eight domains a store that fits above the floor when a claim ends,
while the heads of other domains are picked before it, takes no turn at the claim, and that the next claim's
floor can hold it back again. The claim_turn group, added to +test=staging_floor (commit 3cf4a79), builds that
case at the pins. A 1-group store W of domain 0 is refused in I2 while an 8-group store of domain 1 holds the
claim, and a second store of domain 1 and two 8-group stores of each of domains 2 to 7 wait behind it. At
most 9 credits are ever free, so an 8-group store can only leave as a claim's holder, and each 8-group store
released after W's refusal and issued before W is one claim of another domain that W waited for. The group
also requires that W fits above the floor in the cycle in which each counted claim ends and in the one before.

On release 1.3's RTL (rtl/ with ``eco/claim_turn_rtl.patch`` taken back), a simulator run of
+test=staging_floor fails::

    ERROR cycle 982 (1128.840 ns): claim turn: 1-group store of domain 0, refused in cycle 599, waited for
          14 claims of other domains, above the bound of 7
    BENCH FAIL

The claims ended every 22 cycles, domains 1 to 7 and then 1 to 7 again, each with 9 credits free in the end
cycle and the one before and 1 in the cycle after, and W issued only after all 14. The claim_replay group
marks an older load of a claiming waiting release's domain at ten offsets around the return of its last
credit. It passes on both RTLs, with the release at most 11 cycles after that credit against the bound of 18
that section 4.5 gives with the replay added, and a limit lowered to 2 fails it (DR-38).

2. The fix
==========

The pass request of each domain at the end of a claim now also takes a parked head store, whether or not it
fits (commit 266aabb, where the RTL is frozen again):

.. code-block:: systemverilog

    assign head_waiting = any_parked & head_store;
    assign held         = ((head_held | head_short_q | head_waiting) & ~block_q & ~wait_valid) | wait_ready;

It adds no state, so it can be made from spare cells. head_held and head_short_q are implied by head_waiting
in every reachable state, and stay because the metal-only change ORs into the head-short input of the
request gate. On the fixed RTL claim_turn counts 7 claims and every run passes. Sign-off of the sources
(``--only lock,design,bench,coverage,mutants``) passed with 821 of 821 lines and 286 of 286 branches covered
and 30 of 30 and 20 of 20 mutants caught, so no mutant survived to need a better test. The message model took
the RTL's rule (``make model``, 15 min 30 s on 3 threads): every run that must pass passes, claim_floor with
3,327,722 states, and the three open runs still stop on the DR-30 pass above the floor. A review of the RTL
change and section 4.5 by a reader who had not written them gave DR-46 to DR-50, all settled in the text,
the model or, for DR-46, stated as a cost that a change without flops cannot avoid.

3. The gates and their pins
===========================

``eco/claim_turn.sv`` gives the difference, turn = short_q | (parked & store) for each domain, and synthesis
with every cell barred but the spare masters maps it to an AOI21 and an inverter a domain (``make
metal-gates``), 16 cells. In each domain's netlist of release 1.3, head_short_q reaches the claim's pass
request through one input of an OA332 or OA211 (B3 in six domains, A2 and A1 in the other two), whose other
inputs take the head-held AND of that domain. The pin table ``eco/claim_turn.tcl`` names those pins: the
gates read the head-short net on the request gate's pin and the store net on the AND's pin, and their output
takes the request gate's pin over. The same gates added as new cells to the synthesized netlist give the
reference for equivalence (``make metal-netlist``).

The first layout read the parked term on the AND's own input too. That net also drives the leave pick's worst
paths, and a spare's wire on it took the base's worst setup slack in the flow from +42.8 to +7.2 ps
(``any_parked[3]`` to ``leave_entry[4]``, 11.1 fF on the inverter where the path had 3.4). The parked term is
now read from another copy that layout repair made, the buffer with the most setup slack in both databases,
which gave +22.3 ps. The domain whose only copy was long (107 um, ``_09291_``) still lost 35 ps there because
its AOI21 had been given the fifth-nearest group, so the stage now takes the gates whose nets have the least
slack first: +32.7 ps.

4. The metal-only stage
=======================

``make metal`` runs ``flow/metal.tcl`` on the base's final database, after fill. Each gate takes a free spare of
its own master in the group nearest the mean of the pins that it joins, and the stage clears dont_touch on the
spares it takes (and on their tie nets while it disconnects them). Only the changed nets are routed: the 16
new nets, the 24 design nets that gained or lost a pin and the tie nets of the groups used, 48 in all, while
the wires of every other net near them (about 18,000 nets and 540,000 shapes) and of every clock net are held.
The first route left 3 violations in group c03_r01, between its tie net and the net from its AOI21 to its
inverter, where three spares of one group were taken beside the tied ones. The stage then gave those gates
other spares and routed again, which closed with no violation. The 909 MHz database, made by ``make eco``
from the unchanged base, takes the same 16 spares with the same connections (``make eco-metal``), and routed
at the first try. The spares used are listed in VMOU Hand-off Data, section 11.

The stage fails on any cell added, removed, moved, resized or swapped, and on any other net whose wire
changed. Sign-off's frozen check, with ``base_layers`` and the supply layers, judges each changed database
against its own release 1.3 layout (``--only frozen``, each with its own --out). It gave the following.

=================  ======  ========  ========  ======  ==============  ================
Database           Added   Removed   Resized   Moved   Nets rerouted   Items passed
=================  ======  ========  ========  ======  ==============  ================
Base, 870 MHz      0       0         0         0       48              11 of 11
ECO, 909 MHz       0       0         0         0       48              11 of 11
=================  ======  ========  ========  ======  ==============  ================

The ECO database against the changed base, as the timing ECO's frozen check of release 1.3 held it
(``signoff/vmou_eco_timing.toml``, keeping ports, pins, pin order, outline, clock tree and logic, and V7 to
M9), passed all 10 items, with 746 cells resized, 6 moved, none added or removed, and 1,442 nets
routed again, the timing ECO's own changes (release 1.3's ECO touched 751 cells, 1.58%).

``make start-compare`` builds release 1.3's two databases and their views as release 1.3 did and compares the
kept LEF, Liberty and SDC of both, and the base's layout and unit pictures, with those of commit c1f6caa: all
equal byte for byte. The views of the changed databases differ from them only where the new wires show: the
abstracts' obstructions on the routed layers, some timing-model tables, and the reference register that the
constraints count the port budgets from (at the same 517.05 ps). They are kept in ``views/``.

5. Equivalence and timing
=========================

The project's proof (``make equivalence-metal equivalence-final``) found the synthesized netlist with the
gates, the changed base and the changed ECO database equivalent to rtl/, each with exit 0 (1, 4 and 5
minutes on 4 threads). The same proof of release 1.3's routed base against rtl/ ended not equivalent, with
exit 1, on 3,583 points, the first at ls_hold[6].

The flow's slack at SS and hold at FF before and after the change are given in the following table, in ps,
on the flow's extraction.

==================  ============  ============  ============  ============
Database            Setup before  Setup after   Hold before   Hold after
==================  ============  ============  ============  ============
Base, 1149 ps       +42.8         +32.7         +11.4         +11.5
ECO, 1100 ps        +20.2         +15.4         +11.4         +11.5
==================  ============  ============  ============  ============

The worst setup slack through each spare taken (``metal/spare_paths.txt``) is given in the following table.
Each inverter is on its AOI21's path, so the table gives the AOI21s. The least, 37.3 ps at 909 MHz, is domain
0's: its parked copy (``rebuffer3293``) stands 45 um east of the domain's logic, its AOI21 went to group
c03_r02 once group c03_r01 had given way in the first route, and the copy's load (17.6 fF, 220 ps slew) adds
to the path into claim_domain[2]. Every path meets its period, so none needed a metal-only mend.

=======  ======================  ==========  ==========
Gate     Spare                   Base SS     ECO SS
=======  ======================  ==========  ==========
_19_     spare_c03_r00_aoi21     +344.5      +299.2
_11_     spare_c02_r00_aoi21     +331.8      +295.6
_13_     spare_c02_r01_aoi21     +278.4      +233.5
_09_     spare_c03_r02_aoi21     +94.5       +37.3
_15_     spare_c01_r00_aoi21     +257.8      +208.8
_17_     spare_c02_r02_aoi21     +287.3      +234.5
_21_     spare_c04_r01_aoi21     +254.9      +207.3
_23_     spare_c04_r00_aoi21     +238.2      +190.8
=======  ======================  ==========  ==========

6. Sign-off
===========

Whole sign-off runs with ``--record`` were made one after the other on the changed databases, built by this
commit's ``make`` in the working build (``signoff run signoff/vmou.toml --record``, then
``signoff/vmou_eco.toml``), 30 and 29 minutes::

    SIGNOFF PASS vmou: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vmou_eco: 30 passed; not applicable: antenna, levels, faults, record

The record took the three new bench figures and moved the others within their 2% (``runs/signoff.csv``).
The main figures against release 1.3's (run 32) are given in the following table.

==================================  ====================  ====================  ====================  ====================
Figure                              Base, release 1.3     Base, release 1.4     ECO, release 1.3      ECO, release 1.4
==================================  ====================  ====================  ====================  ====================
Setup worst slack at SS             +49.8 ps              +49.4 ps              +28.5 ps              +28.5 ps
Hold worst slack at FF              +7.6 ps               +7.6 ps               +7.7 ps               +7.45 ps
Worst setup between registers       -                     +51.0 ps              -                     +28.5 ps
Workload power at TT (estimate)     46.82 mW              46.82 mW              48.47 mW              48.47 mW
IR drop VDD, VSS (estimate)         1.38%, 1.68%          1.38%, 1.68%          1.44%, 1.74%          1.44%, 1.74%
core_clk skew, port skew            37.7 ps, 14.2 ps      37.9 ps, 14.2 ps      37.6 ps, 14.2 ps      37.7 ps, 14.2 ps
Frozen: added, removed, resized,    -                     0, 0, 0, 0, 48        746 resized, 6 moved  0, 0, 0, 0, 48
moved, nets rerouted                                                            against the base
DRC markers of stock-block rules    42,310                42,344                42,345                42,371
Synthesized cells (reference)       41,327                41,343                41,327                41,343
RTL check, registers proved         9,271 of 9,272        9,271 of 9,272        9,271 of 9,272        9,271 of 9,272
==================================  ====================  ====================  ====================  ====================

The base's worst path between registers is now the leave pick's (``any_parked[0]`` to ``leave_groups[1]``,
+51.0 ps at sign-off against +32.7 ps in the flow), and its worst setup is still an output path
(``core_rst_n`` to ``sn_ack[1]``, +49.4 ps). The ECO database's worst path did not move. The RTL check left
``u_intake.i2_high[10]`` to 64 random runs of 20,000 cycles, as in releases 1.2 and 1.3, and the project's own
proof covers it. Sign-off's equiv check proved each changed netlist equal to the synthesized netlist with the
change's gates (6 of 6 items each).

7. What was not done
====================

- The gates of a domain whose only parked copy was critical could not be moved nearer without a cell move,
  and the spare groups are 21 to 26 um apart, so the base lost 10.1 ps and the ECO database 4.8 ps of flow
  slack. The stage's order by slack is a rule of thumb, not a search over all choices.
- A probe of the review (DR-46, DR-47) drove the fence hold queue alone; it is not one of the project's
  checks, and no bench run measures the cost of a claim that stays held.
