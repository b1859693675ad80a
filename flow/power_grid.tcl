# =============================================================================
# power_grid.tcl
# Rails, straps, macro grids, M8/M9 mesh and bump sites
# =============================================================================

# Sourced by floorplan.tcl after the macros and taps are placed.

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Straps come in pairs, VDD a quarter pitch from the grid's edge and VSS half
# a pitch after it.
proc strap_pairs {grid layer width pitch} {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2.0 - $width}] -offset [expr {$pitch / 4.0}] -starts_with POWER
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

strap_pairs core M5 $m5_width   $m5_pitch
strap_pairs core M6 $m6_width   $m6_pitch
strap_pairs core M7 $m7_width   $m7_pitch
strap_pairs core M8 $mesh_width $mesh_pitch
strap_pairs core M9 $mesh_width $mesh_pitch

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The register files have their supply pins as M4 bars across their width.
# M5 straps reach the bars, and M6 and M7 straps over the macro take its
# current straight up to the mesh, rather than sideways on the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

strap_pairs macros M5 $macro_m5_width $macro_strap_pitch
strap_pairs macros M6 $macro_m6_width $macro_strap_pitch
strap_pairs macros M7 $m7_width       $macro_strap_pitch

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Bump sites
# -----------------------------------------------------------------------------

# Both rails share the rows, centred on the core. Columns are half a pitch
# apart and alternate between the rails, the first with its pad flush with
# the core's west edge; bumps whose pad would leave the core are left out.
set pad_half     [expr {$bump_pad / 2.0}]
set bump_rows    [expr {max(1, round($core_height / $bump_pitch))}]
set first_row    [expr {$core_bottom + ($core_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set other_rail   [expr {$bump_first_rail eq "VDD" ? "VSS" : "VDD"}]
set bump_columns [dict create VDD {} VSS {}]
set column       0
set x            [expr {$core_left + $pad_half}]
while {$x + $pad_half <= $core_right} {
    dict lappend bump_columns [expr {$column % 2 == 0 ? $bump_first_rail : $other_rail}] $x
    set x [expr {$x + $bump_pitch / 2.0}]
    incr column
}

# -----------------------------------------------------------------------------
# Sign-off source points
# -----------------------------------------------------------------------------

# Each bump is given as three points along every M9 strap of its rail that
# lies wholly under its pad. The straps are the grid's wires and pins as
# built, so a strap that pdngen trimmed is not counted.
set sources [open [file join $out floorplan power_sources.toml] w]
puts $sources "# Bump sites of the VMOU block as sign-off source points, written by flow/power_grid.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set boxes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend boxes $box
            }
        }
    }
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
    }

    set points [dict create]
    foreach x [dict get $bump_columns $net] {
        for {set row 0} {$row < $bump_rows} {incr row} {
            set y [expr {$first_row + $row * $bump_pitch}]
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                set x0 [expr {double([$box xMin]) / $dbu}]
                set x1 [expr {double([$box xMax]) / $dbu}]
                set y0 [expr {double([$box yMin]) / $dbu}]
                set y1 [expr {double([$box yMax]) / $dbu}]
                if {$x0 < $x - $pad_half || $x1 > $x + $pad_half} continue
                foreach dy [list [expr {-$pad_half * 0.75}] 0.0 [expr {$pad_half * 0.75}]] {
                    set point_y [expr {$y + $dy}]
                    if {$point_y >= $y0 && $point_y <= $y1} {
                        dict set points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] $point_y] 1
                    }
                }
            }
        }
    }
    if {[dict size $points] == 0} {
        error "power grid: no M9 strap of $net lies under a bump pad"
    }
    puts $sources "sources.$net = \[[join [dict keys $points] {, }]\]"
}
close $sources
