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

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc sta_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
        error "clock report: timing does not know [$iterm getName]"
    }
    return $pin
}

proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Nets that an instance drives with the clock, as a gate does
proc clock_outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set clocks [lmap clock [get_property [sta_pin $iterm] clocks] { get_name $clock }]
            if {$::clock_name in $clocks} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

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

# Walks a tree from the clock port through buffers, inverters and gates, and
# sorts each load into register, register file or gate. Every net on the way
# must carry parasitics from the SPEF.
proc walk_tree {port registers} {
    set port_net [[$::block findBTerm $port] getNet]
    set found [dict create register {} macro {} gate {}]
    set nets [list $port_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict exists $::unannotated [driver_name $net]]} {
            error "clock report: $port tree net [$net getName] has no parasitics in $::env(REPORT_SPEF)"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[is_repeater $inst]} {
                lappend nets {*}[outputs_of $inst]
                continue
            } elseif {[dict exists $registers $iterm]} {
                set kind register
            } elseif {[llength [clock_outputs_of $inst]] > 0} {
                set kind gate
                lappend nets {*}[clock_outputs_of $inst]
            } else {
                error "clock report: [$iterm getName] on the $port tree is no register, register file or gate"
            }
            if {$net eq $port_net} {
                error "clock report: $port has no tree, [$iterm getName] is on its port's net"
            }
            dict lappend found $kind $iterm
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Latencies
# -----------------------------------------------------------------------------

proc midpoint {iterm} {
    set pin   [sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "clock report: $::clock_name has no arrival at [$iterm getName]"
    }
    expr {($early + $late) / 2.0}
}

proc summary {label iterms} {
    set times [lmap iterm $iterms { midpoint $iterm }]
    set count [llength $times]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
    format "%-10s %-15s %6d %9.1f %9.1f %9.1f %9.1f" $::clock_name $label $count $least $mean $most [expr {$most - $least}]
}

set lines [list [format "%-10s %-15s %6s %9s %9s %9s %9s" clock sinks count least mean most skew]]
foreach clock [all_clocks] {
    set ::clock_name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        error "clock report: $::clock_name is ideal"
    }

    # Timing takes a register file's read clock for a register clock pin. The
    # register files hang on an early branch of core_clk on purpose, so they
    # are summed apart from the registers, and so are the clock gates.
    set registers [dict create]
    set register_files 0
    foreach pin [all_registers -rise_clock $::clock_name -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            error "clock report: [get_full_name $pin] is not in the database"
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr register_files
        } else {
            dict set registers $iterm 1
        }
    }
    if {[dict size $registers] == 0} {
        error "clock report: $::clock_name reaches no register"
    }

    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock report: $::clock_name has [llength $sources] sources, the report takes one port"
    }
    set found [walk_tree [get_full_name [lindex $sources 0]] $registers]

    # Every register that timing clocks must hang on the tree
    if {[llength [dict get $found register]] != [dict size $registers]} {
        error "clock report: timing finds [dict size $registers] $::clock_name registers, its tree [llength [dict get $found register]]"
    }
    if {$register_files > [llength [dict get $found macro]]} {
        error "clock report: timing finds $register_files register file clocks on $::clock_name, its tree [llength [dict get $found macro]]"
    }

    lappend lines [summary registers [dict get $found register]]
    foreach {kind label} {macro "register files" gate "clock gates"} {
        if {[llength [dict get $found $kind]] > 0} {
            lappend lines [summary $label [dict get $found $kind]]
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
