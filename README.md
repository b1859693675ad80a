# VMOU: vector memory-ordering unit

The VMOU sits in each vector core of the server CPU, beside the load/store unit. It takes one decoded
vector load, store, fence, acquire or release per cycle from vector issue, gives it one of 64 in-flight
entries, orders the entries within eight ordering domains and commits them in order within each domain.
Two coherence invalidations from the L2 slice are compared every cycle against the 64-byte-line range of
every entry, and a load or acquire that is hit before it commits is replayed from its address records.
The block is flat, in ASAP7, with eight SRAM macros, and is built for core_clk at 870 MHz (first stepping)
and 909 MHz after a timing ECO (second stepping). The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, and integration notes are in `doc/integration.rst`.

![Routed layout](runs/layout.png)

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 18 is
the whole sign-off of the 870 MHz base on commit 06a71d5, and run 19 that of the 909 MHz ECO database. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold at the fast corner. Figures that rest
on the SRAMs' typical-only views (paths through the macros, power and IR drop) are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at 870 MHz (1.149 ns) | slack >= 0 | +58.8 ps | 18 |
| Hold, both corners | slack >= 0 | +8.6 ps at FF, +23.4 ps at SS | 18 |
| Setup at 909 MHz (1.100 ns) after ECO | slack >= 0 | +41.7 ps, no ECO round needed | 19 |
| Starting utilization | 47% | 47.02% at the floorplan | 02 |
| SLVT share of cells | at most 35% (25% at the base) | 3.4% | 18 |
| Static IR drop per rail | at most 3% | VDD 1.29%, VSS 1.82% (estimate) | 18 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 18 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 18 |
| Allocations per 1000 cycles | at least 1000 | 1000 | 18 |
| Completions per 1000 cycles | at least 2000 | 2000 | 18 |
| Snoop lookups per 1000 cycles | at least 2000 | 2000 | 18 |
| Size | about 38,500 cells (corrected from about 50,000) | 38,461 synthesized, 47,148 routed | 18 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | 18 (repeated on d453a84) |
| Clock skew, core_clk | | 27.8 ps (sign-off), 27.6 ps at SS (own script) | 18 |

## Status

Closed: the 870 MHz base gives SIGNOFF PASS on every check (run 18, commit 06a71d5, repeated on d453a84 with
the record check passing). Its RTL adds a
store-visibility count and staging credits at the LSU interface to the design of runs 01 to 17, after a
second review of the plan showed that a release could become visible before an older store and that staged
stores could deadlock a replay (VMOU Design Review, DR-11 to DR-16). The RTL is frozen at commit a1dfb47;
later commits change the testbench, the layout settings and documents only. The specification, the ordering
models (`make model`), the testbench with twelve runs, constraints for the func and shift modes, and a flow
from RTL to GDS that takes about four minutes on 8 threads are in place, with the project's own checks of the
floorplan, the four-state reset, the scan shift through all nine chains, clock skew and insertion delay, and
the SLVT share.

Open, as `signoff/pending` lists:

- The sign-off of the 909 MHz database ends SIGNOFF OPEN (run 19): every check passes except the frozen
  check, which cannot judge it, because the base already meets 1100 ps, no ECO round was needed, and the ECO
  database equals the base. So the 909 MHz database is not signed off by the command.
- The block gives no forward-progress guarantee to a load that a stream of invalidations keeps hitting (20
  of random seeds 1 to 150 stop on the watchdog), and the testbench's register-read window is too narrow for
  one case (4 seeds); both were found on random seeds that are not in the bench's run list (see
  `tb/README.rst`).
- Address generation takes the ops of all domains in one order, so a store that waits for the shared staging
  credits also holds back other domains' ops behind it until the stores that hold the credits commit and
  become visible (VMOU Design Review, DR-20). Letting other domains pass such a store is not built.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst` (with their versions and which step each
runs), together with the ASAP7 platform of the installed flow scripts, KLayout and Verilator.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, power grid, scan, placement |
| `make finish` | clock trees, routing, fill, final DEF, netlist, SPEF and GDS, layout picture |
| `make eco` | the 909 MHz ECO database and GDS from the routed base |
| `make views` | hand-off views of both databases: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
| `make scan_check` | scan shift simulation through all nine chains |
| `make measure` | clock skew, insertion delay and SLVT share of the routed design |
| `make signoff` | everything above to GDS, then the whole sign-off run of the base |
| `make model` | Murphi models of the ordering protocol (outside CI, needs the rumur package) |
| `make ci` | the test command |

The test command is `make ci` (run by `.ci/run`). It runs `signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement with
equivalence, the floorplan check and the scan shift, and `signoff run --early` on the placed design.
The ECO database is signed off with `signoff run signoff/vmou_eco.toml` after `make eco`.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
