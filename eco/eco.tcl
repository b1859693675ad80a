# =============================================================================
# eco.tcl
# Timing ECO of the routed base to 909 MHz
# =============================================================================

# The base's final database is read from FLOW_OUT, the ECO's views are written
# to ECO_OUT, and CORE_PERIOD_PS gives the new period.
set design_from final/vmou.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]
source [file join $flow_dir hold_wires.tcl]

set eco_out $::env(ECO_OUT)
set final   [file join $eco_out final]
file mkdir $final
file delete {*}[glob -nocomplain -directory $final *_round*.*]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The base's extraction, one model for both corners
foreach scene $timing_scenes {
    read_spef -corner $scene [file join $out final vmou.spef]
}

# -----------------------------------------------------------------------------
# ECO settings
# -----------------------------------------------------------------------------

# Rounds end once setup has this much in hand at both corners (the flow's own
# setup margin, in ps) and hold is met.
set eco_rounds       4
set eco_setup_margin $setup_margin
set eco_hold_margin  0

# A trial (ECO_TRIAL=1) ends each round at legal places, with no detailed
# routing: nets keep the base's extraction and the repair's own estimates where
# it changed them. Nothing is written but the round report. It counts the cells
# that the rounds would touch.
set eco_trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]

# All rounds together may touch this share of the base's standard cells, taps
# and fillers aside, and a round may move a cell this far (x and y distance
# added, in um).
# The legalizer's own bound is given in whole um for x and y.
set eco_touch_share  0.05
set eco_move_limit   10.0
set eco_displacement {8 2}

# -----------------------------------------------------------------------------
# Frozen objects
# -----------------------------------------------------------------------------

# Clock nets and every cell on them, tree buffers, clock gates, flops and
# macros, stay as built: a resized flop would move its clock pin.
set clock_nets  {}
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
    }
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}
dict for {name -} $clock_cells {
    [$block findInst $name] setDoNotTouch 1
}

# Spare cells count neither as logic nor against the touch limit, and no
# round may change them
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]
          && ![string match $::spare_prefix* [$inst getName]]}
}

proc spare_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
        }
    }
    return $cells
}

