# =============================================================================
# func.sdc
# Functional mode constraints of the VMOU block
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# core_clk period in ps: 1149 (870 MHz) unless CORE_PERIOD_PS gives 1100 (909 MHz)
if {[info exists CORE_PERIOD_PS]} {
    set core_period $CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 1149
}
set cfg_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

# The locked setup uncertainty is 3% of 1149 ps and stays at 34.5 ps for 1100 ps too
set_clock_uncertainty -setup 34.5 [get_clocks core_clk]
set_clock_uncertainty -setup 150  [get_clocks cfg_clk]
set_clock_uncertainty -hold  8    [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift is off in functional mode. The layout flow sets SCAN_EN_FREE to leave the
# enable switching, so that its buffer tree is built and the chains get hold repair.
set scan_en_free 0
if {[info exists SCAN_EN_FREE]} {
    set scan_en_free $SCAN_EN_FREE
} elseif {[info exists ::env(SCAN_EN_FREE)]} {
    set scan_en_free $::env(SCAN_EN_FREE)
}
if {!$scan_en_free} {
    # scan_en is 0 in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Interfaces with port budgets in this mode
# -----------------------------------------------------------------------------

# The scan ports have a budget in shift only. Where layout leaves scan_en free,
# it times them at their budget on their chain clocks too.
set timed_interfaces {north intake commit lsu register}
if {$scan_en_free} {
    lappend timed_interfaces scan
}

source [file join [file dirname [info script]] interfaces.sdc]
