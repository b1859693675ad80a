# =============================================================================
# finish.tcl
# Fillers, supplies, final views and parasitics
# =============================================================================

set design_from $::env(FINISH_FROM)
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]
file mkdir [file join $out final]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fillers
# -----------------------------------------------------------------------------

# The kit's DRC deck wants every row filled
filler_placement $filler_cells
check_placement -verbose

# Every site of every row must now be covered by a cell
proc empty_sites {} {
    set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
    set covered {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set empty 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set used 0
        if {[dict exists $covered [$box yMin]]} {
            foreach span [dict get $covered [$box yMin]] {
                lassign $span x0 x1
                set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                if {$overlap > 0} {
                    incr used $overlap
                }
            }
        }
        incr empty [expr {([$box xMax] - [$box xMin] - $used) / $site_width}]
    }
    return $empty
}

set empty [empty_sites]
if {$empty != 0} {
    error "finish: $empty sites of the rows are left without a cell"
}

global_connect
check_supplies

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

write_db  [file join $out final vmou.odb]
write_def [file join $out final vmou.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $out final vmou.v]

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

# The kit's extraction rules hold one model, so one SPEF serves both corners
set_extraction_rules_file $::env(KIT_RCX)
extract_parasitics
write_spef [file join $out final vmou.spef]
read_spef [file join $out final vmou.spef]

set problems [report_stage [file join $out final] final]
set misses [slack_misses]
if {$problems ne ""} {
    error "finish: the constraints leave paths untimed (final/final.check_setup.txt)"
}
if {$misses ne ""} {
    error "finish: $misses (final/final.timing.txt)"
}
