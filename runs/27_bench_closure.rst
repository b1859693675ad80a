==============================================================
Run 27: workload limits, staging wait and replays in the bench
==============================================================

1. Cause
========

The bench printed the rates of the sustained workload without judging them, so a change that only lowered
throughput passed every run, and sign-off's mutants could not be caught by it. The wait of a store or release
for staging credits had no bound in VMOU Block Specification, section 4.5, and the replays of a load before it
becomes protected had none in section 4.3, so the stress run could only print ``max_replays_per_op``.

2. Change
=========

``+test=workload`` now fails below 1000 ops accepted, 2000 completions or 2000 invalidations acknowledged per
1,000 cycles of its window, and every run fails if its snoop acknowledge latency is above 5 cycles or its hold
release latency above 4. The workload takes three throttles as bad inputs: ``+workload_intake_gap=N`` (no op
offered in N% of cycles), ``+workload_completions=N`` (at most N completions a cycle) and
``+workload_snoop_pct=N`` (an invalidation on each lane in N% of cycles).

Section 4.5 now bounds the staging wait. The op that holds the claim is released at most 10 cycles after the
return at the pins of the last credit of its need, and an op that stays refused waits for at most seven claims
of other domains, so it is released at most 10 cycles after 64 credits have returned from its refusal on. The
10 cycles are 1 to register the return, 1 for the registered fit test of a parked store, at most 7 picks of
other domains' parked heads ahead of it in turn, and 1 in the leave stage. A new group of
``+test=ordering_cases``, staging_wait, refuses an 8-group store or release in every domain with no credit
free, lets one report of 8 credits out every 24 cycles, and prints ``max_staging_wait_cycles``. The run list
of the design already holds the twelve runs that sign-off allows, so the group runs inside
``+test=ordering_cases`` and also alone as ``+test=staging_wait``.

Section 4.3 now says that no count bounds the replays of a load before it is protected, because its older ops
commit only as the LSU completes their groups and, behind a store, fence or release, returns staging credits
and reports visibility, which the block does not bound. The replays are bounded in rate: two replay notices of
one entry are at least L + 8 cycles apart, for an LSU completion latency L, so a load replays at most
1 + (p - 1 - r) / (L + 8) times between its first notice r and its protection p. The forward_progress group of
``+test=random_seeds`` checks this for every op, with L = 1.

3. Checks seen to fail
======================

Each new check was run once on a bad input with the bench of this run, built as ``tb/seeds.mk`` builds it.
The snoop acknowledge and hold release latencies are fixed by the pipeline, and the reference model fails any
other value first, so no stimulus can raise them on the released RTL. Those two checks, the staging claim
limit and the replay spacing were shown to fail with the limit lowered or raised by plusarg instead.

==============================================  ================================================================
Run                                             Failing line
==============================================  ================================================================
+test=workload +workload_intake_gap=10          workload: 903 ops accepted per 1000 cycles, below the 1000 of the
                                                sustained workload
+test=workload +workload_completions=1          workload: 1000 completions per 1000 cycles, below the 2000 of the
                                                sustained workload
+test=workload +workload_snoop_pct=90           workload: 1804 invalidations acknowledged per 1000 cycles, below
                                                the 2000 of the sustained workload
+test=workload +snoop_ack_limit=3               snoop acknowledge took 4 cycles, above the limit of 3
+test=workload +hold_release_limit=2            domain hold release took 3 cycles, above the limit of 2
+test=staging_wait +staging_claim_limit=2       staging wait: store of domain 0 released in cycle 269, more than 2
                                                cycles after the return of the last credit of its need in cycle 266
+test=forward_progress +replay_spacing=40       forward progress: load #73 (domain 2, entry 22, optag 0x00004a)
                                                replayed 4 times before it became protected in cycle 404, above the
                                                3 that one replay in every 40 cycles from its first notice in cycle
                                                304 allows
==============================================  ================================================================

The intake and completion throttles also bring the other rate below its limit (1808 completions with the
intake gap, 500 ops with one completion a cycle), which the runs printed with ``+max_errors=8``. With the
limits at 4 and 3 cycles, the latency runs pass.

