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

# Sinks below a gate through buffers and inverters, the most buffer levels on
# the way, and how many of the sinks are register files
proc gate_sinks {gate clock_name} {
    set sinks {}
    set depth 0
    set macros 0
    set level_nets [clock_sinks::clock_outputs_of $gate $clock_name]
    while {[llength $level_nets] > 0} {
        set next {}
        foreach net $level_nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[clock_sinks::is_repeater $inst]} {
                    lappend next {*}[clock_sinks::outputs_of $inst]
                } else {
                    lappend sinks $iterm
                    if {[[$inst getMaster] isBlock]} {
                        incr macros
                    }
                }
            }
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set level_nets $next
    }
    list $sinks $depth $macros
}

set lines [list [clock_sinks::header]]
set leads [dict create]
set gate_lines {}
set macro_lines {}
set driver_lines {}
set side_lines {}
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

    # Lead of each clock gate: the mean arrival of what it clocks less the
    # arrival at its own clock pin. The register file gates are apart, as
    # they hang higher up the tree on purpose.
    set register_mean [expr {[tcl::mathop::+ {*}[lmap iterm [dict get $found register] { midpoint $iterm }]] \
        / [llength [dict get $found register]]}]
    foreach iterm [dict get $found gate] {
        set below [gate_sinks [$iterm getInst] $::clock_name]
        lassign $below sinks depth macros
        if {[llength $sinks] == 0} {
            error "clock report: [$iterm getName] clocks nothing"
        }
        set arrival [midpoint $iterm]
        set sink_mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { midpoint $sink }]] / [llength $sinks]}]
        set kind [expr {$macros > 0 ? "macro" : "register"}]
        dict lappend leads [list $::clock_name $kind] [expr {$sink_mean - $arrival}]
        lappend gate_lines [format "%-10s %-62s %-8s %5d %5d %9.1f %9.1f %9.1f" $::clock_name [$iterm getName] $kind \
            [llength $sinks] $depth $arrival $sink_mean [expr {$sink_mean - $arrival}]]
        if {$macros > 0} {
            lappend macro_lines [format "%-10s %-62s %9.1f %9.1f" $::clock_name [$iterm getName] \
                [expr {$arrival - $register_mean}] [expr {$sink_mean - $register_mean}]]
        }
        foreach sink $sinks {
            set gated([$sink getName]) 1
        }
    }

    # Registers grouped by the cell that drives their clock pin, and by
    # whether a clock gate lies above them, to show where the skew lies
    set by_driver [dict create]
    set by_side [dict create]
    foreach iterm [dict get $found register] {
        set side [expr {[info exists gated([$iterm getName])] ? "gated" : "ungated"}]
        set latency [midpoint $iterm]
        dict lappend by_driver [list [driver_name [$iterm getNet]] $side] $latency
        dict lappend by_side $side $latency
    }
    dict for {side values} $by_side {
        lappend side_lines [clock_sinks::summary $::clock_name $side $values]
    }
    set rows {}
    dict for {key values} $by_driver {
        lappend rows [list {*}$key [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    foreach row [lsort -real -index 4 $rows] {
        lassign $row driver side count least mean most
        lappend driver_lines [format "%-10s %-50s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $::clock_name $driver $side \
            $count $least $mean $most [expr {$mean - $register_mean}]]
    }
    array unset gated
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_OUT) w]
puts $report "Clock latency at the $::env(REPORT_CORNER) corner in ps, midway between early and late arrival"
puts $report "Read: $::env(REPORT_DEF), $::env(REPORT_SPEF)"
puts $report [join $lines "\n"]

puts $report "\nLead of the clock gates: mean arrival of their sinks less their own, by what they clock"
puts $report [format "%-10s %-9s %6s %9s %9s %9s" clock gates count least mean most]
dict for {key values} $leads {
    lassign $key clock_name kind
    puts $report [format "%-10s %-9s %6d %9.1f %9.1f %9.1f" $clock_name $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}

puts $report "\nRegister file gates against the registers' mean: the gate's clock pin and the register file's"
puts $report [format "%-10s %-62s %9s %9s" clock gate gate macro]
puts $report [join $macro_lines "\n"]

puts $report "\nEvery clock gate: sinks, buffer levels below it, its arrival, its sinks' mean arrival, lead"
puts $report [format "%-10s %-62s %-8s %5s %5s %9s %9s %9s" clock gate clocks sinks depth arrival sinks lead]
puts $report [join $gate_lines "\n"]

puts $report "\nRegisters with and without a clock gate above them"
puts $report [clock_sinks::header]
puts $report [join $side_lines "\n"]

puts $report "\nRegisters by the cell that drives their clock pin, earliest first, with the mean against all registers'"
puts $report [format "%-10s %-50s %-8s %6s %9s %9s %9s %9s" clock driver side count least mean most "to mean"]
puts $report [join $driver_lines "\n"]
close $report
puts [join $lines "\n"]
