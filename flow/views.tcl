# =============================================================================
# views.tcl
# Abstract, timing model and constraints of the routed block
# =============================================================================

# One corner a run: with both corners loaded, the fast model would take the
# slow corner's clock-to-output. The slow run also writes the abstract and the
# constraints.

set corner $::env(VIEWS_CORNER)
set final  $::env(VIEWS_FINAL)
set views  $::env(VIEWS_OUT)
file mkdir $views

# -----------------------------------------------------------------------------
# Libraries of this corner
# -----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}

foreach lib [concat $::env(VIEWS_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Routed design and parasitics
# -----------------------------------------------------------------------------

read_db [file join $final vmou.odb]
read_spef [file join $final vmou.spef]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Parasitics come first, since the port budgets are counted from the
# registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name vmou_$corner [file join $views vmou_$corner.lib]

if {$corner eq "slow"} {
    write_abstract_lef [file join $views vmou.lef]
    write_sdc [file join $views vmou.sdc]
}
