.. ==========================================================================
.. integration.rst  Chip integration notes for the VMOU
.. ==========================================================================

======================
VMOU Integration Notes
======================

1. Block
========

The VMOU is a hard block of 182.466 um by 108.00 um (19,706 um2, run 36) with eight SRAM macros, placed in
each vector core beside the LSU. It connects to vector issue on the west edge, the L2 slice on the north edge
and the LSU on the south edge, with the register port, clocks, resets and scan on the east edge. Two databases
are delivered, with the same pins, macros, power grid and clock tree. The base runs at 870 MHz for the first
stepping, and the ECO database at 909 MHz for the second stepping. The ports and their behaviour are given in
VMOU Interface.

Release 1.5 is a new base, built from the fixed RTL in the same outline with the same pins, macros, spare
cells and supply mesh, and a new 909 MHz database made from it by the timing ECO (run 36). Every view of
section 10 must be taken again. A waiting release also waits for the S3 hits of the cycle in which it would
leave (DR-51), so its groups can issue later than in release 1.4. The register port's acknowledge comes two
core_clk cycles later, and a register access near the fall of either reset ends as section 3 states (DR-52 to
DR-54). No other port's behaviour, budget or pin changed.

Release 1.4 was release 1.3's two databases with a metal-only change on their spare cells: the staging claim
passes at its end to every parked store at a domain's head (VMOU Design Review, DR-37). No port's protocol,
budget or pin changed. What the LSU can see differently is only the order and the cycles in which stores and
releases of different domains reach it while staging credits are short (section 5).

Release 1.3 gated the clocks of the register files for power and was a new base built from the frozen RTL in
the same outline, with the same pins and supply mesh. The staging-claim rule of release 1.2 stands, as
release 1.4 changes it (VMOU Interface, section 6.3).

2. Clocks
=========

The clocks required at the block are given in the following table.

========  ===================================  ========================
Clock     Frequency                            Relation
========  ===================================  ========================
core_clk  870 MHz (1.149 ns), first stepping   base database
core_clk  909 MHz (1.100 ns), second stepping  ECO database
cfg_clk   200 MHz (5.0 ns)                     asynchronous to core_clk
both      100 MHz (10 ns) in scan shift        scan_en = 1
========  ===================================  ========================

The block's constraints take a setup uncertainty of 34.5 ps for core_clk at both frequencies, 150 ps for
cfg_clk and 300 ps in shift, and a hold uncertainty of 8 ps. The chip's clock must not need more at the block.
No phase relation between core_clk and cfg_clk is required, because the register port crossing is synchronized
inside the block.

Port budgets are counted from the mean clock arrival at the block's registers. The share of each path that
belongs to the neighbouring block is given in VMOU Block Specification, section 7.3. The chip's clock tree
must balance the block's insertion delay, which its Liberty views give. Sign-off's mean arrival at the
block's registers, from the clock pin, is given in the following table, and is the same in both databases
within 0.2 ps (run 36).

========  ==================  ==================
Clock     SS, 0.63 V, 100 C   FF, 0.77 V, 0 C
========  ==================  ==================
core_clk  245.1 ps            146.9 ps
cfg_clk   56.3 ps             32.8 ps
========  ==================  ==================

The eight SRAM macros are clocked through their port clock gates from an early branch of core_clk inside the
block, 75 ps ahead of the registers at SS on average (run 36). The skew of core_clk at the registers is
28.6 ps at SS (run 36).

Every input keeps a minimum input delay of 0 from the mean clock arrival at the registers, because the
specification's limits allow no more, so the block meets hold for an input that changes at that arrival or
later, whatever drives it. Hold repair therefore buffers the input paths, 756 buffers in the base (run
36). A neighbour's flop clocked in balance with the block changes its output no earlier than its own clock to
output, about 30 ps at FF, which would allow fewer buffers, but the constraints keep the limit's 0 and the
chip need guarantee nothing beyond it.

3. Resets
=========

core_rst_n and cfg_rst_n are active low and may be asserted and released asynchronously. The release is
synchronized inside the block. The reset sequence is as follows.

- Each reset is held low for at least 4 cycles of its own clock, with that clock running.
- The order between the two domains is free, and either domain may be reset alone.
- The LSU must be reset together with core_clk's domain, because the block loses every outstanding group and
  both sides must start again with 4 credits per lane and 64 staging credits. The LSU's reset must drop
  every staged store and release, committed ones included, and the LSU must send no visibility report and
  no staging credit for them afterwards, because the block's counts of unreported stores start at zero. A
  system that must keep committed stores across the reset has to drain the LSU before it asserts core_rst_n,
  until STATUS[25] reads 0.
