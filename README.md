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

## Release 1.2

Release 1.2 is commit 2356811. It fixes a defect of the staging claim in the RTL of releases 1.0 and 1.1 (VMOU
Design Review, DR-28) by a functional ECO on release 1.1's routed base: 101 cells added beside the fence hold
queue, no cell moved or removed, and only the changed nets routed again (run 28). The 909 MHz database is made
again from the patched base by the timing ECO. On a clean checkout of that commit, with `build/` empty,
`make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.1's base from `rtl/` with the patch's RTL change taken
back, applied the patch, made the ECO, ran the project's own checks and ran both release runs. Both ended with
SIGNOFF PASS, 31 checks passed in each (run 30), and the build repeated that of runs 28 and 29 byte for byte.
Release 1.1 is still built from its own commit, 9075ae1 (tag v1.1), by `make signoff`. The release notes, with
the figures of the releases side by side, are `doc/release_notes.rst`, and the patch is described in
`doc/handoff.rst`, section 11.

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 28 made the
functional patch and the timing ECO, run 29 recorded sign-off's figures of both databases, and run 30 is the
pair of release runs on commit 2356811. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates,
and hold at the fast corner. Figures that rest on the SRAMs' typical-only views (paths through the macros,
power and IR drop) are estimates.

| Target | Specification | 870 MHz base | 909 MHz ECO database | Run |
|---|---|---|---|---|
| Setup | slack >= 0 at 1.149 ns, 1.100 ns | +43.2 ps | +18.7 ps | 29 |
| Hold, both corners | slack >= 0 | +8.2 ps | +8.6 ps | 29 |
| Functional ECO | tens of cells, no other cell moved, only changed nets routed | 101 cells added, none moved or removed, 185 nets routed, no other | the same base | 28 |
| Timing ECO | resize, swap, buffer, move within 10 um, at most 5% of instances | | two rounds, 667 cells (1.41%), largest move 0.92 um | 28 |
| Starting utilization | 47% | 47.01% at the floorplan | the same | 23 |
| Die area | 19,600 to 19,820 um2 | 19,706 um2 | the same | 29 |
| SLVT share of cells | at most 35% (25% at the base) | 2.0% | 2.1% | 30 |
| Static IR drop per rail | at most 3% | VDD 1.61%, VSS 1.78% (estimate) | VDD 1.67%, VSS 1.84% (estimate) | 30 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | the same | 30 |
| Equivalence with the RTL | proved | 9,256 of 9,256 registers by sign-off; patched synthesized and routed netlists by the project's job | the same, ECO netlist | 28, 30 |
| Clock skew, port skew (core_clk, sign-off) | | 18.2 ps, 7.7 ps | 18.2 ps, 7.7 ps | 30 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 4 cycles | 29 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 3 cycles | 29 |
| Allocations, completions, snoop lookups per 1000 cycles | at least 1000, 2000, 2000 | 1000, 2000, 2000 | 1000, 2000, 2000 | 29 |
| Staging claim | wait bound of the specification, section 4.5 | claimant at exactly 10 cycles in the worst case; `+test=staging_floor` passes | the same logic | 28 |
| Size | about 50,000 cells | 40,824 synthesized, 47,282 placed | 47,282 placed | 29 |
| Workload power (TT) | | 63.30 mW (estimate) | 65.69 mW (estimate) | 29 |

## Status

Closed at release 1.2: both databases give SIGNOFF PASS in the release runs (run 30). The figures that those
runs compare were recorded by runs with `--record` of the eight checks that give them, which passed (run 29).
A whole run of the base with `--record` then gave SIGNOFF PASS and the same figures; the ECO database had no
whole run with `--record`, because two such runs side by side ran the machine out of memory and, one after
the other, left no time for the release runs. The RTL, frozen again at commit
59e2329, passes the staging claim on when it ends to a store or release held back only by the floor (DR-28,
DR-34), and `+test=staging_floor` passes. The patch is proved equal to `rtl/` on release 1.1's synthesized
netlist in CI and on the routed and ECO netlists in `make signoff`, and sign-off's frozen check keeps release
1.1's placement, clock tree, pins and supply mesh in the patched base. Sign-off's RTL check proves every
register of both databases. The hand-off views of both databases are built by `make views` and kept in
`views/`.

Open, and listed with their reasons in `doc/handoff.rst`, section 12:

- Hold repair puts 765 buffers on input-port paths, more than a chip driver with a real minimum delay needs.
- The clock gates see their clock 59 ps before the registers' mean at SS, and 94 ps at the earliest, more than
  the 30 to 50 ps of the timing budget; the paths into their enables meet setup.
- A store refused staging credits can still be passed by stores that fit above the floor while its own claim
  waits for its fit test and pick (DR-30). With eight domains, an op that fits above the floor for two cycles
  as a claim ends takes no turn then, so the bound of seven claims starts anew (DR-37), and a claiming
  waiting release that a mark makes unready keeps its floor through the replay (DR-38). Neither has a test at
  the pins.
- The register files have no layout in the kit, so they are empty cells in the GDS.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst` (with their versions and which step each
runs), together with the ASAP7 platform of the installed flow scripts, KLayout and Verilator.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, power grid, scan, placement |
| `make patch` | release 1.1's routed base through leakage recovery, with the staging-claim patch of `eco/` on it |
| `make finish` | fill, final DEF, netlist, SPEF and GDS of the patched base, layout picture |
| `make eco` | the 909 MHz ECO database and GDS from the routed base |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC of each mode |
| `make update-views` | copies LEF, Liberty and SDC of both databases into `views/`, where sign-off compares them |
| `make equivalence` | placed netlist proved equal to release 1.1's RTL |
| `make equivalence-patch` | release 1.1's synthesized netlist with the patch proved equal to `rtl/` |
| `make equivalence-final` | routed and ECO netlists proved equal to `rtl/` |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
| `make scan_check` | scan shift simulation through all nine chains |
| `make measure` | clock skew, insertion delay and SLVT share of the routed design |
| `make signoff` | both databases from the committed files to GDS and views, the project's own checks, then the whole sign-off run of each (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make model` | Murphi models of the ordering protocol (outside CI, needs the rumur package) |
| `make seeds` | random seeds 1 to 300 of the testbench, outside sign-off |
| `make pictures` | the placement coloured by unit and the global-route usage per gcell |
| `make ci` | the test command |

The test command is `make ci` (run by `.ci/run`). It runs `signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement with
equivalence, the patch's proof on the synthesized netlist, the floorplan check and the scan shift, and
`signoff run --early` on the placed design.
The ECO database is signed off with `signoff run signoff/vmou_eco.toml` after `make eco` and `make views`.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
