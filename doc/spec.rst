.. ==========================================================================
.. spec.rst  Block specification of the VMOU
.. ==========================================================================

========================
VMOU Block Specification
========================

1. Design
=========

The vector memory-ordering unit (VMOU) is placed in each vector core, beside the load/store unit (LSU). It
takes decoded vector loads, stores, fences, acquires and releases from vector issue, gives each op one of 64
in-flight entries, orders the ops within eight ordering domains and commits them in order within each domain.
In every cycle two coherence invalidations from the L2 slice are compared against the line range of every
entry. A load or acquire that is hit before it commits is marked, and its element groups are issued again from
their address records.

An element group is the unit of work that the LSU executes and completes. An op carries 1 to 8 groups, and a
fence carries none. Physical addresses are 40 bits wide and lines are 64 bytes long, so a line address has 34
bits.

The block is flat, with the top module vmou, and is built in ASAP7 with eight SRAM macros. The first stepping
runs core_clk at 870 MHz. The second stepping runs it at 909 MHz, which is reached by a timing ECO on the
frozen 870 MHz database.

The main figures of the block are given in the following table.

===================  ===============================================================================================
Figure               Value
===================  ===============================================================================================
In-flight entries    64 (ENTRIES, legal from 48 to 64)
Ordering domains     8
Groups per op        1 to 8, none for a fence
LSU lanes            2, with 4 issue credits each
Staging credits      64 groups of stores and releases
Intake rate          1 op per cycle
Completion rate      2 groups per cycle
Invalidation rate    2 lookups per cycle
Snoop acknowledge    4 cycles after arrival (at most 5)
Domain hold release  3 cycles after the draining completion (at most 4)
core_clk             870 MHz (first stepping), 909 MHz (second stepping)
cfg_clk              200 MHz, asynchronous to core_clk
Size                 40,696 cells at synthesis, 47,129 routed with 288 spare cells (run 36, section 8)
Outline              die of 182.466 um x 108.00 um (19,706 um2), core of 180.306 um x 105.84 um (run 36, section 9.1)
===================  ===============================================================================================

2. Function
===========

2.1 Intake
----------

Vector issue offers one op per cycle on a valid/ready handshake. Each op is 160 bits wide. Intake registers
the op, decodes it, selects the lowest-numbered free entry and computes the low and high line bounds of the
op (I1). The selected entry counts as in use from the next cycle, so the select of the following op skips the
entry that I2 is still writing. In the second intake stage (I2) every op writes its payload to the fence hold
queue macros and its metadata to both metadata macros. Loads, stores, acquires and releases also write their
bounds into the range CAM. A fence, or an op of a reserved kind, leaves the old bounds of its entry in the
CAM, which is harmless because only loads and acquires can be marked.

vi_ready is driven by a flop and looks one cycle ahead. A count of entries in use rises when an op is in I1
and falls in the cycle of a cm_valid. vi_ready is set only while this count, plus the op in I1 and a possible
transfer in the current cycle, stays below ENTRIES. vi_ready itself counts as a transfer, whether or not
vi_valid is high. When every entry is in use, vi_ready therefore rises exactly 2 cycles after the cm_valid
that frees one. STATUS reports the count.

2.2 Range CAM
-------------

The range CAM holds the low and high line bound of each entry, 34 bits each, in flops. In every cycle it
compares both invalidation lines against every entry. A bypass compares them against the op in the second
intake stage as well, because that op is not yet in the CAM.

2.3 Ordering trackers
---------------------

Each of the eight domains has a tracker that counts the outstanding groups of the domain and holds its barrier
state. A fence holds the younger ops of its domain until the older groups have completed and no older load or
acquire waits to replay. An acquire holds them until its own groups have completed as well. A release waits
until the older groups of its domain have completed.

2.4 Completion and commit
-------------------------

The LSU returns up to two group completions per cycle, which set the done bits of their groups. An op commits
when its groups are done and every older op of its domain has committed. Commits leave in intake order within
each domain, at most one per cycle, and each commit frees its entry. The LSU makes a committed store or
release visible later and reports it, and a fence or release commits only once every store and release that
its domain committed before it has been reported visible.

2.5 Replay
----------

An invalidation that hits a valid, uncommitted load or acquire marks its entry. The marked entry waits until
each of its groups has been issued once and every issued group has completed, and then issues all its groups
again from the address records.

2.6 Register port
-----------------

A four-phase request/acknowledge port on cfg_clk, with an 8-bit word address and 32-bit data, reads and writes
a register bank in core_clk. The bank holds identification, configuration, a control bit that stops intake,
status and event counters.

3. Units and pipeline
=====================

The block contains the units in the following table. Each unit is a module in a file of its own. ENTRIES sets
the entry count and the depth of every per-entry structure.

+--------------------+----------------------------------+------------------------------------------------------+
| Unit               | Module                           | Function                                             |
+====================+==================================+======================================================+
| Intake             | vmou_intake                      | Input register, op decode, free-entry select, line   |
|                    |                                  | bounds, allocation writes                            |
+--------------------+----------------------------------+------------------------------------------------------+
| Range CAM          | vmou_range_cam, vmou_cam_entry   | Bounds of each entry in flops, two search ports,     |
|                    |                                  | compare with the op being allocated                  |
+--------------------+----------------------------------+------------------------------------------------------+
| Snoop pipeline     | vmou_snoop                       | North input and acknowledge registers, broadcast     |
|                    |                                  | registers, hit reduction, marks                      |
+--------------------+----------------------------------+------------------------------------------------------+
| Entry table        | vmou_entry_table                 | Valid, kind, domain, issued and done bits per group, |
|                    |                                  | replay marks, per-domain age links                   |
+--------------------+----------------------------------+------------------------------------------------------+
| Ordering trackers  | vmou_domain (8 instances)        | Outstanding-group counter, barrier state, hold       |
|                    |                                  | output                                               |
+--------------------+----------------------------------+------------------------------------------------------+
| Fence hold queue   | vmou_fence_queue                 | Payload of every op in two 64x64 macros, parked ops  |
|                    |                                  | in per-domain order, two release ports               |
+--------------------+----------------------------------+------------------------------------------------------+
| Address generation | vmou_agen, vmou_issue            | Release queue, group addresses, record writes,       |
| and issue          |                                  | two-lane LSU issue with reissue first                |
+--------------------+----------------------------------+------------------------------------------------------+
| Completion and     | vmou_commit                      | Done bits from two completions, in-order commit per  |
| commit             |                                  | domain, entry free                                   |
+--------------------+----------------------------------+------------------------------------------------------+
| Replay             | vmou_replay                      | Queue of marked entries, record reads, reissue,      |
|                    |                                  | replay notice                                        |
+--------------------+----------------------------------+------------------------------------------------------+
| Register port      | vmou_reg_port, vmou_regs         | cfg_clk port, request and acknowledge crossing,      |
|                    |                                  | register bank in core_clk                            |
+--------------------+----------------------------------+------------------------------------------------------+
| Wrappers           | vmou_ram_128x64, vmou_ram_64x64, | SRAM macros, integrated clock gates, synchronizers   |
|                    | vmou_clock_gate, vmou_sync,      |                                                      |
|                    | vmou_reset_sync                  |                                                      |
+--------------------+----------------------------------+------------------------------------------------------+

Stages are counted from cycle t, the cycle in which a transfer is seen at the pins. Every input is registered
before it is decoded, and every output is driven by a flop. The stages of the four main paths are given in the
following table.

+----------------+------------------------+------------------------+------------------------+----------------+
| Path           | t+1                    | t+2                    | t+3                    | t+4            |
+================+========================+========================+========================+================+
| Intake (I)     | Decode, free-entry     | Allocation writes at   | Entry valid in the CAM |                |
|                | select, bounds into a  | the end of the cycle   |                        |                |
|                | register (I1)          | (I2)                   |                        |                |
+----------------+------------------------+------------------------+------------------------+----------------+
| Snoop (S)      | Input register loads   | Compare against the    | Hit reduction, marks   | sn_ack and     |
|                | the four column        | CAM and against the op | written, acknowledge   | sn_hit at the  |
|                | broadcast registers    | in I2 (S2)             | register (S3)          | pins           |
|                | (S1)                   |                        |                        |                |
+----------------+------------------------+------------------------+------------------------+----------------+
| Completion (C) | Done bits, domain      | Counter update, zero   | ls_hold at the pins    |                |
|                | decoded from the tag   | detect, hold register  |                        |                |
|                | (C1)                   | (C2)                   |                        |                |
+----------------+------------------------+------------------------+------------------------+----------------+
| Commit (K),    | K2                     | K3                     | Check marks and S3     | cm_valid at    |
| selected in t  |                        |                        | hits, commit final     | the pins       |
|                |                        |                        | (K4)                   |                |
+----------------+------------------------+------------------------+------------------------+----------------+

3.1 Snoop acknowledge
---------------------

An invalidation that arrives in cycle t is acknowledged on sn_ack in cycle t+4, with sn_hit in the same cycle.
The specification's limit is 5 cycles, and the L2 slice relies on it.

The ordering point of an invalidation is its arrival cycle t. It is compared against every entry whose intake
handshake was in cycle t or earlier and whose commit was not selected before cycle t. In S2 the CAM holds
every op whose handshake was in cycle t-1 or earlier, and one comparator pair per lane compares the op in I2,
which arrived in cycle t. For the entry that this op is written to, the S2 result is the bypass compare
alone. The CAM compare of that entry is discarded, because the CAM still holds the bounds of the previous op
of the entry, and it can cause neither a mark nor sn_hit. If the bounds ever need a second intake cycle, the
bypass covers each stage that holds bounds not yet in the CAM.

sn_hit of a lane is the OR of that lane's S3 hits over the markable entries. An S3 hit already includes the
valid of its lane.

3.2 Domain hold release
-----------------------

A completion seen in cycle t sets its done bit in C1. The counter and its zero detect are updated in C2, and
ls_hold falls at the pins in cycle t+3 when that completion drains the domain. The specification's limit is 4
cycles. ls_hold rises at the pins 2 cycles after its barrier is released to address generation (section 4.2).

3.3 Commit window
-----------------

A commit is selected in cycle x and becomes final in K4, in cycle x+3. By then the marks of every invalidation
that arrived by cycle x-1 are written, and the S3 hits of one that arrived in cycle x are read. An entry that
is marked or hit at that point is not committed. The cancel drops every younger selection of its domain in K2
and K3, and no entry of that domain is selected in the cancel cycle, whose readiness was taken before the
cancel. The cancelled entry becomes the head of its domain again, and these entries are selected again later.
An invalidation that arrives after cycle x does not affect the commit. cm_valid appears at the pins in cycle
x+4, and the entry is free from cycle x+5.

