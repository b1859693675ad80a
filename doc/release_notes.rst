.. ==========================================================================
.. release_notes.rst  Releases of the VMOU block
.. ==========================================================================

==================
VMOU Release Notes
==================

1. Release 1.5
==============

Release 1.5 of the VMOU is commit bd3f39f, with the RTL frozen at commit 0aa45d0. It fixes two defects of release 1.4 and delivers a new base and its
909 MHz database, built from the fixed RTL in the outline of release 1.2, with the same pins, macros, supply
mesh and spare cells, so the chip's floorplan does not change. The register port's acknowledge comes two
core_clk cycles later, and the outcome of a register access near the fall of either reset is stated anew
(VMOU Interface, section 8). No other port behaves differently. Both databases gave SIGNOFF PASS in whole runs with ``--record`` (runs
record, run 36) and in its release runs from a clean checkout (run 37).

The changes from release 1.4 are the following.

- A waiting release left its register on the drain test of the cycle before, so it could leave in the third
  snoop stage of an invalidation that marked an older load of its domain, and issue before that load's
  reissued group completed (DR-51). It now also takes the S3 hits of the current cycle. The release_drain
  group of +test=ordering_cases failed on release 1.4 in 4 of its 48 cases and passes.
- The register port's access term took the core reset synchronizer's output, which falls between edges, and
  the acknowledge flop and the read data's clock gate sampled it apart, so rg_ack could rise with the
  previous read's data (DR-52). The bank is now held off by a copy of the core reset taken through two
  core_clk flops, and an access is acknowledged only if that copy stayed low for the two edges after it;
  otherwise it is made again after the reset (DR-53). A read is acknowledged only with data read before the
  reset reached the bank. The cfg side loads address, write flag and data only with a new request, so a write
  still taken as cfg_rst_n falls uses its own fields, and one request never makes two accesses (DR-54). The
  new reset crossing check (``make reset-crossings``) failed on release 1.4's RTL and netlist and passes on
  the RTL and on both databases' netlists, and the new cfg_reset_write group of +test=reset_traffic failed on
  release 1.4's port.
- The build goes back to synthesis and layout from ``rtl/``, as in release 1.3: the metal-only stage of
  release 1.4 is no longer part of the repository, and every spare cell is free again.
- Nine statements of VMOU Interface and the specification that were false for the design or open to two
  readings were corrected: the staging credit reuse of 6 cycles, the protected op at intake with a matching
  invalidation, vi_ready's look-ahead, ops offered while vi_ready is low, the op parked after a fence's
  release into a drained domain, the selection of the next replay and STATUS[24], the commit of a fence or
  release already selected when a visibility report comes, and the pairing of groups 2k and 2k+1.

The figures of both releases are compared in the following table, from sign-off unless marked. Timing is at
SS with 5% OCV, hold at FF. Power, IR drop and paths through the register files rest on their typical-only
views and are estimates.

====================================  ===========================  ===========================  ======
Figure                                Release 1.4 (runs 34-35)     Release 1.5 (runs 36-37)     Run
====================================  ===========================  ===========================  ======
Base setup, hold at 1149 ps           +49.4 ps, +7.6 ps            +52.4 ps, +10.2 ps           36
ECO setup, hold at 1100 ps            +28.5 ps, +7.45 ps           +29.0 ps, +10.2 ps           36
Timing ECO                            751 cells (1.58%), 0.27 um   574 cells (1.22%), 1.13 um   36
Spare cells used, left                16, 272 (208 of 224 logic)   0, 288                       36
Synthesized cells (sign-off)          41,343                       40,696                       36
Placed cells, cell area               47,922, 7,605 um2            47,129, 7,598 um2            36
Workload power at TT, base            46.82 mW                     46.53 mW                     36
Workload power at TT, ECO             48.47 mW                     48.15 mW                     36
IR drop VDD and VSS, base             1.38%, 1.68%                 1.17%, 1.68%                 36
IR drop VDD and VSS, ECO              1.44%, 1.74%                 1.21%, 1.74%                 36
Clock skew, port skew (base)          37.9 ps, 14.2 ps             28.6 ps, 10.7 ps             36
Release against an S3 hit             4 of 48 cases fail           48 of 48 pass                36
(release_drain)
Reset crossings (RTL and netlists)    ack_core, read data gate     none                         36
Register write in a cfg reset         fails from E+0.25 ns to      21 of 21 pass                36
(cfg_reset_write)                     C1-0.25 ns
RTL check, registers proved           9,271 of 9,272               9,276 of 9,276               36
Checks passed with --record           30, 30                       29, 30                       34, 36
Checks passed in the release runs     31, 31                       30, 31                       35, 37
====================================  ===========================  ===========================  ======