proc logic_cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {![is_logic $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

set base_cells   [logic_cells]
set base_spares  [spare_cells]
set touch_limit  [expr {int($eco_touch_share * [dict size $base_cells])}]
puts "eco: [dict size $base_cells] standard cells in the base, at most $touch_limit touched in all rounds"
puts "eco: [llength $clock_nets] clock nets and [dict size $clock_cells] cells on them kept"

proc clock_wire_lengths {} {
    set lengths {}
    foreach net $::clock_nets {
        set wire [$net getWire]
        lappend lengths [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return $lengths
}
set base_clock_wires [clock_wire_lengths]

# -----------------------------------------------------------------------------
# Round report
# -----------------------------------------------------------------------------

# Worst slack over both scenes, setup (max) or hold (min)
proc worst_of {side} {
    set worst {}
    foreach scene $::timing_scenes {
        lappend worst [worst_slack -$side -scene $scene]
    }
    tcl::mathfunc::min {*}$worst
}

proc negative_total {side} {
    set total 0.0
    foreach scene $::timing_scenes {
        set total [expr {$total + [total_negative_slack -$side -scene $scene]}]
    }
    return $total
}

# Slacks in ps, worst of both corners, positive where met
set rounds_file [open [file join $final rounds.txt] w]
puts $rounds_file "core_clk period $::env(CORE_PERIOD_PS) ps, at most $touch_limit cells touched in all rounds"
puts $rounds_file [format "%-5s %9s %9s %9s %8s %8s %6s %6s %8s %7s %7s %6s" \
    round "setup WS" "setup TNS" "hold WS" resized swapped added moved touched "share" "move um" SLVT]

proc report_round {round counts} {
    lassign $counts resized swapped added moved touched largest
    set slvt 0
    set total 0
    foreach inst [$::block getInsts] {
        if {![is_logic $inst]} continue
        incr total
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set line [format "%-5s %9.1f %9.1f %9.1f %8s %8s %6s %6s %8s %6.2f%% %7.2f %5.1f%%" $round \
        [worst_of max] [negative_total max] [worst_of min] \
        $resized $swapped $added $moved $touched [expr {100.0 * $touched / [dict size $::base_cells]}] \
        $largest [expr {100.0 * $slvt / $total}]]
    puts $::rounds_file $line
    flush $::rounds_file
    puts "eco: $line"
}

# Changes of one round, against the cells before it: a new master of the same
# function and size in another flavour is a swap, any other new master a
# resize. Returns the counts, the changed cells, and the nets whose wires must
# be routed again (those of new, resized and moved cells).
proc round_changes {before} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign {0 0 0 0 0.0} resized swapped added moved largest
    set touched {}
    set lines {}
    set nets [dict create]
    foreach inst [$::block getInsts] {
        if {![is_logic $inst]} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set changed 0
        set reroute 0
        set what {}
        if {![dict exists $before $name]} {
            incr added
            set changed 1
            set reroute 1
            lappend what "added $master"
        } else {
            lassign [dict get $before $name] old_master old_x old_y
            if {$master ne $old_master} {
                regsub {_ASAP7_75t_[A-Z]+$} $master {} stem
                regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_stem
                if {$stem eq $old_stem} {
                    incr swapped
                    lappend what "swapped $old_master to $master"
                } else {
                    incr resized
                    set reroute 1
                    lappend what "resized $old_master to $master"
                }
                set changed 1
            }
            set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
            if {$distance > 0} {
                incr moved
                set largest [expr {max($largest, $distance)}]
                set changed 1
                lappend what [format "moved %.3f um" $distance]
                set reroute 1
            }
        }
        if {!$changed} continue
        if {[dict exists $::clock_cells $name]} {
            error "eco: $name on a clock net was changed"
        }
        lappend touched $inst
        lappend lines [format "%-64s %s" $name [join $what ", "]]
        if {!$reroute} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }

    set removed 0
    dict for {name -} $before {
        if {[$::block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    if {$removed > 0} {
        error "eco: $removed cells were removed, which the ECO does not allow"
    }
    list [list $resized $swapped $added $moved [llength $touched] $largest] [lsort $lines] [dict values $nets]
}

report_round base {- - - - 0 0.0}

# -----------------------------------------------------------------------------
# Routing settings of the route stage
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_extraction_rules_file $::env(KIT_RCX)

# The detailed router must again keep its M5 vias off the register files' pin
# edges, as in the route stage, where the macros' M4 obstruction is too near.
proc macro_pin_keepouts {} {
    set dbu   [$::block getDbUnitsPerMicron]
    set m5    [[[ord::get_db] getTech] findLayer M5]
    set near  [expr {round([lindex $::macro_pin_keepout 0] * $dbu)}]
    set far   [expr {round([lindex $::macro_pin_keepout 1] * $dbu)}]
    set keepouts {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set x0 [expr {[$box xMin] + $near}]
            set x1 [expr {[$box xMin] + $far}]
        } else {
            set x0 [expr {[$box xMax] - $far}]
            set x1 [expr {[$box xMax] - $near}]
        }
        lappend keepouts [odb::dbObstruction_create $::block $m5 $x0 [$box yMin] $x1 [$box yMax]]
    }
    return $keepouts
}

# Signal nets with two or more pins and no detailed wire
proc unrouted_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}

# Detailed routing of a round, then the parasitics of the new wires. Only the
# nets that the round changed are routed: the wires of every other net near
# them, and of every clock net, are held (flow/hold_wires.tcl).
proc route_round {round nets} {
    set keepouts [macro_pin_keepouts]
    set held [hold_wires_begin $::block $nets $::clock_nets]
    detailed_route -output_drc [file join $::final drc_round$round.rpt] -verbose 1
    hold_wires_end $held
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
    set unrouted [unrouted_nets]
    if {[llength $unrouted] > 0} {
        error "eco: round $round left [llength $unrouted] nets without wires, first [[lindex $unrouted 0] getName]"
    }
    extract_parasitics -for_timing
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

remove_fillers

set round 0
while {$round < $eco_rounds} {
    if {[worst_of max] >= $eco_setup_margin && [worst_of min] >= $eco_hold_margin} {
        break
    }
    incr round
    set before [logic_cells]

    # Edits: sizes, flavours and buffers only
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer} \
        -skip_last_gasp -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    if {[worst_of min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # Legal places for new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $eco_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    lassign [round_changes $before] counts changes nets
    if {[spare_cells] ne $base_spares} {
        error "eco: round $round changed a spare cell"
    }
    lassign $counts resized swapped added moved count largest
    if {$count == 0} {
        global_route -end_incremental
        puts "eco: round $round found nothing more to change"
        # Repair can take its last step back and still leave the nets of that
        # step without their detailed wires, so those are routed again
        set unrouted [unrouted_nets]
        if {[llength $unrouted] > 0} {
            puts "eco: round $round left [llength $unrouted] nets without wires, which are routed again"
            route_round $round $unrouted
        }
        break
    }
    set listing [open [file join $final changes_round$round.txt] w]
    puts $listing [join $changes "\n"]
    close $listing
    # A cell touched in two rounds counts once, against the base
    set total [lindex [lindex [round_changes $base_cells] 0] 4]
    if {$total > $touch_limit} {
        error "eco: rounds 1 to $round touched $total cells, over the limit of $touch_limit"
    }
    if {$largest > $eco_move_limit} {
        error "eco: round $round moved a cell by $largest um, over the limit of $eco_move_limit um"
    }

    if {$eco_trial} {
        global_route -end_incremental
        report_round $round $counts
        continue
    }

    # Routes of the changed nets
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_round $round $nets
    report_round $round $counts
}

if {$eco_trial} {
    lassign [round_changes $base_cells] counts
    lassign $counts resized swapped added moved count largest
    set line [format "trial: %d cells touched in all (%.2f%%): %d resized, %d swapped, %d added, %d moved" \
        $count [expr {100.0 * $count / [dict size $base_cells]}] $resized $swapped $added $moved]
    puts $rounds_file $line
    close $rounds_file
    puts "eco: $line"
    exit
}

# -----------------------------------------------------------------------------
# Fillers and supplies
# -----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

set clock_wires_changed 0
foreach base_length $base_clock_wires length [clock_wire_lengths] {
    if {$base_length != $length} {
        incr clock_wires_changed
    }
}
puts $rounds_file "clock nets whose wire length differs from the base: $clock_wires_changed"
close $rounds_file
if {$clock_wires_changed > 0} {
    error "eco: $clock_wires_changed clock nets were routed again, which the ECO does not allow"
}

# The marks served the repair only
foreach net $clock_nets {
    $net setDoNotTouch 0
}
dict for {name -} $clock_cells {
    [$block findInst $name] setDoNotTouch 0
}

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

write_db  [file join $final vmou.odb]
write_def [file join $final vmou.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $final vmou.v]

extract_parasitics
write_spef [file join $final vmou.spef]
foreach scene $timing_scenes {
    read_spef -corner $scene [file join $final vmou.spef]
}

set problems [report_stage $final final]
set misses [slack_misses]
if {$problems ne ""} {
    error "eco: the constraints leave paths untimed (final/final.check_setup.txt)"
}
if {$misses ne ""} {
    error "eco: $misses (final/final.timing.txt)"
}
