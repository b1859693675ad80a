==============================================
Run 11: measurement scripts on bad layouts
==============================================

1. Checks
=========

Two scripts measure what sign-off does not: ``scripts/clock_report.tcl`` (clock insertion delay and skew
of the routed block at one corner, in OpenROAD) and ``scripts/slvt_share.py`` (share of SLVT cells in a
DEF, against a limit). ``make measure`` runs both on the final views. Each was given bad inputs, made from
the final views of run 10 in a scratch folder, and failed on each as it must.

2. SLVT share
=============

A copy of the final DEF with every ``_L`` and ``_R`` cell of COMPONENTS renamed to ``_SL``, the only
change, failed with exit status 1::

    read bad_slvt.def
      LVT         0    0.0%
      RVT         0    0.0%
      SLVT    44474  100.0%
    FAIL  slvt share: 100.0% of 44474 cells, limit 25%

The first 3 MB of the final DEF, which end before the COMPONENTS section does, failed as well::

    FAIL  slvt share: bad_cut.def: no COMPONENTS section

The unchanged DEF passes at 3.3%.

3. Clock report
===============

With the SPEF named but missing, the report stopped before reading anything::

    Error: clock_report.tcl, 22 clock report: build/vmou/final/missing.spef is missing

On the DEF of detailed placement, which has no clock tree yet, it stopped at the first clock::

    Error: clock_report.tcl, 119 clock report: core_clk has no tree,
    u_snoop.u_cam.g_entry\[9\].u_entry.u_bound_gate.u_icg is on its port's net

Both runs exited with status 1 and wrote no report. A first version of the script, without the tree check,
measured that placed DEF without complaint (core_clk skew over 1 ns, on the wrong SPEF), which is why the
check was added.

4. Not checked here
===================

The clock report's other stops (an ideal clock, a clock that reaches no register, a register without an
arrival) were not each given a bad input. The first of these was tried by cutting the ``cfg_clk`` port from
its net in the DEF's NETS section, but the PINS section still joined them and the report passed.
