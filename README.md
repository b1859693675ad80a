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

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 20 is
the whole sign-off of the 870 MHz base on commit 4c8cb98 (RTL frozen at dcdcb2e), with the leakage
recovered after routing, and run 19 is the last sign-off of a 909 MHz ECO database, made on the previous
base. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only views (paths through the macros, power and IR drop) are
estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at 870 MHz (1.149 ns) | slack >= 0 | +42.1 ps | 20 |
| Hold, both corners | slack >= 0 | +12.7 ps | 20 |
| Setup at 909 MHz (1.100 ns) after ECO | slack >= 0 | +20.6 ps in the flow after one round of 642 cells (1.36%); not signed off on this base | 20 |
| Starting utilization | 47% | 47.90% at the floorplan (the die limit of 19,400 um2 allows no more room) | 20 |
| Die area | 18,700 to 19,400 um2 | 19,344 um2 | 20 |
| SLVT share of cells | at most 35% (25% at the base) | 1.8% | 20 |
| Static IR drop per rail | at most 3% | VDD 1.62%, VSS 1.82% (estimate) | 20 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 20 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 20 |
| Allocations per 1000 cycles | at least 1000 | 1000 | 20 |
| Completions per 1000 cycles | at least 2000 | 2000 | 20 |
| Snoop lookups per 1000 cycles | at least 2000 | 2000 | 20 |
| Size | about 50,000 cells | 40,723 synthesized, 47,271 routed | 20 |
| Forward progress | the oldest load of a domain commits | at most 1 replay after protection; random seeds 1 to 300 pass | 20 |
| Other domains past a store waiting for staging credits | | blocked_domain_stall_cycles 0 | 20 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | 20 |
| Standard-cell leakage at SS | | 466.0 uW before recovery, 207.2 uW after (flow) | 20 |
| Workload power | | 63.23 mW, 48.16 mW of it in the register files (estimate) | 20 |
| Hold buffers | | 1,596 (3,919 in run 18) | 20 |
| Clock skew, core_clk | | 38.7 ps (sign-off) | 20 |

## Status

Closed: the 870 MHz base gives SIGNOFF PASS on every check (run 20, commit 4c8cb98). Its RTL, frozen at
commit dcdcb2e, protects the oldest uncommitted load or acquire of each domain from new marks, so a load
replays at most once after it becomes protected and commits however often invalidations arrive, and it
reserves staging credits when a store is released to address generation, with a claim that keeps a floor
of credits for the first store refused, so other domains pass a store that waits for them (VMOU Design
Review, DR-20 and DR-23 to DR-27). Both ordering models check the two rules (`make model`), the testbench
checks them with a stress run and a directed run, and random seeds 1 to 300 pass (`make seeds`). The flow
recovers leakage after routing by swapping cells with 45 ps of setup slack to RVT, stitches the scan chains in
the order of the clock leaves and clocks the register files early, which took the hold buffers from 3,919
to 1,596. The specification, constraints for the func and shift modes, and a flow from RTL to GDS that
takes about ten minutes on 8 threads are in place, with the project's own checks of the floorplan, the
four-state reset, the scan shift through all nine chains, clock skew and insertion delay, and the SLVT share.

Open, as `signoff/pending` lists:

- The 909 MHz ECO on this base now needs one round (642 cells), so the frozen check has a real change to
  judge, but the whole sign-off of that ECO database was not completed in this round. Run 19, on the
  previous base, ended SIGNOFF OPEN on the frozen check alone, because no round was needed then. So the
  909 MHz database is not signed off by the command.
- The outline is the largest that the specification's die limit allows, 47.90% at the floorplan against the
  47% target, because the RTL of run 20 is 6% larger than the netlist the limit was set from.
- The project's own clock report counts a register skew of 118.6 ps at SS, against sign-off's 38.7 ps; the
  early registers behind it were not identified.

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
| `make views` | hand-off views of both databases: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
| `make scan_check` | scan shift simulation through all nine chains |
| `make measure` | clock skew, insertion delay and SLVT share of the routed design |
| `make signoff` | everything above to GDS, then the whole sign-off run of the base |
| `make model` | Murphi models of the ordering protocol (outside CI, needs the rumur package) |
| `make seeds` | random seeds 1 to 300 of the testbench, outside sign-off |
| `make pictures` | the placement coloured by unit and the global-route usage per gcell |
| `make ci` | the test command |

The test command is `make ci` (run by `.ci/run`). It runs `signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement with
equivalence, the floorplan check and the scan shift, and `signoff run --early` on the placed design.
The ECO database is signed off with `signoff run signoff/vmou_eco.toml` after `make eco`.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
