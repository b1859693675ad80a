# =============================================================================
# spare_cells.tcl
# Spare cell groups for metal-only changes
# =============================================================================

# Sourced by floorplan.tcl after the taps, power grid and pins, before any
# design cell is placed. Each cell of the grid gets one group in a single row,
# at the free sites nearest its centre. A group's cells are named
# <prefix>cCC_rRR_<role>, its tie nets <prefix>cCC_rRR_low and _high, with
# columns counted from the west and rows from the south.

set spare_file [file join $out floorplan spare_cells.txt]
set db         [ord::get_db]

# -----------------------------------------------------------------------------
# Cells of a group
# -----------------------------------------------------------------------------

# Roles from the master names (NAND2x1 gives nand2); a role that repeats is
# numbered (inv0, inv1)
set spare_masters {}
set stems {}
foreach name $spare_group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
            error "spare cells: $name is on the don't-use list ($pattern)"
        }
    }
    lappend spare_masters $master
    regexp {^([A-Z0-9]+?)x[0-9]} $name -> stem
    lappend stems [string tolower $stem]
}
set spare_roles {}
foreach stem $stems {
    if {[llength [lsearch -all $stems $stem]] == 1} {
        lappend spare_roles $stem
    } else {
        lappend spare_roles $stem[llength [lsearch -all $spare_roles $stem*]]
    }
}

set group_width 0
set tie_types {}
foreach master $spare_masters {
    incr group_width [$master getWidth]
    lappend tie_types [$master getType]
}
if {"CORE_TIELOW" ni $tie_types || "CORE_TIEHIGH" ni $tie_types} {
    error "spare cells: a group needs a tie-low and a tie-high cell"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Macros with their halos, hard blockages and the macros' pin channels are
# kept clear. A channel is a partial blockage beside or over a macro's halo
# and no taller than it; the CAM band only limits density, so groups stand
# in it.
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list \
        [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
        [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}

set keepouts $halos
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend keepouts $area
        continue
    }
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMax] > $y0 && [$box yMax] <= $y1} {
            lappend keepouts $area
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Free spans of each row
# -----------------------------------------------------------------------------

# Cells placed so far: macros, taps and end caps
set placed_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spans {x0 x1} in DBU of a row between placed cells and keep-outs
proc free_spans {row} {
    set box   [$row getBBox]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set taken {}
    foreach area [concat $::placed_boxes $::keepouts] {
        lassign $area x0 y0 x1 y1
        if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > $x_min && $x0 < $x_max} {
            lappend taken [list [expr {max($x0, $x_min)}] [expr {min($x1, $x_max)}]]
        }
    }
    set spans {}
    set x $x_min
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $x} {
            lappend spans [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $x_max} {
        lappend spans [list $x $x_max]
    }
    return $spans
}

# Row segments by lower edge
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_span_cache [dict create]
proc row_spans {row} {
    set key [$row getName]
    if {![dict exists $::row_span_cache $key]} {
        dict set ::row_span_cache $key [free_spans $row]
    }
    dict get $::row_span_cache $key
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# The group's lower-left corner nearest the centre of its grid cell, on a site
# of a row that lies wholly inside the cell, or "" where the cell has no room
proc group_place {x0 y0 x1 y1} {
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best ""
    dict for {row_y rows} $::rows_at {
        foreach row $rows {
            set box [$row getBBox]
            if {$row_y < $y0 || [$box yMax] > $y1} continue
            set site  [$row getSpacing]
            set start [lindex [$row getOrigin] 0]
            foreach span [row_spans $row] {
                lassign $span low high
                set first [expr {$start + int(ceil(double(max($low, $x0) - $start) / $site)) * $site}]
                set last  [expr {$start + int(floor(double(min($high, $x1) - $::group_width - $start) / $site)) * $site}]
                if {$first > $last} continue
                set x [expr {$start + round(double($centre_x - $::group_width / 2 - $start) / $site) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x + $::group_width / 2 - $centre_x) + abs(($row_y + [$box yMax]) / 2 - $centre_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x]
                }
            }
        }
    }
    lrange $best 1 2
}

set column_pitch [expr {round($core_width * $dbu) / max($spare_columns, 1)}]
set row_pitch    [expr {round($core_height * $dbu) / max($spare_rows, 1)}]
set grid_left    [expr {round($core_left * $dbu)}]
set grid_bottom  [expr {round($core_bottom * $dbu)}]

set groups {}
set empty  {}
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set name [format "%sc%02d_r%02d" $spare_prefix $column $row_index]
        set x0 [expr {$grid_left + $column * $column_pitch}]
        set y0 [expr {$grid_bottom + $row_index * $row_pitch}]
        set place [group_place $x0 $y0 [expr {$x0 + $column_pitch}] [expr {$y0 + $row_pitch}]]
        if {$place eq ""} {
            lappend empty $name
        } else {
            lappend groups [list $name {*}$place]
        }
    }
}

# -----------------------------------------------------------------------------
# Cells and tie nets
# -----------------------------------------------------------------------------

# Every logic input goes to the group's tie-low net, or to its tie-high net
# for the masters of spare_tied_high; outputs stay open.
set spare_insts {}
set spare_nets  {}
foreach group $groups {
    lassign $group name row x
    set low  [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    lappend spare_nets $low $high
    foreach master $spare_masters role $spare_roles {
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        lappend spare_insts $inst

        set level [expr {[$master getName] in $spare_tied_high ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                switch [$master getType] {
                    CORE_TIELOW  { $iterm connect $low }
                    CORE_TIEHIGH { $iterm connect $high }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $level
            }
        }
    }
}
global_connect

# Repair, placement, the clock tree and the ECO leave dont_touch cells and nets
# alone, and legalization moves no FIRM cell. The database refuses new
# connections and masters on dont_touch cells, so a metal-only change clears
# the mark on the cells and nets that it takes.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set group_area [expr {double($group_width) * [[[lindex [$block getRows] 0] getSite] getHeight] / ($dbu * $dbu)}]
set report [open $spare_file w]
puts $report [format "%d groups on a grid of %d columns by %d rows, %.4f um2 a group, %.2f um2 in all" \
    [llength $groups] $spare_columns $spare_rows $group_area [expr {$group_area * [llength $groups]}]]
puts $report "cells west to east, inputs tied low but those marked high:"
foreach master $spare_masters role $spare_roles {
    set tie [expr {[$master getName] in $spare_tied_high ? "high" : ""}]
    if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
        set tie "tie"
    }
    puts $report [format "  %-8s %-22s %s" $role [$master getName] $tie]
}
puts $report "grid cells without room: [expr {[llength $empty] ? $empty : "none"}]"
puts $report ""
puts $report [format "%-16s %9s %9s  %s" prefix "x (um)" "y (um)" cells]
foreach group $groups {
    lassign $group name row x
    puts $report [format "%-16s %9.3f %9.3f  %s" ${name}_ [expr {double($x) / $dbu}] \
        [expr {double([[$row getBBox] yMin]) / $dbu}] $spare_roles]
}
close $report

puts [format "spare cells: %d groups of %d cells, %.2f um2 in all, %d grid cells without room (spare_cells.txt)" \
    [llength $groups] [llength $spare_masters] [expr {$group_area * [llength $groups]}] [llength $empty]]
