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
