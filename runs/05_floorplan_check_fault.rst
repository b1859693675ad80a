=======================================
Run 05: floorplan check on a bad layout
=======================================

1. Result
=========

The floorplan check (``scripts/check_floorplan.py``) was run on a copy of the placed DEF of run 03 in which
the first address-record bank was turned to R180 (orientation ``S`` in the DEF), the only change::

    <     - u_agen.g_bank\[0\].u_record.u_macro fakeregfile_128x64 + FIXED ( 92556 1104 ) N ;
    >     - u_agen.g_bank\[0\].u_record.u_macro fakeregfile_128x64 + FIXED ( 92556 1104 ) S ;

It failed as it must, with exit status 1::

    pass  utilization: 47.02% of 18188 um2, core 175.88 x 103.41 um (ratio 1.701)
    pass  settings: layers, orientations, chains and utilization as targeted
    FAIL  macros: 8 macros, orientations MY, R0, R180
          u_agen.g_bank[0].u_record.u_macro is turned R180, not R0 or MY
    pass  keep-outs: 8 keep-outs of 2.16 um across and 1.08 um along, clear
    pass  pins: north 74, west 195, south 199, east 98
    pass  layers: pins on M7 and below; no signal wires yet
    pass  scan: 9 chains of 1115 1115 1115 1115 1115 1115 1115 1115 76 flops
    FAIL: 6 of 7 checks pass

On the unchanged DEF the same check passes all seven checks. The same fault was shown once before, on a
layout placed in an earlier outline (3,242 sites by 382 rows), with the same result.

2. Also seen
============

On the DEF of global placement, before legalization, the keep-out check failed on 198 cells that the
global placer had left inside macro keep-outs. The check is therefore run on the detailed placement, and
the CI target runs the flow that far.

3. Not checked here
===================

The other checks (pins on the wrong edge, a chain across clocks, a signal wire above M7) were not each
given a bad input.
