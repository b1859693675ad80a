# =============================================================================
# vmou_eco.toml
# Sign-off configuration of the 909 MHz ECO database
# =============================================================================

include = "signoff/vmou.limits.toml"
design  = "design.json"

# Build folder of both databases (make's BUILD)
[vars]
build = "build"

# The ECO changes no logic, so the base's synthesized netlist stays the
# reference for equivalence.
[files]
synth = "$build/vmou/synth/vmou.v"
def   = "$build/vmou_eco/final/vmou.def"
gds   = "$build/vmou_eco/final/vmou.gds"

# -----------------------------------------------------------------------------
# Frozen since the 870 MHz database
# -----------------------------------------------------------------------------

# Timing rounds resize, swap flavour, buffer and move cells, so placement and
# the netlist may change, and the logic only in sizes and buffers. Ports, pins
# and their order, the outline and the clock tree stay as in the base. The
# supply mesh above the signal layers (V7 to M9) is compared wire by wire.
[frozen]
start  = "$build/vmou/final/vmou.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "after netlist freeze the logic function, macros, pins, power grid and clock tree stay as in the 870 MHz database; the timing ECO only resizes, swaps flavour, buffers or moves cells"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1100" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# Activity of the sustained workload over its steady window. The sources are
# the bump sites that flow/power_grid.tcl places on M9: 50 um apart for each
# rail, the rails 25 um apart, each bump as three points along its strap.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
sources.VDD = [
    ["M9",  12.500,   6.500],
    ["M9",  12.500,  12.500],
    ["M9",  12.500,  18.500],
    ["M9",  12.500,  56.500],
    ["M9",  12.500,  62.500],
    ["M9",  12.500,  68.500],
    ["M9",  62.500,   6.500],
    ["M9",  62.500,  12.500],
    ["M9",  62.500,  18.500],
    ["M9",  62.500,  56.500],
    ["M9",  62.500,  62.500],
    ["M9",  62.500,  68.500],
    ["M9", 112.500,   6.500],
    ["M9", 112.500,  12.500],
    ["M9", 112.500,  18.500],
    ["M9", 112.500,  56.500],
    ["M9", 112.500,  62.500],
    ["M9", 112.500,  68.500],
    ["M9", 162.500,   6.500],
    ["M9", 162.500,  12.500],
    ["M9", 162.500,  18.500],
    ["M9", 162.500,  56.500],
    ["M9", 162.500,  62.500],
    ["M9", 162.500,  68.500],
]
sources.VSS = [
    ["M9",  37.500,  31.500],
    ["M9",  37.500,  37.500],
    ["M9",  37.500,  43.500],
    ["M9",  37.500,  81.500],
    ["M9",  37.500,  87.500],
    ["M9",  37.500,  93.500],
    ["M9",  87.500,  31.500],
    ["M9",  87.500,  37.500],
    ["M9",  87.500,  43.500],
    ["M9",  87.500,  81.500],
    ["M9",  87.500,  87.500],
    ["M9",  87.500,  93.500],
    ["M9", 137.500,  31.500],
    ["M9", 137.500,  37.500],
    ["M9", 137.500,  43.500],
    ["M9", 137.500,  81.500],
    ["M9", 137.500,  87.500],
    ["M9", 137.500,  93.500],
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