Each domain offers its oldest unselected entry with that entry's readiness taken one cycle earlier. This is
safe, because an entry stops being ready only by a mark, which K4 checks again. The entry behind each head is
looked up in parallel, so one domain can commit in every cycle. Domains with a ready head take turns
(round-robin). After a core reset the turn starts at domain 1, as if domain 0 had committed last, and it moves
only when a commit is selected. A completion seen in cycle t is counted in the readiness of cycle t+2, and
that readiness is registered, so the commit is selected in cycle t+3 and cm_valid appears at the earliest 7
cycles after the last completion of the op.

3.4 Release and issue
---------------------

An op in I2 is released to address generation in the same cycle unless it is parked (section 4.2). A load,
store, acquire or release that is released writes its entry number into the release queue, which is 64 deep
and so never fills. The queue holds entry numbers only, because address generation reads the payload of every
op from the fence hold queue macros. Address generation takes one op at a time, produces two groups per cycle
into two issue slots with the older group in slot 0, and writes their address records. A load, store or
acquire whose handshake is in cycle t and that meets no queue, hold or replay issues its first group at the
pins in cycle t+7.

4. Ordering and replay rules
============================

4.1 Domain counter
------------------

Each domain counts its outstanding groups in a 10-bit counter. The counter adds the groups of an op when the
op is released to address generation, adds them again when the entry is reissued, and subtracts up to two
completions per cycle. A group is outstanding until the completion of its last issue. A replay start adds the
groups of its entry through the add input of its own domain and takes that input for one cycle, so it stalls
that domain alone. An op of the domain in I2 is then parked, and a waiting release or leaving parked op of the
domain waits one cycle.

A domain is drained when its count is zero, no load or acquire of the domain that has been released to address
generation is marked, and none of them has a hit in S3 that marks it (a protected entry's hit does not,
section 4.3). The mark condition keeps a barrier from ending while an older access still has to be reissued.
Parked ops are younger than the barrier that holds them, so their marks are left out of the condition. A
marked parked op would otherwise keep that barrier in hold while the barrier keeps the op parked, and the
domain would deadlock.

The counter is a recurrence of a 10-bit count with one add of 0 to 8 and two subtracts of 0 or 1. It is built
as one carry-save step and one 10-bit add, with the zero detect in parallel with the add, all from registered
inputs.

4.2 Barriers and parking
------------------------

- Ops are released to address generation on two ports per cycle. Port 0 serves a waiting release first and
  otherwise the parked op that is leaving. Port 1 serves the op in I2. Port 0 is written into the release
  queue ahead of port 1.
- A fence or acquire of domain d holds d from the cycle after its release to address generation. The hold
  test counts the barrier's own groups, so an acquire always raises ls_hold[d], and keeps it up until it and
  every older op of d have completed. A fence raises ls_hold[d] only if d is still not drained in the cycle
  after its release. The hold rises on the same drain test on which it falls (section 4.1), so a fence
  released while an older load of d is marked holds even with the count at zero, and a fence released into a
  drained domain never raises ls_hold[d]. ls_hold[d] rises at the pins 2 cycles after the release.
- ls_hold[d] falls on the C2 zero detect, 3 cycles after the completion that drains the domain. For an
  acquire this is the last completion among its own groups and the older groups of d. While d is held, no
  younger op of d is released to address generation.
- A release does not drive ls_hold. It always passes through the waiting register of its domain, for at
  least one cycle. It leaves when its domain is drained and no add to the count of the domain is in flight.
  The drain test is the registered one of the cycle before, together with the S3 hits of the current cycle,
  so a release never leaves in the S3 cycle of an invalidation that marks an older load or acquire.
  When releases of several domains are ready, the lowest-numbered domain goes first.
- An op of domain d is parked in the fence hold queue while d has a fence or acquire in hold, a release
  waiting, or any op already parked. It is also parked while a parked op of d is leaving, and in the cycle of
  a replay start of d. The op of d in I2 in the cycle after a fence's release is parked for that cycle even
  when d is drained, and issues 2 cycles later than t+7 (section 3.4). A store that finds too few staging
  credits is parked too (section 4.5). Parked ops are not counted.
- Parked ops leave in order, one per cycle over all domains. A domain can send one at most every other
  cycle, while different domains can leave on consecutive cycles, and they take turns (round-robin) in the
  cyclic order of domain numbers, from the domain after the last one that left. After a core reset the turn
  starts at domain 1, as if domain 0 had left last, and it moves only when an op leaves. Each
  parked barrier takes effect before any younger op of its domain passes it. The ops of one domain therefore
  reach address generation in age order.

4.3 Replay
----------

- An invalidation hit marks a valid, uncommitted load or acquire whatever its issue state, so an op whose
  intake handshake was in the arrival cycle of the invalidation is marked too. Stores, releases and fences are
  never marked. Hits and marks are gated by the entry's valid bit, so a free entry is never marked.
- A marked entry is ready to replay once it has been released to address generation, each of its groups has
  been issued once, and every issued group has completed. An op marked before its first issue, parked or not,
  therefore finishes that issue normally and then replays, because its address records do not exist before it.
  The entry clears its mark and done bits, gives the replay notice, and issues all its groups again from the
  address records. It commits only after the reissued groups have completed.
- No replay starts while a commit of the entry is in K2 or K3. A replay starts 3 cycles after its selection,
  which comes no earlier than the first cycle with the mark set, and a commit, whose readiness is one cycle
  old, is selected no later than that cycle. A start in the K4 cycle of that commit clears the mark only at
  the end of the cycle, so K4 sees the mark and cancels the commit first.
- One replay runs at a time, from its selection until its last address records have been read and loaded
  into the issue slots. Ready entries are selected round-robin, starting from the entry after the last one
  replayed. After a core reset the search starts at entry 0. The starting point moves only when a replay
  is selected, so idle time does not change it. ls_rpl_valid appears 4 cycles after the selection, and the
  reissued groups reach the pins at least 2 cycles after ls_rpl_valid.
- A mark that arrives during a replay causes one more replay after the reissued groups complete. A mark that
  S3 writes in the cycle of the replay start is kept and counts as such a mark.
- STATUS reports a replay pending while any entry is marked or a replay runs.
- A load or acquire is protected while it is the oldest uncommitted op of its domain. An invalidation hit on a
  protected entry does not mark it, does not raise sn_hit, cancels no commit in K4 and does not count in the
  drain test (section 4.1). A mark that the entry took before it became protected stays, so the entry still
  replays once for it, and its reissue runs protected.
- Protection is a registered flag per entry, set from the cycle in which the older op's commit becomes final
  and read in S3. For an invalidation that arrives in cycle t, a load or acquire is protected when the
  cm_valid of every older op of its domain has appeared by cycle t+2.
- The groups of one op are separate accesses. The block keeps the order of an op against the older and younger
  ops of its domain, and not the order of the groups of one op against each other, as for any vector access.
  Protection keeps the first order. Every older op of the domain has committed before the load becomes
  protected. A group that read its line before that moment was not hit since, or the load is marked and its
  reissue reads the line again after the replay start, and the L2 slice invalidates a line before another
  core's store to it becomes visible (section 4.4), so the value is still current at that moment. A group that
  reads later reads a current value. Every younger op is still checked by the range CAM until it commits,
  after the load. An acquire is protected on the same terms, and the ops that it holds issue only after it has
  completed. Older stores that have committed but are not yet visible stay behind the load, as they do for any
  load, because loads never wait for the visibility count (section 4.4). An older fence or release has
  committed, which needed every older store of the domain visible.
- This gives forward progress. A load or acquire replays at most once after it becomes protected, that is from
  2 cycles after the cm_valid of the op ahead of it, however often invalidations arrive, because a mark taken
  before that point replays once and no hit marks it again. The oldest op of each domain therefore commits
  once its groups have completed, and the younger ops follow in turn. Stores, releases and fences are never
  marked, and a fence or release waits only for the LSU's visibility reports.
- No bound on the count of replays holds before a load or acquire becomes protected. Every hit that arrives
  after its last replay start marks it again, and it becomes protected only when the older ops ahead of it in
  its domain have committed. Those commits wait for the LSU's completions, and behind a store, fence or
  release also for staging credits and visibility reports, none of which the block bounds. The replays are
  bounded in rate instead. The reissued groups reach the pins at least 2 cycles after ls_rpl_valid, the LSU
  completes them after its completion latency L, the entry is ready 2 cycles after the last completion, and
  ls_rpl_valid follows 4 cycles after the selection. Two replay notices of one entry are therefore at least
  L + 8 cycles apart. An op whose first ls_rpl_valid is in cycle r and that is protected from cycle p on
  replays at most 1 + (p - 1 - r) / (L + 8) times before p, rounded down.
- Forward progress therefore rests on the completion latency. The L2 slice must serve the reissued reads of a
  load within a bounded time however often it invalidates their lines, because the oldest op of a domain
  commits only once its groups have completed, and each older op must commit before the next one becomes
  protected.

4.4 Commit and store visibility
-------------------------------

- Commit order is the intake order within each domain. Across domains the order is free. At most one op
  commits per cycle.
- A load, store, acquire or release commits once all its groups have completed, after any replay, and every
  older op of its domain has committed. A fence, or an op of a reserved kind, commits once every older op of
  its domain has committed and it has been released to address generation, so a parked fence never commits.
- Issuing the groups of a store or release only stages them in the LSU, so their completion does not make
  them visible. The LSU makes a store or release visible only after its commit appears on the commit
  interface, which is routed to the LSU as well as to vector issue. It may take any time and any order to do
  so, and it reports each one once, with its domain, on ls_visible_valid.
- Each domain counts its committed stores and releases that have not yet been reported visible. A fence, an
  op of a reserved kind or a release commits only while the count of its domain is zero. The count is part
  of the readiness of such an op, and K4 checks it again, because a store of the same domain that was selected one cycle earlier
  is counted only when its own commit becomes final. A fence or release that K4 finds waiting is cancelled as
  a marked entry is, and is selected again later. Loads, stores and acquires never wait for the count. A
  report at the pins in cycle t lets a waiting fence or release be selected in cycle t+3, so its cm_valid
  appears 7 cycles after the report at the earliest. One that was already selected when the report came is
  checked again in K4, and its cm_valid can appear 3 cycles after the report. Every older store and release
  of its domain is still reported before that cm_valid. The count is 7 bits wide. The LSU reports a store or
  release no later than it returns the last staging credit of that op, so every op in the count holds at
  least one staging credit and the count never exceeds 64. A report for a domain whose count is zero is an
  LSU protocol error, and its outcome is undefined.
- The range CAM replays a load only for invalidations that reach the block. The L2 slice must therefore send
  an invalidation of a line to the block before a store of another core to that line becomes visible, for as
  long as an uncommitted load or acquire of the block may have read the line (VMOU Integration Notes,
  section 6).