1.1 Open items
--------------

The items below are open in release 1.5, each with its reason, and listed in VMOU Hand-off Data, section 12.

- The minimum input delay stays 0, as the specification's limits require, so hold repair puts 756 buffers
  on input-port paths.
- The spare groups hold no flop or clock gate (DR-44), so a change that needs a state bit cannot be made on
  them.
- core_clk's skew at the registers is 28.6 ps at SS: the registers that no gate clocks arrive first, and hold
  and port skew pass, so the tree was left as built.
- A store refused staging credits can be passed by stores that fit above the floor while its own claim waits
  for its fit test and pick (DR-30).
- DR-38 stands as stated, a bound with the replay time added, which its run checks at the pins; that the floor
  stays while the release waits is not checked.
- While other domains keep stores parked, the claim does not lapse (DR-46).
- The reset crossing check does not follow two registers that take one reset at different edges. In the
  register port the two-edge confirmation covers it, which a simulation without delays cannot show (DR-53,
  DR-54).

2. Release 1.4
==============

Release 1.4 of the VMOU is commit 77e99b0. It fixes the turn of the staging claim (VMOU Design Review, DR-37)
as a metal-only change on the spare cells of release 1.3's two databases. Every cell with its master and
place, fill, the clock tree, the pins and the supply mesh are release 1.3's, so the chip's floorplan and the
block's masks below M1's wires do not change. No port's protocol changed. The LSU can see stores and
releases of different domains in another order while staging credits are short (VMOU Integration Notes,
sections 1 and 5). Both databases gave SIGNOFF PASS in whole runs with ``--record`` (runs record, run
34) and in its release runs from a clean checkout (run 35).

The changes from release 1.3 are the following.

- With eight domains, a parked store that fitted above the floor when a claim ended, while the heads of other
  domains were picked before it, took no turn, and the next claim's floor could hold it back again: the
  bench's new claim_turn group of +test=staging_floor counts 14 claims of other domains for such a store on
  release 1.3's RTL, against the bound of seven in VMOU Block Specification, section 4.5. The claim now
  passes at its end to every parked head store of another domain, and the group counts 7. The RTL is frozen
  again at commit 266aabb. While other domains keep stores parked the claim no longer lapses, so a store of a
  domain with nothing parked then needs 8 more credits free to leave from I2 (DR-46).
- The change's 16 gates, an AOI21 and an inverter a domain, take spare cells of both databases, chosen on
  the base and taken alike by the 909 MHz database. Only the 48 changed nets are routed again. Sign-off's
  frozen check holds each database against its own release 1.3 layout with the base layers and the supply
  mesh, with no cell added, removed, resized or moved, and the 909 MHz database still stands within the
  timing ECO's limits against the changed base (run 34). 208 of the 224 logic spares are left (VMOU Hand-off
  Data, section 11).
- The claim_replay group checks the bound of a claiming waiting release whose domain's older load is marked
  during the claim, with the replay time added (DR-38), and passes.
- ``make`` builds release 1.3's databases from rtl/ with the change taken back, and ``make start-compare``
  shows that their kept views and pictures equal release 1.3's. The metal-only stage is ``make metal`` and
  ``make eco-metal``, and the message model passes the claim as the RTL does.
- The kept views change slightly with the new wires (abstract obstructions, timing-model tables and the
  reference register of the constraints).

The figures of both releases are compared in the following table, from sign-off unless marked. Timing is at
SS with 5% OCV, hold at FF. Power, IR drop and paths through the register files rest on their typical-only
views and are estimates.

