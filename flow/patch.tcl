# =============================================================================
# patch.tcl
# Functional patch on the routed base
# =============================================================================

# A patch of eco/ goes onto the database after leakage recovery, before
# fill, with its cells and nets named from PATCH_PREFIX. They take free
# sites beside the pins they connect, no other cell moves, and only the nets
# that the patch changes are routed again.
set design_from recover/recovered.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]
source [file join $flow_dir patch_apply.tcl]
source [file join $flow_dir hold_wires.tcl]

set patch_out [file join $out patch]
file mkdir $patch_out

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(KIT_RCX)

# -----------------------------------------------------------------------------
# Cells and connections
# -----------------------------------------------------------------------------

source $::env(PATCH_PINS)
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

set patch [patch_apply $block [patch_read_gates $::env(PATCH_GATES)] $patch_inputs $patch_outputs $::env(PATCH_PREFIX)]
global_connect
global_connect
set new_insts [dict get $patch insts]
set new_nets  [dict get $patch nets]
set changed_nets $new_nets
foreach name [dict get $patch touched] {
    lappend changed_nets [$block findNet $name]
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# Each new cell goes to the nearest free sites, in its row's orientation, from
# the mean of the pins that it connects (found over a few passes, since new
# cells also connect to each other). The wires of the routed design stay, so
# each M1 or M2 signal wire shape over a site counts as a distance, and a
# free site is kept on both sides: the new cells' own nets then find room
# beside their pins.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set target [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $before $name]} {
                    lassign [pin_center $other] x y
                } elseif {[dict exists $target $name]} {
                    lassign [dict get $target $name] x y
                } else {
                    continue
                }
                incr xs $x
                incr ys $y
                incr count
            }
        }
        if {$count > 0} {
            dict set target [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}

# Rows by their lower edge, with the spans that cells and hard blockages
# take, and the M1 and M2 signal wire shapes that cross each row
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
        dict set rows $y [list {} {} {} {}]
    }
    set entry [dict get $rows $y]
    lset entry 0 [concat [lindex $entry 0] [list [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]]]
    dict set rows $y $entry
}
proc row_spans_add {y x0 x1 slot} {
    if {![dict exists $::rows $y]} return
    set entry [dict get $::rows $y]
    lset entry $slot [concat [lindex $entry $slot] [list [list $x0 $x1]]]
    dict set ::rows $y $entry
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc rows_of_box {y0 y1} {
    set found {}
    set first [expr {$y0 - ($y0 % $::row_height) - $::row_height}]
    for {set y $first} {$y < $y1} {incr y $::row_height} {
        if {[dict exists $::rows $y] && $y < $y1 && $y + $::row_height > $y0} {
            lappend found $y
        }
    }
    return $found
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach y [rows_of_box [$box yMin] [$box yMax]] {
        row_spans_add $y [$box xMin] [$box xMax] 1
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach y [rows_of_box [$box yMin] [$box yMax]] {
        row_spans_add $y [$box xMin] [$box xMax] 1
    }
}
set shape [odb::dbShape]
set wire_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set layers [list [[[$shape getVia] getBottomLayer] getName] [[[$shape getVia] getTopLayer] getName]]
            } else {
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {[lsearch -exact $layers M1] < 0 && [lsearch -exact $layers M2] < 0} continue
        incr wire_shapes
        foreach y [rows_of_box [$shape yMin] [$shape yMax]] {
            row_spans_add $y [$shape xMin] [$shape xMax] 2
            if {[lsearch -exact $layers M2] >= 0} {
                set entry [dict get $rows $y]
                lset entry 3 [concat [lindex $entry 3] [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
                dict set rows $y $entry
            }
        }
    }
}
puts "patch: $wire_shapes signal wire shapes on M1 and M2"

proc span_free {spans x0 x1} {
    foreach span $spans {
        lassign $span s0 s1
        if {$s0 < $x1 && $s1 > $x0} {
            return 0
        }
    }
    return 1
}

proc span_count {spans x0 x1} {
    set count 0
    foreach span $spans {
        lassign $span s0 s1
        if {$s0 < $x1 && $s1 > $x0} {
            incr count
        }
    }
    return $count
}

# A pin of a new cell can be reached where an M2 track crosses it with no
# held M2 shape within a wire's half width and a spacing of it (and twice the
# spacing along the track). M2 tracks by row:
set m2 [[[ord::get_db] getTech] findLayer M2]
set m2_reach_y [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]
set m2_reach_x [expr {2 * [$m2 getSpacing]}]
set m2_tracks [dict create]
foreach track [[$block findTrackGrid $m2] getGridY] {
    foreach y [rows_of_box $track [expr {$track + 1}]] {
        dict lappend m2_tracks $y $track
    }
}

proc pins_reachable {master orient x0 row_y boxes} {
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            set reachable 0
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne "M1"} continue
                set px0 [expr {$x0 + [$pin_box xMin]}]
                set px1 [expr {$x0 + [$pin_box xMax]}]
                if {$orient eq "MX"} {
                    set py0 [expr {$row_y + $height - [$pin_box yMax]}]
                    set py1 [expr {$row_y + $height - [$pin_box yMin]}]
                } else {
                    set py0 [expr {$row_y + [$pin_box yMin]}]
                    set py1 [expr {$row_y + [$pin_box yMax]}]
                }
                foreach track [dict get $::m2_tracks $row_y] {
                    if {$track < $py0 || $track > $py1} continue
                    set free 1
                    foreach box $boxes {
                        lassign $box bx0 by0 bx1 by1
                        if {$bx0 < $px1 + $::m2_reach_x && $bx1 > $px0 - $::m2_reach_x
                            && $by0 < $track + $::m2_reach_y && $by1 > $track - $::m2_reach_y} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set reachable 1
                        break
                    }
                }
                if {$reachable} break
            }
            if {!$reachable} {
                return 0
            }
        }
    }
    return 1
}

