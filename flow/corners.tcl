# Both corners, for the stages from the clock tree on
source [file join [file dirname [info script]] load.tcl]

# The macros have a typical view only, which serves at both corners under the
# constraints' wider derate for them
proc read_corner_libraries {{corners {slow fast}}} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIB_[string toupper $corner]) { read_liberty -corner $corner $lib }
    }
}

# With the tree built, the constraints propagate every clock and take port budgets
# from the mean clock arrival at the registers
proc load_tree_stage {stage {corners {slow fast}} {tree_built 1}} {
    read_corner_libraries $corners
    read_db $::env(FLOW_BUILD)/$stage/$stage.odb
    set ::clock_tree_built $tree_built
    read_tree_constraints
    set_layers
}

# The functional constraints cut the scan inputs, which only shift mode times. Repairs
# run in functional mode, so the scan inputs' hold is put back for them here, with the
# shift budgets that the constraints already give these ports.
proc read_tree_constraints {} {
    read_constraints
    set scan_inputs [get_ports {scan_in[*]}]
    unset_path_exceptions -from $scan_inputs
    set_false_path -setup -from $scan_inputs
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Extracted parasitics, read once for each corner
proc read_extracted {spef {corners {slow fast}}} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
}

# Parasitics as far as the stage has come: extracted once routed, else from the global
# routes, else from the placement
proc stage_parasitics {spef} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        read_extracted $spef $::corners
    } elseif {[catch { estimate_parasitics -global_routing }]} {
        estimate_parasitics -placement
    }
}
