# =============================================================================
# clock_report.tcl
# Clock insertion delay and skew of the routed block
# =============================================================================

# Run in OpenROAD for one corner, from the project's root. The environment
# names the corner, its Liberty, the final DEF and SPEF and the output file.
# Each sink's latency is taken midway between its early and late arrival, as
# the port budgets take it.

foreach name {REPORT_CORNER REPORT_LIBS REPORT_DEF REPORT_SPEF REPORT_OUT SDC_FUNC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
}
foreach file [list $::env(REPORT_DEF) $::env(REPORT_SPEF)] {
    if {![file isfile $file]} {
        error "clock report: $file is missing"
    }
    if {[file size $file] == 0} {
        error "clock report: $file is empty"
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
if {[sta::unit_scale time] < 0.999e-12 || [sta::unit_scale time] > 1.001e-12} {
    error "clock report: the first library's time unit is not 1 ps"
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "clock report: $::env(REPORT_DEF) holds no instances"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Drivers that the SPEF leaves wholly or partly without parasitics, by their
# database name. A partly annotated driver is followed by its bare loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {[regexp {^ (\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    } elseif {![regexp {^  \S+$} $line]} {
        error "clock report: unexpected line in the parasitic annotation report: $line"
    }
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow clock_sinks.tcl]

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------

proc midpoint {iterm} {
    set pin   [clock_sinks::sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "clock report: $::clock_name has no arrival at [$iterm getName]"
    }
    expr {($early + $late) / 2.0}
}

set lines [list [clock_sinks::header]]
foreach clock [all_clocks] {
    set ::clock_name [get_name $clock]
    set found [clock_sinks::by_kind $clock]

    # Every net of the tree must carry parasitics from the SPEF
    foreach net [dict get $found nets] {
        if {[dict exists $unannotated [driver_name $net]]} {
            error "clock report: $::clock_name tree net [$net getName] has no parasitics in $::env(REPORT_SPEF)"
        }
    }

    foreach {kind label} $clock_sinks::labels {
        set iterms [dict get $found $kind]
        if {[llength $iterms] > 0} {
            lappend lines [clock_sinks::summary $::clock_name $label [lmap iterm $iterms { midpoint $iterm }]]
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_OUT) w]
puts $report "Clock latency at the $::env(REPORT_CORNER) corner in ps, midway between early and late arrival"
puts $report "Read: $::env(REPORT_DEF), $::env(REPORT_SPEF)"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
