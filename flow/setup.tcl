# =============================================================================
# setup.tcl
# Libraries, design and constraints for each layout stage
# =============================================================================

# The stage script sets 'design_from' to 'netlist' or to the name of the
# database of the stage before it, then sources this file.

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]

set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(KIT_MACRO_LEFS) {
    read_lef $lef
}

# Standard cells first, since the first library sets the units (ps, fF)
foreach lib $::env(KIT_LIBS_SS) {
    read_liberty $lib
}
foreach lib $::env(KIT_MACRO_LIBS) {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$design_from eq "netlist"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design vmou
} else {
    read_db [file join $out $design_from]
}
set block [ord::get_db_block]

# Scan flops stay out of repair's choices, and clock gates stay as built
set_dont_use $::env(DONT_USE)

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# The functional constraints with scan_en left free, so that its tree is
# timed and built, and the chains see hold repair.
set SCAN_EN_FREE 1
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(SDC_FUNC)

source $::env(KIT_RC)

# Clock nets are estimated on M5, where their trees will run, not at the
# platform's mean of all layers
set_wire_rc -clock -layer M5
