# Shared by every stage: settings, libraries, constraints and checkpoints
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/common.tcl

proc read_libraries {} {
    foreach lib $::env(LIB_SLOW) { read_liberty $lib }
}

# Constraints are read with every query bound to find something, so that a name that
# matches nothing stops the stage instead of leaving a path untimed
proc read_strict_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::loose_$query ::$query
        }
    }
}

proc read_constraints {} {
    read_strict_sdc $::env(SDC_FUNC)

    # The stages time functional mode with the test pins free, so that repairs also see
    # the shift paths and scan_en gets its buffer tree. Reports hold each mode's own values.
    unset_case_analysis [get_ports {scan_en test_mode}]

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
    set_thread_count $::env(THREADS)
}

proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc load_stage {stage} {
    read_libraries
    read_db $::env(FLOW_BUILD)/$stage/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    file mkdir $::env(FLOW_BUILD)/$stage
    write_db $::env(FLOW_BUILD)/$stage/$stage.odb
}
