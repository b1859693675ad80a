# =============================================================================
# metal.tcl
# Metal-only change on spare cells of a routed database
# =============================================================================

# The gates of METAL_GATES take spare cells of their own masters, joined to the
# design by the pin table METAL_PINS. No cell is added, removed, moved,
# resized or swapped, fillers stay, and only the nets whose pins change are
# routed again. The same stage serves the base and the 909 MHz database:
# FLOW_OUT names the database's folder, and METAL_SPARES, where given, names
# the spares that the base's run chose, so that both take the same cells.
set design_from final/vmou.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]
source [file join $flow_dir patch_apply.tcl]
source [file join $flow_dir hold_wires.tcl]

set metal_out [file join $out metal]
file mkdir $metal_out
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(KIT_RCX)

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------

# Master, place and orientation of every cell, and a signature of every
# signal net's wire, to hold the result against
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $places
}

proc wire_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
        } else {
            set box [$wire getBBox]
            dict set signatures [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $signatures
}

set start_places [cell_places]
set start_wires  [wire_signatures]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A spare is free while its output is open. Groups by name, with the centre
# of their cells.
set spares [dict create]
set group_boxes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(c\\d+_r\\d+)_(\\w+)\$" $name -> group role]} continue
    set box [$inst getBBox]
    if {[dict exists $group_boxes $group]} {
        lassign [dict get $group_boxes $group] x0 y0 x1 y1
        dict set group_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares $group [list $master $inst]
    }
}
set group_centres [dict create]
dict for {group box} $group_boxes {
    lassign $box x0 y0 x1 y1
    dict set group_centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
puts "metal: [dict size $group_boxes] spare groups"

# -----------------------------------------------------------------------------
# Gates and their pins
# -----------------------------------------------------------------------------

source $::env(METAL_PINS)
set gates [patch_read_gates $::env(METAL_GATES)]

# Design pins by the patch's port bits, and the nets on them before the change
set port_pins [dict create]
set port_nets [dict create]
foreach {bit instance pin} $patch_inputs {
    set iterm [patch_iterm $block $instance $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "metal: $instance/$pin has no net"
    }
    dict lappend port_pins $bit $iterm
    dict set port_nets $bit [$iterm getNet]
}
set output_nets [dict create]
foreach {bit instance pin} $patch_outputs {
    set iterm [patch_iterm $block $instance $pin]
    dict lappend port_pins $bit $iterm
    dict set output_nets $bit [$iterm getNet]
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The start's parasitics, for the slack of the nets that the gates read
foreach scene $timing_scenes {
    read_spef -corner $scene [file join $out final vmou.spef]
}

# Gates that read the design's nets come first, the one whose nets have the
# least setup slack first, since the wire to its spare slows those nets; then
# the gates joined only to other gates or to outputs. Each goes to the group
# nearest the mean of the pins that it joins.
proc net_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1e9
    }
    set path [find_timing_paths -through [get_pins [$driver getName]] -path_delay max -scene slow]
    if {$path eq ""} {
        return 1e9
    }
    get_property $path slack
}

set cells [dict get $gates cells]
set reading {}
set others {}
foreach cell $cells {
    lassign $cell master_name instance pins
    set slack ""
    foreach {pin name} $pins {
        if {[dict exists $port_nets $name]} {
            set net_slack [net_slack [dict get $port_nets $name]]
            if {$slack eq "" || $net_slack < $slack} {
                set slack $net_slack
            }
        }
    }
    if {$slack eq ""} {
        lappend others $cell
    } else {
        lappend reading [list $slack $cell]
    }
}
set order [concat [lmap entry [lsort -real -index 0 $reading] {lindex $entry 1}] $others]

# -----------------------------------------------------------------------------
# Choice of spares
# -----------------------------------------------------------------------------

# Each gate takes a free spare of its own master in the group nearest the
# mean of its pins, leaving out the spares of the list given. The 909 MHz
# database takes the cells that the base chose.
set fixed_choice [dict create]
if {[info exists ::env(METAL_SPARES)] && $::env(METAL_SPARES) ne ""} {
    set channel [open $::env(METAL_SPARES)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
        lassign $line instance spare master
        dict set fixed_choice $instance $spare
    }
    close $channel
}

