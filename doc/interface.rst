.. ==========================================================================
.. interface.rst  Ports, formats, handshakes and registers of the VMOU
.. ==========================================================================

==============
VMOU Interface
==============

1. Overview
===========

The VMOU has four interfaces on core_clk and one on cfg_clk. Vector issue sends ops on the intake interface
(``vi_*``) and receives commits on the commit interface (``cm_*``), which also goes to the LSU. The L2 slice
sends invalidations on the snoop interface (``sn_*``). The LSU receives groups, replay notices and domain
holds and returns credits and completions on the LSU interface (``ls_*``). The register port (``rg_*``) runs
on cfg_clk.

Every input is registered before it is used, and every output is driven by a flop. Valid, ready and
acknowledge outputs, sn_hit and ls_hold are also forced low, after their flop, by the asserted reset of their
domain. A payload output is defined only while its valid is high.

In this document cycle t is the cycle in which a transfer is seen at the pins, that is, the cycle whose ending
rising edge samples it. The parameter ENTRIES is 64 by default and legal from 48 to 64. Entry numbers are 6
bits wide for any ENTRIES.

2. Ports
========

The ports are listed in the following table, by edge and in pin order. The budget is the input or output delay
outside the block, as a share of the period of the port's clock, counted from the mean clock arrival at the
registers. Inputs are driven by BUFx2_ASAP7_75t_R and outputs carry 5 fF. The budgets in ps are given in VMOU
Block Specification, section 7.3.

=====  =================  ===  =====  ========  ============  ===============================================================
Edge   Port               Dir  Width  Clock     Budget        Meaning
=====  =================  ===  =====  ========  ============  ===============================================================
North  sn_inv0_valid      in   1      core_clk  65%           Invalidation on lane 0
North  sn_inv1_valid      in   1      core_clk  65%           Invalidation on lane 1
North  sn_inv0_line       in   34     core_clk  65%           Line address on lane 0 (physical address bits 39:6)
North  sn_inv1_line       in   34     core_clk  65%           Line address on lane 1
North  sn_ack             out  2      core_clk  65%           Acknowledge per lane, 4 cycles after the invalidation
North  sn_hit             out  2      core_clk  65%           With sn_ack, the invalidation hit a markable entry
West   vi_valid           in   1      core_clk  40%           Op offered by vector issue
West   vi_op              in   160    core_clk  40%           Op (section 3)
West   vi_ready           out  1      core_clk  40%           Intake can take an op in this cycle
West   cm_valid           out  1      core_clk  50%           One op commits
West   cm_entry           out  6      core_clk  50%           Entry of the committed op
West   cm_tag             out  23     core_clk  50%           optag of the committed op, unchanged
West   cm_kind            out  3      core_clk  50%           Kind field of the committed op
South  ls_iss0_valid      out  1      core_clk  45%           Group issued on lane 0
South  ls_iss1_valid      out  1      core_clk  45%           Group issued on lane 1
South  ls_iss0_record     out  64     core_clk  45%           Record of the group on lane 0 (section 4)
South  ls_iss1_record     out  64     core_clk  45%           Record of the group on lane 1
South  ls_iss0_tag        out  12     core_clk  45%           Tag of the group on lane 0 (section 4)
South  ls_iss1_tag        out  12     core_clk  45%           Tag of the group on lane 1
South  ls_iss0_replay     out  1      core_clk  45%           The group on lane 0 is reissued by a replay
South  ls_iss1_replay     out  1      core_clk  45%           The group on lane 1 is reissued by a replay
South  ls_iss0_credit     in   1      core_clk  45%           One credit returned to lane 0
South  ls_iss1_credit     in   1      core_clk  45%           One credit returned to lane 1
South  ls_stage_credit    in   2      core_clk  45%           Staging credits returned, one for each bit that is high
South  ls_cpl0_valid      in   1      core_clk  45%           Completion on lane 0
South  ls_cpl1_valid      in   1      core_clk  45%           Completion on lane 1
South  ls_cpl0_tag        in   12     core_clk  45%           Tag of the group completed on lane 0
South  ls_cpl1_tag        in   12     core_clk  45%           Tag of the group completed on lane 1
South  ls_visible_valid   in   1      core_clk  45%           One committed store or release has become visible
South  ls_visible_domain  in   3      core_clk  45%           Domain of that store or release
South  ls_rpl_valid       out  1      core_clk  45%           A marked entry starts its replay
South  ls_rpl_entry       out  6      core_clk  45%           Entry that replays
South  ls_hold            out  8      core_clk  45%           Domain d is held at a barrier, bit d
East   rg_req             in   1      cfg_clk   50%           Register request, a level
East   rg_write           in   1      cfg_clk   50%           1 for a write, 0 for a read
East   rg_addr            in   8      cfg_clk   50%           Register word index
East   rg_wdata           in   32     cfg_clk   50%           Write data
East   rg_ack             out  1      cfg_clk   50%           Register acknowledge, a level
East   rg_rdata           out  32     cfg_clk   50%           Read data, valid while rg_ack is high after a read
East   core_clk           in   1                              Core clock, 870 MHz or 909 MHz
East   cfg_clk            in   1                              Register port clock, 200 MHz, asynchronous
East   core_rst_n         in   1                              Reset of core_clk's domain, active low, asserted asynchronously
East   cfg_rst_n          in   1                              Reset of cfg_clk's domain, active low, asserted asynchronously
East   scan_en            in   1      both      50% in shift  Scan shift enable, also the test enable of every clock gate
East   scan_in            in   9      both      50% in shift  Chain inputs, [7:0] on core_clk and [8] on cfg_clk
East   scan_out           out  9      both      50% in shift  Chain outputs, [7:0] on core_clk and [8] on cfg_clk
=====  =================  ===  =====  ========  ============  ===============================================================

