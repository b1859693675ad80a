# =============================================================================
# scan_order.tcl
# Orders each scan chain by the clock tree's leaves
# =============================================================================

# Sourced by clock.tcl once the trees are built. Each chain keeps the flops,
# ports and length that the stitch after global placement gave it, and is
# stitched again so that the flops of one leaf net follow each other. A shift
# path between two leaves loses the common-path credit below their parting
# point, and two in five of them needed a hold buffer at the fast corner,
# where those within one leaf needed none.

# Scan inputs reached from a net through repeaters, and whether the net also
# reaches an output port that way. The repeaters passed are noted.
set chain_repeaters {}

proc scan_loads {net} {
    set inputs {}
    set port ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend ::chain_repeaters $inst
            lassign [scan_loads [[output_of $inst] getNet]] more more_port
            lappend inputs {*}$more
            if {$more_port ne ""} {
                set port $more_port
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend inputs $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set port [$bterm getName]
        }
    }
    list $inputs $port
}

proc leaf_of {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc centre_of_inst {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

# From each scan_in port, past the port buffer, flop by flop to scan_out
set chain_count [expr {$core_chains + 1}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[$head getITermCount] == 1 && [is_repeater [[lindex [$head getITerms] 0] getInst]]} {
        set head [[output_of [[lindex [$head getITerms] 0] getInst]] getNet]
    }
    set tail_port [$block findBTerm "scan_out\[$chain\]"]
    set tail_buffer [[driver_of [$tail_port getNet]] getInst]
    if {![is_repeater $tail_buffer]} {
        error "scan order: scan_out\[$chain\] has no port buffer"
    }

    set flops {}
    set net $head
    while 1 {
        lassign [scan_loads $net] inputs port
        if {[llength $inputs] > 1} {
            error "scan order: chain $chain branches after [llength $flops] flops"
        }
        if {[llength $inputs] == 0} {
            if {$port ne "scan_out\[$chain\]"} {
                error "scan order: chain $chain ends after [llength $flops] flops at '$port'"
            }
            break
        }
        set inst [[lindex $inputs 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend chains [list $head $tail_buffer $flops]
}

# -----------------------------------------------------------------------------
# Order by leaf
# -----------------------------------------------------------------------------

# A synchronizer's two stages stay one unit, first stage ahead. Units of one
# leaf form a group; the groups run west along the lower half of the band and
# back east along the upper half, as the first stitch did, and the flops of a
# group follow the same direction.
proc leaf_order {flops} {
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set unit [list $inst]
        if {[regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} {
            set next [lindex $flops [expr {$index + 1}]]
            if {$next eq "" || [string first "$prefix.q\$" [$next getName]] != 0} {
                error "scan order: synchronizer stage [$inst getName] is not followed by its second stage"
            }
            lappend unit $next
            incr index
        }
        lappend units $unit
    }

    set groups [dict create]
    foreach unit $units {
        dict lappend groups [leaf_of [lindex $unit 0]] $unit
    }
    set placed {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach unit $members {
            lassign [centre_of_inst [lindex $unit 0]] ux uy
            incr x $ux
            incr y $uy
        }
        set count [llength $members]
        lappend placed [list $members [expr {$x / $count}] [expr {$y / $count}] $count]
    }

    set by_y  [lsort -integer -index 2 $placed]
    set total [llength $units]
    set seen  0
    set lower {}
    set upper {}
    foreach group $by_y {
        if {$seen < $total / 2} {
            lappend lower $group
        } else {
            lappend upper $group
        }
        incr seen [lindex $group 3]
    }

    # Within a group, each unit goes to the nearest one left
    set order {}
    set here {}
    foreach {half direction} [list $lower -decreasing $upper -increasing] {
        foreach group [lsort -integer $direction -index 1 $half] {
            set left [lmap unit [lindex $group 0] {
                concat [list $unit] [centre_of_inst [lindex $unit 0]]
            }]
            if {$here eq ""} {
                set here [lrange [lindex [lsort -integer $direction -index 1 $left] 0] 1 2]
            }
            while {[llength $left] > 0} {
                set best 0
                set best_distance -1
                foreach entry $left index [lsearch -all $left *] {
                    set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                set entry [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend order {*}[lindex $entry 0]
                set here [centre_of_inst [lindex $entry 0 end]]
            }
        }
    }
    return $order
}

proc chain_length {flops} {
    set length 0
    set here [centre_of_inst [lindex $flops 0]]
    foreach inst [lrange $flops 1 end] {
        set next [centre_of_inst $inst]
        incr length [expr {abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
        set here $next
    }
    return $length
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

# Repeaters of the old chains that fed only scan inputs are left without
# loads, and go
proc remove_idle_repeaters {} {
    set ::chain_repeaters [lsort -unique $::chain_repeaters]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set left {}
        foreach inst $::chain_repeaters {
            set net [[output_of $inst] getNet]
            if {$net eq "NULL" || [$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                lappend left $inst
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
        set ::chain_repeaters $left
    }
    return $removed
}

set report [open [file join $out clock scan_chains.txt] w]
set leaf_changes_before 0
set leaf_changes_after 0
set length_before 0
set length_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] head tail_buffer flops
    set order [leaf_order $flops]

    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        incr leaf_changes_before [expr {[leaf_of $previous] ne [leaf_of $next]}]
    }
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        incr leaf_changes_after [expr {[leaf_of $previous] ne [leaf_of $next]}]
    }

    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set tail_input [input_of $tail_buffer]
    $tail_input disconnect
    $tail_input connect $previous

    incr length_before [chain_length $flops]
    set length [chain_length $order]
    incr length_after $length
    set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
    puts $report [format "chain %d  %-8s  %5d flops  %8.1f um  first %s  last %s" $chain $clock \
        [llength $order] [expr {double($length) / $dbu}] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
    foreach inst $order {
        puts $report "  [plain_name $inst]"
    }
}
close $report

set removed [remove_idle_repeaters]
puts [format "scan order: shift paths between leaves %d before, %d after; chains %.0f um before, %.0f um after; %d idle repeaters removed" \
    $leaf_changes_before $leaf_changes_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