- A release therefore becomes visible only after every older store and release of its domain. A load younger
  than a fence may issue as soon as the hold falls, but it commits only after the fence, so it stays in the
  range CAM until every store older than the fence is visible. A store of another core that becomes visible
  in that time invalidates the line first and replays the load.
- Commit waits for every replay of an older entry, so a replay cannot move an older read after a younger
  store becomes visible. Younger loads may issue as soon as the hold falls, because the range CAM replays
  them if they are hit before they commit.

4.5 Issue
---------

- Each lane holds a credit count, 4 after reset. A credit returned at the pins is registered and can be used
  in the next cycle, so a group that uses it can reach the pins 2 cycles after the return. The count becomes
  count + return - issue, capped at 4.
- The older issue slot goes first, and lane 0 is preferred. A lone group takes lane 0 if lane 0 holds a credit
  and lane 1 otherwise. Two groups leave together only when both lanes hold a credit.
- Reissued groups take the issue slots ahead of the groups of a new op. Groups of different ops are never
  issued in the same cycle, so an op with an odd number of groups leaves lane 1 empty on its last group.
- The lane credits stand for the entries of the LSU's issue queue. The LSU returns them as groups leave that
  queue and never waits for a commit to do so, so a reissue always gets a lane credit in time.
- Each group of a store or release also takes one staging credit, for its place in the LSU until it is
  visible. The staging count is 64 after reset, the LSU returns up to two credits per cycle on
  ls_stage_credit, and the count never exceeds 64, so a return at 64 is dropped. A credit returned at the pins
  is registered and can be taken in the next cycle, so a group that uses it can reach the pins 6 cycles after
  the return at the earliest.
- A store or release takes the staging credits of all its groups when it is released to address generation
  (section 4.2): on port 1 from I2, on port 0 as a leaving parked store, or as a release leaving its waiting
  register. A parked release takes them when it leaves the waiting register, not when it leaves the parked
  list. Address generation never waits for staging credits, so the release queue always drains and a load of
  another domain never waits behind a store.
- In each cycle the free count F is the count plus the credits returned at the pins in the cycle before. An op
  fits when its groups n are at most F. Port 0 goes first. A waiting release is a candidate for port 0 when
  its domain is ready, no replay of its domain starts, and it fits. Otherwise a leaving parked store goes if
  it fits. A store in I2 that is not held for another reason is released on port 1 only if n + 8m is at most
  F, where m is 1 while any domain has a release waiting or the leave stage holds a store, and 0 otherwise.
  This margin is conservative, so the credits taken in one cycle never exceed F. A store in I2 that does not
  fit is parked, and its domain's younger ops park behind it in age order.
- A parked store that does not fit stays at the head of its list, and the leave stage is freed in that cycle
  for another domain. Its domain is not picked to leave again while its head did not fit in the cycle before.
  So no op that cannot go holds port 0 or the leave stage.
- The stores of one domain take staging credits in age order, because they reach the release point in age
  order. A younger store that took the last credit ahead of an older one could not leave the LSU before the
  older store's commit, and the domain would deadlock.
- A store or release that is refused only for staging credits (a ready waiting release, or a parked head that
  could otherwise leave) takes the staging claim for its domain with its need k, when no domain holds one.
  Refusals of several domains in one cycle take turns, from the domain after the last holder, and from domain
  1 after a core reset. While a domain holds the claim, a store or release of another domain is released only
  if n + k is at most F (n + 8m + k on port 1), so the claim keeps a floor of k credits and blocks no one that
  fits above it. The claim ends when the claiming op is released. An 8-group store therefore gets its credits
  even while small stores of other domains keep arriving, and a domain that has no store never waits for
  staging credits.
- In the cycle in which the claim ends, it passes at once to the next domain in turn after the holder, never
  the holder itself, that has a ready waiting release or a store at the head of its parked list, while no
  barrier or waiting release of its domain holds that head. A head store takes its turn whether or not it
  fits in that cycle: one that fits may still wait behind the picks of other domains for the leave stage, and
  the next claim's floor would then hold it back again. A store or release held back only by the floor,
  which fits F and is never refused, therefore takes its turn at the claim as a refused one does. A claim
  passed on keeps a floor of 8 credits, the most that any op needs, and not the need of its own op. The claim
  lapses only when no domain has such an op, and refusals then take it as above. So once taken, the claim
  stays held while other domains keep parked stores, even when every one of them fits, and a store of a
  domain with nothing parked is then released on port 1 only if n + 8m + 8 is at most F. Where F is below
  that but not below n + 8m, such a store now parks where it would have been released, and leaves from the
  parked list in turn with the other domains' heads, one op a cycle on port 0. With F at n + 8m + 8 or
  more, and with no claim held, nothing changes.
- The claim bounds the wait once the credits have returned. A credit returned at the pins in cycle c counts in
  F from c+1. From the first cycle in which F reaches the need k of the claiming op, F stays at k or above,
  because every other store or release must leave the floor, which is k or 8. A waiting release that holds the
  claim is then released in that cycle, after any waiting releases of lower domains that fit above the floor,
  one a cycle. A parked store that holds the claim passes its registered fit test in c+1, is picked for the
  leave stage in c+2 unless parked heads of other domains come first in turn, at most seven and one a cycle,
  and is released in the cycle after its pick. The claiming op is therefore released to address generation at
  most 10 cycles after the return at the pins of the last credit of its need. Each cycle in which a waiting
  release of another domain takes port 0, or a replay start stops the leave stage or the claiming release,
  adds one cycle. A claiming waiting release is released only while it is ready, so an invalidation that
  marks a load of its domain adds the time until that load's replay completes (section 4.3), during which the
  floor stays.
- A store that is refused, or held back by the floor, takes the claim after at most seven claims of other
  domains that end once it is parked, because at the end of every claim each parked head store and each
  ready waiting release of another domain is in turn for it until it leaves. A store parked from I2 in the
  cycle in which a claim ends is not yet a parked head then, so it can also see the end of that claim, eight
  in all. A waiting release takes its turn only while it is ready: at the end of a claim during which it is
  not ready (section 4.3) it has none, and its count of seven starts again once it is ready. Counted from its
  refusal, the op is released at most 10 cycles after the LSU has returned the needs of those claims and its
  own, at most 64 credits, with the same additions. Credits that a store or release of another domain takes
  above a claim's floor, or in a cycle with no claim held, come on top. The LSU returns the credits only as
  it makes committed stores visible, so the block bounds the wait from the refusal in returned credits and
  not in cycles.
- The claim does not bound the number of other stores and releases that pass a refused one. With two domains,
  the message model finds a refused store passed twice (section 11.1): once by the store that holds the claim,
  and again by a store that fits above the floor of the refused store's own claim while that store passes its
  fit test and its pick. Each such pass takes credits that the refused store then waits for again. How many
  passes the RTL allows in the worst case was not established.
- Loads, acquires and reissued groups need no staging credit. A store that waits for staging credits holds
  back only the younger ops of its own domain. The wait ends when the LSU makes committed stores visible, and
  every op that must commit first was released before the store, so it always ends.
- A staged store leaves the LSU only after its commit, which can wait for the replay of an older load. With
  one kind of credit, staged stores could hold every lane credit and stop that replay, and the block would
  deadlock. The two kinds of credit keep the replay free of the staged stores.

5. Memories
===========

Eight SRAM macros of the ASAP7 platform are used, each behind a wrapper. They are synchronous register files
with one read and one write port, a one-cycle read and all pins on one long edge in M4. Each port's clock is
core_clk through a clock gate of its own in the wrapper, enabled by the port's read or write enable, so a port
is clocked only in the cycles in which it is accessed (section 6.4). Their Liberty view is characterized at
the typical corner only, so every figure that rests on it is an estimate, and sign-off applies a 10% derate to
it. The macros are listed in the following table.

======================  ==================  ============  ============  ==================  =============================
Instance                Macro               Words x bits  Size (um)     Written by          Read by
======================  ==================  ============  ============  ==================  =============================
Address records 0 to 3  fakeregfile_128x64  128 x 64      8.36 x 33.60  address generation  replay, two groups per cycle
Fence hold queue 0, 1   fakeregfile_64x64   64 x 64       8.36 x 28.00  intake              address generation
Metadata A, B           fakeregfile_64x64   64 x 64       8.36 x 28.00  intake              A by commit, B by replay
======================  ==================  ============  ============  ==================  =============================

Group g of entry e is held in address-record bank g[1:0] at address {e, g[2]}. The two groups that one op
writes or reads in a cycle therefore lie in different banks, and address generation and replay each move two
groups per cycle. A record is written when its group is loaded into an issue slot, with the data that is
issued. Every op writes its payload in I2 as one 128-bit word at the address of its entry, with bits 63:0 in
queue macro 0 and bits 127:64 in queue macro 1, and address generation always reads the payload from there.
Both metadata macros hold the same 64-bit word per entry, so that commit and replay can read in the same
cycle. The word formats are given in VMOU Interface, section 5.

A read and a write of the same address in one cycle return the old data, and the RTL does not rely on a bypass
through the macro. The read data of a port holds from one read to the next, as it did before the gates, since
a port that is not read gets no clock edge. The macro list fixes these sizes, so ENTRIES is legal from 48 to
64 only.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has two clocks. cfg_clk clocks the ``rg_*`` port registers and the acknowledge synchronizer.
core_clk clocks everything else, including the request synchronizer and the register bank. The periods and
uncertainties are given in the following table.

========  =====  ===================================  =================  ================
Clock     Mode   Period                               Setup uncertainty  Hold uncertainty
========  =====  ===================================  =================  ================
core_clk  func   1.149 ns (870 MHz), first stepping   34.5 ps (3%)       8 ps
core_clk  func   1.100 ns (909 MHz), second stepping  34.5 ps (3.1%)     8 ps
cfg_clk   func   5.0 ns (200 MHz), asynchronous       150 ps (3%)        8 ps
both      shift  10 ns (100 MHz)                      300 ps (3%)        8 ps
========  =====  ===================================  =================  ================

One limit of the specification covers both core_clk targets, so the second stepping keeps 34.5 ps of setup
uncertainty, which is 3.1% of its period.

The register port is the only crossing. A request crosses into core_clk as a level through a two-flop
synchronizer, with address, write flag and write data held stable and qualified by it. The cfg side loads
address, write flag and data only with a new request and holds them until the next one. The bank takes one
access when the synchronized request is high, no access of it is under way, the acknowledge is low and the
bank is not held off for a core reset, and the acknowledge rises two edges after the access (section 6.2).
The acknowledge returns to cfg_clk the same way. The read data is registered again in cfg_clk without a
synchronizer, because it changes only at an access, before the acknowledge rises, and then holds until the
next request.

6.2 Resets
----------