# A wire shape over a site costs as much as this distance (in DBU), and this
# many free sites are kept beside each new cell
set wire_cost    [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set patch_padding 2
set search_rows  20
set search_sites 200

proc place_patch_cell {inst} {
    set name [$inst getName]
    if {![dict exists $::target $name]} {
        error "patch: $name connects to no placed cell"
    }
    lassign [dict get $::target $name] x y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y entry} $::rows {
        lassign $entry segments cells wires boxes
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$dy > $::search_rows * $::row_height} continue
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach segment $segments {
            lassign $segment row_x0 row_x1 orient site_width
            set center [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
            for {set step 0} {$step <= $::search_sites} {incr step} {
                set dx [expr {$step * $site_width}]
                if {$best ne "" && $dx + $dy >= [lindex $best 0]} break
                foreach x0 [list [expr {$center + $dx}] [expr {$center - $dx}]] {
                    set x1 [expr {$x0 + $width}]
                    if {$x0 < $row_x0 || $x1 > $row_x1} continue
                    if {![span_free $cells [expr {$x0 - $::patch_padding * $site_width}] [expr {$x1 + $::patch_padding * $site_width}]]} continue
                    set cost [expr {abs($x0 + $width / 2 - $x) + $dy + $::wire_cost * [span_count $wires $x0 $x1]}]
                    if {($best eq "" || $cost < [lindex $best 0])
                        && [pins_reachable [$inst getMaster] $orient $x0 $row_y $boxes]} {
                        set best [list $cost $row_y $x0 $orient]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "patch: no free site for $name near ($x, $y)"
    }
    lassign $best cost row_y x0 orient
    $inst setOrient $orient
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus PLACED
    row_spans_add $row_y $x0 [expr {$x0 + $width}] 1
}

foreach inst $new_insts {
    place_patch_cell $inst
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routes
# -----------------------------------------------------------------------------

# Only the changed nets are routed: the wires of every other net near them,
# and of every clock net, are held (hold_wires.tcl). Should the held wires
# shut in a new cell's pin, that cell takes the next free sites, with the
# sites it had counted as covered, and the route is made again.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
set route_tries 5
for {set try 1} {$try <= $route_tries} {incr try} {
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set held [hold_wires_begin $block $changed_nets $clock_nets]
    set failed [catch {detailed_route -output_drc [file join $patch_out drc.rpt] -verbose 1} message]
    hold_wires_end $held

    # A route that leaves violations between the patch's own nets, where its
    # cells stand close, moves the cells that drive those nets
    if {!$failed} {
        set crowded [dict create]
        set channel [open [file join $patch_out drc.rpt]]
        foreach line [split [read $channel] "\n"] {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL" || ![string match $::env(PATCH_PREFIX)* $name]} continue
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match $::env(PATCH_PREFIX)* [[$driver getInst] getName]]} {
                    dict set crowded [[$driver getInst] getName] [$driver getInst]
                }
            }
        }
        close $channel
        if {[dict size $crowded] == 0 || $try == $route_tries} break
        puts "patch: route try $try left violations between the patch's nets, so [dict keys $crowded] take other sites"
        global_route -start_incremental
        dict for {name inst} $crowded {
            set box [$inst getBBox]
            foreach covered {1 2 3 4} {
                row_spans_add [$box yMin] [$box xMin] [$box xMax] 2
            }
            place_patch_cell $inst
        }
        continue
    }

    # The router names the shut-in pin in its log only
    set blocked ""
    set channel [open [file join $patch_out patch.log]]
    foreach line [split [read $channel] "\n"] {
        regexp {No access point for ([^/ ]+)/} $line -> blocked
    }
    close $channel
    if {$try == $route_tries || $blocked eq ""} {
        error "patch: route try $try failed: $message"
    }
    puts "patch: route try $try found no access to a pin of $blocked, which takes other sites"
    global_route -start_incremental
    set inst [$block findInst $blocked]
    set box [$inst getBBox]
    foreach covered {1 2 3 4} {
        row_spans_add [$box yMin] [$box xMin] [$box xMax] 2
    }
    place_patch_cell $inst
}
extract_parasitics -for_timing

# -----------------------------------------------------------------------------
# Timing of the patch
# -----------------------------------------------------------------------------

# The patch's muxes follow its registers' old next state, which leakage
# recovery left with about its own margin. Endpoints under the flow's setup
# margin are then the patch's alone, so the repair works on those paths, and
# only by flavour: footprints stay, so no cell moves
# and no wire changes. The clock nets and every cell on them, flops included,
# stay as built.
set clock_cells {}
foreach net $clock_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        lappend clock_cells [$iterm getInst]
    }
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_margin -sequence {vt_swap} \
    -skip_last_gasp -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend swapped "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
    }
}
set listing [open [file join $patch_out swaps.txt] w]
puts $listing [join $swapped "\n"]
close $listing
puts "patch: [llength $swapped] cells swapped to a faster flavour"

# Slack of each register that the patch drives, at both corners
set endpoints [open [file join $patch_out endpoints.txt] w]
puts $endpoints [format "%-48s %12s %12s %12s %12s" register "setup slow" "setup fast" "hold slow" "hold fast"]
foreach {bit register pin} $patch_outputs {
    set iterm [patch_iterm $block $register $pin]
    set sta_pin [get_pins [$iterm getName]]
    set row [format "%-48s" $register]
    foreach delay {max min} {
        foreach scene $timing_scenes {
            set path [find_timing_paths -to $sta_pin -path_delay $delay -scene $scene]
            append row [format " %12.1f" [get_property $path slack]]
        }
    }
    puts $endpoints $row
}
close $endpoints

write_db  [file join $patch_out patched.odb]
write_def [file join $patch_out patched.def]
report_stage $patch_out patched
