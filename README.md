# VMOU: vector memory-ordering unit

The VMOU sits in each vector core of the server CPU, beside the load/store unit. It takes one decoded
vector load, store, fence, acquire or release per cycle from vector issue, gives it one of 64 in-flight
entries, orders the entries within eight ordering domains and commits them in order within each domain.
Two coherence invalidations from the L2 slice are compared every cycle against the 64-byte-line range of
every entry, and a load or acquire that is hit before it commits is replayed from its address records.
The block is flat, in ASAP7, with eight SRAM macros, and is built for core_clk at 870 MHz (first stepping)
and 909 MHz after a timing ECO (second stepping). The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the integration notes are in `doc/integration.rst`, and the hand-off
views of both databases are described in `doc/handoff.rst`.

![Routed layout](runs/layout.png)

## Release 1.4

Release 1.4 fixes the turn of the staging claim (DR-37 of `doc/design_review.rst`) as a metal-only change on
the spare cells of both release 1.3 databases. With eight domains, a store that fitted above the floor when a
claim ended, while the heads of other domains were picked first, took no turn and could wait for 14 claims of
other domains, where the specification promises seven. The claim now passes at its end to every parked head
store. The change adds no state, so its 16 gates (an AOI21 and an inverter a domain) take spare cells, and
only the 48 changed nets are routed again: every cell, fill, the clock tree, the pins and the supply mesh are
release 1.3's, which sign-off's frozen check confirms against each database's own release 1.3 layout (run 34).
No port's protocol changed. Release 1.4 is commit 77e99b0, whose release runs from a clean checkout (run 35)
gave SIGNOFF PASS on both databases.

Release 1.3 is still built from its own commit, c1f6caa, by `make signoff`; this commit builds release 1.3's
two databases the same way, from `rtl/` with `eco/claim_turn_rtl.patch` taken back, and `make start-compare`
shows that their kept views and pictures equal release 1.3's byte for byte. The release notes, with the
figures of releases 1.3 and 1.4 side by side, are `doc/release_notes.rst`. The spares used and those left,
and how the next change runs the metal-only stage, are in `doc/handoff.rst`, section 11.

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 34 made the
metal-only change on release 1.3's databases, built by this repository's `make` from the files of commit
23d2b5f, and signed both off in whole runs with `--record`. Run 35 is the pair of release runs of commit
77e99b0, which adds only documents and the record to 23d2b5f, and its layouts, views and figures came out
byte for byte as run 34's. Runs 31 and 32 built and signed off release 1.3, whose cells, clock tree and supply
mesh release 1.4 keeps. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold at
the fast corner. Figures that rest on the SRAMs' typical-only views (paths through the macros, power and IR
drop) are estimates.

