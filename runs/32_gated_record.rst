=====================================================================
Run 32: whole sign-off of the gated base and its ECO database
=====================================================================

1. Runs
=======

The base and the 909 MHz database of run 31 (commit 8caff0b, with the kept views of both databases updated
at commit a41794f) were signed off by two whole runs with ``--record``, one after the other, so that the
machine's memory served each alone::

    signoff run signoff/vmou.toml --record
    signoff run signoff/vmou_eco.toml --record

The base's run ended ``SIGNOFF PASS vmou: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` in 36 minutes, and the ECO's ``SIGNOFF PASS vmou_eco: 30 passed; not applicable: antenna, levels, faults, record`` in 38 minutes. Each wrote its 24 figures to ``runs/signoff.csv``. The
base's configuration freezes nothing since release 1.3, and the ECO's frozen check compared the ECO database
with the new base (10 of 10 items: ports, pins, pin order, outline, clock tree, logic and the supply layers V7 to M9 unchanged). The project's own checks passed on the same databases: the placed, routed and
ECO netlists are equivalent to the RTL by the project's proof, the scan shift passes through all nine chains
of both netlists, the floorplan check passes 8 of 8, and the reset check passes (run 31).

2. Figures
==========

The figures that moved are given in the following table, against those recorded for release 1.2 (run 29).
Timing is sign-off's, at SS with 5% OCV and the uncertainty of the limits, hold at FF.

============================  ==============  ==============  ==============  ==============
Figure                        Base, 1.2       Base, 1.3       ECO, 1.2        ECO, 1.3
============================  ==============  ==============  ==============  ==============
Setup worst slack             +43.2 ps        +49.8 ps        +18.7 ps        +28.5 ps
Hold worst slack              +8.2 ps         +7.6 ps         +8.6 ps         +7.7 ps
Synthesized cells             40,824          41,327          40,824          41,327
Placed cells                  47,282          47,922          47,282          47,922
Cell area                     7,574.9 um2     7,605.0 um2     7,574.7 um2     7,604.9 um2
Wire length                   406,539 um      415,828 um      406,650 um      415,886 um
Workload power (estimate)     63.30 mW        46.82 mW        65.69 mW        48.47 mW
============================  ==============  ==============  ==============  ==============

Sign-off's power check gives the base's 46.82 mW on the workload as 29.67 mW internal, 6.50 mW switching and
1.05 mW leakage at TT, with the macros' 31.78 mW and the clock network's 3.39 mW among them. The register
files' 31.78 mW are 22.18 mW of their Liberty power and the 9.6 mW that the limits assume for the eight macros
(1.2 mW each). Per macro, the two address-record banks that the workload never touches draw only their
leakage, 0.13 mW, the banks that are written in every cycle 2.47 mW, and the fence hold queue's and metadata
A's, read and written in every cycle, 4.81 to 4.89 mW. The sixteen gates take 0.025 mW. In release 1.2 every
port clocked in every cycle, and its power check, run again on a build of release 1.2's layout (commit
69be454, ``--only power``), gave 63.30 mW, 48.16 mW of it in the register files, 46.02 mW internal and 6.62
mW switching. The base's power fell by 16.48
mW, which the specification's prediction of 16.4 mW from the access rates (section 9.6) matches within 0.1
mW, since the clock-pin energy of the idle ports is the whole of the change; the clock network stayed at 3.39
mW.

The rtl check printed, on each database::

    note: not a full proof: 1 of 29186 compare points rest on 20000 random cycles (u_intake.i2_high[10])

and 9,271 of the 9,272 registers' next states were proved, with no difference in 64 random runs of 20,000
cycles. The same note stood in release 1.2's release runs (1 of 29170 points). The project's proof covers the
point.

The IR drop is 1.38% on VDD (9.7 mV, at a clock leaf buffer beside the address records) and 1.68% on VSS
(11.7 mV, at metadata A) on the base, and 1.44% (10.1 mV) and 1.74% (12.2 mV), at the same places, on the ECO database. The core_clk skew at the registers
is 37.7 ps at SS on the base and the port registers' 14.2 ps, against 18.2 ps and 7.7 ps in release 1.2; the
tree builder stays within its bound of 40 ps, and why this tree spreads further was not looked into.