====================================  ===========================  ===========================  ======
Figure                                Release 1.3 (runs 31-33)     Release 1.4 (runs 34-35)     Run
====================================  ===========================  ===========================  ======
Base setup, hold at 1149 ps           +49.8 ps, +7.6 ps            +49.4 ps, +7.6 ps            34
ECO setup, hold at 1100 ps            +28.5 ps, +7.7 ps            +28.5 ps, +7.45 ps           34
Cells added, removed, resized, moved  -                            0, 0, 0, 0 in each database  34
by the change
Spare cells used, left                0, 288                       16, 272 (208 of 224 logic)   34
Synthesized cells (reference)         41,327                       41,343, the change's gates   34
                                                                   as new cells
Workload power at TT, base            46.82 mW                     46.82 mW                     34
Workload power at TT, ECO             48.47 mW                     48.47 mW                     34
IR drop VDD and VSS, base             1.38%, 1.68%                 1.38%, 1.68%                 34
IR drop VDD and VSS, ECO              1.44%, 1.74%                 1.44%, 1.74%                 34
Clock skew, port skew (base)          37.7 ps, 14.2 ps             37.9 ps, 14.2 ps             34
Claims of other domains seen by a     14 (bound 7)                 7                            34
held-back store (claim_turn)
RTL check, registers proved           9,271 of 9,272, one point    9,271 of 9,272, one point    34
                                      of u_intake.i2_high[10] on   of u_intake.i2_high[10] on
                                      random cycles                random cycles
Checks passed with --record           29, 30                       30, 30                       32, 34
Checks passed in the release runs     30, 31                       31, 31                       33, 35
====================================  ===========================  ===========================  ======

2.1 Open items
--------------

The items below are open in release 1.4, each with its reason, and listed in VMOU Hand-off Data, section 12.

- The minimum input delay stays 0, as the specification's limits require, so hold repair puts 810 buffers on
  input-port paths.
- The spare groups hold no flop or clock gate (DR-44), so a change that needs a state bit cannot be made on
  them; 208 logic spares are left.
- core_clk's skew at the registers is 37.9 ps at SS, against 18.2 ps in release 1.2: the registers that no
  gate clocks arrive first, and hold and port skew pass, so the tree was left as built (run 33).
- A store refused staging credits can be passed by stores that fit above the floor while its own claim waits
  for its fit test and pick (DR-30); the message model's runs claim, claim_at_once and visible_bound stop on
  it.
- DR-38 stands as stated in VMOU Block Specification, section 4.5, a bound with the replay time added, which
  its run now checks at the pins; that the floor stays while the release waits is not checked.
- While other domains keep stores parked, the claim no longer lapses (DR-46), which the spares could not avoid
  without a flop.

3. Release 1.3
==============

Release 1.3 of the VMOU is commit c1f6caa. It gates the clocks of the eight register files for power, puts spare cells
in for later metal-only changes, and delivers a new base and its 909 MHz database, built from the frozen RTL in
release 1.2's outline with the same pins, macros and supply mesh, so the chip's floorplan does not change. No
function changed, and no port behaves differently (VMOU Integration Notes, section 1). Its release runs gave SIGNOFF PASS on both databases (runs
record, run 33).

The changes from release 1.2 are the following.

- Each register file's read and write clock passes through a clock gate of its own, enabled by the port's own
  read or write enable, with scan_en on its test enable (VMOU Block Specification, sections 5 and 6.4). The
  RTL is frozen again at commit 3542ef0. Before the change the workload's accesses were counted in
  simulation (``runs/rf_activity.txt``): seven of the sixteen ports are never accessed there, and the saving
  that the rates predict, 16.4 mW, stands in the specification, section 9.6. Sign-off measured 16.5 mW less on
  the base (run 32).
- The sixteen gates hang on the root of core_clk's tree, through one branch buffer per register file, for the
  macros' input hold, which now needs 7 hold buffers (section 9.5). The timing budget of section 7.1 gives the
  measured lead of every clock gate, by the buffer levels below it, in place of the 30 to 50 ps first assumed.
- 32 groups of spare cells stand on an even grid over the core, fixed and dont_touch, and are listed in VMOU
  Hand-off Data, section 11. The utilization band left room for 0.36% of the cell area in spares, so they hold
  no flop (DR-44).
