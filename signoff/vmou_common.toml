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
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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
    ["M9",   2.580,  22.595],
    ["M9",   2.580,  28.595],
    ["M9",   2.580,  34.595],
    ["M9",   2.580,  72.595],
    ["M9",   2.580,  78.595],
    ["M9",   2.580,  84.595],
    ["M9",   8.580,  22.595],
    ["M9",   8.580,  28.595],
    ["M9",   8.580,  34.595],
    ["M9",   8.580,  72.595],
    ["M9",   8.580,  78.595],
    ["M9",   8.580,  84.595],
    ["M9",  14.580,  22.595],
    ["M9",  14.580,  28.595],
    ["M9",  14.580,  34.595],
    ["M9",  14.580,  72.595],
    ["M9",  14.580,  78.595],
    ["M9",  14.580,  84.595],
    ["M9",  56.580,  22.595],
    ["M9",  56.580,  28.595],
    ["M9",  56.580,  34.595],
    ["M9",  56.580,  72.595],
    ["M9",  56.580,  78.595],
    ["M9",  56.580,  84.595],
    ["M9",  62.580,  22.595],
    ["M9",  62.580,  28.595],
    ["M9",  62.580,  34.595],
    ["M9",  62.580,  72.595],
    ["M9",  62.580,  78.595],
    ["M9",  62.580,  84.595],
    ["M9", 104.580,  22.595],
    ["M9", 104.580,  28.595],
    ["M9", 104.580,  34.595],
    ["M9", 104.580,  72.595],
    ["M9", 104.580,  78.595],
    ["M9", 104.580,  84.595],
    ["M9", 110.580,  22.595],
    ["M9", 110.580,  28.595],
    ["M9", 110.580,  34.595],
    ["M9", 110.580,  72.595],
    ["M9", 110.580,  78.595],
    ["M9", 110.580,  84.595],
    ["M9", 152.580,  22.595],
    ["M9", 152.580,  28.595],
    ["M9", 152.580,  34.595],
    ["M9", 152.580,  72.595],
    ["M9", 152.580,  78.595],
    ["M9", 152.580,  84.595],
    ["M9", 158.580,  22.595],
    ["M9", 158.580,  28.595],
    ["M9", 158.580,  34.595],
    ["M9", 158.580,  72.595],
    ["M9", 158.580,  78.595],
    ["M9", 158.580,  84.595],
    ["M9", 164.580,  22.595],
    ["M9", 164.580,  28.595],
    ["M9", 164.580,  34.595],
    ["M9", 164.580,  72.595],
    ["M9", 164.580,  78.595],
    ["M9", 164.580,  84.595],
]
sources.VSS = [
    ["M9",  29.580,  22.595],
    ["M9",  29.580,  28.595],
    ["M9",  29.580,  34.595],
    ["M9",  29.580,  72.595],
    ["M9",  29.580,  78.595],
    ["M9",  29.580,  84.595],
    ["M9",  35.580,  22.595],
    ["M9",  35.580,  28.595],
    ["M9",  35.580,  34.595],
    ["M9",  35.580,  72.595],
    ["M9",  35.580,  78.595],
    ["M9",  35.580,  84.595],
    ["M9",  77.580,  22.595],
    ["M9",  77.580,  28.595],
    ["M9",  77.580,  34.595],
    ["M9",  77.580,  72.595],
    ["M9",  77.580,  78.595],
    ["M9",  77.580,  84.595],
    ["M9",  83.580,  22.595],
    ["M9",  83.580,  28.595],
    ["M9",  83.580,  34.595],
    ["M9",  83.580,  72.595],
    ["M9",  83.580,  78.595],
    ["M9",  83.580,  84.595],
    ["M9",  89.580,  22.595],
    ["M9",  89.580,  28.595],
    ["M9",  89.580,  34.595],
    ["M9",  89.580,  72.595],
    ["M9",  89.580,  78.595],
    ["M9",  89.580,  84.595],
    ["M9", 131.580,  22.595],
    ["M9", 131.580,  28.595],
    ["M9", 131.580,  34.595],
    ["M9", 131.580,  72.595],
    ["M9", 131.580,  78.595],
    ["M9", 131.580,  84.595],
    ["M9", 137.580,  22.595],
    ["M9", 137.580,  28.595],
    ["M9", 137.580,  34.595],
    ["M9", 137.580,  72.595],
    ["M9", 137.580,  78.595],
    ["M9", 137.580,  84.595],
]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_cfg", "u_reg_port.ack_core"]
reason = "register port request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through reset synchronizers in cfg_clk and core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.addr_cfg", "u_reg_port.write_cfg", "u_reg_port.wdata_cfg"]
reason = "held stable by the requester from the request until the acknowledge; used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_core"]
reason = "held stable while the acknowledge is high; sampled only once the synchronized acknowledge is seen"