The ``sn_*`` ports keep their 65% budget in shift mode. The other core_clk and cfg_clk ports are timed in func
mode only.

3. Op format
============

An op is 160 bits wide. Its fields are given in the following table.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
2:0      kind    Op kind, as in the next table
5:3      domain  Ordering domain, 0 to 7
8:6      last    Number of groups minus 1 (1 to 8 groups), not read for a fence
10:9     esize   Element size, 1 << esize bytes
16:11    vreg    Vector register number, passed to the LSU in every record
56:17    base    Physical byte address of group 0, 40 bits
72:57    stride  Byte distance between consecutive groups, 16 bits unsigned
136:73   mask    Element mask, 8 bits per group, mask[8g+7:8g] for group g
159:137  optag   Tag from vector issue, 23 bits, returned unchanged on cm_tag
=======  ======  ==============================================================

The kinds and their handling are given in the following table. Loads, stores, acquires and releases add their
groups to the count of their domain when they are released to address generation.

======  =======================  ======  ================  =============  ==========================
kind    Op                       Groups  Range in the CAM  Can be marked  Barrier
======  =======================  ======  ================  =============  ==========================
0       load                     1 to 8  yes               yes            no
1       store                    1 to 8  yes               no             no
2       fence                    none    no                no             holds the domain
3       acquire (load-acquire)   1 to 8  yes               yes            holds the domain
4       release (store-release)  1 to 8  yes               no             waits for the domain
5 to 7  reserved                 none    no                no             handled exactly as a fence
======  =======================  ======  ================  =============  ==========================

Group g, for g from 0 to last, starts at byte address (base + g * stride) modulo 2^40 and covers 8 << esize
bytes, which is 8 elements. The range CAM holds two line bounds for the op.

- low = base[39:6]
- high = (base + last * stride + (8 << esize) - 1)[39:6], computed on 41 bits

If bit 40 of that sum is set, the op wraps past the top of the address space, and its range is the whole line
space instead, with low = 0 and high = 34'h3_ffff_ffff. Such an op may replay when it need not, but it
cannot miss an invalidation.

An invalidation of line L hits the entry when low <= L <= high, unsigned and inclusive. A fence, or an op of a
reserved kind, has no range.

4. Group tag and record
=======================

A group tag is 12 bits wide and is carried by ls_issN_tag and returned on ls_cplN_tag. Its fields are given in
the following table.

====  =============
Bits  Field
====  =============
11:9  domain
8:3   entry
2:0   group index g
====  =============

A record describes one group and is carried by ls_issN_record. It is written to the address records when the
group is generated for its first issue, with the data that is issued, and read again for a reissue, so a
reissued group carries the record of its first issue. Its fields are given in the following table.

=====  ===============================
Bits   Field
=====  ===============================
39:0   Byte address of the group
47:40  Element mask of the group
49:48  esize
55:50  vreg
58:56  kind, as received in the op
61:59  Group index g
62     First group of the op (g = 0)
63     Last group of the op (g = last)
=====  ===============================

5. Memory layout
================

The memories are not visible at the ports, except that a reissued record equals the record of the first issue.
Their layout is given for a testbench that loads or reads the macro models. The words are listed in the
following table.

