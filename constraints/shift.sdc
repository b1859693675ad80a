# =============================================================================
# shift.sdc
# Scan shift mode constraints of the VMOU block
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 10000
set cfg_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# scan_en is 1 in shift mode
set_case_analysis 1 [get_ports scan_en]
set scan_en_free 0

# -----------------------------------------------------------------------------
# Interfaces with port budgets in this mode
# -----------------------------------------------------------------------------

# The snoop ports keep their budget in shift; the other functional ports are
# not timed in shift.
set timed_interfaces {north scan}

source [file join [file dirname [info script]] interfaces.sdc]