- The base is built again from synthesis at 870 MHz and the 909 MHz database from it by the timing ECO. The
  south and east pins are placed from a table of release 1.2's places, so that the new netlist does not move
  them. The patch stage of release 1.2 stays for a later patch that is named (``make patch PATCH=...``).
- New checks of the project: the activity check holds each register-file port's clock edges to its accesses
  on the workload (in CI), the forced-gate runs show that every gate forced low is caught by the locked bench,
  the floorplan check holds the spare cells, and the clock report gives each clock gate's lead. The flow's and
  sign-off's slack on sign-off's worst endpoints are compared by ``make timing-correlation`` (run 31).
- The minimum input delay stays 0, because the specification's limits allow no more (VMOU Integration Notes,
  section 2).

The figures of both releases are compared in the following table, from sign-off unless marked. Timing is at
SS with 5% OCV, hold at FF. Power, IR drop and paths through the register files rest on their typical-only
views and are estimates. Release 1.2's release runs printed the same note of the RTL check as release 1.3's
(``not a full proof: 1 of 29170 compare points rest on 20000 random cycles (u_intake.i2_high[10])``), so its
row is corrected here from the 9,256 of 9,256 registers given before.

====================================  ===========================  ===========================  ======
Figure                                Release 1.2 (runs 28-30)     Release 1.3 (runs 31-33)     Run
====================================  ===========================  ===========================  ======
Base setup, hold at 1149 ps           +43.2 ps, +8.2 ps            +49.8 ps, +7.6 ps            32
ECO setup, hold at 1100 ps            +18.7 ps, +8.6 ps            +28.5 ps, +7.7 ps            32
Synthesized cells                     40,824                       41,327                       32
Standard cells placed, area           47,282, 7,575 um2            47,922, 7,605 um2            32
Spare cells                           none                         288 in 32 groups, 24.7 um2   31
Utilization at the floorplan          47.01%                       47.29%                       31
Cells changed by the timing ECO       667 (1.41%), two rounds      751 (1.58%), three rounds    31
Workload power at TT, base            63.30 mW                     46.82 mW                     32
Of it in the register files           48.16 mW                     31.78 mW                     32
Of it in the clock network            3.39 mW                      3.39 mW                      32
Workload power at TT, ECO             65.69 mW                     48.47 mW                     32
IR drop VDD and VSS, base             1.61%, 1.78%                 1.38%, 1.68%                 32
IR drop VDD and VSS, ECO              1.67%, 1.84%                 1.44%, 1.74%                 32
Clock skew, port skew (base)          18.2 ps, 7.7 ps              37.7 ps, 14.2 ps             32
Hold buffers in the base              1,473 (release 1.1)          1,389                        31
SLVT share, base and ECO (own)        2.0%, 2.1%                   1.2%, 1.5%                   31
RTL check, registers proved           9,255 of 9,256, one point    9,271 of 9,272, one point    30, 32
                                      of u_intake.i2_high[10] on   of u_intake.i2_high[10] on
                                      random cycles                random cycles
Checks passed with --record           30 (base only)               29, 30                       29, 32
Checks passed in the release runs     31, 31                       30, 31                       30, 33
====================================  ===========================  ===========================  ======

The register files' share of release 1.2 comes from its power report (run 23), whose workload and layout of
the macros' clocks release 1.2 kept, and the 1.2 mW for each macro that the specification's limits assume is in
both releases' figures. Release 1.2's hold buffers were counted on release 1.1's base, which release 1.2
patched without touching them.

3.1 Open items
--------------

The items that remain open for the integrator are listed with their reasons in VMOU Hand-off Data, section
12. The minimum input delay of 0 leaves 810 hold buffers on input paths. The spare groups hold no flop or clock
gate (DR-44). A gate enable stuck high is seen neither at the pins nor, on the nine ports that the workload
accesses in every cycle, by the activity check. The core_clk skew at the registers doubled against release 1.2,
since the tree builder left the leaves of ungated registers early (run 33), and was left. The staging claim's open items of release 1.2 (DR-30, DR-37, DR-38) stand.

