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

## Release 1.1

Release 1.1 is commit 9075ae1. It lays out the frozen RTL and netlist of release 1.0 again, in the outline that
the specification now gives for 47% starting utilization (a die of 19,600 to 19,820 um2, in place of the
earlier limit of 18,700 to 19,400 um2 under which release 1.0 was signed off at 47.90%), with the north and
west pins in the interface's order, and makes the 909 MHz ECO again on the new base. On a clean checkout of
that commit, with `build/` empty, `make signoff SIGNOFF_FLAGS=--release` built both databases from the
committed files, ran the project's own checks and ran both release runs, `signoff/vmou.toml` for the 870 MHz
base and `signoff/vmou_eco.toml` for the 909 MHz database. Both ended with SIGNOFF PASS (run 25), and the
flow rebuilt both databases byte for byte. Later commits change documents, run records, the ordering models
and the testbench, and no file that the layout is built from. The release notes, with the figures of both
releases side by side, are `doc/release_notes.rst`.

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 23 built
and signed off the 870 MHz base and run 24 made and signed off the 909 MHz ECO database, both whole with
`--record` on commit f3546cb. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold
at the fast corner. Figures that rest on the SRAMs' typical-only views (paths through the macros, power and
IR drop) are estimates.

| Target | Specification | 870 MHz base | 909 MHz ECO database | Run |
|---|---|---|---|---|
| Setup | slack >= 0 at 1.149 ns, 1.100 ns | +45.9 ps | +21.9 ps | 23, 24 |
| Hold, both corners | slack >= 0 | +8.6 ps | +7.7 ps | 23, 24 |
| Timing ECO | resize, swap, buffer, move within 10 um, at most 5% of instances | | one round, 529 cells (1.12%), largest move 1.03 um | 24 |
| Starting utilization | 47% | 47.01% at the floorplan | the same | 23 |
| Die area | 19,600 to 19,820 um2 | 19,706 um2 | the same | 23 |
| SLVT share of cells | at most 35% (25% at the base) | 2.0% | 2.1% | 23, 24 |
| Static IR drop per rail | at most 3% | VDD 1.61%, VSS 1.78% (estimate) | VDD 1.67%, VSS 1.84% (estimate) | 23, 24 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 4 cycles | 23, 24 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 3 cycles | 23, 24 |
| Allocations, completions, snoop lookups per 1000 cycles | at least 1000, 2000, 2000 | 1000, 2000, 2000 | 1000, 2000, 2000 | 23, 24 |
| Size | about 50,000 cells | 40,723 synthesized, 47,181 routed | 47,181 routed | 23 |
| Forward progress | the oldest load of a domain commits | at most 1 replay after protection; random seeds 1 to 300 pass | the same logic | 20 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | the same | 23, 24 |
| Equivalence with the frozen RTL | proved | 9,256 of 9,256 registers by sign-off; placed and routed netlists by the project's job, 2,224 of 2,224 points | the same, ECO netlist | 23, 24 |
| Workload power (TT) | | 63.29 mW, 48.16 mW of it in the register files (estimate) | 65.67 mW, 49.86 mW (estimate) | 23, 24 |
| Standard-cell leakage at SS | | 480.3 uW before recovery, 210.7 uW after (flow) | | 23 |
| Hold buffers | | 1,473 | the same | 23 |
| Clock skew, port skew (core_clk, sign-off) | | 18.2 ps, 7.8 ps | 18.2 ps, 7.8 ps | 23, 24 |
| Register skew, insertion delay at SS, FF (own report) | | 18.1 ps, 242.9 ps; 16.3 ps, 144.7 ps | the same | 23, 24 |

## Status

Closed at release 1.1: both databases give SIGNOFF PASS on every check in the whole runs with `--record` (runs
23 and 24) and in the release runs (run 25).
The RTL, frozen at commit dcdcb2e, protects the oldest uncommitted load or acquire of each domain from new
marks, and reserves staging credits when a store is released to address generation (VMOU Design Review,
DR-20 and DR-23 to DR-27). The base starts at 47.0% in the specification's outline. The north and west pins
stand in the interface's order, four tracks apart. The flow recovers leakage after routing, stitches the scan
chains in the order of the clock leaves and clocks the register files early. The timing ECO (`eco/eco.tcl`)
takes the base to 909 MHz in one round on the routed database (run 24). Sign-off's RTL check proves every
register of both databases, and the project's equivalence job proves the placed, routed and ECO netlists. The
hand-off views of both databases are built by `make views` and kept in `views/`.

Open, and listed with their reasons in `doc/handoff.rst`, section 11:

- Hold repair puts 765 buffers on input-port paths, more than a chip driver with a real minimum delay needs.
- The clock gates see their clock 59 ps before the registers' mean at SS, and 94 ps at the earliest, more than
  the 30 to 50 ps of the timing budget; the paths into their enables meet setup.
- The staging claim has an open defect in the released RTL: a store or release that fits the free credits but
  not the floor of another domain's claim is never refused, so every claim of that domain can pass it (VMOU
  Design Review, DR-28). `+test=staging_floor` fails on it and stays in the bench, and `signoff/pending` lists
  that run and the coverage, mutant and gate-level checks that cannot run while it fails. Sign-off of the
  commits after release 1.1 therefore ends with SIGNOFF OPEN until a functional ECO fixes it (runs 26 and 27).
  Coverage and mutants were measured on a copy without that run: 100% of lines and branches, 30 of 30 and 20
  of 20 mutants.
- A store refused staging credits can be passed twice before its own release (DR-30), and the staging_wait
  stimulus never approaches its 10-cycle limit (DR-32).
- The register files have no layout in the kit, so they are empty cells in the GDS.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst` (with their versions and which step each
runs), together with the ASAP7 platform of the installed flow scripts, KLayout and Verilator.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, power grid, scan, placement |
| `make finish` | clock trees, routing, leakage recovery, fill, final DEF, netlist, SPEF and GDS, layout picture |
| `make eco` | the 909 MHz ECO database and GDS from the routed base |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC of each mode |
| `make update-views` | copies LEF, Liberty and SDC of both databases into `views/`, where sign-off compares them |
| `make equivalence` | placed netlist proved equal to the RTL |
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
equivalence, the floorplan check and the scan shift, and `signoff run --early` on the placed design.
The ECO database is signed off with `signoff run signoff/vmou_eco.toml` after `make eco` and `make views`.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