proc choose_spares {excluded} {
    global block spares group_centres order port_pins fixed_choice spare_prefix
    set free $spares
    set placed_gates [dict create]
    set assignment {}
    foreach cell $order {
        lassign $cell master_name instance pins
        if {[dict exists $fixed_choice $instance]} {
            set spare [$block findInst [dict get $fixed_choice $instance]]
            if {$spare eq "NULL" || [[$spare getMaster] getName] ne $master_name} {
                error "metal: the spare [dict get $fixed_choice $instance] of $instance is missing or no $master_name"
            }
            regexp "^${spare_prefix}(c\\d+_r\\d+)_" [$spare getName] -> group
            set index [lsearch -exact -index 1 [dict get $free $group] $spare]
            if {$index < 0} {
                error "metal: the spare [$spare getName] is not free"
            }
            dict set free $group [lreplace [dict get $free $group] $index $index]
        } else {
            set xs 0
            set ys 0
            set count 0
            foreach {pin name} $pins {
                set ends {}
                if {[dict exists $port_pins $name]} {
                    set ends [dict get $port_pins $name]
                }
                foreach end $ends {
                    lassign [iterm_centre $end] x y
                    incr xs $x
                    incr ys $y
                    incr count
                }
                dict for {other place} $placed_gates {
                    if {$name in [lindex $place 2]} {
                        incr xs [lindex $place 0]
                        incr ys [lindex $place 1]
                        incr count
                    }
                }
            }
            if {$count == 0} {
                error "metal: $instance joins no pin of the design"
            }
            set x [expr {$xs / $count}]
            set y [expr {$ys / $count}]
            set best {}
            dict for {group entries} $free {
                set index -1
                foreach entry $entries {
                    incr index
                    lassign $entry master spare
                    if {$master ne $master_name || [$spare getName] in $excluded} continue
                    lassign [dict get $group_centres $group] gx gy
                    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $group $index]
                    }
                    break
                }
            }
            if {$best eq ""} {
                error "metal: no free spare $master_name is left for $instance"
            }
            lassign $best distance group index
            set spare [lindex [dict get $free $group] $index 1]
            dict set free $group [lreplace [dict get $free $group] $index $index]
        }
        set box [$spare getBBox]
        set nets {}
        foreach {pin name} $pins {
            lappend nets $name
        }
        dict set placed_gates $instance [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $nets]
        lappend assignment [list $instance $spare $master_name $pins]
    }
    return $assignment
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# New nets by the gates' net names; port bits keep the design's nets
set prefix $::env(METAL_PREFIX)
proc gate_net {name} {
    global port_nets gate_nets block prefix
    if {[dict exists $port_nets $name]} {
        return [dict get $port_nets $name]
    }
    if {![dict exists $gate_nets $name]} {
        set net [odb::dbNet_create $block "$prefix[string map {[ _ ] {}} [string trim $name _]]"]
        if {$net eq "NULL"} {
            error "metal: cannot create the net $prefix$name"
        }
        dict set gate_nets $name $net
    }
    return [dict get $gate_nets $name]
}

# Each design pin of an output leaves its net for the gate's, and each spare
# taken leaves its tie nets. The mark comes off the cells taken and off the
# tie nets while they are changed. Returns the nets whose pins changed.
proc connect_gates {assignment} {
    global block patch_outputs port_nets
    set changed [dict create]
    foreach {bit instance pin} $patch_outputs {
        set iterm [patch_iterm $block $instance $pin]
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect [gate_net $bit]
    }
    foreach entry $assignment {
        lassign $entry instance spare master_name pins
        $spare setDoNotTouch 0
        foreach {pin name} $pins {
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL"} {
                error "metal: $master_name has no pin $pin"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {![$iterm isInputSignal]} {
                    error "metal: the output [$spare getName]/$pin of a free spare has a net"
                }
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch 1
                dict set changed [$old getName] $old
            }
            set net [gate_net $name]
            $iterm connect $net
            dict set changed [$net getName] $net
        }
    }
    dict for {bit net} $port_nets {
        dict set changed [$net getName] $net
    }
    return $changed
}

# The way back, before another choice: design pins to their nets, spare
# inputs to the tie nets of their group, and the gates' own nets removed
proc disconnect_gates {assignment} {
    global block patch_outputs output_nets gate_nets spare_prefix spare_tied_high
    foreach {bit instance pin} $patch_outputs {
        set iterm [patch_iterm $block $instance $pin]
        $iterm disconnect
        $iterm connect [dict get $output_nets $bit]
    }
    foreach entry $assignment {
        lassign $entry instance spare master_name pins
        regexp "^(${spare_prefix}c\\d+_r\\d+)_" [$spare getName] -> group
        set level [expr {$master_name in $spare_tied_high ? "high" : "low"}]
        set tie [$block findNet ${group}_$level]
        $tie setDoNotTouch 0
        foreach iterm [$spare getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        $tie setDoNotTouch 1
        $spare setDoNotTouch 1
    }
    dict for {name net} $gate_nets {
        odb::dbNet_destroy $net
    }
    set gate_nets [dict create]
}

# -----------------------------------------------------------------------------
# Routes
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The router keeps its M5 vias off the register files' pin edges, as in the
# route stage
set m5       [[[ord::get_db] getTech] findLayer M5]
set near     [expr {round([lindex $macro_pin_keepout 0] * $dbu)}]
set far      [expr {round([lindex $macro_pin_keepout 1] * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] + $near}]
        set x1 [expr {[$box xMin] + $far}]
    } else {
        set x0 [expr {[$box xMax] - $far}]
        set x1 [expr {[$box xMax] - $near}]
    }
    lappend keepouts [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}

