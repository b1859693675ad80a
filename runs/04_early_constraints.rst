==============================================
Run 04: constraints against the early sign-off
==============================================

1. Result
=========

The constraints were held to the locked limits by the early sign-off run on the placed DEF of run 03, in
both modes (func, shift) at the slow, typical and fast corners. The run used a configuration of the same
modes, macros and scan ports as the project's, with a minimal design description, in a copy of the
repository in the flow's build folder, since the project's own design description did not exist yet. The
third run ended::

    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=38252 exceptions=11 excepted_endpoints=1371 max_delays_ns=16.149
    SIGNOFF PARTIAL vmou (not signed off): 4 passed; not applicable: lock

Each run took about 3 minutes. Once the project's own sign-off configuration and design description were
in the repository, ``signoff run signoff/vmou.toml --early`` on the placed DEF of run 03 gave the same
result with the lock item passing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 156 s
    PASS  constrained  19 of 19 items passed, 156 s
    PASS  sdc          21 of 21 items passed, 156 s
    SIGNOFF PARTIAL vmou (not signed off): 5 passed

2. Faults and fixes
===================

The first run failed the ``sdc`` check: the scan ports had delays in functional mode and the ``vi_*``,
``cm_*``, ``ls_*`` and ``rg_*`` ports had delays in shift, where the specification gives them no budget::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: ls_cpl0_tag[0], ... vi_op[0], vi_op[100], vi_op[101] and 158 more: no [[timing.port]] gives input_ns

With those delays taken out, the second run failed ``constrained`` instead, on the same ports without any
delay::

    fail input_delay/shift: 231 inputs have no set_input_delay: ls_cpl0_tag[0], ...
    fail output_delay/shift: 224 outputs have no set_output_delay: cm_entry[0], ...

The interfaces are now one table in ``constraints/interfaces.sdc``, and each mode file names the interfaces
that have a budget in that mode. The others are quiet ports in that mode: a delay of 0 at the mean clock
arrival and a ``set_max_delay`` of one period of their clock, with their hold checks kept. The third run
passed. Before these runs, the flow's own ``check_setup`` had found both reset inputs without an input
delay; they now have a delay of 0 on their own clock beside their bound.

3. Not checked here
===================

The early run judges neither slack, clock latencies nor
what a port delay counts from once the tree is built. Scan chains were stitched in the DEF, so the scan
ports were judged.