+--------------------------------+--------------------------------+------------------------------------------------+
| Memory                         | Address                        | Word                                           |
+================================+================================+================================================+
| Address records, banks 0 to 3  | Group g of entry e in bank     | The record of section 4                        |
| (128 x 64 each)                | g[1:0] at address {e, g[2]}    |                                                |
+--------------------------------+--------------------------------+------------------------------------------------+
| Fence hold queue, macros 0 and | Entry number                   | The payload of every op, written at            |
| 1 (64 x 64 each)               |                                | allocation. 128 bits, with bits 63:0 in macro  |
|                                |                                | 0 and bits 127:64 in macro 1. From bit 127     |
|                                |                                | down: mask (64), stride (16), base (40), vreg  |
|                                |                                | (6), esize (2)                                 |
+--------------------------------+--------------------------------+------------------------------------------------+
| Metadata A and B (64 x 64      | Entry number                   | [22:0] optag, [25:23] kind as received,        |
| each, same data)               |                                | [28:26] domain, [31:29] last (0 for a fence or |
|                                |                                | a reserved kind), other bits 0                 |
+--------------------------------+--------------------------------+------------------------------------------------+

6. Handshakes and latencies
===========================

6.1 Intake
----------

- An op transfers in a cycle in which vi_valid and vi_ready are both high. vi_ready comes from a flop and
  does not depend on vi_valid in the same cycle. While vi_ready is low, vector issue may change or withdraw
  the op that it offers.
- vi_ready is high only when an entry is sure to be free for the op of that cycle, CTRL.intake_stop is 0,
  and core_clk's domain is out of reset. With one entry free and no op offered, vi_ready is high every
  other cycle (VMOU Block Specification, section 2.1).
- An op whose handshake is in cycle t takes the lowest-numbered entry that is free in cycle t. An entry
  whose cm_valid is in cycle c is free from cycle c+1. The entry number appears in the group tags of the op,
  on ls_rpl_entry and on cm_entry.
- When every entry is in use, vi_ready is low. It rises again exactly 2 cycles after the cm_valid that frees
  an entry, unless CTRL.intake_stop is 1.

6.2 Snoop
---------

- Lane N takes an invalidation in every cycle t in which sn_invN_valid is high. There is no ready. Both
  lanes may carry the same line or different lines.
- sn_ack[N] is high in cycle t+4 for exactly one cycle per invalidation. sn_hit[N] in the same cycle is 1 if
  the invalidation hit at least one markable entry, and 0 otherwise. sn_hit[N] is 0 whenever sn_ack[N] is 0.
- A markable entry holds a valid, uncommitted load or acquire whose range holds the line and that is not
  protected (section 6.6). The entries compared are those whose intake handshake was in cycle t or earlier,
  the op accepted in cycle t included. An entry whose cm_valid appears in cycle t+3 or earlier is not marked
  by the invalidation and does not raise sn_hit. An entry allocated to the op accepted in cycle t is compared
  with the bounds of that op only, and not with those of the op that held the entry before.
- The invalidation marks every markable entry that it hits, and each marked entry replays (section 6.6).

6.3 Issue and credits
---------------------

- Lane N issues a group in each cycle in which ls_issN_valid is high, with its record, tag and replay flag.
  ls_issN_replay is 1 on a group reissued by a replay and 0 on a first issue.
- Each lane holds a credit count, which is 4 after reset. An issued group takes one credit from its lane.
  Each cycle with ls_issN_credit high returns one credit to lane N. The count never exceeds 4, so a return
  at 4 is dropped. A lane issues only while it holds a credit.
- A credit returned in cycle t can carry a group that appears at the pins in cycle t+2.
- Lane 0 is preferred. A lone group is issued on lane 0 if lane 0 holds a credit, and on lane 1 otherwise.
  Two groups of one op are issued together, the lower group index on lane 0, when both lanes hold a credit.
  Only groups 2k and 2k+1 are issued together, so the partner of a group that went alone also goes alone.
- Groups of different ops are never issued in the same cycle, so an op with an odd number of groups issues
  its last group alone.
- The lane credits stand for the LSU's issue queue. The LSU returns a lane credit when the group leaves that
  queue, and never waits for a commit or for staging space to do so.
- Each group of a store or release also takes one staging credit. The staging count is 64 after reset. Each
  bit of ls_stage_credit that is high returns one staging credit, so up to two return per cycle, and the
  count never exceeds 64, so a return at 64 is dropped. A staging credit returned in cycle t can carry a
  group that appears at the pins in cycle t+6 at the earliest.