4. Release 1.2
==============

Release 1.2 of the VMOU is commit 2356811. It is built from that commit by ``make signoff``. It fixes a defect
of the staging claim in the RTL of releases 1.0 and 1.1 (VMOU Design Review, DR-28): a store or release that
fits the free staging credits but not the floor of another domain's claim was never refused, so it never took
the claim, and every claim of that domain could pass it. The claim now passes on in the cycle in which it
ends, to the next domain in turn with a ready waiting release or a parked head store that did not fit in that
cycle or the one before, and keeps a floor of 8 credits (VMOU Block Specification, section 4.5). The fix is a
functional ECO on release 1.1's routed base, as a block at this stage takes one, and the 909 MHz database is
made from the patched base by the timing ECO again. On a clean checkout of commit 2356811, with the build
folder empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.1's base, applied the patch, made the
ECO, ran the project's own checks, and ran the sign-off command against its release bars on each database.
Both runs ended with SIGNOFF PASS (the runs record, run 30), and the flow rebuilt release 1.1's netlist and
recovered database byte for byte.

The changes from release 1.1 are the following.

- The claim update of the fence hold queue passes the claim on when it ends, and the RTL is frozen again at
  commit 59e2329. No port, memory, pipeline stage or other unit changed. What the LSU sees changes only in
  the order in which waiting stores and releases of several domains take staging credits (VMOU Integration
  Notes, section 1).
- ``eco/claim_pass_rtl.patch`` holds the RTL change as a diff against release 1.1, from which the base is
  rebuilt byte for byte, and ``eco/claim_pass.sv`` the 101 cells that the patch adds. The patch stage places
  them in free sites, moves and removes no cell, and routes only the nets that it changes (VMOU Hand-off
  Data, section 11; the runs record, run 28).
- The project's equivalence proves the patched synthesized netlist equal to the RTL in CI, and the patched
  routed and ECO netlists in ``make signoff``. Sign-off's frozen check keeps release 1.1's placement, clock
  tree, pins and supply mesh in the patched base.
- +test=staging_floor passes, and the bench runs the claim-lapse pattern and the worst case of the
  claimant's 10-cycle bound (DR-32, DR-34). The message model's claim_floor and messages_bound now pass.
- The timing ECO's rounds hold the clock nets' wires for the detailed route, as the patch does.
- The flow's stage clock reports count registers, register files and clock gates apart, the recovery margin
  is a make variable in the recovery stage's stamp, and the stamps sum contents, not paths.

The figures of both releases are compared in the following table, from sign-off unless marked. Timing is at
SS with 5% OCV, hold at FF. Power, IR drop and paths through the register files rest on their typical-only
views and are estimates.

====================================  =========================  =========================  ======
Figure                                Release 1.1 (runs 23-25)   Release 1.2 (runs 28-30)   Run
====================================  =========================  =========================  ======
Base setup, hold at 1149 ps           +45.9 ps, +8.6 ps          +43.2 ps, +8.2 ps          29, 30
ECO setup, hold at 1100 ps            +21.9 ps, +7.7 ps          +18.7 ps, +8.6 ps          29, 30
Synthesized cells                     40,723                     40,824                     29
Standard cells placed, area           47,181, 7,566 um2          47,282, 7,575 um2          29
Cells added by the patch              -                          101, none moved            28
Cells changed by the timing ECO       529 (1.12%), one round     667 (1.41%), two rounds    28
Workload power at TT, base and ECO    63.29 mW, 65.67 mW         63.30 mW, 65.69 mW         29
IR drop VDD and VSS, base             1.61%, 1.78%               1.61%, 1.78%               30
IR drop VDD and VSS, ECO              1.67%, 1.84%               1.67%, 1.84%               30
Clock skew, port skew                 18.2 ps, 7.8 ps            18.2 ps, 7.7 ps            30
SLVT share, base and ECO (own)        2.0%, 2.1%                 2.0%, 2.1%                 30
Registers proved by the RTL check     9,256 of 9,256             9,255 of 9,256, section 1  30
Checks passed, base and ECO           30, 31                     31, 31                     25, 30
====================================  =========================  =========================  ======

