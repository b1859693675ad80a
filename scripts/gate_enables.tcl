# =============================================================================
# gate_enables.tcl
# Enable paths of the register files' clock gates
# =============================================================================

# Run in OpenROAD at the slow corner, from the project's root, on a placed DEF
# (wires estimated from placement, clocks ideal unless a tree is built) or on
# the routed DEF with its SPEF (clocks propagated). Logic is the delay from
# the launching register's output to the gate's enable, after the arrival at
# that output (clock latency and clock to output).

foreach name {REPORT_LIBS REPORT_DEF REPORT_OUT SDC_FUNC KIT_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "gate enables: $name is not set"
    }
}
if {![file isfile $::env(REPORT_DEF)] || [file size $::env(REPORT_DEF)] == 0} {
    error "gate enables: $::env(REPORT_DEF) is missing or empty"
}

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]

set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set tree_built [expr {$spef ne "" || ([info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) eq "1")}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $::env(KIT_RC)
set_wire_rc -clock -layer M5
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

# A register file gate drives a macro's clock pin, directly or through the
# buffers that the tree put below it
proc reaches_macro {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_macro [$out getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] eq "NULL" || ![reaches_macro [$gclk getNet]]} continue

    set path [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max]
    if {[llength $path] != 1} {
        error "gate enables: no setup path to [$inst getName]/ENA"
    }
    set points [get_property $path points]
    if {[llength $points] < 2} {
        error "gate enables: the path to [$inst getName]/ENA has no points"
    }
    set output [get_property [lindex $points 0] arrival]
    set enable [get_property [lindex $points end] arrival]
    lappend rows [list [$inst getName] [get_full_name [get_property [lindex $points 0] pin]] \
        [expr {$enable - $output}] $output [get_property $path slack]]
}
if {[llength $rows] != 16} {
    error "gate enables: [llength $rows] register file gates found, 16 expected"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_OUT) w]
puts $report "Enable paths of the register file clock gates at the slow corner, in ps"
puts $report "Read: $::env(REPORT_DEF)[expr {$spef ne "" ? ", $spef" : ""}], clocks [expr {$tree_built ? "propagated" : "ideal"}]"
puts $report [format "%-50s %-48s %8s %8s %8s" gate "launched by" output logic slack]
foreach row [lsort -real -index 4 $rows] {
    lassign $row gate start logic output slack
    puts $report [format "%-50s %-48s %8.1f %8.1f %8.1f" $gate $start $output $logic $slack]
}
close $report
