.. ==========================================================================
.. design_review.rst  Design review findings and their coverage
.. ==========================================================================

==================
VMOU Design Review
==================

Before design work began, the requirements and the architecture plan were reviewed independently by working
concrete cases through them step by step, and each finding below was shown with a failing case. The
specification contains every fix, and states the open ones. The last two columns give the test or run that covers each finding and its
result on the current commit, or planned where that run does not exist yet.

The findings are listed in the following table.

+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| No.   | Severity | Failing case                         | Fix                              | Covered by                   | Status      |
+=======+==========+======================================+==================================+==============================+=============+
| DR-1  | high     | Domain 3 is held by a fence with a   | An op is parked while its domain | +test=barriers,              | passed      |
|       |          | load and a second fence parked       | has a barrier in hold, a release | +test=model_cases, ordering  |             |
|       |          | behind it. The parked ops leave one  | waiting or any op already        | models (make model)          |             |
|       |          | per cycle after the hold falls,      | parked, so the ops of a domain   |                              |             |
|       |          | while a store of domain 3 that       | reach address generation in age  |                              |             |
|       |          | arrives in the drain cycle is not    | order.                           |                              |             |
|       |          | parked and reaches address           |                                  |                              |             |
|       |          | generation ahead of them.            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-2  | high     | A release waited for a zero count,   | A release does not drive         | +test=barriers,              | passed      |
|       |          | was then counted and issued, and     | ls_hold. It waits in a           | +test=workload               |             |
|       |          | only then ended its hold. Behind an  | per-domain register and goes     | (hold_release_cycles 3)      |             |
|       |          | 8-group op the hold fell 7 cycles    | first to address generation.     |                              |             |
|       |          | after the draining completion,       | Fence and acquire holds fall on  |                              |             |
|       |          | against a limit of 4.                | the C2 zero detect, 3 cycles     |                              |             |
|       |          |                                      | after the draining completion.   |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-3  | high     | An acquire was marked before its     | A group is outstanding until its | +test=barrier_snoops,        | passed      |
|       |          | completion, the count still reached  | last issue completes. The drain  | +test=model_cases, ordering  |             |
|       |          | zero, the hold ended and a younger   | also needs no marked load or     | models (make model)          |             |
|       |          | op issued before the acquire was     | acquire released to address      |                              |             |
|       |          | reissued. A fence behind a marked    | generation, and no S3 hit on     |                              |             |
|       |          | load failed the same way, and a      | one. A store becomes visible     |                              |             |
|       |          | younger store could become visible   | only after its commit, and       |                              |             |
|       |          | before an older load was replayed.   | commit waits for every replay of |                              |             |
|       |          |                                      | an older entry.                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-4  | medium   | With every input registered, a ready | LSU issue is credit based, with  | +test=credits_full,          | passed      |
|       |          | signal from the LSU was seen one     | 4 credits per lane after reset   | +test=workload (2000         |             |
|       |          | cycle late. A lane could then        | and one returned per cycle and   | completions per 1000 cycles) |             |
|       |          | present a new group only every       | lane.                            |                              |             |
|       |          | second cycle, and completions fell   |                                  |                              |             |
|       |          | to about 1,000 per 1,000 cycles      |                                  |                              |             |
|       |          | against a goal of 2,000.             |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-5  | medium   | The budget took 80 ps for a scan     | Flops and clock buffers are LVT. | Runs record, run 03          | done for    |
|       |          | flop. At SS an RVT SDFHx1 takes 135  | Placed logic at SS is held to    | (placement), clock-gate      | placement   |
|       |          | ps and an LVT one 97 ps, and paths   | 800 ps into flops and 700 ps     | enable paths listed          |             |
|       |          | into clock gates lose about 110 ps   | into clock-gate enables.         |                              |             |
|       |          | more, which left the 909 MHz ECO 8   |                                  |                              |             |
|       |          | to 28 ps on clock-gate paths.        |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-6  | medium   | A register read raised the core-side | The core side's request          | +test=core_reset_registers   | passed      |
|       |          | acknowledge, and a core reset then   | synchronizer, acknowledge and    |                              |             |
|       |          | cleared acknowledge and read data    | read-data registers are reset by |                              |             |
|       |          | one cycle later. The requester       | cfg_rst_n. A handshake in        |                              |             |
|       |          | either took the pulse and returned 0 | progress completes, and a        |                              |             |
|       |          | or waited, at random.                | request made during a core reset |                              |             |
|       |          |                                      | is served after it.              |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-7  | low      | A load allocated in the same cycle   | A hit marks a valid, uncommitted | +test=replays,               | passed      |
|       |          | as a matching invalidation was hit   | load or acquire whatever its     | +test=model_cases, ordering  |             |
|       |          | through the bypass, but the mark     | issue state, and the entry       | models (make model)          |             |
|       |          | needed an issued group, so the load  | replays once.                    |                              |             |
|       |          | was not marked.                      |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-8  | low      | core_rst_n fell just after an edge   | Every valid, ready and           | +test=reset_traffic,         | passed      |
|       |          | with vi_valid and vi_ready high. The | acknowledge output, and sn_hit   | +test=core_reset_registers   |             |
|       |          | synchronous reset cleared vi_ready   | and ls_hold, is forced low after |                              |             |
|       |          | only at the next edge, where vector  | its flop by the asserted reset   |                              |             |
|       |          | issue took the op as accepted and    | of its domain, and each clock    |                              |             |
|       |          | the block lost it.                   | runs at least 4 cycles in reset. |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-9  | low      | The request synchronizer was placed  | The request synchronizer is in   | Scan shift simulation of     | scan shift  |
|       |          | in cfg_clk. Built that way, the      | core_clk and on a core_clk       | every chain (runs record,    | passed,     |
|       |          | cfg_clk chain would hold core_clk    | chain. Only the rg port          | run 07), sign-off crossings  | crossings   |
|       |          | flops, or the request would reach    | registers and the acknowledge    | check (run 16)               | passed      |
|       |          | the bank unsynchronized.             | synchronizer are in cfg_clk.     |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-10 | low      | The area took 0.076 um2 per logic    | The estimate is raised to about  | Runs record, run 01 (first   | done        |
|       |          | cell, below any cell that the        | 7,200 um2 and 51,600 cells, hold | synthesis) and run 02        |             |
|       |          | don't-use list leaves, and no hold   | buffers included, and the        | (floorplan)                  |             |
|       |          | buffers on the 632 live macro        | outline is sized from the first  |                              |             |
|       |          | inputs. Realistic cells give 7,000   | synthesis. The first synthesis   |                              |             |
|       |          | to 7,400 um2 and a larger outline.   | then gave 37,046 cells in 5,836  |                              |             |
|       |          |                                      | um2, and the specification takes |                              |             |
|       |          |                                      | its size from it.                |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-11 | high     | A store that misses the cache        | The LSU reports each committed   | +test=ordering_cases         | failed      |
|       |          | completes when it is staged in the   | store and release once it is     | (store_visibility), ordering | before the  |
|       |          | LSU. A release of its domain waited  | visible. A fence or release      | models (make model)          | fix, passed |
|       |          | only for that completion, so it      | commits only while no committed  |                              |             |
|       |          | could commit and become visible      | store or release of its domain   |                              |             |
|       |          | first, and another core could read   | waits for that report, and K4    |                              |             |
|       |          | the flag and then the old data. A    | checks this again.               |                              |             |
|       |          | load behind a fence could commit     |                                  |                              |             |
|       |          | before the older store was visible,  |                                  |                              |             |
|       |          | so two cores doing this could both   |                                  |                              |             |
|       |          | read old values.                     |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-12 | high     | An invalidation hit a load parked    | A marked entry replays only      | +test=ordering_cases         | passed, no  |
|       |          | behind a fence. Replayed at once, it | after each of its groups has     | (parked_marks),              | change      |
|       |          | would have used address records that | been issued once and has         | +test=model_cases            |             |
|       |          | were not yet written. Held until its | completed, and marks of ops not  |                              |             |
|       |          | first issue instead, its mark would  | yet released to address          |                              |             |
|       |          | have kept the fence in hold while    | generation are left out of the   |                              |             |
|       |          | the fence kept it parked. A load     | drain. Both rules were already   |                              |             |
|       |          | with only some of its groups issued  | in the specification.            |                              |             |
|       |          | had the same fault.                  |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-13 | high     | A completed load was selected for    | No replay starts while a commit  | +test=ordering_cases         | passed, no  |
|       |          | commit while a matching invalidation | of the entry is in K2 or K3,     | (commit_mark_window),        | change      |
|       |          | was still in the snoop pipeline. A   | because a replay starts 3 cycles | +test=model_cases            |             |
|       |          | replay started at once would clear   | after its selection. K4 sees the |                              |             |
|       |          | the mark before K4 read it, so the   | mark and cancels the commit      |                              |             |
|       |          | load would commit with stale data    | first. The rule was already in   |                              |             |
|       |          | and free an entry whose reissued     | the specification.               |                              |             |
|       |          | groups were still out.               |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-14 | high     | Staged stores wait in the LSU for    | Stores and releases take staging | +test=ordering_cases         | failed      |
|       |          | their commit. With one kind of       | credits of their own, 64 after   | (staging_credits)            | before the  |
|       |          | credit, a full staging space stops   | reset, before their groups enter |                              | fix, passed |
|       |          | the credit returns, and the reissue  | the issue slots. Lane credits    |                              |             |
|       |          | of a marked older load finds no      | return without waiting for a     |                              |             |
|       |          | credit, while the stores wait for    | commit, and a replay takes the   |                              |             |
|       |          | that load to commit. The block       | slots past a store that waits    |                              |             |
|       |          | deadlocks.                           | for staging credits.             |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-15 | medium   | A fence parked behind an acquire     | A fence commits only after it    | +test=ordering_cases         | passed, no  |
|       |          | became the oldest op of its domain   | has been released to address     | (fence_slot_reuse)           | change      |
|       |          | when the acquire committed. Had it   | generation. The rule was already |                              |             |
|       |          | been allowed to commit while still   | in the specification.            |                              |             |
|       |          | parked, its entry could have been    |                                  |                              |             |
|       |          | reused by a parked op of another     |                                  |                              |             |
|       |          | domain, which would then be released |                                  |                              |             |
|       |          | in the fence's place.                |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-16 | medium   | The hold rose only when a barrier    | The hold test counts the         | +test=ordering_cases         | passed, no  |
|       |          | was released with older groups       | acquire's own groups, and the    | (barrier_hold_rise),         | change      |
|       |          | outstanding. An acquire in an idle   | hold rises on the same drain     | +test=model_cases            |             |
|       |          | domain then held nothing, and a      | test on which it falls, marks    |                              |             |
|       |          | younger load issued before the       | included. The rule was already   |                              |             |
|       |          | acquire completed. A fence behind a  | in the specification.            |                              |             |
|       |          | completed but marked load had the    |                                  |                              |             |
|       |          | same gap.                            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-17 | medium   | The count of unreported stores was   | The LSU reports a store or       | Interface and integration    | rule stated |
|       |          | said never to exceed 64, but no rule | release no later than it returns | rules; the bench's LSU model |             |
|       |          | made the LSU report a store before   | the op's last staging credit, so | keeps the rule. No design    |             |
|       |          | it returned the store's staging      | every counted op holds a credit  | check of an LSU that breaks  |             |
|       |          | credits. An LSU that returned        | and the count stays at 64 or     | it.                          |             |
|       |          | credits at once and reported late    | below. A report at a count of    |                              |             |
|       |          | could let a domain's count pass 127  | zero is an LSU protocol error.   |                              |             |
|       |          | and wrap to zero, and a fence could  |                                  |                              |             |
|       |          | then commit with a store still not   |                                  |                              |             |
|       |          | visible.                             |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-18 | medium   | A core reset was required of the LSU | The LSU's reset drops every      | Integration rule;            | rule stated |
|       |          | only because outstanding groups are  | staged store and release,        | +test=reset_traffic checks   |             |
|       |          | lost. An LSU that kept its           | committed ones included, and     | 64 staging credits after a   |             |
|       |          | committed, staged stores through the | sends no report or staging       | core reset. A report after   |             |
|       |          | reset and reported them afterwards   | credit for them. A system that   | the reset is not driven.     |             |
|       |          | would raise a count that the reset   | must keep them drains the LSU    |                              |             |
|       |          | had cleared, and every later fence   | first, until STATUS[25] reads 0. |                              |             |
|       |          | or release of that domain would wait |                                  |                              |             |
|       |          | for good.                            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-19 | medium   | A load behind a fence commits once   | The L2 slice sends an            | Integration rule for the L2  | rule stated |
|       |          | the fence does, because the range    | invalidation of a line before    | slice; not testable at the   |             |
|       |          | CAM would replay it for another      | another core's store to it       | block's pins.                |             |
|       |          | core's store. If this core's cache   | becomes visible, for as long as  |                              |             |
|       |          | evicted the line and the L2 slice    | an uncommitted load of this core |                              |             |
|       |          | dropped the core from its sharers,   | may have read it. An evicted     |                              |             |
|       |          | no invalidation would come, and two  | line stays a sharer or is        |                              |             |
|       |          | cores running Dekker's pattern with  | presented as an invalidation.    |                              |             |
|       |          | fences could both read old values.   |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-20 | low      | Address generation takes ops of all  | A store or release takes its     | +test=ordering_cases         | passed      |
|       |          | domains in one order, and the        | staging credits when it is       | (staging_claim, FIGURE       |             |
|       |          | staging credits are shared. Staged   | released to address generation.  | blocked_domain_stall_cycles  |             |
|       |          | stores of one domain that wait       | One that does not fit parks with | 0), message model (make      |             |
|       |          | behind a slow or replaying load hold | the younger ops of its own       | model)                       |             |
|       |          | the credits, and a store of another  | domain behind it, so address     |                              |             |
|       |          | domain that needs them stops every   | generation never waits for       |                              |             |
|       |          | domain behind it, while the          | staging credits. A claim keeps a |                              |             |
|       |          | specification said that only the     | floor of credits for the first   |                              |             |
|       |          | load's own domain waits.             | store refused.                   |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-21 | low      | Ops of the reserved kinds are        | A fence, an op of a reserved     | +test=ordering_cases         | passed, no  |
|       |          | handled exactly as fences, but the   | kind or a release waits for the  | (store_visibility, an op of  | change      |
|       |          | visibility rule named only fences    | count, as the RTL already did.   | a reserved kind behind an    |             |
|       |          | and releases, so a testbench and the |                                  | unreported store)            |             |
|       |          | RTL could disagree on when such an   |                                  |                              |             |
|       |          | op commits.                          |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-22 | low      | An entry, and so its group tags, can | The integration notes state the  | Integration rule; the        | rule stated |
|       |          | be reused while the staged groups of | reuse, and require the LSU to    | bench's LSU model reports    |             |
|       |          | its previous store are not yet       | keep each committed op's staged  | per op.                      |             |
|       |          | visible. An LSU that tracked         | groups apart and to report per   |                              |             |
|       |          | visibility by entry could merge two  | op.                              |                              |             |
|       |          | stores into one report, and the      |                                  |                              |             |
|       |          | domain's count would never reach     |                                  |                              |             |
|       |          | zero again.                          |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-23 | high     | The forward-progress rule as first   | The oldest uncommitted load or   | +test=random_seeds           | passed      |
|       |          | written protected the oldest load of | acquire of a domain is protected | (forward_progress, FIGURE    |             |
|       |          | a domain only once every group of    | whether it is marked or          | max_replays_per_op), random  |             |
|       |          | its current pass had completed. An   | complete. A mark taken before    | seeds 1 to 300 (make seeds), |             |
|       |          | invalidation that arrives while its  | stays and causes one replay. The | pipeline model replay bound  |             |
|       |          | reissued groups are outstanding      | groups of one op are separate    | (make model)                 |             |
|       |          | marks it again, so a stream of       | accesses, which the              |                              |             |
|       |          | stores to one line keeps the oldest  | specification now states.        |                              |             |
|       |          | load replaying (random seeds 3 and   |                                  |                              |             |
|       |          | 21 still stopped on the watchdog).   |                                  |                              |             |
|       |          | Asking the entry to be unmarked as   |                                  |                              |             |
|       |          | well left the same gap at each       |                                  |                              |             |
|       |          | replay start, where a hit is kept as |                                  |                              |             |
|       |          | a new mark.                          |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-24 | high     | The oldest flag of an entry was      | The flag is cleared at           | The reference model's exact  | passed      |
|       |          | never cleared at allocation, so a    | allocation and set when the op   | sn_hit rule for every        |             |
|       |          | younger load that took a freed entry | arrives into a domain with no    | invalidation of every run,   |             |
|       |          | was taken as the oldest of its       | valid entry or whose last entry  | random seeds 1 to 300,       |             |
|       |          | domain and kept a stale value while  | commits in that cycle, and for   | pipeline model (make model)  |             |
|       |          | an older load read a newer one. The  | the entry behind one that K4     |                              |             |
|       |          | flag was also never set when an op   | frees.                           |                              |             |
|       |          | arrived in the cycle in which the    |                                  |                              |             |
|       |          | last entry of its domain committed.  |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-25 | high     | With the staging claim as first      | The readiness of a waiting       | +test=ordering_cases         | passed      |
|       |          | written, an op that the claim held   | release for port 0 and the leave | (staging_claim),             |             |
|       |          | back could win port 0 or the leave   | pick include the credit test. A  | +test=random, message model  |             |
|       |          | stage every cycle without leaving,   | parked store that no longer fits | (make model)                 |             |
|       |          | so the claiming store never left and | frees the leave stage in that    |                              |             |
|       |          | the claim never ended.               | cycle, and its domain is not     |                              |             |
|       |          |                                      | picked again while it did not    |                              |             |
|       |          |                                      | fit.                             |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-26 | high     | Both release ports checked their     | Port 0 goes first, and port 1    | The bench's staging credit   | passed      |
|       |          | stores against the same staging      | keeps a margin of 8 credits      | check and the LSU model's 64 |             |
|       |          | count, so two stores in one cycle    | while port 0 may take credits in | places, in every run         |             |
|       |          | could take more credits than were    | the same cycle, so the credits   |                              |             |
|       |          | free and the count could pass below  | taken in a cycle never exceed    |                              |             |
|       |          | zero.                                | the free count.                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-27 | medium   | The claim blocked every store of     | The claim is a floor of the      | +test=ordering_cases         | passed      |
|       |          | other domains. A store parked for    | claimant's need, which other     | (staging_claim), message     |             |
|       |          | another reason was never counted as  | domains' stores must leave free, | model (make model)           |             |
|       |          | refused and could starve, and a      | and only an op held back by      |                              |             |
|       |          | waiting release that took the claim  | credits alone takes it.          |                              |             |
|       |          | and then lost its readiness held     |                                  |                              |             |
|       |          | back other domains' stores for as    |                                  |                              |             |
|       |          | long as its own domain's loads       |                                  |                              |             |
|       |          | replayed.                            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-28 | medium   | A 1-group store of domain 7 waits    | Functional ECO of release 1.1:   | +test=staging_floor, message | passed,     |
|       |          | behind the staging claim of an       | when a claim ends it passes at   | model run claim_floor (make  | closed      |
|       |          | 8-group store of domain 6. The LSU   | once to the next domain in turn  | model), runs record run 28   |             |
|       |          | returns a credit in the cycle in     | with a ready waiting release or  |                              |             |
|       |          | which each claim ends, so while no   | a parked head store that did not |                              |             |
|       |          | claim is held the store of domain 7  | fit, floor included; a passed    |                              |             |
|       |          | fits the free count and is not       | claim keeps a floor of 8         |                              |             |
|       |          | refused, and the next store of       | credits.                         |                              |             |
|       |          | domain 6 takes the claim again. The  |                                  |                              |             |
|       |          | store of domain 7 does not fit above |                                  |                              |             |
|       |          | the new floor, and all four stores   |                                  |                              |             |
|       |          | of domain 6 pass it, against the     |                                  |                              |             |
|       |          | bound of one.                        |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-29 | high     | The message model counted a pass of  | The model counts every store or  | make model, runs claim and   | fixed; the  |
|       |          | a refused store only while that      | release of another domain        | claim_at_once                | bound fails |
|       |          | store was still short of credits,    | released between the first       |                              | (DR-30)     |
|       |          | judged without the floor. A 2-group  | refusal of a store and its own   |                              |             |
|       |          | store of domain B, refused, was      | release.                         |                              |             |
|       |          | passed by the store holding the      |                                  |                              |             |
|       |          | claim and, after the credits had     |                                  |                              |             |
|       |          | returned but before it left, by a    |                                  |                              |             |
|       |          | 1-group store of domain A, and the   |                                  |                              |             |
|       |          | invariant stayed silent, while the   |                                  |                              |             |
|       |          | specification stated at most one     |                                  |                              |             |
|       |          | pass.                                |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-30 | high     | With two domains the RTL lets a      | The specification states no      | make model, runs claim,      | stated,     |
|       |          | refused store be passed twice: by    | bound on passes; the refused op  | claim_at_once and            | open        |
|       |          | the store that holds the claim, and  | takes the claim in turn and is   | visible_bound (open, bound   |             |
|       |          | then in the cycle after that claim   | released within 10 cycles of the | exceeded); messages_bound    |             |
|       |          | ends and before the refused store's  | return of its need. Since the    | passes; +test=ordering_cases |             |
|       |          | own claim is taken, when port 1      | claim is passed on at its end    | (staging_wait)               |             |
|       |          | checks no pending refusal, or by a   | (DR-28), no cycle between two    |                              |             |
|       |          | store that fits above the floor      | claims is left while an op is    |                              |             |
|       |          | while the claiming store passes its  | held back, and the pass above    |                              |             |
|       |          | fit test and its pick.               | the floor remains.               |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-31 | medium   | The stress run printed the closest   | The stress run checks that two   | +test=random_seeds (forward  | passed      |
|       |          | spacing of two replay notices of one | replay notices of one op are at  | progress part)               |             |
|       |          | op but did not check it, so RTL that | least the least LSU latency and  |                              |             |
|       |          | sent the replay notice 2 cycles      | 8 cycles apart.                  |                              |             |
|       |          | after selection instead of 4 passed. |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-32 | medium   | In the staging_wait case every op    | The staging_wait_turn group      | +test=ordering_cases         | passed      |
|       |          | needs 8 credits, so no other         | parks 1-group stores of seven    | (staging_wait_turn), runs    |             |
|       |          | domain's head or waiting release     | other domains behind fences so   | record run 28                |             |
|       |          | ever fits above the floor, and the   | that all are picked ahead of an  |                              |             |
|       |          | terms of up to seven picks and of    | 8-group claimant, which is       |                              |             |
|       |          | port 0 in the 10-cycle bound are     | released exactly 10 cycles after |                              |             |
|       |          | never exercised (worst seen 3        | its last credit; a limit of 9    |                              |             |
|       |          | cycles).                             | fails. The port 0 and replay     |                              |             |
|       |          |                                      | terms are still not exercised.   |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-33 | low      | The lanes run's cover named one lane | The cover now requires both      | make model, run lanes        | passed      |
|       |          | hitting the protected oldest load    | lanes to hit both loads in S3,   |                              |             |
|       |          | and the other the load behind it,    | which is what the run reaches,   |                              |             |
|       |          | but with one line both lanes hit     | and the specification states     |                              |             |
|       |          | every valid entry, so lanes hitting  | that different hit sets are not  |                              |             |
|       |          | different entries are never          | searched.                        |                              |             |
|       |          | searched.                            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-34 | medium   | With the claim passed on only to a   | The claim also passes to a       | make model, claim runs and   | fixed       |
|       |          | head that did not fit in the cycle   | parked head store that did not   | the rejected run lapse;      |             |
|       |          | in which the claim ends, a refused   | fit in the cycle before, which   | +test=staging_floor          |             |
|       |          | 1-group store that fits for the      | its registered fit test marks.   | (staging_lapse)              |             |
|       |          | first time in that cycle is not      | Made before the RTL was frozen   |                              |             |
|       |          | passed the claim. The claim lapses,  | again.                           |                              |             |
|       |          | the next store of the holder's       |                                  |                              |             |
|       |          | domain is refused and takes it, and  |                                  |                              |             |
|       |          | its floor holds the waiting store    |                                  |                              |             |
|       |          | back again, so every store of that   |                                  |                              |             |
|       |          | domain can pass it (message model,   |                                  |                              |             |
|       |          | case model_staging_lapse).           |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-35 | medium   | The specification passed the claim   | Section 4.5 states the cycle     | +test=staging_floor          | stated      |
|       |          | only to a head that did not fit in   | before and why the registered    | (staging_lapse); text        |             |
|       |          | the cycle in which the claim ends,   | fit test makes it count.         |                              |             |
|       |          | while the RTL also takes a head that |                                  |                              |             |
|       |          | did not fit in the cycle before.     |                                  |                              |             |
|       |          | With a 2-group head held at t-1 and  |                                  |                              |             |
|       |          | fitting at t, the RTL passes it the  |                                  |                              |             |
|       |          | claim with a floor of 8 and parks a  |                                  |                              |             |
|       |          | 1-group store of a third domain at   |                                  |                              |             |
|       |          | t+1 that the text would release.     |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-36 | medium   | Section 11.1 and case                | Section 11.1 gives the lapse as  | +test=staging_floor          | fixed       |
|       |          | model_staging_lapse still described  | a finding on the first form of   | (staging_lapse)              |             |
|       |          | a lapse in the block that the RTL no | the fix (DR-34); the case file   |                              |             |
|       |          | longer has: the store that fits      | states its outcome on the RTL,   |                              |             |
|       |          | first as the claim ends takes the    | and the bench runs it.           |                              |             |
|       |          | claim and issues before the next     |                                  |                              |             |
|       |          | store of the holder's domain.        |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-37 | medium   | With eight domains, an op that fits  | The claim passes at its end to   | +test=staging_floor          | fixed       |
|       |          | above the floor for two cycles or    | any parked head store of another | (claim_turn group: 14 claims |             |
|       |          | more as a claim ends, while other    | domain that no barrier or        | on release 1.3's RTL, 7 on   |             |
|       |          | domains' waiting releases go first,  | waiting release holds, whether   | the fixed RTL and on both    |             |
|       |          | is not held back then and takes no   | or not it fits, as a metal-only  | changed netlists); runs      |             |
|       |          | turn; the next holder's floor of 8   | change on the spare cells of     | record, run 34               |             |
|       |          | holds it back again, so it can see   | both databases (release 1.4).    |                              |             |
|       |          | 13 claims of other domains, not      | Section 4.5 states the bound of  |                              |             |
|       |          | seven.                               | seven without the exception.     |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-38 | medium   | A claiming waiting release is        | No change to the RTL. Section    | +test=staging_floor          | stated,     |
|       |          | released only while it is ready. An  | 4.5 adds the replay time to the  | (claim_replay group: at most | passed      |
|       |          | invalidation that marks an older     | bound for a waiting release.     | 11 cycles against the bound  |             |
|       |          | load of its domain takes its         |                                  | of 18, and 2 below it        |             |
|       |          | readiness until the load's replay    |                                  | fails); run 34               |             |
|       |          | completes, at least L+8 cycles,      |                                  |                              |             |
|       |          | while the floor stays, against one   |                                  |                              |             |
|       |          | added cycle in the bound.            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-39 | low      | The message model passes the claim   | Section 11.1 states both         | make model, runs claim_floor | stated      |
|       |          | to any write refused before that has | differences; without the wider   | and messages_bound           |             |
|       |          | not left, wider than the block's     | term claim_floor and             |                              |             |
|       |          | registered fit test, and takes a     | messages_bound gave the same     |                              |             |
|       |          | waiting release only if it does not  | state counts.                    |                              |             |
|       |          | fit, while section 11.1 said the     |                                  |                              |             |
|       |          | runs check the claim as the RTL has  |                                  |                              |             |
|       |          | it.                                  |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-40 | medium   | The activity check failed a port     | The check holds edges equal to   | make rf-activity-check; rf-  | fixed       |
|       |          | only where its clock edges exceeded  | accesses at every port and runs  | gate-force (forced low,      |             |
|       |          | its accesses, so a gate that opened  | in CI.                           | caught by the bench)         |             |
|       |          | on fewer accesses than the port      |                                  |                              |             |
|       |          | makes passed it (a doctored table    |                                  |                              |             |
|       |          | with 0 edges for 2,000 reads         |                                  |                              |             |
|       |          | passed).                             |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-41 | medium   | Section 7.1 budgeted 30 to 50 ps of  | Section 7.1 gives the measured   | make gate-enables; run 31    | stated      |
|       |          | early clock at a clock gate. The     | lead by levels below a gate and  |                              |             |
|       |          | register files' gates hang on the    | the register files' gates apart, |                              |             |
|       |          | early branch and see their clock up  | with their slack (122.3 ps and   |                              |             |
|       |          | to 176 ps before the registers, so   | 127.4 ps in the final base and   |                              |             |
|       |          | on a first build of the base the     | ECO database). No enable is      |                              |             |
|       |          | fence hold queue's read enable kept  | computed early.                  |                              |             |
|       |          | 90.2 ps at 870 MHz and 54.4 ps at    |                                  |                              |             |
|       |          | 909 MHz, about half the margin       |                                  |                              |             |
|       |          | stated for the ECO.                  |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-42 | low      | The lift of the register files'      | Sections 7.1 and 9.5 give the    | make measure (clock report); | stated      |
|       |          | gates reports no level reached: in   | arrivals of the routed base and  | run 31                       |             |
|       |          | the routed base all eight branch     | name the root net. The clock     |                              |             |
|       |          | buffers hang on the root net, fewer  | stage prints the net that each   |                              |             |
|       |          | than three levels up, while the      | branch hangs on.                 |                              |             |
|       |          | commit of the lift quoted the        |                                  |                              |             |
|       |          | figures of a trial without spares.   |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-43 | low      | The floorplan check took a spare     | Each input must be on the level  | make check_floorplan,        | fixed       |
|       |          | input on either tie net of its       | that the settings give its       | failing on a retied inverter |             |
|       |          | group, so a retie to the other level | master.                          | input                        |             |
|       |          | passed.                              |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-44 | medium   | The spare groups hold no flop, clock | None in this release: a scan     | none                         | open        |
|       |          | gate or strong buffer, so a metal-   | flop in each group (about 0.29   |                              |             |
|       |          | only change that needs a state bit   | um2) does not fit the            |                              |             |
|       |          | cannot be made from them.            | utilization band, which the 32   |                              |             |
|       |          |                                      | groups already fill to 47.29%.   |                              |             |
|       |          |                                      | Stated in the hand-off notes.    |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-45 | low      | The constraints derate the register  | None: the worst hold into a      | run 31                       | stated      |
|       |          | files' cell delays by 10% but not    | register file kept 24.1 ps at FF |                              |             |
|       |          | their hold requirement, so the flow  | on the first build of the base.  |                              |             |
|       |          | checks 50 ps of input hold, not the  |                                  |                              |             |
|       |          | 55 ps of section 7.2.                |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-46 | medium   | Once taken, the claim no longer      | None on the spares: a bit a      | text; the review's probe of  | stated      |
|       |          | lapses while another domain keeps an | domain that marks a head held    | the fence hold queue alone   |             |
|       |          | unblocked parked store, even one     | back by the floor needs 8 flops  | (not a project check);       |             |
|       |          | that fits. A probe with one 8-group  | (DR-44). Section 4.5 states the  | +test=workload, which takes  |             |
|       |          | refusal and 16 one-group stores      | cost (a store of a domain with   | no claim, keeps its rates    |             |
|       |          | parked behind a fence in each of     | nothing parked needs n + 8m + 8  |                              |             |
|       |          | domains 1 and 2 kept the claim held  | on port 1 while a claim is       |                              |             |
|       |          | for 46 cycles with no store short,   | held), and the integration notes |                              |             |
|       |          | and the 24 one-group stores of       | name what the LSU sees.          |                              |             |
|       |          | domain 3 from I2 (F of 10 to 16)     |                                  |                              |             |
|       |          | parked instead of leaving on port 1, |                                  |                              |             |
|       |          | ending 38 cycles later than on       |                                  |                              |             |
|       |          | release 1.3's RTL.                   |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-47 | low      | A store parked from I2 in the cycle  | Section 4.5 counts the seven     | text; the review's probe     | stated      |
|       |          | in which a claim ends is not yet a   | claims from the cycle after the  | (not a project check)        |             |
|       |          | parked head at that end, so the      | store is parked and names the    |                              |             |
|       |          | holder's domain can take the claim   | eighth.                          |                              |             |
|       |          | once more before it: a probe over 60 |                                  |                              |             |
|       |          | random 8-domain runs found 90 stores |                                  |                              |             |
|       |          | that saw eight claims, seven of them |                                  |                              |             |
|       |          | after their refusal, and none more.  |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-48 | medium   | Section 11.1 and the message model   | The message model takes the      | make model (runs record, run | fixed       |
|       |          | still passed the claim only to a     | RTL's rule, and section 11.1     | 34)                          |             |
|       |          | write that did not fit or was        | states it and what the model     |                              |             |
|       |          | refused before, while the RTL passes | still leaves out.                |                              |             |
|       |          | it to every parked head store.       |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-49 | low      | Section 4.5 no longer said that a    | Section 4.5 states it.           | text; no test at the pins    | stated      |
|       |          | refused waiting release that is not  |                                  | makes a claiming release     |             |
|       |          | ready at the end of a claim gets no  |                                  | lose its readiness at a      |             |
|       |          | turn, so its count of seven starts   |                                  | claim's end                  |             |
|       |          | again.                               |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-50 | low      | Neither the specification nor the    | Section 6.3 states it.           | text only: no run goes from  | stated      |
|       |          | integration notes said that both     |                                  | shift to functional traffic  |             |
|       |          | domains must be reset after scan     |                                  |                              |             |
|       |          | shift, which leaves every flop with  |                                  |                              |             |
|       |          | what its chain shifted in, the claim |                                  |                              |             |
|       |          | registers among them.                |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-51 | medium   | A release R of domain d enters its   | The waiting release also takes   | release_drain group of       | passed      |
|       |          | waiting register with the count at   | the domain's S3 term of the      | +test=ordering_cases, both   |             |
|       |          | zero and nothing marked, while an    | current cycle, as the barrier's  | forms and lanes (runs        |             |
|       |          | invalidation that arrived with R's   | block does (section 4.2). R      | record, run 36)              |             |
|       |          | handshake hits an older, unprotected | leaves at t+15.                  |                              |             |
|       |          | load L of d. R leaves in the S3      |                                  |                              |             |
|       |          | cycle of that hit, on the drain test |                                  |                              |             |
|       |          | of the cycle before, and its group   |                                  |                              |             |
|       |          | issues at t+8, while L's reissued    |                                  |                              |             |
|       |          | group completes at t+12.             |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-52 | medium   | A register read is served while      | The bank is held off by a copy   | make reset-crossings on the  | passed      |
|       |          | core_rst_n falls within the setup    | of the core reset taken through  | RTL and both final netlists; |             |
|       |          | and hold window of the edge. The     | two core_clk flops, and the cfg  | cfg_reset_write group of     |             |
|       |          | access term takes the core reset     | side loads the fields only with  | +test=reset_traffic (run 36) |             |
|       |          | synchronizer's output, which falls   | a new request (section 6.2).     |                              |             |
|       |          | between edges, and the acknowledge   |                                  |                              |             |
|       |          | flop and the read data gate's latch  |                                  |                              |             |
|       |          | sample it apart, so rg_ack can rise  |                                  |                              |             |
|       |          | with the previous read's data. On    |                                  |                              |             |
|       |          | the cfg side the address, write flag |                                  |                              |             |
|       |          | and data registers kept sampling     |                                  |                              |             |
|       |          | rg_* after cfg_rst_n fell, so a      |                                  |                              |             |
|       |          | write still taken on the core side   |                                  |                              |             |
|       |          | could use fields that the requester  |                                  |                              |             |
|       |          | changed in its own reset.            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-53 | low      | In the first form of the DR-52 fix a | An access is acknowledged only   | text and reasoning only: a   | stated      |
|       |          | request could still be served at the | if the held-off copy stays low   | simulation without delays    |             |
|       |          | second or third edge after           | for the two edges after it, and  | gives every register the     |             |
|       |          | core_rst_n fell. The bank's          | is made again after the reset    | reset at one edge            |             |
|       |          | registers take the reset at their    | otherwise (section 6.2).         |                              |             |
|       |          | own edges within the first two, so a |                                  |                              |             |
|       |          | read served at the second edge could |                                  |                              |             |
|       |          | return, bit by bit, a mix of the     |                                  |                              |             |
|       |          | values before and after the reset.   |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-54 | low      | In the same form a cfg reset could   | The access flags and the         | text and reasoning only:     | stated      |
|       |          | reach the acknowledge flop and the   | acknowledge have no reset and    | needs the reset to reach two |             |
|       |          | request synchronizer at different    | follow the synchronized request, | flops at different edges     |             |
|       |          | edges, so one write request could    | which the port reset clears. The |                              |             |
|       |          | make two accesses and lose a counter | interface says that a write near |                              |             |
|       |          | event taken in between, and a write  | the fall of cfg_rst_n can be     |                              |             |
|       |          | that the interface called lost could | taken or lost (section 8).       |                              |             |
|       |          | be taken.                            |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-55 | low      | The documents said that a request    | VMOU Interface, section 8, and   | text only                    | stated      |
|       |          | made during a core reset is served 2 | section 6.2 give the edge.       |                              |             |
|       |          | cycles after the domain leaves       |                                  |                              |             |
|       |          | reset. With the held-off copy it is  |                                  |                              |             |
|       |          | served at the fifth or sixth         |                                  |                              |             |
|       |          | core_clk edge after core_rst_n       |                                  |                              |             |
|       |          | rises.                               |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-56 | low      | VMOU Interface, section 6.7, said    | The interface limits the rule to | release_drain group,         | passed      |
|       |          | that a release issues only after     | invalidations that arrived by 3  | invalidation in t+1 and c+1  |             |
|       |          | every older group of its domain has  | cycles before the release is     | (run 36)                     |             |
|       |          | completed. An invalidation that      | released to address generation.  |                              |             |
|       |          | arrives after the release's drain    |                                  |                              |             |
|       |          | test can still replay an older load  |                                  |                              |             |
|       |          | after the release's groups issue.    |                                  |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+
| DR-57 | medium   | The reset crossing check passed a    | The check reports a one-flop     | the review's five probes     | passed      |
|       |          | one-flop copy of the reset feeding   | copy, judges a register with an  | fail the check (run 36)      |             |
|       |          | the access term, a register with an  | asynchronous reset by its own    |                              |             |
|       |          | asynchronous reset of another source | reset pins, reports clock pins,  |                              |             |
|       |          | whose data input the reset reached,  | and takes a first stage only     |                              |             |
|       |          | and a clock gated by the reset. It   | where it feeds its own second    |                              |             |
|       |          | does not follow two registers that   | stage. The gap is stated         |                              |             |
|       |          | take one reset at different edges.   | (section 6.2).                   |                              |             |
+-------+----------+--------------------------------------+----------------------------------+------------------------------+-------------+

DR-5 was first covered at placement, with ideal clocks. The runs record, run 03, gives about 659 ps of logic
and wire at the worst clock-gate enable, within the 700 ps target, and about 951 ps at the worst flop
endpoint, a range compare of the CAM, which misses the 800 ps target. The routed base and the ECO database
meet their periods with that path (runs 16 to 18).

DR-11 to DR-16 came from a second review of the plan, made after the base had been built, and were each run
as a directed test on the design as it then stood. DR-12, DR-13, DR-15 and DR-16 passed, because the
specification had already settled them, and the design was left as it was. DR-11 and DR-14 failed and changed
the LSU interface: three inputs were added (ls_stage_credit, ls_visible_valid and ls_visible_domain), and the
base was built and signed off again (the runs record, run 18).

DR-17 to DR-22 came from a review of that change, in which concrete cases were worked through the changed
specification without the RTL. None showed a deadlock or an ordering fault in the block's own rules.
DR-17, DR-18, DR-19 and DR-22 are rules that the LSU and the L2 slice must keep, and are now stated in VMOU
Integration Notes, sections 3, 5 and 6, and in VMOU Interface, section 6.5. They cannot be tested at the
block's pins, and the testbench's LSU model keeps them. DR-21 only needed the specification's wording. DR-20
was left open then, as a limitation of the design.

DR-23 to DR-27 came from a review of the forward-progress rule and the staging claim, made by working cases
through the rules before they were final, and from the bench and the ordering models run on the first RTL of
the change. The rules were fixed as the table states before the RTL was frozen again, and DR-20 is closed by
the staging claim (the runs record, run 20).

DR-28 to DR-33 came from the ordering models and the bench run on the released RTL of release 1.1, and from a
review of those models and checks by a reader who had not written them (the runs record, runs 26 and 27). DR-28
was a defect of that RTL. Release 1.2 fixes it by a functional ECO on release 1.1's routed base (the runs
record, run 28), and its directed test now passes. DR-30 narrows what the specification promises, and only its
pass above the floor remains. DR-32 is closed by a stimulus that reaches the worst case of the bound.

DR-34 came from the message model run on the first form of that fix, and DR-35 onwards from a review of the
RTL change, the specification's staging rules and the model change by a reader who had not written them. Each
was settled before the RTL was frozen again, as the table states.

DR-40 to DR-45 came from a review of release 1.3 (the register files' clock gates, their place in the clock
tree and their timing, and the spare cells) by a reader who had not written it, on the routed base of the runs
record, run 31. DR-40 and DR-43 were faults of the project's own checks and were fixed, each seen to fail on
the case that the review gave.

DR-46 to DR-50 came from a review of release 1.4's change to the claim (its RTL and section 4.5) by a reader
who had not written it, who worked ordinary traffic, all eight domains refused at once, a claim held through
a core reset and through scan shift, and the DR-30 pass above the floor through the changed RTL and text, and
ran a probe of the fence hold queue alone against the RTL of releases 1.3 and 1.4. The probe is not one of
the project's checks. DR-46 is a cost of the fix that the spare cells cannot avoid, and the others are
settled in the text and the model.

DR-51 and DR-52 were found at the block's ports and in its RTL after release 1.4, and release 1.5 fixes
both, each with a test or check that failed on release 1.4 (the runs record, run 36). DR-53 to DR-57 came
from a review of the first form of those fixes by a reader who had not written them, who worked each reset
at every point of an edge through the register port, with throwaway simulations of the port and probes of the
reset crossing check that are not project checks. DR-53 and DR-54 changed the register port before the RTL
was frozen again, and DR-57 the check.

Later changes to the architecture are reviewed the same way, and their findings are added to this table.