4. Figures
==========

The twelve runs of the run list pass on the bench of this run, in 21 s together. Their new and changed figures
are given in the following table.

=================================  ===================  ===================================================
Figure                             Value                Run
=================================  ===================  ===================================================
alloc_per_kcycle                   1000                 +test=workload
completions_per_kcycle             2000                 +test=workload
snoops_per_kcycle                  2000                 +test=workload
snoop_ack_cycles                   4 in every run       all
hold_release_cycles                3 in every run       all
max_staging_wait_cycles            203                  +test=ordering_cases (staging_wait)
max_replays_per_op                 16                   +test=random_seeds (forward_progress)
=================================  ===================  ===================================================

In staging_wait, 16 stores and releases were refused. Each was released at most 3 cycles after the return of
the last credit of its need, against the limit of 10, and at most 203 cycles after its refusal, which is 8
reports of 24 cycles and the 3 cycles. In forward_progress, of the 16 replays of the worst op 15 came before it
became protected, no op replayed more than once after it, and the closest replay notices of one op were 11
cycles apart, against the 9 that the specification gives for L = 1.

5. Sign-off
===========

Before the claim-floor test was added, ``signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants -j 3`` was run on the working tree (commit 6667e8b and the changes above)
in 29 minutes, on 3 cores of a shared machine. Design, bench, coverage and mutants passed::

    PASS  design       14 of 14 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 1417 s
    PASS  bench        16 of 16 items passed, 1431 s
    PASS  mutants      2 of 2 items passed, 1761 s

Coverage reached 818 of 818 lines and 284 of 284 branches, and 30 of 30 mutants over all modules and 20 of
20 in control logic were caught. Its lock check failed only because that tree predated the specification's
new outline limit, and the verdict was not a sign-off.

The same command in CI on commit 126b919, with ``+test=staging_floor`` in the run list and the pending list of
section 6, gave the verdict that the pending list states::

    PASS  design       14 of 14 items passed, 10 s
    OPEN  bench        15 of 16 items passed, 258 s
            fail run/test=staging_floor: BENCH FAIL, after: ERROR cycle 309 (354.890 ns): staging floor:
            1-group store 0x047111 of domain 7, waiting for staging credits from T+3, passed by 4 stores of
            domain 6, above the bound of 1
    OPEN  mutants      0 of 1 items passed, 278 s
    OPEN  coverage     1 of 2 items passed, 278 s
    SIGNOFF PARTIAL vmou (not signed off): 1 passed; open: bench, coverage, mutants; not applicable: lock; ...

The lock check is not applicable there because no locked limits lie beside CI's checkout. The new figure
bench_max_staging_wait_cycles (203) is reported by sign-off but not yet in ``runs/signoff.csv``, so the record
check of the next whole run will ask for it.

6. Staging floor
================

The counterexample of the message model run claim_floor (run 26) is now a bench run, ``+test=staging_floor``,
which plays case model_staging_floor at the pins. With every staging credit held by eight committed 8-group
stores of domain 5, an 8-group store of domain 6 taken in T holds the claim, a 1-group store of domain 7
taken in T+1 is refused in I2 in T+3, and three more 8-group stores of domain 6 follow. The LSU model now
takes two controls, ``stage_most`` (credits a cycle) and ``stage_allow`` (credits still to return), with
which the run returns one credit a cycle in chosen cycles: 8 from T+20, then one in the cycle in which each
store of domain 6 is released, 3 cycles after the eighth credit of its need, and 7 more from 3 cycles after
that. The run fails when more than one store of domain 6 issues ahead of the store of domain 7, the bound for
two domains in VMOU Block Specification, section 4.5. It fails on the released RTL with these lines::

    staging floor: pass 1, 8-group store 0x045110 of domain 6 issued in T+35, ahead of the 1-group store
        0x047111 of domain 7 refused in T+3, 11 staging credits returned since
    staging floor: pass 2, 8-group store 0x049112 of domain 6 issued in T+47, ... 19 staging credits returned since
    staging floor: pass 3, 8-group store 0x04b113 of domain 6 issued in T+59, ... 27 staging credits returned since
    staging floor: pass 4, 8-group store 0x04d114 of domain 6 issued in T+71, ... 35 staging credits returned since
    staging floor: 1-group store 0x047111 of domain 7 issued in T+75, after 4 passes and 39 staging credits
        returned since its refusal
    ERROR cycle 309 (354.890 ns): staging floor: 1-group store 0x047111 of domain 7, waiting for staging
        credits from T+3, passed by 4 stores of domain 6, above the bound of 1
    BENCH FAIL

