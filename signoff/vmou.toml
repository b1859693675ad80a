# =============================================================================
# vmou.toml
# Sign-off configuration of the 870 MHz base database
# =============================================================================

include = ["signoff/vmou.limits.toml", "signoff/vmou_common.toml"]
design  = "design.json"

# The database is release 1.3's base with the metal-only change of release
# 1.4 on its spare cells. The synthesized netlist with the change's gates as
# new cells is the reference for equivalence.
[files]
synth = "build/vmou/metal/vmou_synth.v"
def   = "build/vmou/metal/vmou.def"
gds   = "build/vmou/metal/vmou.gds"

# -----------------------------------------------------------------------------
# Frozen since release 1.3
# -----------------------------------------------------------------------------

# The change is in wires and vias only: every cell with its master and place,
# fill, the clock tree, the pins and the supply mesh above the signal layers
# (V7 to M9) stay as release 1.3's base has them.
[frozen]
start  = "build/vmou/final/vmou.def"
keep   = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only change on release 1.3's routed base: spare cells take the new logic, and only the changed nets are routed again"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The abstract, the timing models and the constraints of each mode, as kept in
# the repository, against those that make views has just written
[[rebuilt]]
committed = "views/vmou/vmou.lef"
built     = "build/vmou/views/vmou.lef"

[[rebuilt]]
committed = "views/vmou/vmou_*.lib"
built     = "build/vmou/views/vmou_*.lib"

[[rebuilt]]
committed = "views/vmou/vmou_*.sdc"
built     = "build/vmou/views/vmou_*.sdc"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1149" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The sustained workload at 870 MHz gives the activity for power
[power]
workload = "test=workload"
