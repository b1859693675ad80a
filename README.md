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

## Release 1.0

Release 1.0 is commit 26ebd81. On a clean checkout of that commit, with `build/` empty, `make signoff
SIGNOFF_FLAGS=--release` built both databases from the committed files, ran the project's own checks and
ended with SIGNOFF PASS in both release runs, `signoff/vmou.toml` for the 870 MHz base and
`signoff/vmou_eco.toml` for the 909 MHz database (run 22). Later commits change documents and run records
only. The release notes are `doc/release_notes.rst`.

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 20 built
and signed off the 870 MHz base, run 21 made and signed off the 909 MHz ECO database, and run 22 is the pair
of release runs, which repeated the sign-off figures of both. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates, and hold at the fast corner. Figures that rest on the SRAMs' typical-only views
(paths through the macros, power and IR drop) are estimates.

| Target | Specification | 870 MHz base | 909 MHz ECO database | Run |
|---|---|---|---|---|
| Setup | slack >= 0 at 1.149 ns, 1.100 ns | +42.1 ps | +23.6 ps | 22 |
| Hold, both corners | slack >= 0 | +12.7 ps | +12.7 ps | 22 |
| Timing ECO | resize, swap, buffer, move within 10 um, at most 5% of instances | | one round, 642 cells (1.36%), largest move 0.65 um | 21 |
| Starting utilization | 47% | 47.90% at the floorplan (the die limit of 19,400 um2 allows no more room) | the same | 20 |
| Die area | 18,700 to 19,400 um2 | 19,344 um2 | the same | 22 |
| SLVT share of cells | at most 35% (25% at the base) | 1.8% | 1.9% | 21 |
| Static IR drop per rail | at most 3% | VDD 1.65%, VSS 1.80% (estimate) | VDD 1.72%, VSS 1.86% (estimate) | 22 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 4 cycles | 22 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 3 cycles | 22 |
| Allocations, completions, snoop lookups per 1000 cycles | at least 1000, 2000, 2000 | 1000, 2000, 2000 | 1000, 2000, 2000 | 22 |
| Size | about 50,000 cells | 40,723 synthesized, 47,271 routed | 47,271 routed | 22 |
| Forward progress | the oldest load of a domain commits | at most 1 replay after protection; random seeds 1 to 300 pass | the same logic | 20 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | the same | 22 |
| Equivalence with the frozen RTL | proved | 9,244 of 9,256 registers proved, 12 by random simulation | the same | 22 |
| Workload power (TT) | | 63.23 mW, 48.16 mW of it in the register files (estimate) | 65.61 mW, 49.87 mW (estimate) | 22 |
| Standard-cell leakage at SS | | 466.0 uW before recovery, 207.2 uW after (flow) | | 20 |
| Hold buffers | | 1,596 (3,919 in run 18) | the same | 20 |
| Clock skew, port skew (core_clk) | | 38.7 ps, 11.9 ps | 38.7 ps, 11.9 ps | 22 |

## Status

Closed: both databases give SIGNOFF PASS on every check, in the whole runs with `--record` (run 20 for the
base, run 21 for the ECO database) and in the release runs on commit 26ebd81 (run 22). The RTL, frozen at
commit dcdcb2e, protects the oldest uncommitted load or acquire of each domain from new marks, so a load
replays at most once after it becomes protected, and it reserves staging credits when a store is released to
address generation, so other domains pass a store that waits for them (VMOU Design Review, DR-20 and DR-23
to DR-27). The flow recovers leakage after routing, stitches the scan chains in the order of the clock leaves
and clocks the register files early. The timing ECO (`eco/eco.tcl`) takes the base to 909 MHz in one round on
the routed database, rerouted and extracted again, and stops on each of its limits (run 21). The hand-off
views of both databases are built by `make views`; their abstracts, timing models and constraints are kept in
`views/` and rebuilt identically in the release runs. No pending row is left, so `signoff/pending` is gone.

Open, and listed with their reasons in `doc/handoff.rst`, section 11:

- The starting utilization is 47.90%, not 47%, because the specification's die limit leaves no more room
  for the RTL of run 20, which is 6% larger than the netlist the limit was set from.
- Sign-off proves 9,244 of the 9,256 registers equal to the frozen RTL; the other 12 (`u_intake.i2_high`)
  rest on 64 random runs of 20,000 cycles without a difference.
- The project's own clock report counts a register skew of 118.6 ps at SS, against sign-off's 38.7 ps; the
  early registers behind it were not identified.
- Hold repair puts 956 buffers on input-port paths, more than a chip driver with a real minimum delay needs.
- The pipeline model's two-lane configuration was not searched to the end, and the message model does not
  check the staging claim's fairness.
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
