# =============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location
# =============================================================================

# Sourced by global_place.tcl after a first global placement. Chains 0 to 7
# take the core_clk flops, chain 8 the cfg_clk flops, so no chain mixes
# clocks. SDFH has only QN, so each stage inverts the shifted data.

set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

proc scan_flops_of {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {[string match SDFH* [[[$::block findInst $name] getMaster] getName]]} {
            lappend names $name
        }
    }
    return $names
}

set core_flops [scan_flops_of core_clk]
set cfg_flops  [scan_flops_of cfg_clk]

set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
set both 0
foreach name $cfg_flops {
    if {$name in $core_flops} {
        incr both
    }
}
if {$both > 0 || [llength $core_flops] + [llength $cfg_flops] != $scan_count} {
    error "scan stitch: $scan_count scan flops, [llength $core_flops] on core_clk, [llength $cfg_flops] on cfg_clk, $both on both"
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

proc centre_of {name} {
    set box [[$::block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain runs west along the lower half of its band and back east along the
# upper half, so that it starts and ends near its ports on the east edge.
proc loop_order {names} {
    set placed [lmap name $names { concat [list $name] [centre_of $name] }]
    set by_y   [lsort -integer -index 2 $placed]
    set half   [expr {[llength $by_y] / 2}]
    set lower  [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper  [lsort -integer -index 1 [lrange $by_y $half end]]
    lmap entry [concat $lower $upper] { lindex $entry 0 }
}

# A synchronizer's first stage (NAME.meta) is followed at once by its second
# stage (NAME.q), so that no chain ends on a first stage and the shift path
# between them is their own functional one.
proc keep_synchronizers_together {order} {
    set second {}
    foreach name $order {
        if {[regexp {^(.*)\.q\$} $name -> prefix]} {
            dict set second $prefix $name
        }
    }
    set result {}
    foreach name $order {
        if {[regexp {^(.*)\.q\$} $name -> prefix] && [lsearch -glob $order "$prefix.meta\$*"] >= 0} continue
        lappend result $name
        if {[regexp {^(.*)\.meta\$} $name -> prefix]} {
            if {![dict exists $second $prefix]} {
                error "scan stitch: synchronizer stage $name has no second stage"
            }
            lappend result [dict get $second $prefix]
        }
    }
    return $result
}

# Core flops in bands of equal count from south to north, one chain a band
set by_y   [lsort -integer -index 2 [lmap name $core_flops { concat [list $name] [centre_of $name] }]]
set total  [llength $by_y]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    set band  [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]
    lappend chains [keep_synchronizers_together [loop_order $band]]
}
lappend chains [keep_synchronizers_together [loop_order $cfg_flops]]

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc net_of_bterm {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst_name} {
    set iterm [[$::block findInst $inst_name] findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${inst_name}_scan_QN"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low through a tie cell and buffers, which go once the
# port is taken over by the last flop of its chain.
proc drive_port {port_name net} {
    set bterm [$::block findBTerm $port_name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} return
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set source [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            if {[$source getITermCount] == 1} {
                set tie [[lindex [$source getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $source
            }
            return
        }
    }
}

set report [open [file join $out place scan_chains.txt] w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set previous [net_of_bterm "scan_in\[$chain\]"]
    foreach name $order {
        [[$block findInst $name] findITerm SI] connect $previous
        set previous [output_net $name]
    }
    drive_port "scan_out\[$chain\]" $previous

    set length 0.0
    set here [centre_of [lindex $order 0]]
    foreach name [lrange $order 1 end] {
        set next [centre_of $name]
        set length [expr {$length + abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
        set here $next
    }
    set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
    puts $report [format "chain %d  %-8s  %5d flops  %8.1f um  first %s  last %s" $chain $clock \
        [llength $order] [expr {$length / $dbu}] [lindex $order 0] [lindex $order end]]
    foreach name $order {
        puts $report "  $name"
    }
}
close $report
puts "scan stitch: [llength $chains] chains of $scan_count flops, see scan_chains.txt"
