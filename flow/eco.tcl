# Repair of what the routed design still misses, rerouted where it changed
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
load_tree_stage detail_route
set stage_dir $::env(FLOW_BUILD)/eco
file mkdir $stage_dir
set block [ord::get_db_block]
read_extracted $stage_dir/routed.spef

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    regexp -all {VIOLATED} $text
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_violations]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]
if {$setup >= $eco_setup_threshold && $hold >= $eco_hold_threshold && $limits == 0} {
    puts "eco: nothing to repair"
    save_stage eco
    exit
}

# Cells as they stand, to find those that the repair adds, swaps or moves
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin [expr {max($route_setup_margin, $eco_setup_threshold)}]
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin [expr {max($route_hold_margin, $eco_hold_threshold)}]
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
detailed_placement
global_route -end_incremental

# Nets of changed cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $detail_route_iterations -or_seed $detail_route_seed -verbose 1

save_stage eco
read_extracted $stage_dir/eco.spef
puts [format "eco: now setup %.1f ps, hold %.1f ps, %d limit violations" [worst_slack -max] [worst_slack -min] [limit_violations]]
