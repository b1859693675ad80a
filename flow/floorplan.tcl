# =============================================================================
# floorplan.tcl
# Outline, macros, keep-outs, taps, scan, grid, pins, spare cells
# =============================================================================

set design_from netlist
source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(KIT_TRACKS)

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock M4-$signal_top_layer

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Instances by master, in name order, so that a rename in the RTL moves no macro
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set corner_macros [instances_of fakeregfile_64x64]
set record_macros [instances_of fakeregfile_128x64]
if {[llength $corner_macros] != 4 || [llength $record_macros] != 4} {
    error "floorplan: expected 4 + 4 register file macros, found [llength $corner_macros] + [llength $record_macros]"
}

set corner_master [[ord::get_db] findMaster fakeregfile_64x64]
set record_master [[ord::get_db] findMaster fakeregfile_128x64]
set dbu           [$block getDbUnitsPerMicron]
set corner_width  [expr {double([$corner_master getWidth]) / $dbu}]
set corner_height [expr {double([$corner_master getHeight]) / $dbu}]
set record_width  [expr {double([$record_master getWidth]) / $dbu}]

# Macro pins are on M4 at 0.048 um; an origin on that grid keeps them on track
proc on_m4_grid {value} {
    expr {ceil($value / 0.048 - 1e-6) * 0.048}
}

# South-west corner: two columns of two, flush with the west and south edges,
# pins east (MY). The metadata copies stand in the west column, the fence
# queue banks in the east one, nearer the release to address generation.
set column_x [list $core_left [expr {$core_left + $corner_width + $corner_column_gap}]]
set column_y [list [on_m4_grid $core_bottom]]
# The macros' M4 obstructions are wide metal, which needs 0.072 um of spacing
lappend column_y [on_m4_grid [expr {[lindex $column_y 0] + $corner_height + 0.072}]]
set metadata_macros [lsearch -all -inline -not $corner_macros *fence*]
set queue_macros    [lsearch -all -inline $corner_macros *fence*]
set column_order    [concat $metadata_macros $queue_macros]
foreach name $column_order index {0 1 2 3} {
    set x [lindex $column_x [expr {$index / 2}]]
    set y [lindex $column_y [expr {$index % 2}]]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
}

# South edge east of centre: two back-to-back pairs of address-record banks.
# The west bank of a pair faces west (R0), the east bank faces east (MY).
set record_y [on_m4_grid $core_bottom]
foreach name $record_macros index {0 1 2 3} {
    set pair_x [expr {$core_left + [lindex $record_pair_share [expr {$index / 2}]] * $core_width}]
    set pair_x [expr {round($pair_x / $site_width) * $site_width}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $pair_x $record_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$pair_x + $record_width}] $record_y] -orientation MY -exact
    }
}

# -----------------------------------------------------------------------------
# Keep-outs and channels
# -----------------------------------------------------------------------------

# Rows are cut round every macro by the tap step below. Beyond the keep-out on
# the pin side, a channel holds the pin routes and the hold buffers of the
# macro inputs at a lower density.
proc clip {value low high} {
    expr {min(max($value, $low), $high)}
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0  [expr {double([$box xMin]) / $dbu}]
    set x1  [expr {double([$box xMax]) / $dbu}]
    set top [clip [expr {double([$box yMax]) / $dbu + $macro_halo_y}] $core_bottom $core_top]
    if {[$inst getOrient] eq "R0"} {
        set edge  [clip [expr {$x0 - $macro_halo_x}] $core_left $core_right]
        set inner [clip [expr {$edge - $macro_channel}] $core_left $core_right]
    } else {
        set edge  [clip [expr {$x1 + $macro_halo_x}] $core_left $core_right]
        set inner [clip [expr {$edge + $macro_channel}] $core_left $core_right]
    }
    create_blockage -region [list [expr {min($edge, $inner)}] $core_bottom [expr {max($edge, $inner)}] $top] \
        -max_density $macro_channel_density
}

# CAM band across the middle of the block, east of the intake logic
set band_bottom [expr {$core_bottom + [lindex $cam_band_share 0] * $core_height}]
set band_top    [expr {$core_bottom + [lindex $cam_band_share 1] * $core_height}]
set band_left   [expr {$core_left + [lindex $cam_band_x_share 0] * $core_width}]
set band_right  [expr {$core_left + [lindex $cam_band_x_share 1] * $core_width}]
create_blockage -region [list $band_left $band_bottom $band_right $band_top] -max_density $cam_band_density

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join $flow_dir scan_swap.tcl]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

