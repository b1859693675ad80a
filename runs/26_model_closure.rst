=====================================================================
Run 26: two snoop lanes and the fairness of the staging claim
=====================================================================

1. Cause
========

The pipeline model's configuration with two snoop lanes had never been searched to the end, and it ran only
on request. The message model held an idealised staging claim, under which no store or release of another
domain was released while the claim was held, and every write took the same one staging slot, so the
fairness of the claim could not be checked. The RTL keeps the claimed need as a floor instead (VMOU Block
Specification, section 4.5).

2. Change
=========

The message model now follows the RTL's claim. A write at the head of its domain that the free credits do
not cover, judged without the floor, is refused. With no claim held, a refused write takes the claim, the
domain after the last holder first, and one other write may still be released in the cycle of the refusal
(section 5). A write of another domain is released
only if its own need and the claimed need both fit, and the claim ends when its write is released. The new
claim run takes one credit per group, with writes of one or two groups, and lets the LSU return the credits
of a staged write one group at a time. Two checks were added: the claim is held only while its write is
parked, and a write refused for credits is passed by at most one write of another domain before it is
released. The first was seen to fail once on an unfair claim, CLAIM_ENDS_AT_RELEASE (claim kept until the
commit) on the messages run, and the second fails on the RTL's own rule (section 5).

Two lanes with two lines were stopped after 300 s, still searching, with no error::

    thread 2: 3240000 states explored in 295s, with 9812768 rules fired and 341376 states in the queue.

Two entries and one group are already the least, so the lanes run now has one line, on which every
invalidation hits every valid entry. Four covers were added to the pipeline model, for both lanes' S3 hits
on one entry, both lanes' hits on the protected oldest load and on the load behind it in one cycle, and a
handshake in the arrival cycle of a matching invalidation on each lane alone. The lanes and claim runs are
now part of ``make model``.

3. Results
==========

The whole of ``make model`` ended with exit status 0 in 613 s (10 min 13 s) with 4 threads, with the results
in the following table. Every cover that applies was reached, all 20 rejected rules stopped with their
expected errors, and the five open defects failed as listed. The first results of this run, before the
changes of section 5, are given in the last column.

===============  ==========  ============  ========  ===================  ===================================
Run              States      Rules fired   Time (s)  Result               First results
===============  ==========  ============  ========  ===================  ===================================
messages          2,720,408    13,845,888        68  no error, no bound   4,059,422 states, 107 s, no error
visible           1,496,672     8,090,756        35  no error, no bound   2,224,366 states, 49 s, no error
pipeline            243,421     1,423,227        58  no error             243,421 states, 43 s
messages3         3,695,652    17,979,940        88  no error             3,695,652 states, 81 s
commit              157,513       789,698        31  no error             157,513 states, 26 s
commit3              26,285        57,777        10  no error             26,285 states, 10 s
lanes               175,121     1,484,804        38  no error             175,121 states, 44 s
claim_unbounded   3,678,734    16,634,819        84  no error, no bound   not run
claim               464,097     1,371,082         8  bound exceeded       3,278,068 states, 74 s, no error
claim_at_once       912,134     2,988,757        16  bound exceeded       not run
messages_bound    1,311,837     5,322,951        25  bound exceeded       not run
visible_bound       947,388     4,233,589        14  bound exceeded       not run
claim_floor         978,597     3,160,866        16  bound exceeded       1,124,453 states, 17 s
===============  ==========  ============  ========  ===================  ===================================

The figures come from the first command below, and the times of the open defects are the checker's own.
The two-line lanes checker was built by model.mk with the lanes configuration as it stood before the cut
(LANE_COUNT=2 DOMAIN_COUNT=1) and stopped by the second. The runs with one thread were generated and
compiled as model.mk does, with the thread count changed::

    make -f model/model.mk model MODEL_BUILD=/var/cache/vmou/i14m2/model MODEL_THREADS=4
    timeout 300 /var/cache/vmou/i14m/model/lanes.bin
    rumur --threads 1 --deadlock-detection stuttering claim_floor.m --output claim_floor.c
    gcc -O2 -mcx16 -o claim_floor.bin claim_floor.c -lpthread

Each open defect stops on the RTL's rule with the same error::

    invariant "staging: write waiting for credits passed more often than the bound" failed

