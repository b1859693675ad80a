# =============================================================================
# patch_apply.tcl
# Adds a gate-level patch to the loaded design
# =============================================================================

# Procedures shared by the patch stage of the layout and by the patched
# synthesized netlist. The patch is a flat gate netlist of one module whose
# ports stand for register pins of the design (the patch's pin table).

# -----------------------------------------------------------------------------
# Gate netlist of the patch
# -----------------------------------------------------------------------------

# Returns a dict: ports (name -> {direction msb lsb}) and cells (list of
# {master instance {pin net ...}}). Every line must be understood.
proc patch_read_gates {file} {
    set text [read [set channel [open $file]]]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set ports [dict create]
    set cells {}
    set statements [split [string map [list "\n" " "] $text] ";"]
    foreach statement $statements {
        set statement [string trim [regsub -all {\s+} $statement { }]]
        if {$statement eq "" || $statement eq "endmodule"} {
            continue
        }
        if {[regexp {^module \S+ ?\(} $statement] || [regexp {^endmodule} $statement]} {
            regsub {^endmodule ?} $statement {} statement
            if {$statement eq "" || [regexp {^module } $statement]} {
                continue
            }
        }
        if {[regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction msb lsb name]} {
            if {$msb eq ""} {
                set msb 0
                set lsb 0
            }
            dict set ports $name [list $direction $msb $lsb]
        } elseif {[regexp {^wire } $statement]} {
            continue
        } elseif {[regexp {^(\S+) (\S+) \((.*)\)$} $statement -> master instance connections]} {
            set pins {}
            foreach connection [split $connections ","] {
                set connection [string trim $connection]
                if {![regexp {^\.(\w+)\((\S+)\)$} $connection -> pin net]} {
                    error "patch: cannot read the connection '$connection' of $instance in $file"
                }
                if {[regexp {'} $net]} {
                    error "patch: $instance.$pin is tied to a constant in $file"
                }
                lappend pins $pin $net
            }
            lappend cells [list $master $instance $pins]
        } else {
            error "patch: cannot read the statement '$statement' in $file"
        }
    }
    if {[llength $cells] == 0} {
        error "patch: $file holds no cells"
    }
    return [dict create ports $ports cells $cells]
}

# -----------------------------------------------------------------------------
# Registers of the design
# -----------------------------------------------------------------------------

# Instance of a register named as in the RTL: the name itself or the name with
# the suffix that synthesis adds after '$'. Exactly one must match.
proc patch_register {block name} {
    if {![info exists ::patch_registers]} {
        set ::patch_registers [dict create]
        foreach inst [$block getInsts] {
            set full [string map {\\ {}} [$inst getName]]
            dict lappend ::patch_registers [lindex [split $full {$}] 0] $inst
        }
    }
    if {![dict exists $::patch_registers $name]} {
        error "patch: no register $name in the design"
    }
    set found [dict get $::patch_registers $name]
    if {[llength $found] != 1} {
        error "patch: [llength $found] instances are named $name"
    }
    return [lindex $found 0]
}

proc patch_iterm {block register pin} {
    set inst [patch_register $block $register]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $register ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

# Adds the cells of the gate netlist under PREFIX, reads each input port from
# the net on its register pin and moves each output's register pin onto the
# patch. Returns a dict of the new instances, the new nets and the nets that
# gained or lost a pin.
proc patch_apply {block gates inputs outputs prefix} {
    set db [ord::get_db]
    set ports [dict get $gates ports]

    # every port bit must be named exactly once
    set named [dict create]
    foreach {bit register pin} [concat $inputs $outputs] {
        if {[dict exists $named $bit]} {
            error "patch: port bit $bit is named twice"
        }
        dict set named $bit 1
    }
    dict for {port shape} $ports {
        lassign $shape direction msb lsb
        set bits {}
        if {$msb == 0 && $lsb == 0 && ![dict exists $named "$port\[0\]"]} {
            lappend bits $port
        } else {
            for {set index $lsb} {$index <= $msb} {incr index} {
                lappend bits "$port\[$index\]"
            }
        }
        foreach bit $bits {
            if {![dict exists $named $bit]} {
                error "patch: port bit $bit has no register pin"
            }
            set in_list [expr {[lsearch -exact [lmap {b r p} $inputs {set b}] $bit] >= 0}]
            if {($direction eq "input") != $in_list} {
                error "patch: port bit $bit is an $direction but listed otherwise"
            }
            dict unset named $bit
        }
    }
    if {[dict size $named] > 0} {
        error "patch: [dict keys $named] are no ports of the patch"
    }

    # inputs first, since an output's register pin may be read as an input
    set port_nets [dict create]
    set touched [dict create]
    foreach {bit register pin} $inputs {
        set net [[patch_iterm $block $register $pin] getNet]
        if {$net eq "NULL"} {
            error "patch: $register/$pin has no net"
        }
        dict set port_nets $bit $net
        dict set touched [$net getName] 1
    }

    # new nets: the outputs and the patch's own wires
    set new_nets {}
    proc patch_net {block prefix name} {
        upvar new_nets new_nets port_nets port_nets
        if {[dict exists $port_nets $name]} {
            return [dict get $port_nets $name]
        }
        set net [odb::dbNet_create $block "$prefix[string trim $name _]"]
        if {$net eq "NULL"} {
            error "patch: cannot create the net $prefix$name"
        }
        dict set port_nets $name $net
        lappend new_nets $net
        return $net
    }
    foreach {bit register pin} $outputs {
        set iterm [patch_iterm $block $register $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect [patch_net $block $prefix $bit]
    }

    # cells
    set new_insts {}
    foreach cell [dict get $gates cells] {
        lassign $cell master_name instance pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "patch: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master "$prefix[string trim $instance _]"]
        if {$inst eq "NULL"} {
            error "patch: cannot create $prefix$instance"
        }
        lappend new_insts $inst
        foreach {pin name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch: $master_name has no pin $pin"
            }
            $iterm connect [patch_net $block $prefix $name]
        }
    }
    return [dict create insts $new_insts nets $new_nets touched [dict keys $touched]]
}
