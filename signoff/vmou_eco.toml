# =============================================================================
# vmou_eco.toml
# Sign-off configuration of the 909 MHz ECO database
# =============================================================================

include = ["signoff/vmou.limits.toml", "signoff/vmou_common.toml"]
design  = "design.json"

# Build folder of both databases (make's BUILD)
[vars]
build = "build"

# The database is release 1.3's 909 MHz database, which the timing ECO made
# from the unchanged base, with the same metal-only change as the base of
# release 1.4, so the base's reference for equivalence serves here too.
[files]
synth = "$build/vmou/metal/vmou_synth.v"
def   = "$build/vmou_eco/metal/vmou.def"
gds   = "$build/vmou_eco/metal/vmou.gds"

# -----------------------------------------------------------------------------
# Frozen since release 1.3
# -----------------------------------------------------------------------------

# The change is in wires and vias only, on the same spare cells as in the
# base: every cell with its master and place, fill, the clock tree, the pins
# and the supply mesh above the signal layers (V7 to M9) stay as release
# 1.3's 909 MHz database has them. That this database stands within the
# timing ECO's limits against the changed base is checked apart
# (signoff/vmou_eco_timing.toml).
[frozen]
start  = "$build/vmou_eco/final/vmou.def"
keep   = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only change on release 1.3's 909 MHz database: the base's spare cells take the new logic, and only the changed nets are routed again"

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