- Vector issue loses every op that has not committed, so it must be reset together with core_clk's domain as
  well.
- A register read that is acknowledged as core_rst_n falls returns data read before the reset, never the data
  of an earlier read. A write acknowledged then can be lost with the reset of the bank. A request that the
  reset overtakes is served after the reset ends.
- The requester may drive any value on ``rg_*`` while cfg_clk's domain is in reset. A write whose request
  reaches the core side as cfg_rst_n falls can still be taken, with its own address and data.

The outputs in reset and the cycles at which the block takes inputs again are given in VMOU Interface,
section 8.

4. Vector issue
===============

Vector issue offers ops on vi_valid and vi_op and transfers one in each cycle in which vi_ready is high.
vi_ready comes from a flop. The op format is given in VMOU Interface, section 3. The commit interface returns
the op's optag on cm_tag, at most one commit per cycle with no ready.

5. LSU
======

The LSU takes groups on two equal lanes and must keep to the rules below.

- Credits. The LSU must have room for 4 groups per lane in its issue queue. It returns one credit for each
  group that it has taken, at most one per cycle and lane, on ls_issN_credit, and never more than it has
  taken. A credit must return when its group leaves the issue queue and must never wait for a commit or for
  staging space, because a reissue that an older commit waits for needs a lane credit. A returned credit can
  be used at the earliest two cycles later, so a lane stays busy in every cycle only if each credit returns
  within two cycles of its group.
- Staging. The LSU must have room to stage 64 groups of stores and releases. It returns one staging credit
  for each such group once the group is visible, at most two per cycle on ls_stage_credit, and never more
  than it has taken. An entry, and so the tags of its groups, can be given to a new op while the staged
  groups of its previous store or release are not yet visible. The LSU must therefore keep the staged groups
  of each committed op apart from those of a later op of the same entry, and a cm_valid commits only the
  groups of that entry that were staged before it.
- Completion. The LSU completes each issue of a group, first issue and reissue alike, exactly once, with the
  group's tag, in any order and on either lane. A completion must not wait for ls_hold to fall or for a
  commit, because both wait for completions.
- Store visibility. Issuing a store or release only stages its groups in the LSU. The LSU makes their data
  visible only after the op's commit appears on ``cm_*``, with the op's entry on cm_entry. The ``cm_*``
  ports must therefore be routed to the LSU as well as to vector issue. Once every group of a committed
  store or release is visible to other cores, the LSU reports it once on ls_visible_valid with its domain,
  at most one report per cycle, and no later than the cycle in which it returns the op's last staging
  credit. The VMOU holds every later fence, reserved op and release of that domain until the report, so a
  late report only delays them, but a report that was never owed would let them commit too early.
- Domain hold. ls_hold[d] is high while domain d is held at a fence or acquire. No group of a younger op of
  d is issued while it is high. The LSU may use it to give the outstanding groups of d precedence, but it
  must complete them regardless.
- Replay. ls_rpl_valid with ls_rpl_entry announces that the entry's groups will be issued again with
  ls_issN_replay = 1. Every earlier issue of these groups has completed by then. The result of a reissued
  group replaces the result of its earlier issue. A second notice can come before the reissued groups of
  the first entry arrive, so the LSU must be able to hold more than one announced entry. Reissued groups
  arrive in the order of the notices, and those of two entries never interleave (VMOU Interface, section
  6.6).
- Staging order across domains. While staging credits are short, the order in which stores and releases of
  different domains reach the LSU follows the staging claim (VMOU Block Specification, section 4.5). From
  release 1.4 the claim passes at its end to every domain with a parked store at its head, in turn, so a
  small store that fits but waits behind other domains' picks now issues within seven claims of other
  domains, and while a claim is held a store of a domain with nothing parked leaves 8 more credits free
  before it is released and otherwise waits its turn. Stores of one domain keep their age order, and the
  LSU's rules above are unchanged.

6. L2 slice
===========

The L2 slice may send an invalidation on each lane in every cycle, with no ready. The acknowledge on sn_ack
appears exactly 4 cycles after the invalidation, together with sn_hit. The specification's limit of 5 cycles
leaves one cycle of margin for the slice. An invalidation sent while core_clk's domain is in reset, or still
in the snoop pipeline when the reset is asserted, is dropped and gets no acknowledge. The slice must not wait
for such an acknowledge. This is safe, because a block in reset holds no entries.

