# Timing of the placed design in one mode, with that mode's own constraints
source [file join [file dirname [info script]] load.tcl]
set mode $::env(MODE)
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

read_libraries
read_db $::env(FLOW_BUILD)/detail_place/detail_place.odb
read_strict_sdc $::env(SDC_[string toupper $mode])
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/paths_$mode.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $reports/ends_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$mode.rpt
check_setup -verbose > $reports/check_setup_$mode.rpt

set worst [worst_slack -max]
set wns [expr {min(0.0, $worst)}]
set tns [total_negative_slack -max]
set summary [open $reports/timing_$mode.txt w]
puts $summary [format "mode %s worst_slack_ps %.1f wns_ps %.1f tns_ps %.1f" $mode $worst $wns $tns]
close $summary
puts [format "timing %s: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps" $mode $worst $wns $tns]

# Worst paths by unit, where a unit is the first part of a cell's name
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return "port [get_full_name $pin]" }
    set name [get_full_name [$pin instance]]
    expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top level)"}
}
set by_unit [open $reports/paths_by_unit_$mode.txt w]
puts $by_unit [format "%10s  %-28s %-28s %s" slack_ps from to endpoint]
set worst_paths [lrange [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay max -group_path_count 20] {
    list [get_property $path_end slack] $path_end
}]] 0 19]
foreach pair $worst_paths {
    set path_end [lindex $pair 1]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $by_unit [format "%10.1f  %-28s %-28s %s" [get_property $path_end slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
}
close $by_unit

# Unconstrained endpoints
# The check lists every endpoint without a clocked arrival. Those that a delay bound times,
# or that exceptions leave with no path at all, are constrained; the rest fail the stage.
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set untimed {}
foreach line [split $listing \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    foreach path_end [find_timing_paths -to $object -unconstrained -path_delay max] {
        if {[$path_end is_unconstrained]} { lappend untimed $name; break }
    }
}
set listed [open $reports/unconstrained_$mode.txt w]
puts $listed [join $untimed \n]
close $listed
if {[llength $untimed]} {
    puts "timing $mode: [llength $untimed] unconstrained endpoints, such as [lindex $untimed 0]"
    exit 1
}