core_rst_n and cfg_rst_n are active low. Each is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain. All other flops reset synchronously behind the synchronizer, because no ASAP7
scan flop has an asynchronous reset, so each clock must run at least 4 cycles with its reset low. Every valid,
ready and acknowledge output, and also sn_hit and ls_hold, is forced low after its flop by the asserted reset
of its domain. rg_ack is the output of the acknowledge synchronizer ANDed with cfg_rst_n at the pin. No
transfer therefore completes at or after the assertion, and no core output shows anything while core_clk's
domain is in reset. No port accepts a transfer while the logic behind it is in reset.

A reset of core_clk's domain alone stops the core. vi_ready is low, no group is issued, no op commits, ls_hold
is 0, sn_ack, sn_hit and ls_rpl_valid are low, and invalidations, completions, credit returns and visibility
reports are dropped. When the reset ends, every entry is free, every count is zero, each lane holds 4 credits,
the staging count is 64, and CTRL and the counters are at their reset values. The LSU must be reset together
with this domain, because it loses its outstanding groups. The core side's request synchronizer, acknowledge
and read-data registers are reset by cfg_rst_n, synchronized into core_clk, and not by core_rst_n. A register
handshake in progress therefore completes.

The bank is held off by a copy of the core reset taken through two core_clk flops, so that the acknowledge,
the read-data register and the bank see one access decision at every edge, however close to an edge
core_rst_n falls. The bank's registers take the reset within the first two edges after core_rst_n falls, each
at its own, and the copy follows one or two edges later. An access is therefore acknowledged only if the
copy stayed low for the two edges after it. A read is acknowledged only with data read before the reset
reached the bank, and a write so acknowledged can still be lost with the reset of the bank. An access that
the copy overtakes is not acknowledged and is made again once the reset has ended, as is a request made
during the reset: at the fifth or sixth core_clk edge after core_rst_n rises, with its acknowledge two
edges later.

A reset of cfg_clk's domain alone stops the register port. rg_ack is low and rg_req is ignored. The core
side's port registers are reset through the synchronized cfg_rst_n, so a handshake in progress is abandoned on
the cfg side, while a write that the bank had already taken stays. A write whose request passes the core
side's synchronizer around the fall of cfg_rst_n can be taken or lost. One that is taken uses the address
and data of its own request, because the cfg side holds them until a new request, and one request never
makes more than one access. The core function is not disturbed.

No element samples an asynchronously asserted reset unless that reset also resets it or it is the first
stage of a synchronizer. make reset-crossings checks this on the RTL and make signoff on both final netlists
(section 11.2). Two registers that one reset resets can take it at different edges, and the check does not
follow what they feed. In the register port the two-edge confirmation of each access covers this for the
bank.

6.3 Modes
---------

The modes are func and shift. In shift both clocks run at 10 ns and scan_en is 1. The ``sn_*`` ports keep
their 65% budget in shift, and the scan ports have 50% of the shift period. The other ports are not timed in
shift. Shift leaves every flop with what its chain shifted in, so both clock domains must be reset after
shift and before functional traffic (section 6.2).

6.4 Scan and clock gating
-------------------------

Every flop except those of the reset synchronizers is a scan flop. Eight core_clk chains (scan_in[7:0] to
scan_out[7:0]) and one cfg_clk chain (scan_in[8] to scan_out[8]) are stitched by location after global
placement, so no chain mixes clocks and none ends on the first stage of a synchronizer. Once the clock trees
are built, each chain keeps its flops and ports and is stitched again in the order of the clock tree's leaves,
because a shift path between two leaf nets often needs a hold buffer (the runs record, run 20). In the RTL
scan_out is tied low and scan_in is not read.

Clocks are gated only through vmou_clock_gate, which holds the kit's integrated clock gate (ICGx1_ASAP7_75t_L)
with scan_en on its test enable, so every gated flop is clocked in shift. Every CAM entry has a gate of its
own, and so does each pipeline group that has a valid bit.

Each register file has two more gates in its wrapper, one for the read clock and one for the write clock,
sixteen in all. The enable of each is the port's own read or write enable, the same signal that the macro's
enable pin takes, so a port is clocked in exactly the cycles in which it is accessed. No enable is computed
early, because the direct ones meet their budget (section 7.1). In shift every port is clocked. The gates save
the clock-pin power of idle ports (section 9.6). The enables are given in the following table.

======================  ==============================================  =============================================
Register file           Read clock enabled by                           Write clock enabled by
======================  ==============================================  =============================================
Address record bank b   a replay read of the bank's pair (banks 0 and   a fresh group for bank b loaded into its issue
                        1, or 2 and 3)                                  slot
Fence hold queue 0, 1   an op leaving for address generation            an op in I2
Metadata A              the commit select in K3                         an op in I2
Metadata B              the replay's metadata read                      an op in I2
======================  ==============================================  =============================================


7. Timing budget
================

7.1 Register to register
------------------------

Flops and clock buffers are LVT. At SS an LVT scan flop (SDFHx1) takes about 73 ps from clock to output and
needs 24 ps of setup, 97 ps together, where an RVT one takes 135 ps. The path budget at both frequencies is
derived in the following table.

==================================================  ==========  ==========
Item (ps)                                           870 MHz     909 MHz
==================================================  ==========  ==========
Period                                              1149        1100
Setup uncertainty                                   -34.5       -34.5
Scan flop, clock to output and setup                -97         -97
5% derate                                           about -51   about -48
Left for logic and wire, flop to flop               about 965   about 920
Enable setup and early clock, one level below       about -110  about -110
Left for logic and wire, flop to clock-gate enable  about 855   about 810
==================================================  ==========  ==========