A load behind a fence can commit only because the range CAM replays it when another core's store to its
line could have been missed. The slice must therefore send the block an invalidation of a line before a
store of another core to that line becomes visible to any core, for as long as this core may hold an
uncommitted load or acquire that read the line. A line that this core's cache evicts must either stay in
the core's sharer set until such loads have committed, or be presented on ``sn_*`` as an invalidation when
it is evicted.

7. Register port
================

The register port is a four-phase handshake on cfg_clk with an 8-bit word index and 32-bit data. The requester
holds rg_req, rg_write, rg_addr and rg_wdata stable until rg_ack rises and starts a new request only after
rg_ack has fallen. The handshake has no fixed latency. The register map is given in VMOU Interface, section 7.

8. Scan
=======

The block has nine scan chains, stitched by location after placement and again after the clock tree, in the
order of the clock tree's leaves. Their ports are given in the following table.

===================  ============  =============  ========
Chain                Input         Output         Clock
===================  ============  =============  ========
Core chains 0 to 7   scan_in[7:0]  scan_out[7:0]  core_clk
Register port chain  scan_in[8]    scan_out[8]    cfg_clk
===================  ============  =============  ========

Scan shift runs at 100 MHz on both clocks with scan_en = 1. scan_en is also the test enable of every clock
gate, so every scan flop and every register file is clocked in shift. The six flops of the three reset
synchronizers are not on any chain. The chains hold 9,254 flops in all, 1,147 or 1,148 on each core chain and
77 on the register port chain (run 36), and the ECO database keeps the same chains. The length of each chain
is given in VMOU Hand-off Data, section 8.

9. Power and IR drop
====================

The block's grid is fed from bump sites with 16 um pads on a 50 um pitch for each rail, with the two rails
offset by 25 um in x on two shared rows, and the first VDD column at x = 9.08 um (block coordinates). The
sites that sign-off assumes are given in VMOU Hand-off Data, section 10. The static drop inside the block is
at most 3% per rail, measured from those sites with ideal supplies. The figures of both databases are given in
the following table, each with the run of the runs record that made it, measured from the bump rows at y =
29.0 um and 79.0 um. The SRAM macros have a typical-only view, so all of them are estimates.

===============================  ========================  ========================
Figure                           870 MHz base              909 MHz ECO
===============================  ========================  ========================
Power on the sustained workload  46.53 mW (run 36)         48.15 mW (run 36)
Of it in the eight SRAM macros   31.77 mW (run 36)         32.73 mW (run 36)
Static IR drop, VDD              1.17% (8.18 mV) (run 36)  1.21% (8.47 mV) (run 36)
Static IR drop, VSS              1.68% (11.8 mV) (run 36)  1.74% (12.2 mV) (run 36)
===============================  ========================  ========================

The grid was sized for 1.2 mW in each SRAM macro, while the workload puts up to 6.1 mW in the busiest ones,
with the macros' clocks gated by port (run 36). The drops of the levels add, so the chip must hold the drop of
its own grid down to the block's bump sites within what the chip's budget leaves after the block's 3%.

10. Hand-off views
==================

The views for chip integration, and how each is used, are given in VMOU Hand-off Data, sections 2 and 3. They
are built from a clean checkout by ``make views``. The abstract, the timing models and the constraints of each
database are also kept in the repository, and sign-off compares them with those just built. Their status is
given in the following table. Timing in the Liberty views that involves the macros rests on their typical-only
view and is an estimate.

==============================  =========================  =========================
View                            870 MHz base               909 MHz ECO
==============================  =========================  =========================
GDS                             built by make views        built by make views
LEF abstract                    kept in ``views/vmou/``    kept in ``views/vmou_eco/``
Liberty, slow and fast corners  kept in ``views/vmou/``    kept in ``views/vmou_eco/``
Netlist                         built by make views        built by make views
SPEF, one for both corners      built by make views        built by make views
SDC, func and shift modes       kept in ``views/vmou/``    kept in ``views/vmou_eco/``
ECO script                                                 ``eco/eco.tcl`` (make eco)
Sign-off                        PASS (runs 36, 37)         PASS (runs 36, 37)
==============================  =========================  =========================

The register map is given in VMOU Interface, section 7, and the pin order in VMOU Interface, section 10. The
``sn_*`` pins lie on M5 and the ``vi_*`` and ``cm_*`` pins on M4, in that order and four tracks (0.192 um)
apart, so the chip reaches each of them straight on its own track. The position and layer of every pin are
given in VMOU Hand-off Data, section 13, from the base of run 36, and are those of release 1.2.
