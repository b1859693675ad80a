# =============================================================================
# clock.tcl
# Clock trees, port budgets after the tree, timing repair
# =============================================================================

set design_from place/placed.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir reports.tcl]
file mkdir [file join $out clock]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port gets a buffer of its own between the pin and the logic,
# also where repair left the port on a gate or a flop. Clock ports get their
# tree below.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Clock wires are estimated on M5 (setup.tcl), where the trunks are routed.
# The register files stay on core_clk as sinks of the register tree, which
# clocks them within the spread of the flops around them (run record 08).
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew -apply_ndr none

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A clock of few registers may be left without a tree: give its port a buffer
foreach clock_port {core_clk cfg_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![is_repeater [$iterm getInst]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        insert_buffer -buffer_cell $clock_buffer -net $clock_port \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "clock tree: $clock_port drove $direct pins directly and got a root buffer"
    }
}

# -----------------------------------------------------------------------------
# Register file clocks
# -----------------------------------------------------------------------------

# The register files need 50 ps of hold at every corner, on a typical view
# derated by 10%. Each port clock comes from a clock gate of its own, and as a
# plain sink that gate put the macro's clock pin up to 25 ps after the flops
# that feed it at FF, so its inputs took over a thousand hold buffers, while
# paths in and out keep over 290 ps of setup slack at SS. The register file
# gates are therefore fed from higher up the tree, both gates of a macro
# through one branch buffer beside the driver there. Hung on that net
# directly, with their long wires to the macros, they made its whole subtree
# up to 14 ps later at FF.
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set macro_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

        # the port's clock gate, above any buffer that the tree put below it
        set gate [[driver_of $net] getInst]
        while {[is_repeater $gate]} {
            set gate [[driver_of [[input_of $gate] getNet]] getInst]
        }
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is clocked by [$gate getName], not by a clock gate"
        }

        set gate_clock [$gate findITerm CLK]
        set above [$gate_clock getNet]
        for {set level 0} {$level < $macro_clock_lift} {incr level} {
            set driver [driver_of $above]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
            set above [[input_of [$driver getInst]] getNet]
        }
        $gate_clock disconnect
        $gate_clock connect $above
        dict lappend macro_gates [list [$above getName] [$inst getName]] [$gate getName]
    }
}

dict for {key gates} $macro_gates {
    lassign $key net_name macro_name
    set driver [[driver_of [$block findNet $net_name]] getInst]
    set location [lmap coordinate [$driver getLocation] { expr {double($coordinate) / [$block getDbUnitsPerMicron]} }]
    set branch [insert_buffer -buffer_cell $clock_buffer -location $location \
        -load_pins [lmap gate $gates { get_pins $gate/CLK }] -buffer_name clkbuf_macro -net_name clknet_macro]
    set branch [$block findInst [get_full_name $branch]]
    [[output_of $branch] getNet] setSigType CLOCK
    puts "clock tree: the clock gates of $macro_name clocked through [$branch getName] from $net_name"
}

# -----------------------------------------------------------------------------
# Trunk rules
# -----------------------------------------------------------------------------

# Nets between tree buffers, with no register, gate or macro on them, get the
# trunk rule. Leaf nets keep the default rule to save tracks.
create_ndr -name clock_trunk -width *$trunk_ndr_width -spacing *$trunk_ndr_spacing
set trunk_nets 0
foreach clock_port {core_clk cfg_clk} {
    set nets [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend nets [[output_of $inst] getNet]
            } else {
                set trunk 0
            }
        }
        if {$trunk} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_nets
        }
    }
}
puts "clock tree: $trunk_nets trunk nets with the trunk rule"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join $flow_dir scan_order.tcl]

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
set problems [report_stage [file join $out clock] clock]
set misses [slack_misses]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  [file join $out clock clock.odb]
write_def [file join $out clock clock.def]
write_verilog -remove_cells $tap_cell [file join $out clock clock.v]

if {$problems ne ""} {
    error "clock tree: the constraints leave paths untimed (clock/clock.check_setup.txt)"
}
if {$misses ne ""} {
    error "clock tree: $misses (clock/clock.timing.txt)"
}