An integrated clock gate needs about 60 ps of enable setup and sees its clock before the flops it drives, by
its own delay and that of the tree below it. The first budget took 30 to 50 ps for this lead, which holds only
where a gate drives its flops directly. In the routed base (run 36) the lead at SS is 33 ps on average for
the 8 gates with no buffer level below them, 52 ps for the 185 gates with one, 79 ps for the 80 gates with two
(the CAM entries' gates of 68 flops among them) and 120 ps for the gate of I2, with 283 flops and three
levels, 60 ps on average over the 274 register gates. A path into a gate with two levels below it therefore
has about 140 ps less than a path between flops, and one into the gate of I2 about 180 ps, which still leaves
about 785 ps for logic and wire at 870 MHz. The 700 ps target for clock-gate enables stands, and the routed
base's worst enable path keeps 53.7 ps of setup slack at SS in the flow, 24.8 ps in the ECO database at 909
MHz (run 36). The register files' gates hang higher up the tree (section 9.5) and see their clock 120 to 158
ps before the registers' mean at SS, so with their own setup of about 53 ps a path into one of them has about
210 ps less than a path between flops, and about 755 ps are left for logic and wire at 870 MHz. Their enables
have at most 488 ps of logic at the placed stage with ideal clocks (the fence hold queue's read enable, from
the issue credit count). After leakage recovery, which trades slack for RVT cells, the same path has 674 ps of
logic and 91.8 ps of slack in the routed base, with the clock that the gates see (run 36). The RTL is
pipelined so that no flop endpoint needs more than 800 ps and no clock-gate enable more than 700 ps of placed
logic at SS. That leaves the ECO about 120 ps at 909 MHz on flop endpoints and about 110 ps on clock-gate
enables with one level below them, without RTL changes.

Flops are placed and routed as LVT. After routing, the leakage recovery swaps to RVT every cell off the clock
tree, flops included, whose paths keep 45 ps of setup slack at SS with the RVT delays, so the budget above
holds for every flop that needs it. In the routed base of release 1.1, 8,868 of the 9,250 scan flops were
RVT (run 23).

The first placement (the runs record, run 03) meets 870 MHz with ideal clocks. Its worst clock-gate enable
has about 659 ps of logic and wire, within the target. Its worst flop endpoints, a range compare of the CAM
and the head select of commit, have about 951 ps, so the 800 ps target for flops is not met yet and those
paths use part of the margin that was kept for the ECO.

7.2 Macros
----------

The macros read in 218 ps, or 240 ps with the 10% derate, and their read data is registered beside the macro.
With 24 ps of setup and 34.5 ps of uncertainty this leaves about 800 ps at 909 MHz for the wire to that
register. Each macro input needs 50 ps of hold, or 55 ps derated, so hold buffers are planned in the pin
channels for the 632 live macro inputs (the write masks are tied high). These figures rest on the typical-only
view and are estimates.

7.3 Ports
---------

Port budgets are input and output delays as a share of the period of the port's clock, counted from the mean
clock arrival at the registers. The share outside the block belongs to the neighbouring block, and the rest is
left for the wire and buffers between pin and register. Inputs are driven by BUFx2_ASAP7_75t_R and outputs
carry 5 fF. The budgets are given in ps in the following table.

==================  =============  ========================  ========================  ======================
Ports               Outside share  870 MHz outside / inside  909 MHz outside / inside  Shift outside / inside
==================  =============  ========================  ========================  ======================
``sn_*``            65%            747 / 402                 715 / 385                 6500 / 3500
``vi_*``            40%            460 / 689                 440 / 660                 not timed
``cm_*``            50%            575 / 575                 550 / 550                 not timed
``ls_*``            45%            517 / 632                 495 / 605                 not timed
``rg_*`` (cfg_clk)  50%            2500 / 2500               2500 / 2500               not timed
``scan_*``          50%            not timed                 not timed                 5000 / 5000
==================  =============  ========================  ========================  ======================

The north ports are the tightest. At 870 MHz an input keeps about 344 ps from pin to flop once uncertainty and
setup are taken from the 402 ps, and an output keeps about 295 ps from flop to pin once uncertainty and clock
to output are taken. At 909 MHz these are about 327 ps and 278 ps. The snoop input and acknowledge registers
are therefore placed at the north edge, with nothing but wire and buffers between pin and flop.

8. Size
=======

The first synthesis (the runs record, run 01) gave 37,046 standard cells at ENTRIES = 64, of them 9,002 flops
and 274 clock gates, in 5,836 um2 with the macros left out. After the scan swap, repair and detailed placement
(the runs record, run 03) the block held 40,284 cells, taps aside, in 6,730 um2. The first size of the block
was therefore about 37,000 cells at synthesis and about 40,000 placed, with the eight SRAM macros. The
synthesized cells by unit are compared with the first plan in the following table.

=============================================  =============  =============  ============  ============
Unit                                           Planned flops  Planned logic  Run 01 cells  Run 01 flops
=============================================  =============  =============  ============  ============
Range CAM                                      4,500          24,000         15,583        4,480
Entry table and snoop pipeline                 2,300          7,500          5,947         2,211
Intake, address generation, issue              900            5,000          4,672         1,425
Trackers, fence queue control, commit, replay  600            4,000          7,793         640
Register port and bank                         600            1,200          1,098         244
Reset synchronizer of core_clk                                               2             2
Logic between units                                                          1,951
Hold buffers on macro inputs                                  1,000
Total                                          8,900          42,700         37,046        9,002
=============================================  =============  =============  ============  ============

The flops came within 1% of the plan, but the logic came out far smaller. The range CAM's 256 comparators of
34 bits take 11,039 cells of logic, about 43 each, against the 94 each that were planned. The trackers, fence
queue, commit and replay take more than planned, 7,152 cells of logic against 4,000, but this is small beside
the CAM. ENTRIES is already at its largest legal value of 64, so the planned size of about 51,600 cells is
corrected to the figures above rather than padded. The planned hold buffers are added with the clock tree
and are not in the synthesized netlist. Placed in run 03, the cells took about 0.17 um2 each, against 0.14 um2
in the first plan.

The store-visibility count and the staging credits of sections 4.4 and 4.5 (the runs record, run 18) added
1,214 cells at synthesis, 85 of them flops. The block then had 38,461 cells at synthesis and 47,148 routed,
hold and repair buffers included, in the same outline. The protection of the oldest load and the staging claim
of sections 4.3 and 4.5 (run 20) added 2,262 more, 168 of them flops, so the block had 40,723 cells at
synthesis, 9,256 of them flops. The outline was set again for this netlist (section 9.1), in which the base
held 47,181 standard cells routed in 7,565.9 um2 (run 23).

With the staging-claim fix of section 4.5 and the sixteen register-file clock gates of section 6.4, release
1.3 had 41,327 cells by sign-off's count (run 32). Release 1.4 added no cell, because the 16 gates of its
change to the claim of section 4.5 were spare cells of release 1.3 (run 34). Release 1.5 synthesizes the RTL
with that change and the fixes of sections 4.2 and 6.2 in it, 40,696 cells by sign-off's count, 9,260 of them
registers, and the routed base holds 47,129 standard cells, 288 of them the spare cells of section 9.2, in
7,597.6 um2 (run 36).

The specification plans about 50,000 cells, and sign-off's size check allows 1.5 times that in the
synthesized netlist, buffers and ties aside. The block stays well inside it, with 40,685 cells counted against
at most 75,000 (run 36).

9. Floorplan and clocking
=========================

9.1 Outline
-----------

The core is sized at 47% utilization, because the snoop broadcast limits wiring, with a width to height ratio
of 1.7. The outline was first set from the first synthesis (the runs record, run 02). The RTL frozen with the
forward-progress and staging rules is 6% larger, and the specification's outline limit, a die of 19,600 to
19,820 um2, is set from its netlist. The outline is derived in the following table from the synthesis of that
RTL (run 20), whose netlist every later run repeats.

===================================================  =========================
Item                                                 Value
===================================================  =========================
Cells and macros after the scan swap, at the         8,971 um2
floorplan
Core at 47% utilization                              19,087 um2
At 1.7 to 1, in whole sites (0.054 um) and rows      180.31 um x 105.84 um
(0.27 um)                                            (3,339 sites, 392 rows)
Die, with a margin of 1.08 um                        182.47 um x 108.00 um,
                                                     19,706 um2
Utilization at the floorplan                         47.0%
===================================================  =========================

The floorplan check measures the utilization at the floorplan and holds it to 47% within 0.3 points, the band
that the die limit allows, and the core's ratio to 1.7 within 0.02 (run 23). Release 1.5 keeps this outline,
its pins and its supply mesh. Its RTL with the spare cells (section 9.2) gives 47.28% at the floorplan (run
36). Release 1.0 was built on the earlier outline of 178.31 um x 105.03 um, at 47.90%, under an earlier die
limit of 19,400 um2.

Signals are routed on M1 to M7. M8 and M9 carry power only.

9.2 Placement
-------------

The block is placed along its data flow, in the regions below.

- The north strip holds the snoop input, broadcast and acknowledge registers, along the ``sn_*`` pins.
- The middle band holds the range CAM, as four columns of 16 entries, with the bound registers of each entry
  beside its four comparators. The broadcast runs north to south down each column. Soft blockages keep the
  band at a lower density than the rest.
- South of the CAM lie the entry table and the ordering trackers, with the completion registers between them
  and the south pins.
- East of centre on the south edge, the four address-record macros stand as two back-to-back pairs, flush
  with the edge, with their pins facing the issue and replay logic between and beside them.
- In the south-west corner, the fence hold queue and metadata macros stand as two columns of two, flush with
  the west and south edges, with pins facing east and a channel of standard cells on each pin side.
- Above those macros, the intake and commit logic lies along the ``vi_*`` and ``cm_*`` pins of the west
  edge.
- The east side holds the register port, register bank and synchronizers, beside the clock, reset and scan
  pins.

Macros keep orientation R0 or MY, because their M4 pins must stay horizontal. Each macro has a halo and a
routing channel on its pin side, where the hold buffers are placed.

Spare cells for metal-only changes are placed in the floorplan, before any design cell, in 32 groups over an
even grid of 7 columns and 5 rows on the core, each group at the free sites nearest its grid cell's centre
outside the macros, their halos and pin channels (three grid cells have no room). A group holds two INVx2,
NAND2x1, NOR2x1, AOI21x1, OAI21x1 and XOR2x2 with a TIELOx1 and a TIEHIx1, 0.773 um2 in 53 sites, RVT but
for the LVT exclusive-or. Inputs are tied low, or high for the NOR2, the levels of least leakage, and outputs
are open. The cells are named spare_cCC_rRR_ROLE (column from the west, row from the south), are fixed and
dont_touch, and stay out of placement, repair, hold fixing, leakage recovery, scan and the timing ECO. The
band of section 9.1 leaves room for 24.7 um2 of them, 0.36% of the cell area, against the 1% that was aimed
at, so the spares were cut to fit. The groups and their places are listed in VMOU Hand-off Data. Every
spare of both databases is free.

9.3 Pins
--------

The signal pins per edge are counted in the following table, with the span that they occupy in the routed base
and their mean pitch within it (run 36, the same as in run 23). The spans are read from the pin table of VMOU
Hand-off Data, section 12, and the pin order is given in VMOU Interface, section 10.

=====  ==============================  ====  ================  ===========================  ===============
Edge   Ports                           Pins  Edge length (um)  Span of the pins (um)        Mean pitch (um)
=====  ==============================  ====  ================  ===========================  ===============
North  ``sn_*``                        74    182.466           x = 98.60 to 112.62          0.192
West   ``vi_*``, ``cm_*``              195   108.00            y = 65.87 to 103.12          0.192
South  ``ls_*``                        205   182.466           x = 18.13 to 163.79          0.714
East   ``rg_*``, clocks, resets, scan  98    108.00            y = 7.21 to 106.43           1.02
Total                                  572
=====  ==============================  ====  ================  ===========================  ===============

The north and west pins are placed by the floorplan script in the interface's pin order, one layer an edge
(M5 on the north edge, M4 on the west edge), on every fourth routing track, 0.192 um apart. That pitch lets
the top level reach every pin straight on its own track, with three free tracks between two neighbours for
its other wires and the spacing of wide wires.

- West. The ``vi_*`` pins come first from the north, then the ``cm_*`` pins, so that the commit pins lie
  nearest the metadata macros of the south-west corner, from which the commit reads, and the intake pins
  nearest the intake registers above them. The pins keep above the corner macro columns and their pin
  channels, between y = 62 um and the top of the core, and four tracks is the widest whole-track pitch at
  which the 195 pins fit that span. They are centred in it.
- North. Each of the 70 input pins feeds one snoop input register, which loads the four column broadcast
  registers of the range CAM. The pins are therefore centred over the CAM's broadcast point, the mean x of
  its cells, which lies midway between the broadcast registers of the outer columns, at 0.58 of the core
  width in the placement of run 20. The 14 um span keeps the input registers together there, and the
  acknowledge and hit outputs at its east end lie nearest the reset pin.
- East. ``core_rst_n`` forces the valid, ready and acknowledge outputs low, and the north outputs have only
  35% of the cycle less the clock's insertion delay for that path, so its pin is placed at the north end of
  the east edge. Each core chain's scan pins stand at the middle of the band of rows that the chain covers,
  and the cfg chain's at the middle of the edge. The pin placer places the ``rg_*`` pins, the clocks and
  ``cfg_rst_n`` next to the logic that they serve, with the register port in the south-east corner.
- South. The pin placer places the ``ls_*`` pins next to the issue, completion, replay and hold logic that
  they serve, and none in front of a record macro or its halo. The four store-visibility pins lie in the
  pin channel between the corner macro columns, next to the commit logic that reads them.

With the pin placer's own choice in run 20, the west pins were packed at the foot of their span (12.24 um for
195 pins) and the north pins spread over 55 um east of the broadcast point. Since release 1.3 the south and
east pins are no longer left to the pin placer. The chip's floorplan has taken their places of releases 1.1
and 1.2, and with the gated netlist the placer moved 279 of the 303 (run 31), so the floorplan puts each of
them back from a table of those places, written from release 1.2's routed base by the project's script.

9.4 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps at 8.64 um per rail, M7 straps at 10 um per rail, and an M8 and
M9 mesh of 2.0 um straps at 6 um per rail. Over every macro, M5, M6 and M7 straps at 2.16 um reach its M4
supply pins and carry its current straight up to M8, because the busiest register files draw about 6 mW on the
workload (the runs record, run 36) and that current would otherwise spread on the thin core M6. The mesh is
fed at bump sites on a 50 um pitch for each rail, with the two rails offset by 25 um. Both rails share two
rows centred on the core (y = 29.0 um and 79.0 um), and the columns alternate between the rails every 25 um
from x = 9.08 um, so that a VDD pad lies over the south-west macros. Each site is given to sign-off as three
source points 6 um apart on every M9 strap of its rail under its 16 um pad, at y = 23, 29 and 35 um in the
lower row and 73, 79 and 85 um in the upper.

The static drop is at most 3% per rail, with 1.2 mW assumed for each macro. Sign-off measured 1.17% on VDD and
1.68% on VSS on the base, and 1.21% and 1.74% on the ECO database (run 36). These figures are estimates,
because the register files' power view is typical only.

9.5 Clock trees
---------------

core_clk and cfg_clk enter at the east edge, and each has a tree of its own, built from LVT buffers after
placement. The clock gates of section 6.4 are the only gating. Port budgets are counted from the mean clock
arrival at the registers, so the insertion delay is not charged to the ports. The clock trees are frozen with
the rest of the base at netlist freeze, and their skew and insertion delay are measured by the project's own
script (section 11.2). The register files take their clock from an early branch of core_clk, so that their
50 ps of input hold (section 7.2) needs fewer hold buffers. Each register file's two port gates are sinks of
the tree at first, and once it is built they are moved up by three buffer levels, or to the root net where
the tree is shallower, both through one branch buffer placed beside the driver there. In the routed base the
gates see their clock 120 to 158 ps before the registers' mean at SS, and the register files' clock pins, one
buffer level below their gates, 58 to 92 ps before it, 75 ps on average, and 45 ps on average at FF (run 36).
Hold into the register files then needs no hold buffer (run 36), against 14 in release 1.1 (run 23).