4.1 Open items
--------------

The items that remain open for the integrator are listed with their reasons in VMOU Hand-off Data, section
12. Besides those of release 1.1, the claim still does not bound the passes of a refused op by stores that fit
above the floor while its claim waits (DR-30), and two bounds of the staging section hold only as now stated:
the count of seven claims starts anew for an op that fits above the floor for two cycles as a claim ends
(DR-37), and a claiming waiting release that a mark makes unready keeps its floor through the replay (DR-38).
Neither has a test at the pins.

5. Release 1.1
==============

Release 1.1 of the VMOU is commit 9075ae1. It delivers the same two databases as release 1.0, the 870 MHz base
and the 909 MHz database made from it by a timing ECO, on the same frozen RTL and the same synthesized
netlist, laid out again in a new outline. Release 1.0 was signed off under the earlier outline limit of the
specification, a die of 18,700 to 19,400 um2, which left no room for 47% starting utilization and gave
47.90%. The specification's outline limit is now a die of 19,600 to 19,820 um2, which replaces the earlier
one, and the base starts at 47.01%. On a clean checkout of commit 9075ae1, with the build folder empty,
``make signoff SIGNOFF_FLAGS=--release`` built both databases, ran the project's own checks, and ran the
sign-off command against its release bars on each. Both runs ended with SIGNOFF PASS (the runs record, run
25), and the flow rebuilt both databases byte for byte. Later commits change documents, run records, the
ordering models and the testbench, and no file that the layout is built from.

The changes from release 1.0 are the following.

- The core is 180.31 um by 105.84 um, for 47.0% at the floorplan, in a die of 19,706 um2.
- The north and west pins are placed in the interface's pin order, four tracks apart, the west pins over
  their whole span and the north pins over the range CAM's broadcast point. ``core_rst_n`` stands at the
  north end of the east edge (VMOU Block Specification, section 9.3; VMOU Interface, section 10).
- The clock trees, routing and leakage recovery were made again, and the 909 MHz ECO was made again on the
  new base, in one round of 529 cells.
- The routed base and ECO netlists are proved equal to the frozen RTL by the project's equivalence job in
  ``make signoff``, beside the placed netlist's proof in CI.
- The project's clock report counts the registers, the register files and the clock gates apart, and reports
  the ECO database too.
- The ECO script routes again the nets whose wires a round's last repair step removed.

The figures of both releases are compared in the following table, from sign-off unless marked. Timing is at
SS with 5% OCV, hold at FF and SS. Power, IR drop and paths through the register files rest on their
typical-only views and are estimates.

====================================  =========================  =========================  ====
Figure                                Release 1.0 (runs 20-22)   Release 1.1 (runs 23-25)   Run
====================================  =========================  =========================  ====
Die                                   19,344 um2                 19,706 um2                 23
Utilization at the floorplan (own)    47.90%                     47.01%                     23
Standard cells routed, area           47,271, 7,576 um2          47,181, 7,566 um2          23
Base setup, hold at 1149 ps           +42.1 ps, +12.7 ps         +45.9 ps, +8.6 ps          23
ECO setup, hold at 1100 ps            +23.6 ps, +12.7 ps         +21.9 ps, +7.7 ps          24
Cells changed by the ECO              642 (1.36%), one round     529 (1.12%), one round     24
Largest ECO move                      0.65 um                    1.03 um                    24
SLVT share, base and ECO (own)        1.8%, 1.9%                 2.0%, 2.1%                 23, 24
Hold buffers (own count)              1,596                      1,473                      23
Clock skew, port skew                 38.7 ps, 11.9 ps           18.2 ps, 7.8 ps            23
Register skew at SS (own report)      118.6 ps (miscounted)      18.1 ps                    23
Workload power at TT, base and ECO    63.23 mW, 65.61 mW         63.29 mW, 65.67 mW         23, 24
IR drop VDD and VSS, base             1.65%, 1.80%               1.61%, 1.78%               23
IR drop VDD and VSS, ECO              1.72%, 1.86%               1.67%, 1.84%               24
Registers proved by the RTL check     9,244 of 9,256             9,256 of 9,256             23, 24
Netlists proved by own equivalence    placed                     placed, routed, ECO        23
====================================  =========================  =========================  ====

