# Trial global route of the placed design, for its congestion map
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/place.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
load_stage detail_place

set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Congestion by unit
# Each overflowing gcell is charged to the unit with the most named cells on its tile. A
# unit is the first part of a cell's name; synthesis names registers by their unit, while
# logic cells and the cells that the flow adds sit at the top level and are not counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc tile_of {x y} { format %d,%d [expr {int($x / $::congestion_tile)}] [expr {int($y / $::congestion_tile)}] }
set counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[string first . $name] <= 0} continue
    lassign [$inst getLocation] x y
    dict incr counts [list [tile_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [lindex [split $name .] 0]]
}
set cells {}
foreach {key count} [lsort -stride 2 -index 1 -integer $counts] {
    dict set cells [lindex $key 0] [lindex $key 1]
}
set overflow {}
set gcells {}
set congestion 0
set file [open $reports/congestion.rpt]
foreach line [split [read $file] \n] {
    regexp {congestion:([0-9]+)} $line -> congestion
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        set tile [tile_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        set unit "(no registers)"
        if {[dict exists $cells $tile]} { set unit [dict get $cells $tile] }
        dict incr gcells $unit
        dict incr overflow $unit $congestion
    }
}
close $file
set summary [open $reports/congestion_by_unit.txt w]
puts $summary [format "%-28s %8s %9s" unit gcells overflow]
foreach {unit total} [lsort -stride 2 -index 1 -integer -decreasing $overflow] {
    puts $summary [format "%-28s %8d %9d" $unit [dict get $gcells $unit] $total]
}
close $summary
puts "congestion: [tcl::mathop::+ 0 {*}[dict values $gcells]] overflowing gcells, [tcl::mathop::+ 0 {*}[dict values $overflow]] tracks over"