9.6 Power
---------

Power is estimated by sign-off from the activity of the sustained workload at 870 MHz, in its steady window of
2,000 cycles, with the register files' typical view. In release 1.2 the block drew 63.29 mW there, 48.16 mW of
it in the eight register files (run 23), and nearly all of that is clock-pin energy. The macros' view gives
each clock pin 1.345 pJ for every rise and every fall, whether the port is accessed or not, which is 2.34 mW
for each port at 870 MHz.

The accesses of each port in the workload's window are counted in simulation (make rf-activity, table
rf_activity.txt in the runs record, 2,000 cycles) and are given in the following table as accesses per cycle.

======================  =====  =====  ==================================================================
Instance                Read   Write  Reason
======================  =====  =====  ==================================================================
Address records 0, 1    0      1.00   every op's groups 0 and 1 are written at issue, nothing replays
Address records 2, 3    0      0      the workload's ops have at most two groups
Fence hold queue 0, 1   1.00   1.00   every op writes its payload in I2 and is read at release
Metadata A              1.00   1.00   written at allocation, read by commit
Metadata B              0      1.00   written at allocation, read only to start a replay
======================  =====  =====  ==================================================================

With each port clocked only in the cycles of its accesses, the clock pins of the register files take 21.17 mW
in place of 37.63 mW, and the sixteen clock gates 0.03 mW, so 16.4 mW less is predicted on this workload, a
quarter of the block's power. The saving is larger on lighter traffic, where the fence hold queue and metadata
A, accessed every cycle here, are idle too. These figures rest on the typical view of the macros and are
estimates. Sign-off measured 46.53 mW on the base, 31.77 mW of it in the register files, against 63.30 mW and
48.16 mW in release 1.2, so 16.8 mW less in all and 16.4 mW less in the register files (run 36). The register
files' figures hold the 1.2 mW that the specification's limits assume for each macro, beside their Liberty
power.

10. Sign-off and ECO
====================

The base is signed off at 870 MHz and the ECO database at 909 MHz, under the same limits, in the modes func
and shift. Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold at both the slow and the fast corner.
SLVT cells are at most 35% of the cells before and after the ECO, and the base is closed with at most 25% SLVT
so that the ECO has room to swap.

At netlist freeze the RTL, macros, pins, power grid and clock tree of the base are frozen. Each ECO round on
the routed base may resize, swap Vt, buffer, or move cells by at most 10 um, on at most 5% of the instances,
and records WNS, TNS and the instances touched. The ECO netlist is proved equivalent to the frozen RTL.

11. Verification
================

The ordering and replay rules are model-checked in Murphi before their RTL, and each counterexample is kept as
a test case (section 11.1). The testbench is self-checking against a reference model written from this
specification and from the VMOU Interface.

11.1 Ordering models
--------------------

Two Murphi models of the ordering and replay protocol are checked with rumur. The message model follows ops,
groups, invalidations and commits as messages between vector issue, the VMOU, the LSU and the L2 slice,
without timing. The pipeline model steps the snoop, intake and commit pipelines one core_clk cycle at a time,
with the entry table, the S2 bypass and K2 to K4. The properties that the models check are given in the
following table.

=========  =====================================================================================================
Check      Property
=========  =====================================================================================================
Ownership  A group is at the LSU exactly when the VMOU holds it outstanding, and an entry is never given to a
           second op, nor reused or freed while it is in use.
Data       No load or acquire commits with data that an invalidation arriving by its commit selection made
           stale.
Order      Commits follow intake order within a domain, and no op passes an older barrier of its domain. A
           store or release becomes visible only after its commit, a release only after every older store
           and release of its domain, and no load or acquire younger than a fence commits while a store
           or release ahead of the fence is not yet visible.
Staging    The staging claim is held only while its store or release is parked, and with two domains a store or
           release refused staging credits is passed by at most one store or release of the other domain between
           its first refusal and its own release. The block's rule keeps passes that this bound does not allow,
           as given below.
Deadlock   No state with work left is stuck, and every state can reach a state with every entry free.
=========  =====================================================================================================

The pipeline model also checks that sn_hit is exact, that sn_ack comes 4 cycles after its invalidation, and
that a free entry never holds a mark. The message model stages each committed store or release in the LSU and
makes it visible in a later step of its own, in any order. Its deadlock check has two parts: no state with
work left has nothing to do, and while no new work arrives every step lowers a count of the work left, so no
loop avoids the state with every entry free. The checker's own liveness pass proves the same at several times
the cost and runs only with ``make model-liveness``. The runs are given in the following table, and each ended
with no error. The states are those of ``make model`` on the claim rule of section 4.5, with 3 checker threads
(the runs record, run 34), whose whole run, with the twenty-one rejected rules of VMOU ordering and replay
models, section 4, and the three runs below that still fail the bound, took 15 min 30 s. Only claim_floor
changed with release 1.4's rule, from 3,254,630 states. The times are those
of an earlier run with 4 threads on the first form of the fix, which gave the same state counts. The machine
was shared with other jobs, so the times are approximate, and no run took more than five minutes. The times of
the pipeline runs include the checker's liveness pass. messages, visible and claim_unbounded run without the
bound on passes of the staging check.

===============  ========  ===================================  ===================================  =========  ========
Run              Model     Size                                 Checks                               States     Time (s)
===============  ========  ===================================  ===================================  =========  ========
messages         message   2 entries, 2 domains, 2 groups,      ownership, data, order, staging,     2,727,768        75
                           2 lines, 1 staging credit            deadlock
messages_bound   message   as messages                          the same, with the bound on passes   2,736,152        72
visible          message   2 entries, 2 domains, 1 group,       the same, with two writes staged     1,507,720        32
                           2 lines, 2 staging credits           at once
messages3        message   3 entries, 1 domain, 1 group,        the same, with a barrier between     3,695,652        88
                           2 lines, 1 staging credit            two ops
claim_unbounded  message   3 entries, 2 domains, 2 groups,      the same, for ops of one and two     3,627,098        76
                           1 line, 3 staging credits, stores    groups with a credit per group
                           and releases only
claim_floor      message   as claim_unbounded                   the same, with passes counted only   3,327,722        73
                                                                while an op is held by the floor
                                                                alone
pipeline         pipeline  2 entries, 2 domains, 1 group,       the same, with sn_hit, sn_ack and      243,421        48
                           2 lines, 1 snoop lane, loads         marks of free entries
commit           pipeline  2 entries, 1 domain, 1 group,        the same, with the visibility count    157,513        28
                           1 line, 1 snoop lane, loads,         and its K4 check
                           stores and releases
commit3          pipeline  3 entries, 1 domain, 1 group,        the same, without loads                 26,285        10
                           1 line, stores and releases
lanes            pipeline  2 entries, 1 domain, 1 group,        as pipeline, with both snoop lanes     175,121        44
                           1 line, 2 snoop lanes, loads
===============  ========  ===================================  ===================================  =========  ========

The message model has no timing. An invalidation marks and is acknowledged in one step, and a commit is one
step. It has no lane credits, issue lanes or address records, and it releases parked ops in age order without
the fence hold queue. Reserved kinds are modelled only as fences, and a barrier between two loads is checked
only in messages3, with one domain and one group. The pipeline model carries loads of one group on one line.
Stores, releases and fences take the same intake and commit path with the mark gated off by kind, and an
acquire behaves as a load. Commit always takes the lowest-numbered selectable entry. Issue, address
generation, the fence hold queue, the replay unit, the domain counters and the timing of ls_hold are outside
it, so completions and replay starts are free inputs. Neither model covers resets, the register port,
CTRL.intake_stop or more than 3 entries. Outside the claim run the message model stages an op with one credit
whatever its groups, returns it with the report and holds at most 2 credits against the specification's 64. It
has no issue lanes, so a replay that passes a store waiting for staging credits is not modelled. The K4 check
of the visibility count and the delay from a visibility report to a commit are checked with one domain only,
in commit and commit3, and the testbench covers them as well (+test=ordering_cases).

The claim runs check the staging claim as section 4.5 gives it, with one staging credit per group, ops of one
or two groups and credits that the LSU may return one group at a time before its report. A store or release
that does not fit the free credits, judged without the floor, is refused, and with no claim held it takes the
claim, the domain after the last holder first. Another domain's op is released only if the op's own need and
the claimed need both fit. When the claiming op is released, the claim passes in the same step to the write at
the head of the other domain whenever that write could leave, whether it fits or not, as the block of release
1.4 passes it to every parked head store, and then keeps a floor of the largest need in the run, 2 credits in
the claim runs and 1 elsewhere, for the 8 credits of the block. A head of the model can also stand for a
store still in I2 or a release not yet in its waiting register, which the block passes over (section 4.5,
DR-47), and the turn among domains is one of two. Only when there is no such op does the claim lapse. The release of an op stands for a cycle in which
the head of every domain is judged. With no claim held, one op may still be released while another is refused,
as the block does on port 1 in the refusal cycle and in the cycle after a claim lapses, and the refused op
then takes the claim before any other op is released, even if credits return first, because the block
registers the refusal. With two domains the block releases at most one op of the other domain in such a cycle.
The runs check that the claim is held only while its op is parked, and count the stores and releases of the
other domain that are released between the first refusal of an op and its own release. No op may count more
than one. Port 1's margin of 8 credits, the leave stage, the priority of a waiting release on port 0, the turn
among more than two domains and ops of more than two groups are not modelled. Two other forms of the claim are
kept behind switches and rejected by ``make model``. With a claim that ends at the commit, the floor stays
after its op has left. With the claim of release 1.1, which lapses when its op is released, an op that fits
the free credits but not the floor is never refused and so never takes the claim, and in the run claim_floor
two stores of one domain, each holding the claim in turn, are released past a 1-group store of the other
domain. Case model_staging_floor gives that pattern at the pins.

The model has no timing, so an op that fits may wait for any number of steps, while in the block a parked
store that fits is released only after its registered fit test and its pick, and stores of another domain
that fit above any floor can be released on port 1 in those cycles. The bound therefore still fails in three
runs, and ``make model`` checks that each still stops with the error "staging: write waiting for credits
passed more often than the bound". In the run claim, a 2-group store of one domain is passed by a 1-group
store of the other domain in its refusal cycle, then takes the claim and fits, and a second 1-group store
of the other domain is released above its floor first. claim_at_once, where the claim is taken before any
other op is released, stops after two such stores above the floor, and visible_bound, with one credit per op,
after a pass of the same kind. This is the pass that the block keeps while the claiming store passes its fit
test and its pick (section 4.5), and run b of case model_staging_bound gives it at the pins. messages_bound,
where no op fits above a floor, now passes.

