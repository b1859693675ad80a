# =============================================================================
# hold_wires.tcl
# Wires of untouched nets held through a detailed route
# =============================================================================

# The detailed router moves wires of other nets to make way for the ones it
# routes. For a patch or an ECO round on a routed design, every net with a
# wire near the global routes of the changed nets, and every net named as
# always held, is made special for the route, with its wire shapes as special
# wires, which the router keeps as they are; its own wire is put aside and put
# back after the route.

# Squares of this size in um that the changed nets' global routes cross, and
# those next to them, count as near
set hold_bin_um 5

proc hold_wires_begin {block changed_nets {always {}}} {
    set bin [expr {round($::hold_bin_um * [$block getDbUnitsPerMicron])}]
    set changed [dict create]
    set bins [dict create]
    foreach net $changed_nets {
        dict set changed [$net getName] 1
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
                for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
                    dict set bins "$bx,$by" 1
                }
            }
        }
    }

    set forced [dict create]
    foreach net $always {
        dict set forced [$net getName] 1
    }

    set held {}
    set count 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        set near [dict exists $forced [$net getName]]
        for {set bx [expr {[$box xMin] / $bin}]} {!$near && $bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                if {[dict exists $bins "$bx,$by"]} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} continue

        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            incr count
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set outline [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$outline xMin]}] \
                    [expr {[$shape yMin] - [$outline yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_detach $wire
        $net setSpecial
        lappend held [list $net $wire $special]
    }
    puts "hold wires: [llength $held] nets with $count wire shapes held for the route"
    return $held
}

proc hold_wires_end {held} {
    foreach entry $held {
        lassign $entry net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}
