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

## Release 1.3

Release 1.3 gates the clocks of the eight register files for power, puts spare cells in for later metal-only
changes, and builds a new base from the frozen RTL in release 1.2's outline, with the same pins, macros and
supply mesh. Each register file's read and write clock now runs only in the cycles in which that port is
accessed, which takes the sustained workload from 63.30 mW to 46.82 mW (estimates), 16.5 mW less against the
16.4 mW that the access rates predicted (run 32). No port's behaviour changed. The 909 MHz database is made
from the new base by the timing ECO. Release 1.3 is commit c1f6caa, whose release runs (run 33) gave SIGNOFF
PASS on both databases.
Release 1.2 is still built from its own commit, 2356811, by `make signoff`. The release notes,
with the figures of releases 1.2 and 1.3 side by side, are `doc/release_notes.rst`, and the spare cells and
how a later change uses them are in `doc/handoff.rst`, section 11.

## Targets and results

The figures below come from the runs named in the last column, which are recorded in `runs/`. Run 31 built
the new base and its ECO database from the files of commit 8caff0b, run 32 is the pair of whole sign-off runs with `--record` on them, and run
33 the release runs. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, and hold at the
fast corner. Figures that rest on the SRAMs' typical-only views (paths through the macros, power and IR drop)
are estimates.

| Target | Specification | 870 MHz base | 909 MHz ECO database | Run |
|---|---|---|---|---|
| Setup | slack >= 0 at 1.149 ns, 1.100 ns | +49.8 ps | +28.5 ps | 32 |
| Hold, both corners | slack >= 0 | +7.6 ps | +7.7 ps | 32 |
| Register-file clock gating | every read and write clock gated | 16 of 16 ports; clock edges equal to accesses on the workload | the same | 31 |
| Timing ECO | resize, swap, buffer, move within 10 um, at most 5% of instances | | three rounds, 751 cells (1.58%), largest move 0.27 um | 31 |
| Starting utilization | 47% | 47.29% at the floorplan with the spare cells | the same | 31 |
| Spare cells | spread over the core, up to about 1% of the cell area | 32 groups, 288 cells, 24.7 um2 (0.36%, as far as the band allows) | the same | 31 |
| Die area | 19,600 to 19,820 um2 | 19,706 um2 | the same | 32 |
| SLVT share of cells | at most 35% (25% at the base) | 1.2% | 1.5% | 31 |
| Static IR drop per rail | at most 3% | VDD 1.38%, VSS 1.68% (estimate) | VDD 1.44%, VSS 1.74% (estimate) | 32 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 20 of 20 | the same | 32 |
| Equivalence with the RTL | proved | placed and routed netlists by the project's proof; sign-off's RTL check 9,271 of 9,272 registers, with `u_intake.i2_high[10]` on random cycles | ECO netlist, the same | 31, 32 |
| Clock skew, port skew (core_clk, sign-off) | | 37.7 ps, 14.2 ps | 37.6 ps, 14.2 ps | 32 |
| Snoop acknowledge latency | at most 5 cycles | 4 cycles | 4 cycles | 32 |
| Domain hold release latency | at most 4 cycles | 3 cycles | 3 cycles | 32 |
| Allocations, completions, snoop lookups per 1000 cycles | at least 1000, 2000, 2000 | 1000, 2000, 2000 | 1000, 2000, 2000 | 32 |
| Size | about 50,000 cells | 41,327 synthesized, 47,922 placed | 47,922 placed | 32 |
| Workload power (TT) | | 46.82 mW, 31.78 mW of it in the register files (estimate) | 48.47 mW, 32.74 mW of it in the register files (estimate) | 32 |

## Status

Closed at release 1.3: every register file's read and write clock is gated by its own enable, and the locked
testbench passes unchanged on the RTL and both netlists. Both databases gave SIGNOFF PASS in whole runs with
`--record` (run 32) and again in the release runs of commit c1f6caa (run 33). The spare cells stand in 32 groups on an even
grid, fixed and kept out of every repair, at 47.29% starting utilization in release 1.2's outline. Sign-off's RTL check proves 9,271 of the
9,272 registers' next states of each database and leaves `u_intake.i2_high[10]` to 64 random runs of 20,000
cycles, as it also did in release 1.2's release runs; the project's own equivalence proof of the same netlists
covers every compare point. The hand-off views of both databases are built by `make views` and kept in
`views/`.

Open, and listed with their reasons in `doc/handoff.rst`, section 12:

- The minimum input delay stays 0, as the specification's limits require, so hold repair puts 810 buffers on
  input-port paths.
- The spare groups hold no flop or clock gate, because the utilization band left room for 0.36% of the cell
  area in spares, not the 1% aimed at (DR-44).
- The register files' clock gates see their clock up to 176 ps before the registers, which leaves their worst
  enable path 122.3 ps at 870 MHz; the other gates' lead follows the buffer levels below them (50 to 112 ps),
  now stated in the specification, section 7.1.
- A gate enable stuck high is not seen at the pins, and the workload's activity check sees it only on the
  seven ports that the workload does not access (runs/rf_gate_force.txt).
- The clock skew at the registers is 37.7 ps, against 18.2 ps in release 1.2. The registers that no gate
  clocks arrive first, up to 22.7 ps before the mean, as the tree builder balanced the gated branches and
  left its own leaves early (run 33). It was left, because hold and port skew pass.
- A store refused staging credits can still be passed by stores that fit above the floor while its own claim
  waits for its fit test and pick (DR-30), and DR-37 and DR-38 stand as stated, without a test at the pins.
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
| `make equivalence-final` | routed and ECO netlists proved equal to `rtl/` |
| `make check_floorplan` | placed design held to the floorplan and scan targets |
| `make reset_check` | four-state reset simulation of the RTL |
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
lock,design,bench,coverage,mutants`, the four-state reset check, the register files' activity check, the
flow through placement with equivalence, the floorplan check and the scan shift, and
`signoff run --early` on the placed design.
The ECO database is signed off with `signoff run signoff/vmou_eco.toml` after `make eco` and `make views`.

Build results go to `build/`, which may be a link to a scratch folder. Constraints for both clock targets are
`constraints/func.sdc` (core_clk period from `CORE_PERIOD_PS`, 1149 or 1100) and `constraints/shift.sdc`.
