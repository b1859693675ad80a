# =============================================================================
# clock_report.tcl
# Clock insertion delay and skew of the routed block
# =============================================================================

# Run in OpenROAD for one corner, from the project's root. The environment
# names the corner, its Liberty, the final DEF and SPEF and the output file.
# Each register's latency is taken midway between its early and late arrival,
# as the port budgets take it. A clock that is ideal, has no tree or reaches
# no register, or a register that the clock does not reach, stops the run
# with an error.

foreach name {REPORT_CORNER REPORT_LIBS REPORT_DEF REPORT_SPEF REPORT_OUT SDC_FUNC} {
    if {![info exists ::env($name)]} {
        error "clock report: $name is not set"
    }
}
foreach file [list $::env(REPORT_DEF) $::env(REPORT_SPEF)] {
    if {![file exists $file]} {
        error "clock report: $file is missing"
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

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------

proc midpoint {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc summary {label times} {
    set count [llength $times]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
    format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $::clock_name $label $count $least $mean $most [expr {$most - $least}]
}

# Register files and other blocks, by their LEF class
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
set lines [list [format "%-10s %-9s %6s %9s %9s %9s %9s" clock sinks count least mean most skew]]
foreach clock [all_clocks] {
    set ::clock_name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        error "clock report: $::clock_name is ideal"
    }
    set registers [all_registers -rise_clock $::clock_name -edge_triggered -clock_pins]
    if {[llength $registers] == 0} {
        error "clock report: $::clock_name reaches no register"
    }

    # Insertion delay is that of a tree: no register or gate may hang on the
    # port's own net
    foreach source [get_property $clock sources] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                error "clock report: $::clock_name has no tree, [[$iterm getInst] getName] is on its port's net"
            }
        }
    }
    set times {}
    foreach pin $registers {
        set time [midpoint $pin]
        if {$time eq ""} {
            error "clock report: $::clock_name has no arrival at [get_full_name $pin]"
        }
        lappend times $time
    }
    lappend lines [summary registers $times]

    # Clock pins of the register files, which are no registers to the timer
    set times {}
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[sta::is_clock $pin] && $::clock_name in $clocks} {
            set time [midpoint $pin]
            if {$time eq ""} {
                error "clock report: $::clock_name has no arrival at [get_full_name $pin]"
            }
            lappend times $time
        }
    }
    if {[llength $times] > 0} {
        lappend lines [summary macros $times]
    }
}

set report [open $::env(REPORT_OUT) w]
puts $report "Clock latency at the $::env(REPORT_CORNER) corner in ps, midway between early and late arrival"
puts $report "Read: $::env(REPORT_DEF), $::env(REPORT_SPEF)"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
