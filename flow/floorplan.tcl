# =============================================================================
# floorplan.tcl
# Outline, macros, keep-outs, pins, taps, scan swap and power grid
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

set_io_pin_constraint -pin_names [ports_with_prefixes $pins_north] -region top:*
set_io_pin_constraint -pin_names [ports_with_prefixes $pins_west]  -region left:$west_pin_floor-$core_top
set_io_pin_constraint -pin_names [ports_with_prefixes $pins_south] -region bottom:*
set_io_pin_constraint -pin_names [ports_with_prefixes $pins_east]  -region right:*

# No south pin over a macro: those wires would have to cross it
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [expr {($core_bottom + 1.0) * $dbu}]} continue
    set x0 [clip [expr {double([$box xMin]) / $dbu - $macro_halo_x}] 0 $die_right]
    set x1 [clip [expr {double([$box xMax]) / $dbu + $macro_halo_x}] 0 $die_right]
    lappend excluded -exclude bottom:[format %.3f $x0]-[format %.3f $x1]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks {*}$excluded

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db  [file join $out floorplan floorplan.odb]
write_def [file join $out floorplan floorplan.def]
