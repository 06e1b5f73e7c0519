# Clock arrivals at every sink and the read ports' capture figures, at one corner
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
load_tree_stage $stage [list $corner]
stage_parasitics $reports/${stage}_$corner.spef
file delete $reports/${stage}_$corner.spef

set block [ord::get_db_block]
set out [open $reports/clocks_${stage}_$corner.tsv w]
puts $out "corner\t$corner"
puts $out "stage\t$stage"

# Arrivals {early late} of a rising or falling transition at a pin from one clock edge,
# in ps; empty where the timer has none
proc arrivals {pin clock edge transition} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "($clock $edge) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    set words [scan [string range $text [expr {$at + [string length $head]}] end] {%[^:]:%s f %[^:]:%s}]
    if {[llength $words] != 4} { return {} }
    set pair [expr {$transition eq "rise" ? [lrange $words 0 1] : [lrange $words 2 3]}]
    if {![string is double -strict [lindex $pair 0]] || ![string is double -strict [lindex $pair 1]]} { return {} }
    return $pair
}

proc unread {what} { puts $::out "unread\t$what" }

# Sinks
# Every edge-triggered register on the clock, and the macros' clock pins, as the
# arrival of the rising edge less its arrival at the clock pin.
foreach clock {core_clk rclk_a rclk_b} {
    set source [arrivals [get_ports $clock] $clock ^ rise]
    if {![llength $source]} { unread $clock; continue }
    lassign $source source_early source_late
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        set times [arrivals $pin $clock ^ rise]
        if {![llength $times]} { unread [get_full_name $pin]; continue }
        lassign $times early late
        puts $out [format "sink\t%s\tregister\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] [expr {$early - $source_early}] [expr {$late - $source_late}]]
    }
}
lassign [arrivals [get_ports core_clk] core_clk ^ rise] source_early source_late
set macro_count 0
foreach cell [get_cells -filter "ref_name == $bank_master || ref_name == $tag_master" *] {
    incr macro_count
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ni $macro_clock_pins} continue
        set name [get_full_name $pin]
        set times [arrivals $pin core_clk ^ rise]
        if {![llength $times]} { unread $name; continue }
        lassign $times early late
        puts $out [format "sink\tcore_clk\tmacro\t%s\t%.3f\t%.3f" $name [expr {$early - $source_early}] [expr {$late - $source_late}]]
    }
}
puts $out "macros\t$macro_count"

# Capture figures
# For each capture flop, the data's rise and fall arrivals at D and the clock's
# arrival at its clock pin, each less the arrival at its own pin.
foreach {port patterns} $capture_ports {
    lassign $patterns flop_pattern pin_pattern
    set clock rclk_$port
    lassign [arrivals [get_ports $clock] $clock ^ rise] clock_early clock_late
    set flops [get_cells $flop_pattern]
    if {![llength $flops]} { unread "capture flops of port $port" }
    foreach flop $flops {
        set name [get_full_name $flop]
        set data [get_pins $name/D]
        set starts [get_fanin -to $data -startpoints_only -flat]
        set ports [lmap start $starts { expr {[$start is_top_level_port] ? $start : [continue]} }]
        if {[llength $ports] != 1 || ![string match $pin_pattern [get_full_name [lindex $ports 0]]]} { unread "$name/D"; continue }
        set pin [lindex $ports 0]
        set times [concat [arrivals $pin $clock ^ rise] [arrivals $pin $clock ^ fall] \
            [arrivals $data $clock ^ rise] [arrivals $data $clock ^ fall] [arrivals [get_pins $name/CLK] $clock ^ rise]]
        if {[llength $times] != 10} { unread "$name/D"; continue }
        lassign $times rise_early rise_late fall_early fall_late \
            data_rise_early data_rise_late data_fall_early data_fall_late flop_early flop_late
        puts $out [format "capture\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $port $name [get_full_name $pin] \
            [expr {$data_rise_early - $rise_early}] [expr {$data_rise_late - $rise_late}] \
            [expr {$data_fall_early - $fall_early}] [expr {$data_fall_late - $fall_late}] \
            [expr {$flop_early - $clock_early}] [expr {$flop_late - $clock_late}]]
    }
}
close $out
puts "clock report: $reports/clocks_${stage}_$corner.tsv"