| Target | Specification | 870 MHz base | 909 MHz ECO database | Run |
|---|---|---|---|---|
| Setup | slack >= 0 at 1.149 ns, 1.100 ns | +49.4 ps | +28.5 ps | 34 |
| Hold, both corners | slack >= 0 | +7.6 ps | +7.45 ps | 34 |
| Staging claim turn | at most seven claims of other domains (section 4.5) | 7 at the pins (14 on release 1.3's RTL) | the same netlist logic | 34 |
| Metal-only change | wires and vias only, on spare cells | 16 spares, 48 nets; 0 cells added, removed, resized or moved | the same spares and connections; the same | 34 |
| Register-file clock gating | every read and write clock gated | 16 of 16 ports; clock edges equal to accesses on the workload | the same | 31, 34 |
| Timing ECO | resize, swap, buffer, move within 10 um, at most 5% of instances | | three rounds, 751 cells (1.58%), largest move 0.27 um; against the changed base 746 resized, 6 moved | 31, 34 |
| Starting utilization | 47% | 47.29% at the floorplan with the spare cells | the same | 31 |
| Spare cells | spread over the core, up to about 1% of the cell area | 32 groups, 288 cells (0.36%); 16 used, 208 logic spares left | the same | 34 |
| Die area | 19,600 to 19,820 um2 | 19,706 um2 | the same | 34 |
| SLVT share of cells | at most 35% (25% at the base) | 1.2% | 1.5% | 31 |
| Static IR drop per rail | at most 3% | VDD 1.38%, VSS 1.68% (estimate) | VDD 1.44%, VSS 1.74% (estimate) | 34 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | the same | 34 |
| Equivalence with the RTL | proved | synthesized, changed base and ECO netlists by the project's proof; release 1.3's base fails it; sign-off's RTL check 9,271 of 9,272 registers, with `u_intake.i2_high[10]` on random cycles | ECO netlist, the same | 34 |
| Clock skew, port skew (core_clk, sign-off) | | 37.9 ps, 14.2 ps | 37.7 ps, 14.2 ps | 34 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 4 cycles | 34 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 3 cycles | 34 |
| Allocations, completions, snoop lookups per 1000 cycles | at least 1000, 2000, 2000 | 1000, 2000, 2000 | 1000, 2000, 2000 | 34 |
| Size | about 50,000 cells | 41,343 synthesized with the change's gates, 47,922 placed | 47,922 placed | 34 |
| Workload power (TT) | | 46.82 mW, 31.78 mW of it in the register files (estimate) | 48.47 mW, 32.74 mW of it in the register files (estimate) | 34 |

## Status

Closed at release 1.4: the claim turn of DR-37, with its run at the pins failing on release 1.3's RTL and
passing on the fixed RTL and on both changed netlists, as a metal-only change on both databases that
sign-off's frozen check confirms against each one's release 1.3 layout. Both databases gave SIGNOFF PASS in
whole runs with `--record` (run 34) and again in the release runs of commit 77e99b0 (run 35). Sign-off's RTL
check proves 9,271 of the 9,272 registers' next states of each database and leaves `u_intake.i2_high[10]` to
64 random runs of 20,000 cycles, as in releases 1.2 and 1.3; the project's own equivalence proof of the same
netlists covers every compare point. The hand-off views of both databases are built by `make views` and kept in `views/`.

Open, and listed with their reasons in `doc/handoff.rst`, section 12:

- The minimum input delay stays 0, as the specification's limits require, so hold repair puts 810 buffers on
  input-port paths.
- The spare groups hold no flop or clock gate, because the utilization band left room for 0.36% of the cell
  area in spares, not the 1% aimed at (DR-44); a change that needs a state bit cannot be made on them.
- The clock skew at the registers is 37.9 ps, against 18.2 ps in release 1.2. The registers that no gate
  clocks arrive first, up to 22.7 ps before the mean, as the tree builder balanced the gated branches and
  left its own leaves early (run 33). It was left, because hold and port skew pass.
- A store refused staging credits can still be passed by stores that fit above the floor while its own claim
  waits for its fit test and pick (DR-30).
- DR-38 stands as stated, a bound with the replay time added, which its run checks at the pins; that the floor
  stays while the release waits is not checked.
- While other domains keep stores parked, the claim of release 1.4 no longer lapses, so a store of a domain
  with nothing parked then needs 8 more credits free to leave from intake (DR-46); a fix needs a flop a domain.
- The register files' clock gates see their clock up to 176 ps before the registers (run 31), and a gate
  enable stuck high is not seen at the pins (runs/rf_gate_force.txt).
- The register files have no layout in the kit, so they are empty cells in the GDS.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst` (with their versions and which step each
runs), together with the ASAP7 platform of the installed flow scripts, KLayout and Verilator.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, power grid, scan, placement |
| `make finish` | routing, leakage recovery, fill, final DEF, netlist, SPEF and GDS of the base, layout picture |
| `make eco` | the 909 MHz ECO database and GDS from the routed base |
| `make metal`, `make eco-metal` | the metal-only change of release 1.4 on the base and on the 909 MHz database, with their GDS and pictures |
| `make start-compare` | release 1.3's two databases built here, their kept views and pictures compared with release 1.3's |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC of each mode |
| `make update-views` | copies LEF, Liberty and SDC of both databases into `views/`, where sign-off compares them |
| `make equivalence` | placed netlist proved equal to release 1.3's RTL |
| `make equivalence-metal` | synthesized netlist with the change's gates proved equal to `rtl/` |
| `make equivalence-final` | both changed netlists proved equal to `rtl/` |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
| `make scan_check` | scan shift simulation through all nine chains |
| `make measure` | clock skew, insertion delay, clock-gate leads, registers by clock driver, hold buffers and SLVT share of the routed design |
| `make gate-enables` | enable paths of the register files' clock gates, placed and routed |
| `make timing-correlation` | the flow's and sign-off's slack on sign-off's 20 worst setup and hold endpoints |
| `make rf-activity-check` | each register-file port's clock edges against its accesses on the workload |
| `make rf-gate-force` | each register-file gate enable forced low and high against the bench and the activity check |
| `make patch PATCH=eco/NAME PATCH_PREFIX=P` | a functional patch on the routed base (none in this release) |
| `make signoff` | both databases from the committed files to GDS and views, with the metal-only change, the project's own checks, then the whole sign-off run of each and the frozen check of the 909 MHz database against the changed base (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make model` | Murphi models of the ordering protocol (outside CI, needs the rumur package) |
| `make seeds` | random seeds 1 to 300 of the testbench, outside sign-off |
| `make pictures` | the placement coloured by unit and the global-route usage per gcell |
| `make ci` | the test command |

The test command is `make ci` (run by `.ci/run`). It runs `signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the register files' activity check, the
flow through placement with equivalence, the floorplan check, the proof of the change's gates with the RTL
change, the scan shift, and `signoff run --early` on the placed design.
The changed base is signed off with `signoff run signoff/vmou.toml` and the changed ECO database with
`signoff run signoff/vmou_eco.toml`, after `make metal eco-metal views`;
`signoff run signoff/vmou_eco_timing.toml --only frozen` holds the second against the first.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
