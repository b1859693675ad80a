# =============================================================================
# views.tcl
# Abstract, timing models and constraints of the routed block
# =============================================================================

# Each run writes one kind of view. A timing model is written at one corner a
# run, since with both corners loaded the fast model takes the slow corner's
# clock-to-output. VIEWS_KIND is slow or fast for a model (the slow run also
# writes the abstract), or func or shift for the constraints of that mode.

set kind   $::env(VIEWS_KIND)
set final  $::env(VIEWS_FINAL)
set views  $::env(VIEWS_OUT)
file mkdir $views

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}

foreach lib [concat $::env(VIEWS_LIBS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------

read_db [file join $final vmou.odb]
read_spef [file join $final vmou.spef]

# The port budgets are counted from the registers' mean clock arrival once the
# tree is built, so the parasitics come before the constraints
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

# The mode's own files, as sign-off reads them, with the block's period
if {$kind in {func shift}} {
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc [file join $views vmou_$kind.sdc]
    exit
}

# -----------------------------------------------------------------------------
# Timing model and abstract
# -----------------------------------------------------------------------------

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name vmou_$kind [file join $views vmou_$kind.lib]

if {$kind eq "slow"} {
    write_abstract_lef [file join $views vmou.lef]
}