The pins show the credit returns and the first issues (``+trace=260:270``, T = 233)::

    trace 260: stage01
    trace 263: stage01
    trace 266: stage01
    trace 267: stage01
    trace 268: iss0(d6 e0 g0  ) iss1(d6 e0 g1  ) stage01

A scratch copy of the bench that printed the fence queue's free count, claim, refusals and leave stage each
cycle, which is not part of the bench, shows the cause. Around the first handover it gave the following lines,
with some columns left out and the domain bits printed from 7 down to 0::

    T+30: free=8 claim=1 dom=6 refused=00000000 leave=1/6 lrefused=0 rel0=1/6
    T+31: free=1 claim=0 dom=6 refused=01000000 leave=0/0 lrefused=0 rel0=0/0
    T+32: free=1 claim=1 dom=6 refused=00000000 leave=1/6 lrefused=1 rel0=0/6
    T+33: free=1 claim=1 dom=6 refused=01000000 leave=1/7 lrefused=1 rel0=0/7

The first store of domain 6 is released in T+30 and the claim ends. In T+31 no claim is held and the credit of
T+30 makes the free count 1, so the store of domain 7 fits it and only domain 6 is refused, and it takes the
claim again from T+32. The store of domain 7 is picked for the leave stage in T+32 and refused there in T+33
by the new floor, and from then on it needs 9 credits. The same steps repeat in T+42, T+54 and T+66, and the
store of domain 7 is released only in T+69, when domain 6 has no store left. With the credit of each handover
moved 2 cycles later, in the same scratch copy, the free count is 0 when the claim ends, both domains are
refused, and domain 7 takes the claim in turn. Its store then issues in T+40 after the one pass of the store
whose claim was held, and the run ends with BENCH PASS. The check therefore passes when the handover leaves
no credit free, and fails on the credit returned in the handover cycle.

The run list already held the twelve runs that sign-off allows, and a failing run inside another run would
stop that run's later checks. Seed 1 of ``+test=random`` therefore now runs first in ``+test=random_seeds``,
from a reset as in a run of its own, and ``+test=staging_floor`` takes its place in the list. Its summary
line in ``+test=random_seeds`` is the same as that of ``+test=random +seed=1``::

    run random, seed 1: 2346 ops, 2346 commits, 9215 groups issued (3844 replayed), 9215 completions, 12920
        invalidations (2952 hit, 597 on protected ops), 1103 replays, 981 visibility reports, at most 64
        groups staged, 285 register reads checked

Sign-off names a bench item after its run, so the failing item is ``run/test=staging_floor``. Its row in
``signoff/pending``, for each of the two configurations, reads::

    vmou:bench:run/test=staging_floor      open defect of the released RTL, to be fixed by a functional ECO.
        A store or release that fits the free staging credits but not the floor of another domain's claim
        is never refused, so it never takes the claim, and every claim of that domain passes it (message
        model run claim_floor, runs record run 26). +test=staging_floor shows 4 passes of a 1-group store
        of domain 7 by 8-group stores of domain 6, against the bound of 1

