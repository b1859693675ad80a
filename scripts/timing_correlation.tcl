# =============================================================================
# timing_correlation.tcl
# Paths to sign-off's worst endpoints on one SPEF
# =============================================================================

# Run in OpenROAD for one mode, one corner and one SPEF, from the project's
# root. The environment names them, the endpoint list that
# scripts/timing_correlation.py wrote, the final DEF and the output files.
# Setup is timed at the slow corner and hold at the fast one, each with the
# Liberty of the flow's scene of that name (flow/corners.tcl).

foreach name {CORRELATION_MODE CORRELATION_CORNER CORRELATION_SDC CORRELATION_ENDPOINTS CORRELATION_DEF
              CORRELATION_SPEF CORRELATION_OUT CORRELATION_SDC_OUT KIT_LIBS_SS KIT_LIBS_FF KIT_MACRO_LIBS
              CORE_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing correlation: $name is not set"
    }
}
foreach file [list $::env(CORRELATION_ENDPOINTS) $::env(CORRELATION_DEF) $::env(CORRELATION_SPEF) $::env(CORRELATION_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "timing correlation: $file is missing or empty"
    }
}

# -----------------------------------------------------------------------------
# Endpoints of this mode and corner
# -----------------------------------------------------------------------------

set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
if {$corner ni {slow fast}} {
    error "timing correlation: corner $corner is neither slow nor fast"
}
set endpoints {}
set handle [open $::env(CORRELATION_ENDPOINTS)]
set header [gets $handle]
if {$header ne "mode\tside\tscene\tendpoint"} {
    error "timing correlation: $::env(CORRELATION_ENDPOINTS) has no endpoint header"
}
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4 || [lindex $fields 1] ni {max min} || [lindex $fields 2] ni {slow fast}} {
        error "timing correlation: unreadable endpoint line: $line"
    }
    if {[lindex $fields 0] eq $mode && [lindex $fields 2] eq $corner} {
        lappend endpoints [list [lindex $fields 1] [lindex $fields 3]]
    }
}
close $handle

set report [open $::env(CORRELATION_OUT) w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "spef $::env(CORRELATION_SPEF)"
puts $report "endpoints [llength $endpoints]"

# A mode and corner with no endpoint in the list need no session
if {[llength $endpoints] == 0} {
    puts $report "end"
    close $report
    close [open $::env(CORRELATION_SDC_OUT) w]
    exit 0
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# One corner for each session, as sign-off times them. With both scenes in one
# session, OpenROAD took the pin capacitances of the fast scene from the slow
# Liberty, which made the clock tree at FF about 8 ps faster.
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
set libraries [expr {$corner eq "slow" ? $::env(KIT_LIBS_SS) : $::env(KIT_LIBS_FF)}]
foreach lib [concat $libraries $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
if {[sta::unit_scale time] < 0.999e-12 || [sta::unit_scale time] > 1.001e-12} {
    error "timing correlation: the first library's time unit is not 1 ps"
}

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------

read_def $::env(CORRELATION_DEF)
if {[ord::get_db_block] eq "NULL" || [llength [[ord::get_db_block] getInsts]] == 0} {
    error "timing correlation: $::env(CORRELATION_DEF) holds no instances"
}

# The SPEF is read before the SDC, so that the port budgets' reference pins
# are chosen on this extraction, and again after it, since a load that the
# SDC sets after an arrival was asked for is not timed until then.
read_spef $::env(CORRELATION_SPEF)
set ::clock_tree_built 1
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATION_SPEF)

# Sign-off's path reports are in ns and fF
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 $::env(CORRELATION_SDC_OUT)

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# The worst path to each endpoint, as a full report with the clock paths and
# the input pins, after a line with the slack that the timer holds for it.
# The report goes through a file, since OpenROAD's with_output_to_variable
# catches none of it.
suppress_message STA 1010
set scratch $::env(CORRELATION_OUT).path
foreach endpoint $endpoints {
    lassign $endpoint side name
    set target [get_pins -quiet $name]
    if {[llength $target] == 0} {
        set target [get_ports -quiet $name]
    }
    if {[llength $target] != 1} {
        error "timing correlation: endpoint $name is not found in $::env(CORRELATION_DEF)"
    }
    set ends [find_timing_paths -to $target -path_delay $side -group_path_count 100]
    if {[llength $ends] == 0} {
        error "timing correlation: endpoint $name has no $side path at the $corner corner ($mode)"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }

    puts $report "==== endpoint $name side $side slack [format %.6f [expr {[$worst slack] * 1e9}]]"
    report_checks -to $target -path_delay $side -group_path_count 100 -sort_by_slack \
        -format full_clock_expanded -fields {cap slew input_pin} -digits 6 > $scratch
    set handle [open $scratch]
    puts $report [read $handle]
    close $handle
}
file delete $scratch
puts $report "end"
close $report
