=======================
Run 02: first floorplan
=======================

1. Outline
==========

The outline was set from the first synthesis of the full RTL (run 01) and is fixed in the floorplan
settings. The derivation is given in the following table.

==============================================================  =====================
Item                                                            Value
==============================================================  =====================
Standard cells after synthesis                                  5,836 um2
Scan swap: 8,996 flops at 0.0729 um2 each                       656 um2
Standard cells with scan flops                                  6,491 um2
Register files (LEF): 4 of 8.36 x 33.6 um, 4 of 8.36 x 28.0 um  2,060 um2
Cells and macros                                                8,551 um2
Core at 47%                                                     18,194 um2
Core at 1.7 to 1                                                175.9 um x 103.5 um
Core in whole sites and rows: 3,257 x 0.054 um, 383 x 0.27 um   175.88 um x 103.41 um
Die, with a margin of 1.08 um                                   178.04 um x 105.57 um
==============================================================  =====================

The floorplan check measures 47.02% utilization over a core of 18,188 um2 at a ratio of 1.701
(``make check_floorplan``). The floorplan step took 1.7 s.

2. Macros
=========

The register files are placed by master name, as given in the following table (core corner at 1.08 um,
1.08 um; y origins on the 0.048 um M4 grid, which keeps their pins on track).

====================================  ==================  ===============  =========
Instance                              Master              Lower left (um)  Pins
====================================  ==================  ===============  =========
u_commit.u_meta_a.u_macro             fakeregfile_64x64   1.080, 1.104     east (MY)
u_replay.u_meta_b.u_macro             fakeregfile_64x64   1.080, 29.136    east (MY)
u_fence_queue.u_payload_high.u_macro  fakeregfile_64x64   22.400, 1.104    east (MY)
u_fence_queue.u_payload_low.u_macro   fakeregfile_64x64   22.400, 29.136   east (MY)
u_agen.g_bank[0].u_record.u_macro     fakeregfile_128x64  92.556, 1.104    west (R0)
u_agen.g_bank[1].u_record.u_macro     fakeregfile_128x64  100.916, 1.104   east (MY)
u_agen.g_bank[2].u_record.u_macro     fakeregfile_128x64  134.730, 1.104   west (R0)
u_agen.g_bank[3].u_record.u_macro     fakeregfile_128x64  143.090, 1.104   east (MY)
====================================  ==================  ===============  =========

Rows are cut 2.16 um from each macro across its pin edge and back, and 1.08 um above it. Beyond the
keep-out on the pin side, an 8.64 um channel is held to 40% density during global placement, and the band
from 40% to 88% of the core height (18% to 90% of its width) to 55% for the CAM. Taps and end caps: 945
and 1,706.

3. Pins and power grid
======================

The floorplan check counts 74 pins on the north edge (``sn_*``), 195 on the west edge above 62 um
(``vi_*``, ``cm_*``), 199 on the south edge outside the macro stretches (``ls_*``) and 98 on the east edge
(``rg_*``, clocks, resets, scan), all on M4 to M7. The scan ports of chains 0 to 7 sit at the middle of
eight equal bands of the east edge.

The grid has M1 and M2 rails, M5 (0.12 um) and M6 (0.288 um) straps at 8.64 um, M5 straps of 0.12 um at
2.16 um over every macro joined to its M4 pins, M7 straps of 0.544 um at 20 um, and an M8 and M9 mesh of
1.6 um straps at 10 um a net. VDD straps of M7 to M9 run through 12.5 um + 10k um, VSS 5 um further, so
that each bump site of a rail lies on a crossing of its own straps. The bump sites are on a 50 um grid a
rail, VSS 25 um from VDD in x and y: 8 VDD and 6 VSS sites in this die. They are written for sign-off as
``power.sources``, three points along the M9 strap under each 16 um pad, into
``floorplan/power_sources.toml`` of the build folder. ``check_power_grid`` finds both nets whole.

4. Faults met on the way
========================

- The second metadata macro first overlapped the first by 16 nm, because its origin was rounded onto the
  M4 grid from the core edge rather than from the first macro's top. It is now stacked on the rounded top.
- M5 straps of 0.144 um were refused: M5 takes 0.024 um plus steps of 0.096 um. They are 0.12 um.
- The strap offset counts to a strap's centre line, not its edge; the first grid put the M8 straps 0.8 um
  off the bump sites. Found by reading the straps back from the DEF, and corrected.
- Hard blockages on the pin sides covered the end caps of the cut rows, which the placement check refused.
  The pin-side keep-out is now made by cutting the rows alone.

5. Not checked here
===================

The grid's static drop, its vias above M6 against the DRC deck, and the routability of the pin channels
are judged at sign-off and routing, which this run did not reach.
