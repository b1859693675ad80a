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
    clock        {placement power_grid clocked timed setup hold limits}
    route        {placement power_grid routed route_violations clocked timed setup hold limits}
    patch        {placement power_grid routed route_violations clocked timed setup hold limits}
    finish       {placement power_grid routed route_violations clocked timed setup hold limits}
}

# From the clock tree on, the fast corner's Liberty repeats the slow one's
# cells for a scene of its own (STA-9719), and the RVT exclusive-or cells with
# arcs that flow/corners.tcl keeps out of the design (STA-1122). The end checks
# then time the first scene, the slow one, alone (STA-1556), so the stage
# scripts hold both scenes' setup and hold to zero themselves. The router
# also notes that it keeps no metal density rule of the technology LEF
# (DRT-9890); the kit's DRC deck has none either.
# The patch stage connects new pins to nets that still carry the extraction of
# the routed design; those nets are routed and extracted again (STA-3192).
# Where held wires shut in a new cell's pin (DRT-0073), the stage moves that
# cell and routes again, and fails if its last try does.
set allowed {STA-9719 STA-1122 STA-1556 DRT-9890}
if {$::env(FLOW_STAGE) eq "patch"} {
    lappend allowed STA-3192 DRT-0073
}
check_run -allow $allowed [dict get $stage_checks $::env(FLOW_STAGE)]

source $::env(FLOW_SCRIPT)