# Only the changed nets are routed: every other net near them, and every clock
# net, keeps its wires (hold_wires.tcl). Where the changed nets still break a
# rule among themselves, as where a group's tie net and a gate's net share
# the group's tracks, the gates on those nets take other spares, which is a
# metal-only mend, and the route is made again. The 909 MHz database has no
# such choice.
set route_tries [expr {[dict size $fixed_choice] > 0 ? 1 : 4}]
set excluded {}
set gate_nets [dict create]
set assignment {}
set changed [dict create]
for {set try 1} {$try <= $route_tries} {incr try} {
    global_route -start_incremental
    if {$try > 1} {
        disconnect_gates $assignment
    }
    set assignment [choose_spares $excluded]
    dict for {name net} [connect_gates $assignment] {
        dict set changed $name $net
    }
    set changed_nets {}
    dict for {name net} $changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset changed $name
            continue
        }
        dict set changed $name $net
        lappend changed_nets $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "metal: route try $try, [llength $assignment] spares taken, [dict size $gate_nets] nets added, [llength $changed_nets] nets routed again"
    global_route -end_incremental
    set held [hold_wires_begin $block $changed_nets $clock_nets]
    detailed_route -output_drc [file join $metal_out drc.rpt] -verbose 1
    hold_wires_end $held

    # Nets of the violations left, and the gates on them or in their group
    set faulty {}
    set channel [open [file join $metal_out drc.rpt]]
    foreach line [split [read $channel] "\n"] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            foreach entry $assignment {
                lassign $entry instance spare master_name pins
                regexp "^(${spare_prefix}c\\d+_r\\d+)_" [$spare getName] -> group
                set on_net 0
                foreach {pin net} $pins {
                    if {[[gate_net $net] getName] eq $name} {
                        set on_net 1
                    }
                }
                if {$on_net || [string match ${group}_* $name]} {
                    lappend faulty [$spare getName]
                }
            }
        }
    }
    close $channel
    set faulty [lsort -unique $faulty]
    if {[llength $faulty] == 0 || $try == $route_tries} break
    puts "metal: route try $try left violations on the nets of [join $faulty {, }], which give way to other spares"
    set excluded [concat $excluded $faulty]
}
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

set listing [open [file join $metal_out spares.txt] w]
puts $listing "# gate, spare cell and master, from [file tail $::env(METAL_GATES)]; written by the metal-only stage"
foreach entry $assignment {
    lassign $entry instance spare master_name
    puts $listing [format "%-8s %-28s %s" $instance [$spare getName] $master_name]
}
close $listing

# -----------------------------------------------------------------------------
# The change against the start
# -----------------------------------------------------------------------------

set moved {}
dict for {name place} [cell_places] {
    if {![dict exists $start_places $name]} {
        lappend moved "$name added"
    } elseif {[dict get $start_places $name] ne $place} {
        lappend moved "$name changed"
    }
}
if {[dict size [cell_places]] != [dict size $start_places]} {
    lappend moved "[expr {[dict size $start_places] - [dict size [cell_places]]}] cells fewer"
}
if {[llength $moved] > 0} {
    error "metal: cells changed: [lrange $moved 0 9]"
}

set rerouted {}
set unwired {}
dict for {name signature} [wire_signatures] {
    if {[dict exists $changed $name]} {
        if {$signature eq "none"} {
            set net [$block findNet $name]
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
                lappend unwired $name
            }
        }
        continue
    }
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
        lappend rerouted $name
    }
}
if {[llength $unwired] > 0} {
    error "metal: [llength $unwired] changed nets have no wire, first [lindex $unwired 0]"
}
if {[llength $rerouted] > 0} {
    error "metal: [llength $rerouted] other nets were routed again, first [lindex $rerouted 0]"
}
puts "metal: no cell changed, no other net routed again"

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

extract_parasitics
write_db  [file join $metal_out vmou.odb]
write_def [file join $metal_out vmou.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $metal_out vmou.v]
write_spef [file join $metal_out vmou.spef]
foreach scene $timing_scenes {
    read_spef -corner $scene [file join $metal_out vmou.spef]
}

# Worst setup and hold slack through each spare taken, at both corners
set paths [open [file join $metal_out spare_paths.txt] w]
puts $paths [format "%-8s %-28s %11s %11s %11s %11s" gate spare "setup slow" "setup fast" "hold slow" "hold fast"]
foreach entry $assignment {
    lassign $entry instance spare
    set output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins [$iterm getName]]
        }
    }
    set row [format "%-8s %-28s" $instance [$spare getName]]
    foreach delay {max min} {
        foreach scene $timing_scenes {
            set path [find_timing_paths -through $output -path_delay $delay -scene $scene]
            append row [format " %11.1f" [get_property $path slack]]
        }
    }
    puts $paths $row
}
close $paths

set problems [report_stage $metal_out metal]
set misses [slack_misses]
if {$problems ne ""} {
    error "metal: the constraints leave paths untimed (metal/metal.check_setup.txt)"
}
if {$misses ne ""} {
    error "metal: $misses (metal/metal.timing.txt)"
}
