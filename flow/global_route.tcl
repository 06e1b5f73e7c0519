# Global routing, repair on its wires and antennas
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
load_tree_stage cts
set stage_dir $::env(FLOW_BUILD)/global_route
file mkdir $stage_dir

# Blockages over the macros' pin columns
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reach [expr {round($macro_pin_block_reach * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set boxes {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $macro_pin_layer} {
                    lappend boxes [$term getBBox]
                }
            }
        }
    }
    if {![llength $boxes]} continue
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    odb::dbObstruction_create $block [$tech findLayer $macro_pin_blocked_layer] \
        [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]
}

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair at both corners, with the routes updated after it
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose

# Antennas
if {[check_antennas -report_file $stage_dir/antenna.rpt] > 0} {
    repair_antennas -ratio_margin $antenna_margin
    check_antennas -report_file $stage_dir/antenna_repaired.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
write_guides $stage_dir/route.guide
save_stage global_route