Coverage and mutants need every run to pass, so while this run fails neither can run, and each has a row of
its own (``vmou:coverage:run`` and ``vmou:mutants:run``, and the same for vmou_eco). Gate-level simulation
runs every run on the netlists and has a row for ``*/test=staging_floor`` in both configurations, which no
run of this record has exercised. ``signoff run signoff/vmou.toml --only lock,design,bench,coverage,mutants
-j 3`` on the working tree took 19 minutes, with these lines (reasons shortened)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    OPEN  coverage     1 of 2 items passed, 752 s
            error run: run test=staging_floor of vmou_tb does not pass: BENCH FAIL, ... [open: cannot run
            while +test=staging_floor fails on the open claim floor defect, ...]
    OPEN  bench        15 of 16 items passed, 1093 s
            fail run/test=staging_floor: BENCH FAIL, after: ERROR cycle 309 (354.890 ns): staging floor:
            1-group store 0x047111 of domain 7, waiting for staging credits from T+3, passed by 4 stores of
            domain 6, above the bound of 1; ... [open: open defect of the released RTL, ...]
    OPEN  mutants      0 of 1 items passed, 1127 s
            error run: with no mutant on, run test=staging_floor of vmou_tb does not pass on the RTL as
            Yosys reads it: BENCH FAIL, ... [open: cannot run while +test=staging_floor fails ...]
    SIGNOFF PARTIAL vmou (not signed off): 2 passed; open: bench, coverage, mutants; not run: gatesim, ...

With ``--only`` the verdict is PARTIAL, never OPEN. Every check that ran either passed or failed only under a
pending row. The eleven other runs passed, together with the dut, clock and reset items. ``signoff run
signoff/vmou_eco.toml --only bench -j 3`` gave the same bench line under the row of vmou_eco, and ended with
``SIGNOFF PARTIAL vmou_eco (not signed off): 0 passed; open: bench``. The coverage and mutants rows of vmou_eco
were not exercised. Coverage and
mutants were then run the same way, with ``--only coverage,mutants``, on a copy of this working tree whose run
list leaves out ``+test=staging_floor`` and which has no pending list, in 18 minutes::

    PASS  coverage     3 of 3 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 1082 s

Coverage reached 818 of 818 lines and 284 of 284 branches, and 30 of 30 mutants over all modules and 20 of 20
in control logic were caught, as before. These figures are of that copy. Sign-off on the working tree itself
does not judge coverage or mutants until the defect is fixed.

7. Review
=========

A reader who had not written the models or these checks reviewed them (VMOU Design Review, DR-29 to DR-33).
For the bench, the review found that the spacing of replay notices was printed but not checked (DR-31), and
that the staging_wait stimulus never approaches its limit (DR-32). The stress run now checks that two replay
notices of one op are at least the least LSU latency and 8 cycles apart. It passes as part of
``+test=random_seeds`` and alone (``replay notices of one op at least 11 cycles apart``, ``BENCH PASS``), and
with ``+replay_spacing=12`` it fails::

    ERROR cycle 11689 (13441.890 ns): forward progress: replay notices of acquire #531 (domain 2, entry 28,
    optag 0x000214) only 11 cycles apart, below the 12 of the least LSU latency and 8 cycles
    BENCH FAIL

DR-32 is left open: a stimulus with small stores of other domains above the floor is still needed.

8. Not checked
==============

- The latency limits of 5 and 4 cycles never fail before the reference model's exact checks, so they add
  nothing on the released RTL. They were seen to fail only with lowered limits.
- The staging wait is measured only in staging_wait, where every op needs 8 credits, every report returns 8,
  nothing takes credits above a claim's floor and no waiting release or replay delays a claiming op. The
  additions of section 4.5 for those cases are not exercised.
- A store that fits the free count between two claims but not the floor is made only in
  ``+test=staging_floor``, with one pattern of credit returns, a 1-group store and two domains. No bound on
  its wait in cycles or credits is checked, and section 4.5 gives none.
- While ``+test=staging_floor`` fails, sign-off on the working tree does not judge coverage or mutants, and
  the gate-level runs of it have pending rows that were not exercised. A change that lowers coverage or lets a
  mutant survive is seen only on a copy without that run.
- The release of an op is taken as 5 cycles before its first issue, which holds only while address
  generation is idle, as it is in staging_wait.
- The replay rate bound is checked only in forward_progress, with the LSU's shortest latency of 1 cycle. The
  count of replays before protection has no bound that the bench could check.
