# Fill, final checks and the hand-off views: DEF, netlist and GDS
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
load_tree_stage eco
set final_dir $::env(FLOW_BUILD)/final
file mkdir $final_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults {}

filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# Router rules
drt::check_drc -output_file $final_dir/drc.rpt
set file [open $final_dir/drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers} { lappend faults "$markers router rule markers" }

# Antennas
set antennas [check_antennas -report_file $final_dir/antenna.rpt]
if {$antennas} { lappend faults "$antennas antenna violations" }

# No signal wire above the top signal layer
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
if {[llength $high]} { lappend faults "[llength $high] nets above $top_signal_layer, such as [lindex $high 0]" }

# Views
save_stage final
write_def $final_dir/$top.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $final_dir/$top.v
set lefs [join $::env(LEF_FILES)]
set cell_gds [join [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds]]
if {[catch {
    exec $::env(KLAYOUT) -zz -r $flow_dir/merge_gds.py -rd def_file=$final_dir/$top.def -rd gds_file=$final_dir/$top.gds \
        -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs=$lefs -rd cell_gds=$cell_gds \
        -rd allow_empty=$gds_allow_empty -rd top=$top 2>@1
} message]} {
    lappend faults "GDS merge: $message"
} else {
    puts $message
}

# Timing on extracted wires
read_extracted $final_dir/$top.spef
puts [format "final: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set summary [open $final_dir/checks.txt w]
puts $summary [format "router markers %d\nantenna violations %d\nnets above %s %d" $markers $antennas $top_signal_layer [llength $high]]
close $summary
if {[llength $faults]} {
    puts "final checks: [join $faults {; }]"
    exit 1
}
puts "final checks: pass"