- A store or release takes the staging credits of all its groups at once, before its first group issues. A
  store that finds too few credits waits, and the younger ops of its domain wait behind it. Ops of other
  domains that need no staging credit never wait for it, and stores of other domains wait only where they
  would leave fewer credits than the waiting store needs, or fewer than 8 where the waiting store took its
  turn as another domain's wait ended (VMOU Block Specification, section 4.5). The stores of one domain take
  their credits in age order. Loads, acquires and reissued groups take no staging credit.

6.4 Completion
--------------

- ls_cplN_valid with ls_cplN_tag completes the group with that tag. The LSU completes each issue of a group,
  first issue and reissue alike, exactly once, in any order and on either lane, at most one completion per
  lane per cycle.
- A completion for a group that is not outstanding is an LSU protocol error. Its outcome is undefined, and
  it is not tested.
- Tags are unique among outstanding groups, because an entry replays only after every issued group has
  completed, and an entry is used again only after its commit.

6.5 Commit
----------

- cm_valid is high for one cycle per committed op, with cm_entry, cm_tag and cm_kind. At most one op commits
  per cycle. There is no ready, so vector issue and the LSU must take every commit.
- cm_kind carries the kind field of the op as it was received, so a reserved kind is reported as 5, 6 or 7.
- Commit order is the intake order within each domain. Across domains the order is free.
- A load, store, acquire or release commits once all its groups have completed, after any replay, and every
  older op of its domain has committed. A fence, or an op of a reserved kind, commits once every older op of
  its domain has committed and it has been released to address generation. A fence parked behind a barrier
  therefore never commits before that barrier lets it go.
- cm_valid appears at the earliest 7 cycles after the last completion of the op.
- The LSU makes the data of a store or release visible only after its commit appears on ``cm_*``, in any
  order and at any time after it. It reports each committed store and release exactly once, when every group
  of it is visible, with ls_visible_valid high and its domain on ls_visible_domain, at most one report per
  cycle, never before the cm_valid of that op and no later than the cycle in which it returns the last
  staging credit of that op. A report for a domain with nothing to report is a protocol error, and its
  outcome is undefined.
- Each domain counts the stores and releases that it has committed and that have not yet been reported
  visible. A fence, an op of a reserved kind or a release commits only while the count of its domain is
  zero, so a release becomes
  visible after every older store and release of its domain, and a load younger than a fence commits only
  after every store older than the fence is visible. Loads, stores and acquires do not wait for the count.

6.6 Replay
----------

- A marked entry replays once each of its groups has been issued at least once and every issued group has
  completed. ls_rpl_valid then pulses for one cycle with ls_rpl_entry, and the groups of the entry follow
  at least 2 cycles later, each issued once more with ls_issN_replay = 1.
- One entry replays at a time. Entries ready together are taken round-robin, starting from the entry after
  the last one replayed, and from entry 0 after a core reset. The next entry is selected once the last
  address records of the previous one have been read and passed to issue, so a second ls_rpl_valid can
  come before the reissued groups of the first entry reach the pins. Reissued groups keep the order of the
  notices, and those of two entries never interleave.
- The entry commits only after its reissued groups have completed.
- A mark that arrives after ls_rpl_valid causes one more replay, after the reissued groups have completed.
- Stores, releases and fences are never marked and never replay.
- A load or acquire is protected for an invalidation that arrives in cycle t when the cm_valid of every
  older op of its domain has appeared by cycle t+2. A protected entry is not marked by the invalidation and
  does not raise sn_hit. A mark that it took earlier stays and causes one replay. A load or acquire therefore
  replays at most once after it becomes protected, that is from 2 cycles after the cm_valid of the op ahead
  of it, and it then commits.
- The groups of one op are separate accesses: the block orders each op against the older and younger ops of
  its domain, but the groups of a protected load can read at different times.

6.7 Domain hold
---------------

- An acquire of domain d always raises ls_hold[d] when it is released to address generation, because its
  own groups are counted. A fence raises ls_hold[d] only if d is not drained, as defined below, in the
  cycle after its release. A fence released while an older load or acquire of d is marked therefore holds
  even when the count is zero. A fence released into a drained domain never raises ls_hold[d]. It still
  blocks d in the cycle after its release, so the op of d that would be released to address generation in
  that cycle is parked even when d is drained, and its groups issue 2 cycles later than they would
  otherwise (VMOU Block Specification, section 4.2). For a fence that is not parked, this is the op of d
  whose intake handshake is in the cycle after the fence's.
