# =============================================================================
# patch_netlist.tcl
# Functional patch on the synthesized netlist
# =============================================================================

foreach name {PATCH_NETLIST PATCH_GATES PATCH_PINS PATCH_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "patch netlist: $name is not set"
    }
}

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(KIT_LIBS_SS) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PATCH_NETLIST)
link_design vmou
set block [ord::get_db_block]

source [file join [file dirname [info script]] patch_apply.tcl]
source $::env(PATCH_PINS)
set result [patch_apply $block [patch_read_gates $::env(PATCH_GATES)] $patch_inputs $patch_outputs $::env(PATCH_PREFIX)]
puts [format "patch: %d cells and %d nets added, %d nets gained or lost a pin" \
    [llength [dict get $result insts]] [llength [dict get $result nets]] [llength [dict get $result touched]]]

write_verilog $::env(PATCH_OUT)
