# =============================================================================
# vmou_eco.toml
# Sign-off configuration of the 909 MHz ECO database
# =============================================================================

include = ["signoff/vmou.limits.toml", "signoff/vmou_common.toml"]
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
# Hand-off views
# -----------------------------------------------------------------------------

# The abstract, the timing models and the constraints of each mode, as kept in
# the repository, against those that make views has just written
[[rebuilt]]
committed = "views/vmou_eco/vmou.lef"
built     = "$build/vmou_eco/views/vmou.lef"

[[rebuilt]]
committed = "views/vmou_eco/vmou_*.lib"
built     = "$build/vmou_eco/views/vmou_*.lib"

[[rebuilt]]
committed = "views/vmou_eco/vmou_*.sdc"
built     = "$build/vmou_eco/views/vmou_*.sdc"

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
# Power
# -----------------------------------------------------------------------------

# The sustained workload at 909 MHz gives the activity for power
[power]
workload = "test=workload +period_ns=1.1"