- ls_hold[d] rises 2 cycles after the barrier that raises it is released to address generation.
- ls_hold[d] falls 3 cycles after the completion that drains domain d. Domain d is drained when its count is
  zero, no load or acquire of d released to address generation is marked, and none has a hit in the third
  snoop stage. With a replay pending, the draining completion is the last completion of the reissued groups.
- While ls_hold[d] is high, no group of an op of domain d younger than the barrier is issued.
- A release does not raise ls_hold. Its groups are issued only after every older group of its domain has
  completed, and no younger op of its domain goes to address generation before it. Reissued groups count
  where an invalidation that arrived by 3 cycles before the release is released to address generation marked
  the older op. A later invalidation can still replay an older load or acquire after the release's groups are
  issued, and the release then commits after it.
- The count of domain d is readable as DOMAIN_COUNTd (section 7).

6.8 Latencies and rates
-----------------------

The latencies in the following table are fixed by the pipeline. snoop_ack_cycles and hold_release_cycles are
measured by the testbench in every run.

=========================  ===============================  ==========================  ==========================  =====
Figure                     From                             To                          Design                      Limit
=========================  ===============================  ==========================  ==========================  =====
snoop_ack_cycles           sn_invN_valid in cycle t         sn_ack[N] high              4                           5
hold_release_cycles        draining completion at the pins  ls_hold[d] low at the pins  3                           4
Entry free                 cm_valid                         entry can be allocated      1
Intake after a full block  cm_valid that frees an entry     vi_ready high               2
Credit reuse               ls_issN_credit                   group using that credit     2 earliest
Staging credit reuse       ls_stage_credit                  group using that credit     6 earliest
Visibility report          ls_visible_valid                 cm_valid of a waiting       7 earliest, or 3 for one
                                                            fence or release            already selected, which K4
                                                                                        checks again
Hold rise                  barrier released                 ls_hold[d] high             2
Replay reissue             ls_rpl_valid                     first reissued group        2 earliest
Commit                     last completion of the op        cm_valid                    7 earliest
=========================  ===============================  ==========================  ==========================  =====

The rates in the following table are the specification's goals for the sustained workload, which drives one
op, two completions and two invalidations every cycle.

======================  ===========================================
Figure                  Goal
======================  ===========================================
alloc_per_kcycle        at least 1000 ops accepted per 1000 cycles
completions_per_kcycle  at least 2000 completions per 1000 cycles
snoops_per_kcycle       at least 2000 invalidations per 1000 cycles
======================  ===========================================

7. Registers
============

7.1 Register map
----------------

The register bank is in core_clk. rg_addr is a word index. Unmapped indices read as 0 and ignore writes. The
registers are listed in the following table, with reset values for ENTRIES = 64.

+--------------+------------------+--------+-------------+----------------------------------------------------------+
| Index        | Name             | Access | Reset       | Fields                                                   |
+==============+==================+========+=============+==========================================================+
| 0x00         | ID               | RO     | 0x564D_4F55 | Fixed value                                              |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x01         | CONFIG           | RO     | 0x0404_2840 | [6:0] ENTRIES, [11:8] domains (8), [15:12] lanes (2),    |
|              |                  |        |             | [19:16] credits per lane (4), [27:20] staging credits    |
|              |                  |        |             | (64), other bits 0                                       |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x02         | CTRL             | RW     | 0           | [0] intake_stop holds vi_ready low while 1. Ops already  |
|              |                  |        |             | accepted complete normally. Other bits read 0            |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x03         | STATUS           | RO     | 0           | [6:0] entries in use, counting an op from its first      |
|              |                  |        |             | intake stage (the cycle after its handshake) to its      |
|              |                  |        |             | cm_valid. [15:8] ls_hold per domain. [23:16] domains     |
|              |                  |        |             | with a parked op. [24] an entry is marked, or a replay   |
|              |                  |        |             | has been selected and its last address records have not  |
|              |                  |        |             | yet been read and passed to issue, so the bit can read 0 |
|              |                  |        |             | while reissued groups are still to be issued or          |
|              |                  |        |             | completed. [25] a committed store or release has not yet |
|              |                  |        |             | been reported visible. Other bits 0                      |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x04         | ALLOC_COUNT      | RW     | 0           | Ops accepted at intake                                   |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x05         | COMMIT_COUNT     | RW     | 0           | Commits (cm_valid)                                       |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x06         | SNOOP_HIT_COUNT  | RW     | 0           | Invalidations with sn_hit = 1, both lanes counted        |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x07         | REPLAY_COUNT     | RW     | 0           | Replays started (ls_rpl_valid)                           |
+--------------+------------------+--------+-------------+----------------------------------------------------------+
| 0x08 to 0x0F | DOMAIN_COUNT0 to | RO     | 0           | [9:0] outstanding groups of domain d, other bits 0       |
|              | DOMAIN_COUNT7    |        |             |                                                          |
+--------------+------------------+--------+-------------+----------------------------------------------------------+

