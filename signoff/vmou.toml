# =============================================================================
# vmou.toml
# Sign-off configuration of the 870 MHz base database
# =============================================================================

include = ["signoff/vmou.limits.toml", "signoff/vmou_common.toml"]
design  = "design.json"

[files]
synth = "build/vmou/synth/vmou.v"
def   = "build/vmou/final/vmou.def"
gds   = "build/vmou/final/vmou.gds"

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
