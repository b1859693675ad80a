# =============================================================================
# global_place.tcl
# First placement, scan stitch and timing-driven global placement
# =============================================================================

set design_from floorplan/floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]
file mkdir [file join $out place]

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------

# A placement for wire length alone gives the flops the places by which the
# chains are ordered; the timed placement below goes on from it with the
# chain nets in.
global_placement -density $place_density -random_seed $place_seed

source [file join $flow_dir scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Timing-driven global placement
# -----------------------------------------------------------------------------

# Timed at the slow corner with the derates and uncertainty of the constraints;
# ports count against the latency of the tree still to be built.
global_placement -timing_driven -virtual_cts -incremental -density $place_density -random_seed $place_seed

global_connect
check_supplies
estimate_parasitics -placement
set problems [report_stage [file join $out place] global]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  [file join $out place global.odb]
write_def [file join $out place global.def]
write_verilog -remove_cells $tap_cell [file join $out place global.v]

if {$problems ne ""} {
    error "global placement: the constraints leave paths untimed (place/global.check_setup.txt)"
}