Release 1.3's rule, which passed the claim to a head that did not fit, or to an op refused before, passes
every run that the rule of release 1.4 passes. Its fault (DR-37) needs a third domain and the leave stage's
pick, which the model has neither of, so it is not kept behind a switch, and the bench's claim_turn group
gives it at the pins. The first form of the release 1.2 fix passed the claim only to an op that did not fit
in the step in which the claim ended. On it the model found one more pass: a refused 1-group store fits above the floor when the claim of
the other domain ends, so the claim lapses, the next store of that domain is refused and takes the claim, and
its floor holds the waiting store until that store is released past it too. In the block the waiting store
fits for the first time in the cycle in which the claim ends, while its registered fit test still holds it
back, and with the LSU's credits returned in the same pattern at every claim each store of the claiming domain
would pass it (DR-34). The claim is therefore passed also to an op that was refused before, and case
model_staging_lapse gives the pattern at the pins.

The runs visible and claim_unbounded search the sizes of visible_bound and claim without the bound, so that
their other checks run to the end. Another probe outside ``make model`` showed that a waiting release keeps
the claim after an invalidation marks an older load of its domain, so the floor is then held while the release
waits for that replay rather than for credits.

The pipeline run has one snoop lane. Two lanes with two lines did not finish in five minutes (3,250,000
states, 340,000 of them still queued, after 300 s in run 26), and two entries and one group are already the
least, so the lanes run has one line, on which every invalidation hits every valid entry. Each entry takes its
mark, its K4 cancel and its arrival check from the hits of either lane, and only the S3 hits, which are
checked against the CAM lane by lane, and sn_hit are kept per lane. The run therefore holds both lanes hitting
one entry in one cycle, both lanes hitting the protected oldest load and the load behind it in one cycle, and
an allocation in the arrival cycle of a matching invalidation on either lane alone. Its covers require each of
these cases. A cycle in which one lane hits only the protected load and the other only the load behind it is
not reached. The cut leaves out the cycles in which the lanes hit different sets of entries, or one lane hits
one of two valid entries and not the other, so such S3 hits and the sn_hit of a lane whose only hit is on a
protected load are not searched together with a hit on the other lane. A hit that singles out one entry is
searched with one lane in the pipeline run.

The pipeline model counts the commit path one cycle shorter than the RTL. In the model an op whose last
completion is in cycle c is selected for commit in c+2 at the earliest and shows cm_valid in c+6, while the
RTL registers the readiness of each domain's head for one cycle, which gives c+7 (section 3.3). The cases give
the model's cycles, and the testbench maps them to the RTL's timing. The model also frees an entry at K4,
while this specification frees it from the cycle after cm_valid. The checks of the model hold either way,
because a later free only delays the reuse of an entry, and this specification fixes the later point. That
argument has not been run in the models. The model keeps a replay start out of the K4 cycle of a commit of its
entry, which the RTL allows (section 4.3), so that case is covered by case model_commit_inv_offset at K = -1
and not by the model.

The rules in the following table were first planned as shown and were rejected by the models. Each model keeps
the planned rule behind a switch, and ``make model`` passes only if the checker stops with the expected error
when the switch restores it. Each corrected rule is stated in the section given, and its counterexample is a
case of the bench run ``+test=model_cases``. The case format is given in VMOU ordering and replay models,
section 5.

+------------------------------+--------------------------------------+----------+-----------------------------+
| Rule as first planned        | Corrected rule                       | Section  | Case                        |
+==============================+======================================+==========+=============================+
| ls_hold rises only while     | An acquire always raises ls_hold,    | 4.2      | model_barrier_hold, run a   |
| older groups are             | because its own groups are counted.  |          |                             |
| outstanding.                 |                                      |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A fence holds only while     | The hold rises on the same drain     | 4.1, 4.2 | model_barrier_hold, run b   |
| groups are outstanding.      | test on which it falls, so a fence   |          |                             |
|                              | released while an older load is      |          |                             |
|                              | marked holds.                        |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A marked entry replays once  | A replay starts only after each      | 4.3      | model_alloc_inv_same_cycle  |
| every issued group has       | group has been issued once and has   |          |                             |
| completed, possibly none.    | completed.                           |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A domain is drained only     | Only marks of ops released to        | 4.1      | model_release_parked_mark   |
| while no load or acquire of  | address generation count in the      |          |                             |
| it is marked.                | drain.                               |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A fence commits once every   | A fence also waits for its release   | 4.4      | model_barrier_drain_arrival |
| older op has committed.      | to address generation, so a parked   |          |                             |
|                              | fence never commits.                 |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| I1 selects any entry whose   | The free select skips the entry that | 2.1      | model_entry_reuse, run a    |
| valid bit is clear.          | I2 is writing.                       |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| S2 takes the CAM hits of     | The CAM compare of the entry         | 3.1      | model_entry_reuse, run b    |
| every entry, and S3 gates    | allocated in I2 is discarded, and    |          |                             |
| them with the valid bit.     | the bypass alone counts.             |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A cancel in K4 drops the     | The cancel also blocks the selection | 3.3      | model_commit_drop_younger   |
| younger selections of its    | of its domain in the same cycle.     |          |                             |
| domain in K2 and K3.         |                                      |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| K4 checks the marks and S3   | No replay starts while a commit of   | 4.3      | model_commit_inv_offset     |
| hits of the entry, and a     | the entry is in K2 or K3, and K4     |          |                             |
| replay may start at any      | sees the mark before a start clears  |          |                             |
| time.                        | it.                                  |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A release commits once every | A release also waits until no        | 4.4      | model_store_visibility,     |
| older op of its domain has   | committed store or release of its    |          | run a                       |
| committed.                   | domain waits to become visible.      |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| A fence commits once every   | A fence waits in the same way, so a  | 4.4      | model_store_visibility,     |
| older op of its domain has   | load behind it commits only after    |          | run b                       |
| committed and it has been    | the stores ahead of it are visible.  |          |                             |
| released.                    |                                      |          |                             |
+------------------------------+--------------------------------------+----------+-----------------------------+
| Stores take staging space in | The stores of a domain take staging  | 4.5      | model_store_visibility,     |
| any order.                   | credits in age order.                |          | run c                       |
+------------------------------+--------------------------------------+----------+-----------------------------+

11.2 Results
------------

The results are recorded in the following table as the runs complete, with run numbers from the runs record.
A figure that rests on the typical-only SRAM view is marked as an estimate.

