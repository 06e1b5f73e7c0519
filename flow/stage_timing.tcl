# Timing of a stage's checkpoint in one mode at one corner, with that mode's own constraints
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(FLOW_BUILD)/$stage/reports
file mkdir $reports

read_corner_libraries [list $corner]
read_db $::env(FLOW_BUILD)/$stage/$stage.odb
set ::clock_tree_built 1
read_strict_sdc $::env(SDC_[string toupper $mode])
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $::env(THREADS)
stage_parasitics $reports/${mode}_$corner.spef
file delete $reports/${mode}_$corner.spef

# A hook of the make target that asks for more reports, such as the failing paths
if {[info exists ::env(TIMING_HOOK)]} { source $::env(TIMING_HOOK) }

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/hold_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_${mode}_$corner.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%-13s %-5s %-4s setup worst %7.1f WNS %7.1f TNS %9.1f  hold worst %7.1f WNS %7.1f TNS %9.1f" $stage $mode $corner \
    $setup [expr {min(0.0, $setup)}] [total_negative_slack -max] $hold [expr {min(0.0, $hold)}] [total_negative_slack -min]]
set summary [open $reports/timing_${mode}_$corner.txt w]
puts $summary $line
close $summary
puts "timing: $line"
