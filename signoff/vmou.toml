# =============================================================================
# vmou.toml
# Sign-off configuration of the 870 MHz base database
# =============================================================================

include = ["signoff/vmou.limits.toml", "signoff/vmou_common.toml"]
design  = "design.json"

# The synthesized netlist is release 1.1's with the staging-claim patch, the
# logic of the routed base.
[files]
synth = "build/vmou/patch/vmou_synth.v"
def   = "build/vmou/final/vmou.def"
gds   = "build/vmou/final/vmou.gds"

# -----------------------------------------------------------------------------
# Frozen since release 1.1
# -----------------------------------------------------------------------------

# The base is release 1.1's routed database after leakage recovery with the
# staging-claim patch on it. The patch adds cells and changes the logic, and
# its repair swaps flavours on the patch's paths, but no cell of release 1.1
# moves or goes, and ports, pins, outline, clock tree and the supply mesh
# above the signal layers stay.
[frozen]
start  = "build/vmou/recover/recovered.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the functional ECO of the staging claim is a patch on release 1.1's routed base: new cells take free sites, no other cell moves, and the clock tree, pins and power grid stay"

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
