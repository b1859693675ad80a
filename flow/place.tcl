# =============================================================================
# place.tcl
# Electrical repair and detailed placement
# =============================================================================

set design_from place/global.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]

# -----------------------------------------------------------------------------
# Density limits
# -----------------------------------------------------------------------------

# The partial blockages of the macro channels and the CAM band have shaped the
# global placement. They cover taps and end caps, which the placement checks
# count as blocked, so they go before legalization, which keeps cells near
# their global places.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Slew, capacitance and fanout limits of the slow corner, scan_en's tree among
# them
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
improve_placement -random_seed $place_seed
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
set problems [report_stage [file join $out place] placed]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  [file join $out place placed.odb]
write_def [file join $out place placed.def]
write_verilog -remove_cells $tap_cell [file join $out place placed.v]

if {$problems ne ""} {
    error "placement: the constraints leave paths untimed (place/placed.check_setup.txt)"
}
