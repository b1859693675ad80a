# =============================================================================
# route.tcl
# Global route, repair on routes, detailed route
# =============================================================================

set design_from clock/clock.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]
file mkdir [file join $out route]

# Port budgets at the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Pin edges of the register files
# -----------------------------------------------------------------------------

# The register file pins lie on the very edge of the macro, on M4, with the
# macro's wide M4 obstruction just inside. The router would otherwise drop M5
# vias onto pins at tracks too close to that obstruction (run record 09).
set dbu      [$block getDbUnitsPerMicron]
set m5       [[[ord::get_db] getTech] findLayer M5]
set near     [expr {round([lindex $macro_pin_keepout 0] * $dbu)}]
set far      [expr {round([lindex $macro_pin_keepout 1] * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] + $near}]
        set x1 [expr {[$box xMin] + $far}]
    } else {
        set x0 [expr {[$box xMax] - $far}]
        set x1 [expr {[$box xMax] - $near}]
    }
    lappend keepouts [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry the supply mesh
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Each global route writes its own congestion report, which lists nothing
# when there is no overflow
file delete [file join $out route global.congestion.rpt] [file join $out route repaired.congestion.rpt]
global_route -congestion_report_file [file join $out route global.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage [file join $out route] global

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired placement is routed again in full, so that the congestion
# report and the guides are those that detailed routing follows. Detailed
# routing starts only with no gcell edge over its adjusted capacity and with
# setup and hold met.
set congestion [file join $out route repaired.congestion.rpt]
global_route -congestion_report_file $congestion -verbose

# The routes as segments, from which flow/congestion_picture.py maps the usage
# of every gcell; the congestion report above lists overflow alone
write_global_route_segments [file join $out route repaired.segments]

if {[file exists $congestion]} {
    set report [open $congestion]
    set overflow [regexp -all {violation type:} [read $report]]
    close $report
    if {$overflow > 0} {
        error "global route: $overflow gcell edges over their adjusted capacity (route/repaired.congestion.rpt)"
    }
}

estimate_parasitics -global_routing
set problems [report_stage [file join $out route] repaired]
set misses [slack_misses]
if {$misses ne ""} {
    error "global route: $misses (route/repaired.timing.txt)"
}

# The ASAP7 technology LEF states no antenna rules, so there is nothing for
# antenna repair to do and no diode cell to do it with.

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc [file join $out route drc.rpt] -verbose 1

# The keep-outs have served; they are no part of the layout
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

set_extraction_rules_file $::env(KIT_RCX)
extract_parasitics -for_timing
set problems [concat $problems [report_stage [file join $out route] routed]]
set misses [slack_misses]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  [file join $out route routed.odb]
write_def [file join $out route routed.def]

if {$problems ne ""} {
    error "routing: the constraints leave paths untimed (route/*.check_setup.txt)"
}
if {$misses ne ""} {
    error "routing: $misses (route/routed.timing.txt)"
}
