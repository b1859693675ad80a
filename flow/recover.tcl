# =============================================================================
# recover.tcl
# Leakage recovery on the routed design
# =============================================================================

set design_from route/routed.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]

# Setup margin from make (RECOVER_MARGIN_PS)
if {![info exists ::env(RECOVER_MARGIN_PS)] || ![string is double -strict $::env(RECOVER_MARGIN_PS)]} {
    error "recovery: RECOVER_MARGIN_PS is not set to a number of ps"
}
set recover_setup_margin $::env(RECOVER_MARGIN_PS)

set recover_out [file join $out recover]
file mkdir $recover_out

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(KIT_RCX)
extract_parasitics -for_timing
set problems [report_stage $recover_out routed]

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

# Every standard cell but those that drive a clock net (tree buffers, clock
# gates) may take RVT; flops are sinks of the tree and may change too. The
# exclusive-or cells stay LVT, as in repair (corners.tcl), and spare cells
# keep the flavours of the floorplan. Flavours share their footprints, so the
# routes stay as they are.
set db [ord::get_db]

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc flavour_of {master_name} {
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
    return $flavour
}

proc sta_inst {inst} {
    sta::find_instance [$inst getName]
}

# Worst setup slack through a cell: that of its worst pin
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta_inst $inst]] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Delay of a cell on its late path, from its worst input to its output
proc cell_delay {inst} {
    set input_arrival 0.0
    set output_arrival 0.0
    foreach pin [get_pins -of_objects [sta_inst $inst]] {
        set arrival [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {[string is double -strict $fall] && (![string is double -strict $arrival] || $fall > $arrival)} {
            set arrival $fall
        }
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {[get_property $pin direction] eq "output"} {
            set output_arrival [expr {max($output_arrival, $arrival)}]
        } else {
            set input_arrival [expr {max($input_arrival, $arrival)}]
        }
    }
    expr {max($output_arrival - $input_arrival, 0.0)}
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch]} continue
    if {[string match $spare_prefix* [$inst getName]]} continue
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    if {[regexp {^X(N)?OR2x} $name] || [drives_clock $inst]} continue
    lappend candidates $inst
}

# -----------------------------------------------------------------------------
# Checks after each batch
# -----------------------------------------------------------------------------

# Setup at SS must stay at the margin, and hold at FF at the repair margin,
# or each at what it was at an end that had less. Each may still move by up to
# 1 ps, for effects that no changed cell on or beside the path explains: a
# flop of another flavour loads the tree a little differently, which moves
# other leaves and the reference of the port budgets. No slew, capacitance or
# fanout limit may be newly broken.
set settled_shift 1.0
set whole_batches 0

proc end_slacks {delay scene floor} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay $delay -scene $scene -slack_max $floor \
                     -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $slacks
}

set setup_before [end_slacks max slow $recover_setup_margin]
set hold_before  [end_slacks min fast $hold_margin]

proc limit_pins {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
set base_limit_pins [limit_pins]

# Cells of the batch on or beside paths that break a check: on the path, on
# its nets (another flavour loads its driver differently), or clocked from the
# same leaf net as its ends (flavours differ in clock pin load)
proc mark_net {net batch found_name} {
    upvar $found_name found
    if {$net eq ""} return
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
        set name [get_full_name $cell]
        if {[dict exists $batch $name]} {
            dict set found $name 1
        }
    }
}

proc offending {batch} {
    set found [dict create]
    set ends {}
    foreach {delay scene floor before} [list max slow $::recover_setup_margin $::setup_before \
                                             min fast $::hold_margin $::hold_before] {
        foreach end [find_timing_paths -path_delay $delay -scene $scene -slack_max $floor \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $end endpoint]]
            set allowed [expr {[dict exists $before $endpoint] ? min($floor, [dict get $before $endpoint]) : $floor}]
            if {[get_property $end slack] >= $allowed - $::settled_shift} continue
            lappend ends $end
        }
    }
    foreach end $ends {
        set points [get_property $end points]
        foreach point $points {
            mark_net [get_nets -quiet -of_objects [get_property $point pin]] $batch found
        }
        foreach point [list [lindex $points 0] [lindex $points end]] {
            set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
            if {$inst eq "NULL" || $inst eq ""} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    mark_net [sta::db_to_sta_net $net] $batch found
                }
            }
        }
    }
    set new_limits 0
    foreach pin [limit_pins] {
        if {$pin in $::base_limit_pins} continue
        incr new_limits
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin ne "" && $sta_pin ne "NULL"} {
            mark_net [get_nets -quiet -of_objects $sta_pin] $batch found
        }
    }

    # What cannot be placed takes back the whole batch
    if {[dict size $found] == 0 && [llength $ends] + $new_limits > 0} {
        incr ::whole_batches
        return [dict keys $batch]
    }
    dict keys $found
}

