==================================
Run 14: first whole sign-off run
==================================

1. Result
=========

``signoff run signoff/vmou.toml`` was run whole on the routed design of run 10 (flow of commit db10b95, RTL of
commit f84e8af), in 8 minutes. Twenty-five checks passed, among them slack, clocks, electrical, routing, DRC,
LVS, equivalence, the RTL check, coverage and mutants. Four failed, as the report's lines show::

    FAIL  gatesim      20 of 22 items passed, 340 s
            fail synth/test=random,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle
            15612 (17953.225 ns): watchdog: no commit for 4000 cycles with ops in flight
    FAIL  crossings    1 of 2 items passed, 128 s
            fail unlisted/func: 1586 crossings with no [[crossing]] entry
    FAIL  ir           0 of 2 items passed, 474 s
            fail drop/VDD: 6.6339 % (at most 3), 46.4 mV at u_replay.u_meta_b.u_macro (5.26, 43.104)
            fail drop/VSS: 15.225 % (at most 3), 107 mV at u_commit.u_meta_a.u_macro (5.26, 15.024)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vmou

2. Diagnosis and fixes
======================

The fixes are given in the following table.

==========  ====================================================================  ==========================
Check       Cause and fix                                                         Record, commit
==========  ====================================================================  ==========================
crossings   No entry was listed. The register port's read data was sampled in     commit a53fcbf
            cfg_clk on every edge without a qualifier, which the check rejected
            once the entries were listed. The read data now loads only on the
            first cycle of the synchronized acknowledge, and rg_ack follows a
            cycle later. Five entries list the synchronizers, both resets and
            the two qualified data crossings.
ir          The register files' current spread on the thin core M6 to the only    run 13, commit a46c03b
            M7 strap of each rail, and VSS had no bump row in the south.
gatesim     The bench's random processes shared one generator, so the RTL and     run 15, commit 3be9453
            the netlist builds got different stimulus for the same seed.
record      No figures were recorded yet. Run 16 records them.                    run 16
==========  ====================================================================  ==========================
