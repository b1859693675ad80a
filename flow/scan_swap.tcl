# =============================================================================
# scan_swap.tcl
# Replaces every plain flop by its scan twin
# =============================================================================

# Sourced by floorplan.tcl. Synthesis maps every flop but the reset
# synchronizers to DFFHQN of drive 1 to 3, whose scan twin SDFH of the same
# drive has the same QN output and two more pins, so the master cannot simply be
# swapped: each flop is rebuilt under its own name with its nets. SE goes to
# scan_en now; SI stays open until the chains are stitched after placement.

set scan_enable [[$block findBTerm scan_en] getNet]
set db          [ord::get_db]

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
        lappend plain_flops [list [$inst getName] $drive]
    }
}

foreach flop $plain_flops {
    lassign $flop name drive
    set inst [$block findInst $name]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach term {CLK D QN} {
        [$scan findITerm $term] connect [dict get $nets $term]
    }
    [$scan findITerm SE] connect $scan_enable
}

# Every flop left unswapped must be a reset synchronizer stage, whose flops have
# an asynchronous reset that no ASAP7 scan flop offers
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
    lappend unswapped "[$inst getName] ([$master getName])"
}
puts "scan swap: [llength $plain_flops] flops replaced; left as they are:"
foreach entry [lsort $unswapped] {
    puts "  $entry"
    if {![string match *_reset.* $entry]} {
        error "scan swap: $entry is no reset synchronizer stage and has no scan twin"
    }
}