# Changes a batch of cells to new masters, then takes back the changes on
# paths that break a check until none does. Returns the kept changes as
# {name old_master new_master}.
proc change_batch {moves} {
    set batch [dict create]
    foreach move $moves {
        lassign $move inst master
        dict set batch [get_full_name [sta_inst $inst]] [list $inst [$inst getMaster] $master]
        $inst swapMaster $master
    }
    while 1 {
        set names [offending $batch]
        if {[llength $names] == 0} break
        foreach name $names {
            lassign [dict get $batch $name] inst old
            $inst swapMaster $old
            dict unset batch $name
        }
    }
    set kept {}
    dict for {name change} $batch {
        lassign $change inst old new
        lappend kept [list [$inst getName] [$old getName] [$new getName]]
    }
    return $kept
}

# Cells with room for a change, in batches from the most slack down. A cell is
# tried when its slack exceeds the margin by the share of its delay that the
# change is estimated to add.
proc recover_pass {moves_of batch_size} {
    set ranked {}
    foreach inst $::candidates {
        set move [$moves_of $inst]
        if {$move eq ""} continue
        lassign $move master growth
        set slack [cell_slack $inst]
        set needed [expr {$::recover_setup_margin + $growth * [cell_delay $inst]}]
        if {$slack < $needed} continue
        lappend ranked [list $inst $master [expr {$slack - $needed}]]
    }
    set ranked [lsort -real -decreasing -index 2 $ranked]
    set kept {}
    for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
        set moves [lmap entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] { lrange $entry 0 1 }]
        lappend kept {*}[change_batch $moves]
    }
    return $kept
}

# -----------------------------------------------------------------------------
# Flavour swaps
# -----------------------------------------------------------------------------

# RVT in place of LVT adds about a third to a cell's delay at SS, and in place
# of SLVT about two thirds; the estimates only rank the cells, the checks
# decide.
proc rvt_move {inst} {
    set name [[$inst getMaster] getName]
    set flavour [flavour_of $name]
    if {$flavour ni {L SL}} {
        return ""
    }
    set master [$::db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name {_ASAP7_75t_R}]]
    if {$master eq "NULL"} {
        return ""
    }
    list $master [expr {$flavour eq "L" ? 0.4 : 0.8}]
}

# Leakage of the standard cells, macros aside, in W. It hardly depends on
# activity, which is set at the inputs so that none is taken by default.
set_power_activity -input -activity 0.1 -duty 0.5
proc leakage {scene} {
    with_output_to_variable text { report_power -scene $scene -digits 4 }
    regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro
    expr {$total - $macro}
}
set leakage_before [leakage slow]

# Cells that a batch took back may fit once their neighbours have changed, so
# the passes repeat in smaller batches.
set swaps {}
foreach batch_size {2000 500 100} {
    lappend swaps {*}[recover_pass rvt_move $batch_size]
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set leakage_after [leakage slow]
set by_flavour [dict create]
foreach swap $swaps {
    lassign $swap name old new
    dict incr by_flavour "[flavour_of $old] to [flavour_of $new]"
}

set summary [open [file join $recover_out recover.txt] w]
puts $summary [format "setup margin      %s ps at SS" $recover_setup_margin]
puts $summary [format "hold margin       %s ps at FF" $hold_margin]
puts $summary [format "cells swapped     %d (batches taken back whole: %d)" [llength $swaps] $whole_batches]
dict for {change count} $by_flavour {
    puts $summary [format "  %-15s %d" $change $count]
}
puts $summary [format "leakage at SS     %.1f uW before, %.1f uW after (standard cells)" \
    [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
close $summary

set listing [open [file join $recover_out swaps.txt] w]
foreach swap [lsort -index 0 $swaps] {
    puts $listing [format "%-64s %s to %s" {*}$swap]
}
close $listing

set problems [concat $problems [report_stage $recover_out recovered]]
set misses [slack_misses]

write_db  [file join $recover_out recovered.odb]
write_def [file join $recover_out recovered.def]

if {$problems ne ""} {
    error "recovery: the constraints leave paths untimed (recover/*.check_setup.txt)"
}
if {$misses ne ""} {
    error "recovery: $misses (recover/recovered.timing.txt)"
}
