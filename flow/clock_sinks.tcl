# =============================================================================
# clock_sinks.tcl
# Clock tree sinks sorted by kind
# =============================================================================

# Shared by the stage reports and the routed block's clock report. Procs stay
# in their own namespace, apart from those of the stage scripts.
namespace eval clock_sinks {
    variable labels {register registers macro "register files" gate "clock gates"}
}

proc clock_sinks::is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc clock_sinks::sta_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
        error "clock report: timing does not know [$iterm getName]"
    }
    return $pin
}

proc clock_sinks::outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Nets that an instance drives with the clock, as a gate does
proc clock_sinks::clock_outputs_of {inst clock_name} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set clocks [lmap clock [get_property [sta_pin $iterm] clocks] { get_name $clock }]
            if {$clock_name in $clocks} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# Walks a tree from the clock port through buffers, inverters and gates, and
# sorts each load into register, register file or gate. The nets on the way
# are returned too, under 'nets'.
proc clock_sinks::walk_tree {port clock_name registers} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set found [dict create register {} macro {} gate {} nets {}]
    set nets [list $port_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        dict lappend found nets $net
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
            } elseif {[llength [clock_outputs_of $inst $clock_name]] > 0} {
                set kind gate
                lappend nets {*}[clock_outputs_of $inst $clock_name]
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

# Sinks of one propagated clock by kind, from its single source port
proc clock_sinks::by_kind {clock} {
    set clock_name [get_name $clock]
    if {![get_property $clock is_propagated]} {
        error "clock report: $clock_name is ideal"
    }

    # Timing takes a register file's read clock for a register clock pin. The
    # register files hang on an early branch of core_clk on purpose, so they
    # are summed apart from the registers, and so are the clock gates.
    set registers [dict create]
    set register_files 0
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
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
        error "clock report: $clock_name reaches no register"
    }

    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock report: $clock_name has [llength $sources] sources, the report takes one port"
    }
    set found [walk_tree [get_full_name [lindex $sources 0]] $clock_name $registers]

    # Every register that timing clocks must hang on the tree
    if {[llength [dict get $found register]] != [dict size $registers]} {
        error "clock report: timing finds [dict size $registers] $clock_name registers, its tree [llength [dict get $found register]]"
    }
    if {$register_files > [llength [dict get $found macro]]} {
        error "clock report: timing finds $register_files register file clocks on $clock_name, its tree [llength [dict get $found macro]]"
    }
    return $found
}

# Table lines: count, least, mean and most latency, and their spread
proc clock_sinks::header {} {
    format "%-10s %-15s %6s %9s %9s %9s %9s" clock sinks count least mean most skew
}

proc clock_sinks::summary {clock_name label times} {
    set count [llength $times]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
    format "%-10s %-15s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $label $count $least $mean $most [expr {$most - $least}]
}
