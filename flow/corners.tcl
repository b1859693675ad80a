# =============================================================================
# corners.tcl
# Fast corner libraries and the slow and fast scenes
# =============================================================================

# Sourced after setup.tcl from the clock tree on, when hold is repaired and
# judged at the fast corner while setup stays at the slow one. Each scene takes
# its own Liberty; the register files have one typical view, which serves both.

foreach lib $::env(KIT_LIBS_FF) {
    read_liberty $lib
}

proc libraries_from {files} {
    set names {}
    foreach library [get_libs *] {
        if {[get_property $library filename] in $files} {
            lappend names [get_name $library]
        }
    }
    return $names
}

set macro_libraries [libraries_from $::env(KIT_MACRO_LIBS)]
define_scene slow -liberty [concat [libraries_from $::env(KIT_LIBS_SS)] $macro_libraries]
define_scene fast -liberty [concat [libraries_from $::env(KIT_LIBS_FF)] $macro_libraries]
set timing_scenes {slow fast}

# -----------------------------------------------------------------------------
# Exclusive-or cells in RVT
# -----------------------------------------------------------------------------

# The fast RVT Liberty gives XOR2 and XNOR2 arcs of another sense than the slow
# one, and the fast scene would skip those, which would hide hold paths
# through them. These cells are swapped to LVT and kept out of repair. Spare
# cells keep their masters: their exclusive-or is LVT from the floorplan on,
# and the database refuses a new master for a dont_touch cell.
set_dont_use {XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R}
set swapped 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(X(N)?OR2x[0-9]+_ASAP7_75t_)R$} $name -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}L]
        incr swapped
    }
}
puts "corners: $swapped RVT exclusive-or cells swapped to LVT"