+------------------------------------+----------------------------+----------------------------+------------------------------+
| Item                               | Run                        | Target                     | Result                       |
+====================================+============================+============================+==============================+
| Message model (ownership, data,    | make model                 | no error                   | no error, all sizes; the     |
| order, deadlock, staging)          |                            |                            | bound on passes holds in     |
|                                    |                            |                            | claim_floor and              |
|                                    |                            |                            | messages_bound and fails in  |
|                                    |                            |                            | three open runs, on passes   |
|                                    |                            |                            | above the floor (run 34,     |
|                                    |                            |                            | 11.1)                        |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Pipeline model, with the replay    | make model                 | no error                   | no error with one lane and   |
| bound after protection             |                            |                            | with two lanes on one line,  |
|                                    |                            |                            | searched to the end (run 26, |
|                                    |                            |                            | 11.1)                        |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Rules as first planned or first    | make model                 | rejected with the expected | all twenty-one rejected (run |
| written, and the claim of release  |                            | error                      | 28, 11.1)                    |
| 1.1                                |                            |                            |                              |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Directed tests                     | the twelve bench runs      | pass                       | twelve pass on the RTL and   |
|                                    |                            |                            | on both netlists (run 36)    |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Random seeds 1 to 300              | make seeds                 | pass, no watchdog stop     | 300 of 300 pass on the       |
|                                    |                            |                            | release 1.5 RTL (run 36)     |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Replays after protection, stress   | +test=random_seeds         | at most 1                  | at most 1;                   |
| run                                |                            |                            | max_replays_per_op 16 in all |
|                                    |                            |                            | (run 36)                     |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Stall of a domain with no store    | +test=ordering_cases       | none                       | blocked_domain_stall_cycles  |
| behind another domain's store      |                            |                            | 0 (run 36)                   |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Ops accepted per 1,000 cycles      | +test=workload             | at least 1000              | 1000 (run 36)                |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Completions per 1,000 cycles       | +test=workload             | at least 2000              | 2000 (run 36)                |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Invalidations per 1,000 cycles     | +test=workload             | at least 2000              | 2000 (run 36)                |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Largest snoop_ack_cycles           | every bench run            | at most 5 (design 4)       | 4 (run 36)                   |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Largest hold_release_cycles        | every bench run            | at most 4 (design 3)       | 3 (run 36)                   |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Register-file clock edges on the   | make rf-activity-check     | equal to the port's        | equal at all 16 ports; the 7 |
| workload                           |                            | accesses                   | ports that the workload does |
|                                    |                            |                            | not access get none (run 36) |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Register-file gate enables forced  | make rf-gate-force         | forced low caught by the   | 16 of 16 forced low caught;  |
| low and high                       |                            | bench                      | 16 of 16 forced high pass    |
|                                    |                            |                            | the bench, 7 of them caught  |
|                                    |                            |                            | by the activity check (run   |
|                                    |                            |                            | 36)                          |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Cells and cell area                | synthesis, routing         | about 50,000 cells planned | 40,696 cells at synthesis    |
|                                    |                            |                            | (sign-off's count); 47,129   |
|                                    |                            |                            | cells, 288 of them spares,   |
|                                    |                            |                            | and 7,597.6 um2 routed (run  |
|                                    |                            |                            | 36)                          |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Utilization at the floorplan       | project script             | 47% within 0.3 points      | 47.28% with the spare cells; |
|                                    |                            |                            | 51.02% routed (run 36)       |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Setup and hold, 870 MHz base       | sign-off                   | met                        | setup +52.4 ps at SS, hold   |
|                                    |                            |                            | +10.2 ps at FF (run 36)      |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Setup and hold, 909 MHz ECO        | flow, sign-off             | met                        | setup +29.0 ps at SS, hold   |
|                                    |                            |                            | +10.2 ps at FF, after three  |
|                                    |                            |                            | rounds in the flow (run 36)  |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| SLVT share, base and ECO           | project script             | at most 25% for the base,  | 2.0% base, 2.1% after the    |
|                                    |                            | 35% for both               | ECO (run 36)                 |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Standard-cell leakage at SS        | leakage recovery stage     | reported                   | 525.9 uW before, 226.1 uW    |
|                                    |                            |                            | after (run 36)               |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Workload power                     | sign-off                   | reported (estimate)        | 46.53 mW on the base, 31.77  |
|                                    |                            |                            | mW of it in the register     |
|                                    |                            |                            | files and 3.16 mW in the     |
|                                    |                            |                            | clock network; 48.15 mW on   |
|                                    |                            |                            | the ECO database; 16.4 mW    |
|                                    |                            |                            | less in the register files   |
|                                    |                            |                            | than in release 1.2, as      |
|                                    |                            |                            | predicted in section 9.6     |
|                                    |                            |                            | (run 36), estimates          |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Static IR drop per rail            | sign-off                   | at most 3% (estimate,      | VDD 1.17%, VSS 1.68% on the  |
|                                    |                            | macro power assumed)       | base, 1.21% and 1.74% on the |
|                                    |                            |                            | ECO database (run 36),       |
|                                    |                            |                            | estimates                    |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Clock skew and insertion delay     | sign-off, project script   | reported                   | core_clk 28.6 ps skew, 245.1 |
|                                    |                            |                            | ps mean insertion at SS and  |
|                                    |                            |                            | 146.9 ps at FF by sign-off;  |
|                                    |                            |                            | registers 30.4 ps spread,    |
|                                    |                            |                            | register files 168.3 ps and  |
|                                    |                            |                            | clock gates 181.8 ps mean    |
|                                    |                            |                            | insertion at SS by the       |
|                                    |                            |                            | project script (run 36)      |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Scan shift through every chain     | scan shift simulation      | pass                       | pass, 9 chains, routed base  |
|                                    |                            |                            | and ECO netlists (run 36)    |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| No unknown control output after    | four-state simulation      | pass                       | pass (run 36)                |
| reset                              |                            |                            |                              |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| ECO instances touched and move     | project script             | at most 5% in all rounds,  | 574 cells (1.22%), 1.13 um,  |
| distance                           |                            | 10 um                      | three rounds (run 36)        |
+------------------------------------+----------------------------+----------------------------+------------------------------+
| Equivalence of the placed, routed  | make equivalence, make     | every point proved         | every compare point of each  |
| and ECO netlists to the frozen RTL | equivalence-final, sign-   |                            | netlist by the project's     |
|                                    | off                        |                            | proof; by sign-off's RTL     |
|                                    |                            |                            | check 9,276 of 9,276         |
|                                    |                            |                            | registers' next states, 242  |
|                                    |                            |                            | outputs and 1,160 macro      |
|                                    |                            |                            | inputs (run 36)              |
+------------------------------------+----------------------------+----------------------------+------------------------------+

12. Decisions
=============

The points in the following table are decided by this specification in addition to the block architecture.
Each is listed with the section that holds it.

+------+----------------------------------------------------------------------------+--------------------------+
| No.  | Decision                                                                   | Section                  |
+======+============================================================================+==========================+
| 1    | ENTRIES is legal from 48 to 64, because the macro list stops at 64         | 5                        |
|      | entries. Entry numbers are 6 bits wide for any ENTRIES.                    |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 2    | Op kinds 5 to 7 are reserved and handled exactly as a fence. cm_kind and   | VMOU Interface, 3, 4,    |
|      | the record kind field carry the kind of every op as received, reserved     | 6.5                      |
|      | kinds included.                                                            |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 3    | Line bounds are inclusive and computed on 41 bits. An op that wraps past   | VMOU Interface, 3        |
|      | the top of the address space has the whole line space as its range.        |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 4    | The op, tag, record, queue and metadata formats are fixed, and group g of  | VMOU Interface, 3 to 5   |
|      | entry e is held in bank g[1:0] at address {e, g[2]}.                       |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 5    | An op takes the lowest-numbered free entry. An entry is free from the      | 2.1, VMOU Interface, 6.1 |
|      | cycle after its cm_valid. vi_ready follows a count of entries in use,      |                          |
|      | raised at I1 and lowered in the cm_valid cycle, so it rises exactly 2      |                          |
|      | cycles after the cm_valid that frees an entry of a full block. STATUS      |                          |
|      | reports the count.                                                         |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 6    | sn_hit reports that the invalidation hit at least one valid, uncommitted   | 3.1, 4.3, VMOU           |
|      | load or acquire that is not protected, including one that arrived with it, | Interface, 6.2           |
|      | and is the OR of the S3 hits over the markable entries.                    |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 7    | For the entry being allocated in I2, the S2 result is the bypass compare   | 3.1                      |
|      | alone, and the CAM compare of that entry is discarded.                     |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 8    | Each lane starts with 4 credits, a credit returned in one cycle can be     | 4.5, VMOU Interface, 6.3 |
|      | used in the next, and a return at 4 is dropped. The older slot goes first  |                          |
|      | and lane 0 is preferred. Groups of different ops never share a cycle.      |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 9    | At most one op commits per cycle. An invalidation that arrives by the      | 3.3                      |
|      | selection cycle of a commit cancels it, and a later one does not. A cancel |                          |
|      | in K4 drops the younger selections of its domain and blocks the selection  |                          |
|      | of that domain in the same cycle.                                          |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 10   | A replay start takes the add input of its own domain for one cycle. The op | 4.1                      |
|      | of that domain in I2 is parked, and a waiting or leaving op of that domain |                          |
|      | waits one cycle. Other domains are not stalled.                            |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 11   | The drain of a domain considers marks and S3 hits on loads and acquires    | 4.1                      |
|      | that have been released to address generation only.                        |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 12   | The hold test counts the barrier's own groups and is the drain test on     | 3.2, 4.2                 |
|      | which the hold falls. An acquire always raises ls_hold, a fence released   |                          |
|      | while an older load is marked raises it, and a fence released into a       |                          |
|      | drained domain never does. ls_hold rises 2 cycles after the barrier is     |                          |
|      | released to address generation.                                            |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 13   | A marked entry replays once each of its groups has been issued and has     | 4.3                      |
|      | completed, and never while its commit is in K2 or K3. Replays run one at a |                          |
|      | time, selected round-robin, and ls_rpl_valid comes 4 cycles after the      |                          |
|      | selection.                                                                 |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 14   | The register map and its four-phase handshake are fixed, and a write to a  | VMOU Interface, 7        |
|      | counter wins over an increment in the same cycle.                          |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 15   | A reset of core_clk's domain alone lets a register handshake in progress   | 6.2                      |
|      | complete. A reset of cfg_clk's domain alone abandons it.                   |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 16   | sn_hit and ls_hold are forced low after their flops by core_rst_n, as the  | 6.2                      |
|      | valid, ready and acknowledge outputs are. rg_ack is forced low by          |                          |
|      | cfg_rst_n at the pin.                                                      |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 17   | A macro read and write of one address in the same cycle return the old     | 5                        |
|      | data.                                                                      |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 18   | SRAMs and clock gates are used only through their wrappers, and every CAM  | 5, 6.4                   |
|      | entry has a clock gate of its own.                                         |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 19   | Every op writes its payload into the fence hold queue macros, and address  | 3.4, 5                   |
|      | generation always reads it from there. The release queue holds entry       |                          |
|      | numbers only.                                                              |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 20   | Two ops can be released to address generation per cycle. Port 0 serves a   | 4.2                      |
|      | waiting release first, otherwise a parked op leaving, and port 1 serves    |                          |
|      | the op in I2.                                                              |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 21   | An op is also parked while a parked op of its domain is leaving, or while  | 4.2                      |
|      | a replay of its domain starts. A domain sends a parked op at most every    |                          |
|      | other cycle.                                                               |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 22   | A release always passes through the waiting register of its domain. It     | 4.2                      |
|      | leaves when the domain is drained and no add is in flight, the             |                          |
|      | lowest-numbered domain first.                                              |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 23   | A fence commits only once it has been released to address generation.      | 3.3, 4.4                 |
|      | Commit takes the readiness of each domain's head one cycle old, and K4     |                          |
|      | checks marks again, so one domain can commit in every cycle.               |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 24   | An address record is written when its group is generated, with the data    | 5                        |
|      | that is issued.                                                            |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 25   | Only loads, stores, acquires and releases write their bounds into the CAM. | 2.1                      |
|      | A fence keeps the old bounds of its entry.                                 |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 26   | The register bank takes a request when the synchronized request is high,   | 6.1                      |
|      | no access of it is under way, the acknowledge is low and the bank is not   |                          |
|      | held off for a core reset. rg_rdata is registered again in cfg_clk.        |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 27   | The planned size is corrected to the first synthesis and placement, and    | 8                        |
|      | the design is not padded toward the size first planned.                    |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 28   | A fence, an op of a reserved kind or a release commits only while no store | 4.4, VMOU Interface, 6.5 |
|      | or release that its domain committed before it is still waiting to be      |                          |
|      | reported visible. K4 checks the count again and cancels such an op if it   |                          |
|      | must wait.                                                                 |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 29   | Each store or release takes the staging credits of all its groups when it  | 4.5, VMOU Interface, 6.3 |
|      | is released to address generation, and one that does not fit waits at the  |                          |
|      | release point with its domain's younger ops behind it. Loads, acquires and |                          |
|      | reissued groups take none, and the LSU returns lane credits without        |                          |
|      | waiting for a commit.                                                      |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 30   | The oldest uncommitted load or acquire of a domain is protected: an        | 4.3, VMOU Interface, 6.6 |
|      | invalidation hit on it sets no mark and no sn_hit, and it replays at most  |                          |
|      | once more, for a mark taken before. The groups of one op are separate      |                          |
|      | accesses.                                                                  |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 31   | A store or release refused only for staging credits takes the staging      | 4.5                      |
|      | claim, a floor of its need that other domains' stores must leave free.     |                          |
|      | Port 1 keeps a margin of 8 credits while port 0 may take credits in the    |                          |
|      | same cycle.                                                                |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 32   | After a core reset, replay selection starts at entry 0, and the commit and | 3.3, 4.2, 4.3            |
|      | parked-leave turns start at domain 1. Idle cycles move none of them.       |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 33   | Each register file's read and write clock has a clock gate of its own,     | 5, 6.4, 9.5              |
|      | enabled by the port's own read or write enable, and the gates hang on the  |                          |
|      | early branch of core_clk's tree.                                           |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 34   | The clock-gate enable budget takes the measured lead of each gate, by the  | 7.1                      |
|      | buffer levels below it, in place of a fixed 30 to 50 ps.                   |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 35   | The south and east pins keep the places of release 1.2, from a table, and  | 9.2, 9.3                 |
|      | 32 groups of spare cells stand on an even grid in the floorplan.           |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 36   | The staging claim passes at its end to every parked head store of another  | 4.5                      |
|      | domain.                                                                    |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 37   | A waiting release leaves on the drain test of the cycle before together    | 4.2                      |
|      | with the S3 hits of its domain in the current cycle.                       |                          |
+------+----------------------------------------------------------------------------+--------------------------+
| 38   | The register bank is held off by a copy of the core reset taken through    | 6.1, 6.2                 |
|      | two core_clk flops, an access is acknowledged only if that copy stays low  |                          |
|      | for two edges after it, and the cfg side loads the address, write flag and |                          |
|      | data only with a new request.                                              |                          |
+------+----------------------------------------------------------------------------+--------------------------+