The four counters are 32 bits wide and wrap. A write to a counter loads the written value, and a write in the
same cycle as an increment wins. A read returns the value of the register in one core_clk cycle of the
request.

7.2 Register port handshake
---------------------------

The register port uses a four-phase handshake on cfg_clk, in the steps below.

#. The requester raises rg_req with rg_write, rg_addr and rg_wdata, and holds all four stable until rg_ack is
   high.
#. The VMOU raises rg_ack. For a read it drives rg_rdata, held while rg_ack is high. A write has taken effect
   in the bank before rg_ack rises.
#. The requester lowers rg_req.
#. The VMOU lowers rg_ack. A new request may start once rg_ack is low.

The request crosses into core_clk as a level through a two-flop synchronizer, with address, write flag and
data qualified by it, and the acknowledge returns the same way. The handshake therefore has no fixed latency.

8. Resets at the ports
======================

core_rst_n and cfg_rst_n are asserted asynchronously and released through a two-flop synchronizer in their own
domain. The flops behind the synchronizer reset synchronously, so each clock must run at least 4 cycles with
its reset low. No port accepts a transfer while the logic behind it is in reset. The outputs in reset are
given in the following table.

+--------------------------------------+--------------------------------------+----------------------------------+
| Outputs                              | core_clk's domain in reset           | cfg_clk's domain in reset        |
+======================================+======================================+==================================+
| vi_ready, cm_valid, ls_iss0_valid,   | Low from the assertion of core_rst_n | Not affected                     |
| ls_iss1_valid, ls_rpl_valid, sn_ack, |                                      |                                  |
| sn_hit, ls_hold                      |                                      |                                  |
+--------------------------------------+--------------------------------------+----------------------------------+
| cm_entry, cm_tag, cm_kind,           | Not defined, because their valid is  | Not affected                     |
| ls_issN_record, ls_issN_tag,         | low                                  |                                  |
| ls_issN_replay, ls_rpl_entry         |                                      |                                  |
+--------------------------------------+--------------------------------------+----------------------------------+
| rg_ack, rg_rdata                     | A handshake in progress completes,   | rg_ack is low from the assertion |
|                                      | with data read before the reset      | of cfg_rst_n, and rg_rdata is    |
|                                      | (below)                              | not defined                      |
+--------------------------------------+--------------------------------------+----------------------------------+

The inputs in reset are handled as follows.

- While core_clk's domain is in reset, no op is accepted, invalidations, credit returns, completions and
  visibility reports are dropped, and invalidations already in the snoop pipeline get no acknowledge. A
  register read is acknowledged only with data read before the reset reached the bank. A write acknowledged
  around the fall of core_rst_n can be lost with the reset of the bank. A request that the reset overtakes,
  or that is made during the reset, waits and is served at the fifth or sixth core_clk edge after core_rst_n
  rises.
- While cfg_clk's domain is in reset, rg_req is ignored. A handshake in progress is abandoned on the cfg
  side. A write that the bank had already taken stays. A write whose request passes the core side's
  synchronizer around the fall of cfg_rst_n can be taken or lost, and one that is taken uses its own address
  and data.

The logic behind a port leaves reset two or three edges of its clock after the reset input rises, depending on
when the synchronizer takes the rise. Inputs sampled at the first two rising edges after the rise are dropped,
and inputs are taken from the fourth edge at the latest. vi_ready can be high at the earliest in the cycle
after the first edge at which inputs are taken. After a reset of core_clk's domain, every entry is free, every
count is zero, each lane holds 4 credits, the staging count is 64, and CTRL and the counters hold their reset
values.

9. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one entry, address, bank or resource, or
states that the order is free.

