# =============================================================================
# power_grid.tcl
# Rails, straps, macro straps, M8/M9 mesh and bump sites
# =============================================================================

# Sourced by floorplan.tcl after the macros and taps are placed.

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# A strap's offset runs from the core's corner to its centre line; each pair
# is VDD first, VSS half a pitch on.
proc strap_offset {centre origin} {
    expr {$centre - $origin}
}

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset [expr {$m5_pitch / 4.0}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset [expr {$m6_pitch / 4.0}] -starts_with POWER

# M7 only carries the mesh down to M6, at a pitch that leaves most of its
# tracks to signals
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
    -offset [strap_offset $bump_offset_vdd $core_left] -starts_with POWER

# M8 and M9 mesh: VDD straps through the VDD bump sites, VSS straps 5 um on
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [strap_offset $bump_offset_vdd $core_bottom] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset [strap_offset $bump_offset_vdd $core_left] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The register files have their supply pins as M4 bars across their width:
# M5 straps over each macro reach them and carry them up to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -spacing [expr {$macro_m5_pitch / 2.0 - $macro_m5_width}] -offset [expr {$macro_m5_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Bump sites
# -----------------------------------------------------------------------------

# Three source points along the M9 strap under each bump's pad, for sign-off's
# power.sources; bumps whose pad would leave the core are left out.
set pad_half [expr {$bump_pad / 2.0}]
set sources  [open [file join $out floorplan power_sources.toml] w]
puts $sources "# Bump sites of the VMOU block as sign-off source points, written by flow/power_grid.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} offset [list $bump_offset_vdd $bump_offset_vss] {
    set points {}
    for {set x $offset} {$x + $pad_half <= $core_right} {set x [expr {$x + $bump_pitch}]} {
        for {set y $offset} {$y + $pad_half <= $core_top} {set y [expr {$y + $bump_pitch}]} {
            foreach dy [list [expr {-$pad_half * 0.75}] 0.0 [expr {$pad_half * 0.75}]] {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
