# =============================================================================
# synth.tcl
# gatesyn script for the VMOU block
# =============================================================================

# Everything comes from the environment that tools.mk exports:
#   SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_DONT_USE, SYNTH_SDC,
#   SYNTH_OUT, SYNTH_THREADS, SYNTH_KEEP_UNITS, CORE_PERIOD_PS

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF); the
# register file views are in ns and pF.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)

# Registers stay as the RTL names them, also constant and equal ones, and hold
# the RTL's polarity, so that equivalence and the sign-off RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay as groups of the flat netlist, for cell counts by unit and for
# reading paths; logic is still optimised across them.
set_keep_hierarchy -all -across -min_size $::env(SYNTH_KEEP_UNITS)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                > $out/results.txt
report_cell_usage             > $out/cell_usage.txt
report_cell_usage -flat       > $out/cell_usage_flat.txt
report_design_area            > $out/area.txt
report_checks -path_count 20  > $out/paths.txt
report_self_check             > $out/self_check.txt

write_netlist -flat -paths $out/vmou.v
write_register_record -flat $out/registers.tsv
