# =============================================================================
# vmou_common.toml
# Sign-off settings shared by the 870 and 909 MHz databases
# =============================================================================

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, the chains stitched by location after global placement and stitched again in the order of the clock leaves after the clock tree"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Activity of the sustained workload over its steady window (the run is named
# in each configuration, at its own period). The sources are
# the bump sites that flow/power_grid.tcl writes: 50 um apart for each rail,
# both rails on the same rows and 25 um apart in x, each bump as three points
# along every M9 strap of its rail under its 16 um pad.
[power]
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
sources.VDD = [
    ["M9",   2.580,  23.000],
    ["M9",   2.580,  29.000],
    ["M9",   2.580,  35.000],
    ["M9",   2.580,  73.000],
    ["M9",   2.580,  79.000],
    ["M9",   2.580,  85.000],
    ["M9",   8.580,  23.000],
    ["M9",   8.580,  29.000],
    ["M9",   8.580,  35.000],
    ["M9",   8.580,  73.000],
    ["M9",   8.580,  79.000],
    ["M9",   8.580,  85.000],
    ["M9",  14.580,  23.000],
    ["M9",  14.580,  29.000],
    ["M9",  14.580,  35.000],
    ["M9",  14.580,  73.000],
    ["M9",  14.580,  79.000],
    ["M9",  14.580,  85.000],
    ["M9",  56.580,  23.000],
    ["M9",  56.580,  29.000],
    ["M9",  56.580,  35.000],
    ["M9",  56.580,  73.000],
    ["M9",  56.580,  79.000],
    ["M9",  56.580,  85.000],
    ["M9",  62.580,  23.000],
    ["M9",  62.580,  29.000],
    ["M9",  62.580,  35.000],
    ["M9",  62.580,  73.000],
    ["M9",  62.580,  79.000],
    ["M9",  62.580,  85.000],
    ["M9", 104.580,  23.000],
    ["M9", 104.580,  29.000],
    ["M9", 104.580,  35.000],
    ["M9", 104.580,  73.000],
    ["M9", 104.580,  79.000],
    ["M9", 104.580,  85.000],
    ["M9", 110.580,  23.000],
    ["M9", 110.580,  29.000],
    ["M9", 110.580,  35.000],
    ["M9", 110.580,  73.000],
    ["M9", 110.580,  79.000],
    ["M9", 110.580,  85.000],
    ["M9", 152.580,  23.000],
    ["M9", 152.580,  29.000],
    ["M9", 152.580,  35.000],
    ["M9", 152.580,  73.000],
    ["M9", 152.580,  79.000],
    ["M9", 152.580,  85.000],
    ["M9", 158.580,  23.000],
    ["M9", 158.580,  29.000],
    ["M9", 158.580,  35.000],
    ["M9", 158.580,  73.000],
    ["M9", 158.580,  79.000],
    ["M9", 158.580,  85.000],
    ["M9", 164.580,  23.000],
    ["M9", 164.580,  29.000],
    ["M9", 164.580,  35.000],
    ["M9", 164.580,  73.000],
    ["M9", 164.580,  79.000],
    ["M9", 164.580,  85.000],
]
sources.VSS = [
    ["M9",  29.580,  23.000],
    ["M9",  29.580,  29.000],
    ["M9",  29.580,  35.000],
    ["M9",  29.580,  73.000],
    ["M9",  29.580,  79.000],
    ["M9",  29.580,  85.000],
    ["M9",  35.580,  23.000],
    ["M9",  35.580,  29.000],
    ["M9",  35.580,  35.000],
    ["M9",  35.580,  73.000],
    ["M9",  35.580,  79.000],
    ["M9",  35.580,  85.000],
    ["M9",  77.580,  23.000],
    ["M9",  77.580,  29.000],
    ["M9",  77.580,  35.000],
    ["M9",  77.580,  73.000],
    ["M9",  77.580,  79.000],
    ["M9",  77.580,  85.000],
    ["M9",  83.580,  23.000],
    ["M9",  83.580,  29.000],
    ["M9",  83.580,  35.000],
    ["M9",  83.580,  73.000],
    ["M9",  83.580,  79.000],
    ["M9",  83.580,  85.000],
    ["M9",  89.580,  23.000],
    ["M9",  89.580,  29.000],
    ["M9",  89.580,  35.000],
    ["M9",  89.580,  73.000],
    ["M9",  89.580,  79.000],
    ["M9",  89.580,  85.000],
    ["M9", 131.580,  23.000],
    ["M9", 131.580,  29.000],
    ["M9", 131.580,  35.000],
    ["M9", 131.580,  73.000],
    ["M9", 131.580,  79.000],
    ["M9", 131.580,  85.000],
    ["M9", 137.580,  23.000],
    ["M9", 137.580,  29.000],
    ["M9", 137.580,  35.000],
    ["M9", 137.580,  73.000],
    ["M9", 137.580,  79.000],
    ["M9", 137.580,  85.000],
]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_cfg", "u_reg_port.ack_core"]
reason = "register port request and acknowledge levels, each through a two-flop synchronizer"

# The reset entries cover the raw pins, which reach only their reset
# synchronizers' clear pins. Beyond a synchronizer the asserted reset is a
# signal of its own clock that changes between edges: every element that it
# reaches is reset by it or is a synchronizer's first stage, as the project's
# reset crossing check shows (make reset-crossings), not this one.
[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through reset synchronizers in cfg_clk and core_clk; the assertion beyond them is checked by make reset-crossings"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in core_clk; the assertion beyond it is checked by make reset-crossings"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.addr_cfg", "u_reg_port.write_cfg", "u_reg_port.wdata_cfg"]
reason = "loaded only with a new request and held until the next one, so stable while the synchronized request is high; used only once it is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_core"]
reason = "held stable while the acknowledge is high; sampled only once the synchronized acknowledge is seen"