+------------------------------------------+--------------------------------------------------------------------+
| Case                                     | Outcome                                                            |
+==========================================+====================================================================+
| Intake of a load or acquire and a        | The op is compared through the bypass, marked, and counted in      |
| matching invalidation in the same cycle  | sn_hit, unless it is protected (section 6.6). A marked op replays  |
|                                          | once, after its groups have been issued and have completed.        |
+------------------------------------------+--------------------------------------------------------------------+
| Invalidation one cycle before the intake | The op is not marked by it.                                        |
| handshake of an op                       |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Intake into an entry freed by a commit,  | Only the bounds of the new op are compared for that entry. The     |
| with an invalidation in the same cycle   | bounds of the previous op raise neither a mark nor sn_hit.         |
+------------------------------------------+--------------------------------------------------------------------+
| Invalidation hitting a store, release or | No mark, and the entry does not raise sn_hit.                      |
| fence                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Invalidation hitting an entry that is    | sn_hit is 1. The entry stays marked, and both marks cause one      |
| already marked                           | replay.                                                            |
+------------------------------------------+--------------------------------------------------------------------+
| Invalidation hitting the oldest          | The entry is protected (section 6.6): no new mark, and sn_hit      |
| uncommitted load or acquire of its       | stays 0 for it. It replays only for a mark taken before.           |
| domain                                   |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Two invalidations of the same line on    | Both are taken and acknowledged in cycle t+4 on their own lanes,   |
| both lanes in one cycle                  | with equal sn_hit bits. Each entry hit is marked once and replays  |
|                                          | once. SNOOP_HIT_COUNT rises by 2 if they hit.                      |
+------------------------------------------+--------------------------------------------------------------------+
| Two invalidations of different lines     | One mark and one replay. Both sn_hit bits are 1.                   |
| hitting the same entry in one cycle      |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Invalidation in cycle t and commit of    | If the cm_valid of the entry appears in cycle t+3 or earlier, the  |
| the same entry                           | commit stands and the entry does not raise sn_hit. Otherwise the   |
|                                          | commit is cancelled, the entry is marked, replays and commits      |
|                                          | later, and no younger op of its domain commits before it.          |
+------------------------------------------+--------------------------------------------------------------------+
| Completion and mark of the same entry in | The mark stands. The entry replays after each of its groups has    |
| one cycle                                | been issued and every issued group has completed.                  |
+------------------------------------------+--------------------------------------------------------------------+
| Mark during a replay, after ls_rpl_valid | One more replay, after the reissued groups have completed.         |
+------------------------------------------+--------------------------------------------------------------------+
| Mark of an op that is parked or not yet  | The mark stays and does not keep the barrier of its domain in      |
| released to address generation           | place. The op is released in its turn and replays once after its   |
|                                          | groups have been issued and have completed.                        |
+------------------------------------------+--------------------------------------------------------------------+
| Completion with the tag of an entry      | Does not occur with a correct LSU, because a commit is selected    |
| whose commit has been selected           | only when every group of the entry has completed. Such a           |
|                                          | completion is a protocol error (section 6.4).                      |
+------------------------------------------+--------------------------------------------------------------------+
| Two completions of one entry or one      | Both are counted, and the count falls by 2.                        |
| domain in one cycle                      |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Release of an op to address generation   | Both are applied. The count adds the groups of the op and          |
| and completions of its domain in one     | subtracts the completions.                                         |
| cycle                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Replay start and release of an op of the | The replay goes first, and the op waits at least one cycle. Ops of |
| same domain to address generation in one | other domains are not held.                                        |
| cycle                                    |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Waiting release whose domain count       | The release goes first to address generation, and the parked op    |
| reaches zero, and a parked op of another | waits.                                                             |
| domain leaving                           |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Waiting releases of several domains      | The lowest-numbered domain goes first.                             |
| ready in one cycle                       |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Waiting release and parked ops of its    | The parked ops stay parked until the release has gone to address   |
| own domain                               | generation.                                                        |
+------------------------------------------+--------------------------------------------------------------------+
| Parked op leaving and a new op of        | Both go to address generation in the same cycle, the parked op     |
| another domain, both ready for address   | ahead of the new op.                                               |
| generation                               |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Parked ops of different domains ready to | One leaves per cycle. Order is free.                               |
| leave in one cycle                       |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Ops of different domains ready to commit | One commits per cycle. Order is free.                              |
| in one cycle                             |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Fence parked behind a barrier, with      | The fence commits only after the barrier has let it go to address  |
| every older op of its domain committed   | generation.                                                        |
+------------------------------------------+--------------------------------------------------------------------+
| Fence released while its domain is       | ls_hold of its domain does not rise.                               |
| drained                                  |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Fence released while an older load of    | ls_hold of its domain rises and stays high at least until the load |
| its domain is marked, with the count at  | has replayed and its reissued groups have completed.               |
| zero                                     |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Two marked entries ready to replay in    | One replays at a time, round-robin from the entry after the last   |
| one cycle                                | one replayed, and from entry 0 after a core reset.                 |
+------------------------------------------+--------------------------------------------------------------------+
| Credits exhausted on a lane              | Groups go on the other lane, one per cycle, while it holds         |
|                                          | credits.                                                           |
+------------------------------------------+--------------------------------------------------------------------+
| Two groups of one op ready, and only one | The lower group index goes alone on the lane with the credit, and  |
| lane holds a credit                      | the other follows alone in a later cycle, even when both lanes     |
|                                          | then hold a credit (section 6.3).                                  |
+------------------------------------------+--------------------------------------------------------------------+
| Credit returned to lane N while both     | The group appears on lane N 2 cycles after the return.             |
| lanes are at 0 and a group waits         |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Credit return and issue on one lane in   | Both are counted, so the count is unchanged.                       |
| one cycle                                |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Credit return with the count at 4        | The return is dropped.                                             |
+------------------------------------------+--------------------------------------------------------------------+
| Staging credit return with the staging   | The return is dropped. With both bits of ls_stage_credit high at   |
| count at 63 or 64                        | 63, the count becomes 64.                                          |
+------------------------------------------+--------------------------------------------------------------------+
| Staging credits taken and returned in    | Both are counted.                                                  |
| one cycle                                |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Store or release waiting for staging     | The replay goes ahead. The store keeps waiting with the younger    |
| credits, and a replay ready to reissue   | ops of its domain behind it, and ops of other domains that need no |
|                                          | staging credit go ahead too.                                       |
+------------------------------------------+--------------------------------------------------------------------+
| Fence, op of a reserved kind or release  | The op does not commit. If K4 finds it waiting, the commit is      |
| at the head of its domain while a        | cancelled as for a marked entry, and the op is selected again once |
| committed store or release of that       | the count of its domain is zero.                                   |
| domain is not yet reported visible       |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Commit of a store and visibility report  | Both are counted, so the count of that domain is unchanged.        |
| of the same domain in one cycle          |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Lane that carries a group, and lane that | Free, because the lanes are equal for completions.                 |
| completes it                             |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Record write by address generation and   | Both proceed on the separate ports of the macro. They never        |
| record read by replay in one bank and    | address the same word, because an entry replays only after all its |
| cycle                                    | records are written.                                               |
+------------------------------------------+--------------------------------------------------------------------+
| All entries in use                       | vi_ready is low. It rises exactly 2 cycles after the cm_valid that |
|                                          | frees an entry.                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Write of CTRL.intake_stop = 1 while      | Ops accepted before vi_ready falls are processed normally.         |
| vector issue offers ops                  | vi_ready is low at the latest when rg_ack for the write rises.     |
+------------------------------------------+--------------------------------------------------------------------+
| Register write to a counter in the cycle | The write wins.                                                    |
| of its increment                         |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Register read of a counter in the cycle  | The value before or after the increment is returned. Order is      |
| of its increment                         | free.                                                              |
+------------------------------------------+--------------------------------------------------------------------+
| Register request while core_clk's domain | Served after the reset ends.                                       |
| is in reset                              |                                                                    |
+------------------------------------------+--------------------------------------------------------------------+
| Reset of core_clk's domain during a      | The handshake completes. A read that the bank had served returns   |
| register handshake                       | its data, and one that it had not is served after the reset ends.  |
|                                          | A write taken before the reset is lost with the reset of the bank. |
+------------------------------------------+--------------------------------------------------------------------+
| Reset of cfg_clk's domain during a       | The handshake is abandoned on the cfg side and rg_ack is low. A    |
| register handshake                       | write that the bank had taken stays.                               |
+------------------------------------------+--------------------------------------------------------------------+

10. Pin order
=============

The pins are placed by edge, in the order of the ports table in section 2, with bus bits in ascending order.

- North: the ``sn_*`` ports, from west to east, on M5, four tracks (0.192 um) apart.
- West: the ``vi_*`` ports, then the ``cm_*`` ports, from north to south, on M4, four tracks (0.192 um)
  apart.
- South: the ``ls_*`` ports, next to the logic that they serve, at the places of release 1.2.
- East: the ``rg_*`` ports, the clocks and resets, at the places of release 1.2, and the scan ports at the
  middle of the band of their chain.

The coordinates and layer of every pin are given by the LEF view and in the pin table of VMOU Hand-off Data.
The module header lists the ports in another order (core_clk, core_rst_n, cfg_clk, cfg_rst_n, scan_en,
scan_in, scan_out, then the vi, cm, sn, ls and rg groups), which has no bearing on their placement.
