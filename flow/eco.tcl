# Repair of what the routed design still misses, rerouted where it changed
# Each pass loads one corner, as sign-off times them: with both loaded, the port budgets
# take their reference register from both corners' clock arrivals, and the fast corner's
# hold at the ports read up to 7 ps better than it is. Setup is repaired at the slow
# corner first, then hold at the fast one.
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
set stage $::env(STAGE)
set passes {eco_setup {slow detail_route} eco {fast eco_setup}}
lassign [dict get $passes $stage] corner start
load_tree_stage $start [list $corner]
set stage_dir $::env(FLOW_BUILD)/$stage
file mkdir $stage_dir
set block [ord::get_db_block]
read_extracted $stage_dir/routed.spef [list $corner]

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    regexp -all {VIOLATED} $text
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_violations]
puts [format "eco: %s corner, setup %.1f ps, hold %.1f ps, %d limit violations" $corner $setup $hold $limits]
if {$corner eq "slow"} {
    set needed [expr {$setup < $eco_setup_threshold || $limits > 0}]
} else {
    set needed [expr {$hold < $eco_hold_threshold}]
}
if {!$needed} {
    puts "eco: nothing to repair"
    save_stage $stage
    exit
}

# Cells as they stand, to find those that the repair adds, swaps or moves
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }

global_route -start_incremental
if {$corner eq "slow"} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin [expr {max($route_setup_margin, $eco_setup_threshold)}]
} else {
    unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
    repair_timing -hold -hold_margin [expr {max($route_hold_margin, $eco_hold_threshold)}]
    set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
}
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

save_stage $stage
read_extracted $stage_dir/$stage.spef [list $corner]
puts [format "eco: now setup %.1f ps, hold %.1f ps, %d limit violations" [worst_slack -max] [worst_slack -min] [limit_violations]]
