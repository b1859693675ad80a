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

## Release 1.5

Release 1.5 fixes two defects of release 1.4 and delivers a new base and its 909 MHz database, built from the
fixed RTL in the same outline, with the same pins, macros, supply mesh and spare cells. A waiting release no
longer leaves its register in the third snoop stage of an invalidation that marks an older load of its domain
(DR-51 of `doc/design_review.rst`). The register port gives the acknowledge, the read data and the bank one
access decision at every edge, however close to an edge either reset falls, and acknowledges an access only
when the core reset stayed out of the bank for two edges after it, so a read is never acknowledged with an
earlier read's data (DR-52 to DR-54). The acknowledge comes two core_clk cycles later than in release 1.4. No
other port behaves differently. Release 1.5 is commit bd3f39f. Release 1.4 is still built from its own commit, 77e99b0, by `make signoff`.
The change files of earlier releases are kept outside the build and run only at their release's commit:
release 1.2's functional patch in `eco/release_1.2/` at commit 2356811, and release 1.4's metal-only change
in `eco/release_1.4/` with `tools/spare_synth.tcl` at commit 77e99b0.
The release notes, with the figures of releases 1.4 and 1.5 side by side, are `doc/release_notes.rst`.

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 36 built
the base and its 909 MHz database from the files of commit b5eccad and signed both off in whole runs with
`--record`; the mutation check was run again after commit c90a792 added a test. Run 37 is the pair of release
runs of commit bd3f39f from a clean checkout, whose layouts, views and figures came out byte for byte as run
36's. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold at the fast corner. Figures that rest on the SRAMs'
typical-only views (paths through the macros, power and IR drop) are estimates.

| Target | Specification | 870 MHz base | 909 MHz ECO database | Run |
|---|---|---|---|---|
| Setup | slack >= 0 at 1.149 ns, 1.100 ns | +52.4 ps | +29.0 ps | 36 |
| Hold, both corners | slack >= 0 | +10.2 ps | +10.2 ps | 36 |
| Release against an S3 hit (DR-51) | a release's groups issue after the older groups, reissued ones included | 48 of 48 cases at the pins (4 failed on release 1.4) | the same netlist logic | 36 |
| Register port in either reset (DR-52) | no acknowledge with an earlier read's data; a write uses its own fields | reset crossing check and 21 cfg reset cases pass (both failed on release 1.4) | the same | 36 |
| Register-file clock gating | every read and write clock gated | 16 of 16 ports; clock edges equal to accesses on the workload | the same | 36 |
| Timing ECO | resize, swap, buffer, move within 10 um, at most 5% of instances | | three rounds, 574 cells (1.22%), largest move 1.13 um | 36 |
| Starting utilization | 47% | 47.28% at the floorplan with the spare cells | the same | 36 |
| Spare cells | spread over the core, up to about 1% of the cell area | 32 groups, 288 cells (0.36%), all free | the same | 36 |
| Die area | 19,600 to 19,820 um2 | 19,706 um2 | the same | 36 |
| SLVT share of cells | at most 35% (25% at the base) | 2.0% | 2.1% | 36 |
| Static IR drop per rail | at most 3% | VDD 1.17%, VSS 1.68% (estimate) | VDD 1.21%, VSS 1.74% (estimate) | 36 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | the same | 36 |
| Equivalence with the RTL | proved | placed, routed and ECO netlists by the project's proof; sign-off's RTL check 9,276 of 9,276 registers | the same | 36 |
| Clock skew, port skew (core_clk, sign-off) | | 28.6 ps, 10.7 ps | 28.7 ps, 10.7 ps | 36 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 4 cycles | 36 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 3 cycles | 36 |
| Allocations, completions, snoop lookups per 1000 cycles | at least 1000, 2000, 2000 | 1000, 2000, 2000 | 1000, 2000, 2000 | 36 |
| Size | about 50,000 cells | 40,696 synthesized, 47,129 placed | 47,129 placed | 36 |
| Workload power (TT) | | 46.53 mW, 31.77 mW of it in the register files (estimate) | 48.15 mW, 32.73 mW of it in the register files (estimate) | 36 |

## Status

Closed at release 1.5: the release against an S3 hit of DR-51 and the register port in either reset of DR-52
to DR-54, each with a test or check that failed on release 1.4 and passes on the fixed RTL and on both
netlists, on a new base and its 909 MHz database. Both databases gave SIGNOFF PASS in whole runs with
`--record` (run 36) and again in the release runs of commit bd3f39f (run 37). Sign-off's RTL check proves every register's next state of each database.
The hand-off views of both databases are built by `make views` and kept in `views/`.

Open, and listed with their reasons in `doc/handoff.rst`, section 12:

- The minimum input delay stays 0, as the specification's limits require, so hold repair puts 756 buffers on
  input-port paths.
- The spare groups hold no flop or clock gate, because the utilization band left room for 0.36% of the cell
  area in spares, not the 1% aimed at (DR-44); a change that needs a state bit cannot be made on them.
- The clock skew at the registers is 28.6 ps, against 18.2 ps in release 1.2, with the registers that no gate
  clocks arriving first; hold and port skew pass, so the tree was left as built.
- A store refused staging credits can still be passed by stores that fit above the floor while its own claim
  waits for its fit test and pick (DR-30).
- DR-38 stands as stated, a bound with the replay time added, which its run checks at the pins; that the floor
  stays while the release waits is not checked.
- While other domains keep stores parked, the claim no longer lapses, so a store of a domain with nothing
  parked then needs 8 more credits free to leave from intake (DR-46).
- The reset crossing check does not follow two registers that take one reset at different edges; in the
  register port the two-edge confirmation covers it, which no simulation without delays can show (DR-53,
  DR-54).
- The register files' clock gates see their clock up to 158 ps before the registers (run 36), and a gate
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
| `make views` | hand-off views of both databases: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC of each mode |
| `make update-views` | copies LEF, Liberty and SDC of both databases into `views/`, where sign-off compares them |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make equivalence-final` | routed base and ECO netlists proved equal to the RTL |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
| `make reset-crossings` | every element that an asynchronously asserted reset reaches is reset by it or a synchronizer's first stage, on the RTL or on `RESET_CROSSINGS_NETLIST` |
| `make scan_check` | scan shift simulation through all nine chains |
| `make measure` | clock skew, insertion delay, clock-gate leads, registers by clock driver, hold buffers and SLVT share of the routed design |
| `make gate-enables` | enable paths of the register files' clock gates, placed and routed |
| `make timing-correlation` | the flow's and sign-off's slack on sign-off's 20 worst setup and hold endpoints |
| `make rf-activity-check` | each register-file port's clock edges against its accesses on the workload |
| `make rf-gate-force` | each register-file gate enable forced low and high against the bench and the activity check |
| `make patch PATCH=eco/NAME PATCH_PREFIX=P` | a functional patch on the routed base (none in this release) |
| `make signoff` | both databases from the committed files to GDS and views, the project's own checks, then the whole sign-off run of each (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make model` | Murphi models of the ordering protocol (outside CI, needs the rumur package) |
| `make seeds` | random seeds 1 to 300 of the testbench, outside sign-off |
| `make pictures` | the placement coloured by unit and the global-route usage per gcell |
| `make ci` | the test command |

The test command is `make ci` (run by `.ci/run`). It runs `signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the reset crossing check of the RTL, the
register files' activity check, the flow through placement with equivalence, the floorplan check, the scan
shift, and `signoff run --early` on the placed design.
The base is signed off with `signoff run signoff/vmou.toml` and the ECO database with
`signoff run signoff/vmou_eco.toml`, after `make finish eco views`.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
