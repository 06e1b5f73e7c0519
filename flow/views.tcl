# Hand-off views of the routed block, one kind of view in each session
source [file join [file dirname [info script]] corners.tcl]
set views $::env(FLOW_BUILD)/views
set final_db $::env(FLOW_BUILD)/final/final.odb
file mkdir $views

switch $::env(VIEW) {
    abstract {
        read_db $final_db
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
    }

    timing {
        # One corner alone, because with several loaded every model gets the slow
        # corner's clock-to-output
        set corner $::env(CORNER)
        read_corner_libraries [list $corner]
        read_db $final_db
        set_thread_count $::env(THREADS)
        set ::clock_tree_built 1
        read_extracted $views/${top}_$corner.spef [list $corner]

        # Functional constraints without port drivers, so that no arc carries the
        # clock driver's delay
        set ::port_drivers 0
        read_strict_sdc $::env(SDC_FUNC)
        write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib

        puts [format "timing model at %s, without port drivers: setup %.1f ps, hold %.1f ps" \
            $corner [worst_slack -max] [worst_slack -min]]
    }

    constraints {
        # Both corners, so that each port budget refers to the register nearest the
        # mean clock arrival at both
        set mode $::env(MODE)
        read_corner_libraries
        read_db $final_db
        set_thread_count $::env(THREADS)
        foreach corner $corners { read_spef -corner $corner $views/${top}_$corner.spef }
        set ::clock_tree_built 1
        read_strict_sdc $::env(SDC_[string toupper $mode])
        write_sdc $views/${top}_$mode.sdc
    }

    default {
        error "unknown view $::env(VIEW)"
    }
}