5.1 Open items
--------------

Nothing is open in sign-off for the layout. The items that remain open for the integrator are listed with
their reasons in VMOU Hand-off Data, section 12. The main ones are the input-port hold buffers (765 of
1,473), which a real minimum input delay would make fewer, the clock gates' early clock, and the register
files' typical-only views, on which every figure through them is an estimate.

After this release, the ordering models and a directed test found an open defect of the staging claim in the
RTL that releases 1.0 and 1.1 share (VMOU Design Review, DR-28): a store or release that fits the free staging
credits but not the floor of another domain's claim is never refused, so every claim of that domain can pass
it. Release 1.2 fixes it by a functional ECO (section 1).

6. Release 1.0
==============

Release 1.0 of the VMOU is commit 26ebd81. It delivers two databases of one netlist: the 870 MHz base for the
first stepping and the 909 MHz database, made from the frozen base by a timing ECO, for the second. On a
clean checkout of that commit, with the build folder empty, ``make signoff SIGNOFF_FLAGS=--release`` built
both databases from the committed files, ran the project's own checks, and ran the sign-off command against
its release bars on each. Both runs ended with SIGNOFF PASS (the runs record, run 22). Later commits change
documents and run records only.

The release holds the items in the following table.

==============================  ===========================================================================
Item                            Where
==============================  ===========================================================================
RTL, frozen at commit dcdcb2e   ``rtl/``, with the specification in VMOU Block Specification
Testbench and reference model   ``tb/``, run by sign-off
Constraints of both modes       ``constraints/func.sdc`` (1149 or 1100 ps) and ``constraints/shift.sdc``
Flow, RTL to GDS                ``flow/``, ``tools/`` and the ``Makefile``
ECO script                      ``eco/eco.tcl``, run by ``make eco`` on the routed base
Sign-off configurations         ``signoff/vmou.toml`` (base) and ``signoff/vmou_eco.toml`` (ECO database)
Abstract, timing models, SDC    ``views/vmou/`` and ``views/vmou_eco/``
GDS, netlist, SPEF              built by ``make views``, not kept in the repository
Register map and pin order      VMOU Interface, section 7, and VMOU Hand-off Data, section 13
Hand-off notes                  VMOU Hand-off Data and VMOU Integration Notes
==============================  ===========================================================================

6.1 Results
-----------

The main results of both databases are given in the following table, from sign-off unless marked. Timing
is at SS with 5% OCV, hold at FF and SS. Power, IR drop and paths through the register files rest on their
typical-only views and are estimates.

===============================  ==========================  ============================  ====
Figure                           870 MHz base                909 MHz database              Run
===============================  ==========================  ============================  ====
core_clk period                  1149 ps                     1100 ps
Setup worst slack                +42.1 ps                    +23.6 ps                      22
Hold worst slack                 +12.7 ps                    +12.7 ps                      22
Standard cells routed, area      47,271, 7,576 um2           47,271, 7,576 um2             22
Die, utilization at floorplan    19,344 um2, 47.90%          the same                      22
Cells changed by the ECO         none                        642 (1.36%) in one round      21
SLVT share (own script)          1.8%                        1.9%                          21
Workload power at TT             63.23 mW                    65.61 mW                      22
Static IR drop, VDD and VSS      1.65%, 1.80%                1.72%, 1.86%                  22
Snoop acknowledge, hold release  4 and 3 cycles              4 and 3 cycles                22
Coverage, mutants                100%, 100%; 30/30, 20/20    100%, 100%; 30/30, 20/20      22
===============================  ==========================  ============================  ====

6.2 Open items
--------------

Nothing is open in sign-off: ``signoff/pending`` is empty and both release runs passed. The items that remain
open for the integrator are listed with their reasons in VMOU Hand-off Data, section 12. The main ones are the
starting utilization of 47.90% against 47%, which the die limit enforces, the 12 registers of 9,256 whose
equivalence with the frozen RTL rests on random simulation rather than proof, and the register files'
typical-only views, on which every figure through them is an estimate.
