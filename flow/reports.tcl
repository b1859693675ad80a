# =============================================================================
# reports.tcl
# Timing and constraint reports written after each layout stage
# =============================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]

# RTL unit of an instance: its first name component (u_snoop, g_domain[3] ...)
proc unit_of {instance} {
    set name [string trimleft $instance "\\"]
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Worst paths as one line each: slack, data arrival, start, end and the units
# they cross. Cells without a unit (top-level logic and layout's buffers)
# between two cells of one unit do not break it.
proc summarize_paths {text count} {
    set lines {}
    foreach block [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
        regexp {Startpoint: (\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        regexp {(-?[0-9.]+)\s+slack} $block -> slack
        regexp {(-?[0-9.]+)\s+data arrival time} $block -> arrival
        set cells {}
        foreach {- pin} [regexp -all -inline {[v^] (\S+)/[A-Za-z0-9]+ \(} $block] {
            lappend cells [unit_of $pin]
        }
        set units {}
        foreach unit $cells index [lsearch -all $cells *] {
            if {$unit eq "top" && [lindex $cells [expr {$index - 1}]] eq [lindex $cells [expr {$index + 1}]]} continue
            if {[lindex $units end] ne $unit} {
                lappend units $unit
            }
        }
        lappend lines [list $slack [format "%8s %8s  %-56s  %-56s  %s" $slack $arrival $start $end [join $units " > "]]]
    }
    set sorted [lsort -real -index 0 $lines]
    set header [format "%8s %8s  %-56s  %-56s  %s" slack arrival startpoint endpoint units]
    return [join [concat [list $header] [lmap line [lrange $sorted 0 [expr {$count - 1}]] { lindex $line 1 }]] "\n"]
}

# Clock latency of a sink at one scene, midway between its early and late
# arrival on the rising edge, as the routed block's clock report takes it
proc sink_latency {iterm clock_name scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [clock_sinks::sta_pin $iterm] }
    foreach line [split $text "\n"] {
        if {[string first "($clock_name ^) r " $line] != 0} continue
        lassign [split [lindex $line 3] :] early late
        if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "clock report: $clock_name has no arrival at [$iterm getName] at the $scene scene"
}

# Setup and hold at the slow corner, clock-gate enables apart, and the
# constraint checks that must stay clean
proc report_stage {directory stage} {
    set prefix [file join $directory $stage]

    set worst [worst_slack -max]
    set total [total_negative_slack -max]
    set hold  [worst_slack -min]
    set summary [open $prefix.timing.txt w]
    puts $summary [format "core_clk period   %s ps" [get_property [get_clocks core_clk] period]]
    puts $summary [format "setup WNS         %.1f ps" [expr {min($worst, 0.0)}]]
    puts $summary [format "setup worst slack %.1f ps" $worst]
    puts $summary [format "setup TNS         %.1f ps" $total]
    puts $summary [format "hold worst slack  %.1f ps" $hold]

    # From the clock tree on, both corners are loaded as scenes
    if {[info exists ::timing_scenes]} {
        puts $summary ""
        puts $summary [format "%-6s %12s %12s %12s %12s" scene "setup WS" "setup TNS" "hold WS" "hold TNS"]
        foreach scene $::timing_scenes {
            puts $summary [format "%-6s %12.1f %12.1f %12.1f %12.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }

        # Registers, register files and clock gates apart, since the register
        # files hang on an early branch of core_clk on purpose
        set sinks [dict create]
        foreach clock [all_clocks] {
            dict set sinks [get_name $clock] [clock_sinks::by_kind $clock]
        }
        set clocks [open $prefix.clocks.txt w]
        puts $clocks "Clock latency in ps at each scene, midway between early and late arrival"
        foreach scene $::timing_scenes {
            puts $clocks "\n==== $scene"
            puts $clocks [clock_sinks::header]
            dict for {clock_name found} $sinks {
                foreach {kind label} $clock_sinks::labels {
                    set iterms [dict get $found $kind]
                    if {[llength $iterms] == 0} continue
                    set times [lmap iterm $iterms { sink_latency $iterm $clock_name $scene }]
                    puts $clocks [clock_sinks::summary $clock_name $label $times]
                }
            }
        }
        close $clocks
    }

    # Clock-gate enables have their own budget (700 ps of placed logic), so
    # their worst paths are listed apart from those into flops.
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
    with_output_to_variable gates { report_checks -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 -format full }
    with_output_to_variable flops { report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full }
    puts $summary "\nworst paths to flops, ports and macros"
    puts $summary [summarize_paths $flops 30]
    puts $summary "\nworst paths to clock-gate enables"
    puts $summary [summarize_paths $gates 10]
    close $summary

    set detail [open $prefix.paths.txt w]
    puts $detail $flops
    puts $detail "\n==== clock-gate enables\n"
    puts $detail $gates
    close $detail

    report_checks -path_delay min -group_path_count 10 -format full > $prefix.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt

    with_output_to_variable problems { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock }
    set checks [open $prefix.check_setup.txt w]
    puts $checks $problems
    close $checks
    return [string trim $problems]
}

# Setup and hold of every scene, since the run's own checks judge the first
# scene alone; empty when both are met everywhere
proc slack_misses {} {
    set misses {}
    foreach scene $::timing_scenes {
        foreach {side name} {max setup min hold} {
            set slack [worst_slack -$side -scene $scene]
            if {$slack < 0} {
                lappend misses [format "%s misses %s by %.1f ps" $scene $name [expr {-$slack}]]
            }
        }
    }
    join $misses ", "
}

# Every supply pin of every instance must be on its net once cells are added
proc check_supplies {} {
    set open {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
    }
}
