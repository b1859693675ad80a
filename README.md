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

The figures below come from the commits and runs named in the last column (runs are recorded in
`runs/`). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold at the fast
corner. Figures that rest on the SRAMs' typical-only timing view are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at 870 MHz (1.149 ns), routed | slack >= 0 | +53.1 ps (sign-off slack group) | run 10, commit db10b95 |
| Hold, both corners, routed | slack >= 0 | +8.5 ps at FF, +21.4 ps at SS | run 10, commit db10b95 |
| Setup at 909 MHz (1.100 ns) after ECO | slack >= 0 | not started | open |
| Starting utilization | 47% | 47.02% | run 02 |
| Final utilization | | 51.7% | run 10 |
| SLVT share of cells | at most 35% (25% at the base) | 3.3% | run 10 |
| Clock skew, core_clk | | 27.8 ps (sign-off), 29.2 ps at SS (own script) | run 10 |
| Static IR drop per rail | at most 3% | not run | open |
| Size | about 37,000 cells (corrected, see the specification) | 37,046 synthesized, 45,204 routed | runs 01, 10 |
| Allocations per 1000 cycles | at least 1000 | 1000 | bench, commit c79a9d4 |
| Completions per 1000 cycles | at least 2000 | 2000 | bench, commit c79a9d4 |
| Snoop lookups per 1000 cycles | at least 2000 | 2000 | bench, commit c79a9d4 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | bench, commit c79a9d4 |
| Domain hold release latency | at most 4 cycles | 3 cycles | bench, commit c79a9d4 |

## Status

Closed: the specification, the ordering models (`make model`), the full-size RTL, the self-checking
testbench with eleven runs that pass in sign-off's bench check, the mutant check, constraints for both
modes, and a flow from RTL to a routed database and GDS in about two minutes of tool time. On the routed
layout, sign-off's slack, electrical, clocks and routing groups pass.

Open: the whole sign-off run (DRC, LVS, IR drop, power, crossings, equivalence of the routed netlist and the
rest) has not passed yet, so the block is not signed off. Items that fail stand in `signoff/pending`. The
909 MHz ECO has not started. The RTL is not frozen yet.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst` (with their versions and which step each
runs), together with the ASAP7 platform of the installed flow scripts, KLayout and Verilator.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make place` | floorplan, power grid, scan, placement |
| `make finish` | clock trees, routing, fill, final DEF and GDS, layout picture |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
| `make scan_check` | scan shift simulation through all nine chains |
| `make measure` | clock skew, insertion delay and SLVT share of the routed design |
| `make model` | Murphi models of the ordering protocol (outside CI, needs the rumur package) |
| `make ci` | the test command |

The test command is `make ci` (run by `.ci/run`). It runs `signoff run signoff/vmou.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement with equivalence, the
floorplan check and the scan shift, and `signoff run --early` on the placed design.

Build results go to `build/`, which may be a link to a scratch folder.