source [file join $flow_dir power_grid.tcl]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc ports_with_prefixes {prefixes} {
    set names {}
    foreach prefix $prefixes {
        foreach port [get_ports -quiet "${prefix}*"] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Scan ports of the core chains sit on the east edge at the middle of the band
# that each chain will cover, those of the cfg chain at the middle of the edge.
set pin_step [expr {$core_height / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set y [expr {$core_bottom + ($chain + 0.5) * $pin_step}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M4 -location [list $die_right [expr {$y - 0.48}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $die_right [expr {$y + 0.48}]] -force_to_die_boundary
}
set y [expr {$core_bottom + 0.5 * $core_height}]
place_pin -pin_name "scan_in\[$cfg_chain\]"  -layer M4 -location [list $die_right [expr {$y - 2.4}]] -force_to_die_boundary
place_pin -pin_name "scan_out\[$cfg_chain\]" -layer M4 -location [list $die_right [expr {$y + 2.4}]] -force_to_die_boundary

# The core reset forces the valid, ready and acknowledge outputs low. The north
# ones have 35% of the cycle less the clock's insertion delay for that path, so
# the reset pin stands at the north end of the east edge, nearest to them.
place_pin -pin_name core_rst_n -layer M4 -location [list $die_right [expr {$core_top - 0.48}]] -force_to_die_boundary

# North and west pins in the interface's order, on every fourth track of their
# layer. Each list must hold every port of its edge.
proc ordered_ports {bases prefixes} {
    set bits [dict create]
    foreach term [$::block getBTerms] {
        regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$term getName] -> base index
        if {$index eq ""} {
            set index 0
        }
        dict lappend bits $base [list $index [$term getName]]
    }
    set names {}
    foreach base $bases {
        if {![dict exists $bits $base]} {
            error "floorplan: no port $base"
        }
        foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
            lappend names [lindex $bit 1]
        }
    }
    if {[lsort $names] ne [lsort [ports_with_prefixes $prefixes]]} {
        error "floorplan: pin order {$bases} does not hold every port of {$prefixes}"
    }
    return $names
}

proc tracks_between {layer_name axis low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    set found {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        set um [expr {double($position) / $::dbu}]
        if {$um >= $low && $um <= $high} {
            lappend found $um
        }
    }
    return [lsort -real -unique $found]
}

set west_pins   [ordered_ports $pins_west_order $pins_west]
set west_tracks [tracks_between $pins_west_layer y $west_pin_floor $core_top]
set west_used   [expr {([llength $west_pins] - 1) * $pin_pitch_tracks + 1}]
if {$west_used > [llength $west_tracks]} {
    error "floorplan: [llength $west_pins] west pins need $west_used tracks, the span has [llength $west_tracks]"
}
set top_track [expr {[llength $west_tracks] - 1 - ([llength $west_tracks] - $west_used) / 2}]
foreach name $west_pins {
    place_pin -pin_name $name -layer $pins_west_layer -location [list 0 [lindex $west_tracks $top_track]] -force_to_die_boundary
    incr top_track -$pin_pitch_tracks
}

set north_pins   [ordered_ports $pins_north_order $pins_north]
set north_tracks [tracks_between $pins_north_layer x $core_left $core_right]
set north_span   [expr {([llength $north_pins] - 1) * $pin_pitch_tracks}]
set north_centre [expr {$core_left + $pins_north_centre * $core_width}]
set track        [lsearch -sorted -real -bisect $north_tracks $north_centre]
set track        [expr {$track - $north_span / 2}]
if {$track < 0 || $track + $north_span >= [llength $north_tracks]} {
    error "floorplan: the north pins do not fit the edge around [format %.2f $north_centre] um"
}
foreach name $north_pins {
    place_pin -pin_name $name -layer $pins_north_layer -location [list [lindex $north_tracks $track] $die_top] -force_to_die_boundary
    incr track $pin_pitch_tracks
}

# The south and east pins keep the places that the pin placer gave them in
# release 1.1, which the chip's floorplan has taken. With another netlist the
# placer would move them, so they are put back from the table of those places,
# and a pin that this script has placed already must lie exactly there.
set pin_table [file join $flow_dir pin_places.txt]
set table [open $pin_table]
set tabled 0
foreach line [split [read $table] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 7} {
        error "floorplan: unreadable line in $pin_table: $line"
    }
    lassign $line name layer_name edge x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        error "floorplan: $pin_table names $name on $layer_name, which the design does not have"
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set bpins [$bterm getBPins]
    if {[llength $bpins] > 0} {
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        set placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[llength $bpins] != 1 || $placed ne $box || [[$shape getTechLayer] getName] ne $layer_name} {
            error "floorplan: $name is placed at $placed, the table has $box on $layer_name"
        }
        incr tabled
        continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus PLACED
    incr tabled
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: [$bterm getName] has no place"
    }
}
puts "floorplan: $tabled south and east pins placed from $pin_table"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# After the pins, so that no spare stands where a pin's wire must reach
source [file join $flow_dir spare_cells.tcl]

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db  [file join $out floorplan floorplan.odb]
write_def [file join $out floorplan floorplan.def]
