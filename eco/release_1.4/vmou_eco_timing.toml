# =============================================================================
# vmou_eco_timing.toml
# The 909 MHz database against the changed base
# =============================================================================

include = ["signoff/vmou.limits.toml", "signoff/vmou_common.toml"]
design  = "design.json"

# Build folder of both databases (make's BUILD)
[vars]
build = "build"

# Only the frozen check is run with this configuration: the 909 MHz database
# of release 1.4 must stand within the timing ECO's limits against the base of
# release 1.4, as release 1.3's did against its base.
[files]
synth = "$build/vmou/metal/vmou_synth.v"
def   = "$build/vmou_eco/metal/vmou.def"
gds   = "$build/vmou_eco/metal/vmou.gds"

# -----------------------------------------------------------------------------
# Frozen since the 870 MHz database
# -----------------------------------------------------------------------------

# Timing rounds resize, swap flavour, buffer and move cells, so placement and
# the netlist may change, and the logic only in sizes and buffers. Ports, pins
# and their order, the outline and the clock tree stay as in the base. The
# supply mesh above the signal layers (V7 to M9) is compared wire by wire.
[frozen]
start  = "$build/vmou/metal/vmou.def"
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
# Power
# -----------------------------------------------------------------------------

# The sustained workload at 909 MHz gives the activity for power
[power]
workload = "test=workload +period_ns=1.1"