With one thread claim stops after 897,509 states (57 s) on a 15-step trace, claim_at_once after 1,619,534
states (106 s) on an 18-step trace and claim_floor after 3,108,471 states (266 s) on a 22-step trace. The
traces are given in VMOU ordering and replay models, section 6, and cases model_staging_bound and
model_staging_floor give them at the pins.

4. Not checked
==============

The bound on passes fails on the RTL's rule (section 5), and ``make model`` checks that claim,
claim_at_once, messages_bound, visible_bound and claim_floor still fail. messages, visible and
claim_unbounded search their sizes without the bound. A probe with the stricter invariant that the claim is
held only by a write that could leave but for credits failed on the messages3 size after 103,722 states
(one thread), in the first results of this run: behind a store and a load of one domain, both complete, a
release took the claim with its domain drained, and an invalidation then marked the load, which was not the
oldest, so the floor stayed while the release waited for the replay. The probe is not part of ``make
model``.

The bench's model cases do not run model_staging_floor or model_staging_bound, which were written from the
traces and not simulated. The lanes run leaves out cycles in which the two lanes hit different sets of
entries (VMOU Block Specification, section 11.1). The claim runs have two domains, 3 credits, 3 entries and
no loads, fences or acquires. Port 1's margin of 8 credits, the leave stage, the priority of a waiting
release on port 0 and the turn among more than two domains are not modelled, so the model cannot tell
whether the second pass in messages_bound and visible_bound can be reached at the pins when the write passed
is a release. The liveness configuration was not run.

5. Faults in the claim check and the lanes cover
================================================

Three faults were found in the first results of this run, and the models were changed as follows.

The pass counter counted a write of another domain only while the refused write was still short of credits,
judged without the floor. A write that had been refused, took the claim and then fitted once credits
returned could be passed any number of times with nothing counted, while VMOU Block Specification, section
4.5, bounds the passes between the refusal and the release. The counter now marks a write as refused at its
claim, at a release of another write while it is refused, or at a ghost step while another domain holds the
claim, and counts every release of another domain's write from then until its own release. claim then
failed, first through the gap below, and with the gap switched off (claim_at_once) by two 1-group stores
released above the floor of a write that holds the claim and fits. messages and visible failed in the same
way. Each is kept as an open defect, the bound is switched off (PASS_CHECK) only in the runs that search the
other checks to the end, and the CLAIM_TAKEN switch was dropped, because the RTL's rule now fails the same
check.

The model took a new claim before any write was released, while the RTL frees the claim in the cycle after
claim_end, takes the next one a cycle later and lets port 1 release a store in between without checking a
pending refusal. The same holds in the cycle of a first refusal. A release of a write now stands for a cycle
in which every head is judged, so with no claim held one write may be released while another is refused,
and the refused write then takes the claim before any other write, even if credits return first. With two
domains this is all that the RTL allows in that cycle. The claim run stops on it after 15 steps. Taking the
claim from a registered refusal also removed a path of the first model in which credits returned between
the refusal and the claim, so that the refused write never took it. The last holder is now any domain from
reset, as in the RTL, where the turn starts from a fixed domain. claim_floor, which counts a pass only while
the write is held by the floor alone and restarts at each refusal, still stops on the floor defect, with a
22-step trace of the same pattern as before.

The lanes cover of one lane's hit on the protected oldest load with the other's on the load behind it was
met only with both lanes hitting both entries, because every invalidation hits every valid entry on one
line. The cover now requires exactly that, and the documents say so. A two-line lanes run was not tried
again, because it did not finish in 300 s before and no further cut leaves both lanes and two lines.

=========================  ===============================  ===============================================
Check                      Before                           After
=========================  ===============================  ===============================================
claim, pass bound          no error, 3,278,068 states       bound exceeded after 15 steps (open defect)
claim_at_once              not run                          bound exceeded after 18 steps (open defect)
messages, pass bound       no error                         bound exceeded (messages_bound, open defect)
visible, pass bound        no error                         bound exceeded (visible_bound, open defect)
claim_floor                bound exceeded, 23 steps         bound exceeded, 22 steps
lanes cover                one lane on each entry (stated)  both lanes on both entries (reached)
=========================  ===============================  ===============================================
