# =============================================================================
# layout_run.tcl
# laypnr entry: end checks of each stage, then its script
# =============================================================================

# laypnr ends a run under --run-record with the checks named here: a stage
# fails on what it must have settled, and not on what a later stage settles.
# Hold, clock slew and the pulse widths that follow from it wait for the clock
# tree; supply rails for legal places.
set stage_checks {
    floorplan    {power_grid}
    global_place {clocked timed}
    place        {placement power_grid clocked timed}
}
check_run [dict get $stage_checks $::env(FLOW_STAGE)]

source $::env(FLOW_SCRIPT)
