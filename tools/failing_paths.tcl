# Late paths that miss at a stage's checkpoint, in one mode at one corner: the worst path
# of each failing end, with where its time goes (logic, wire, clock skew), as a TSV table
source [file join [file dirname [info script]] .. flow corners.tcl]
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

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
report_failing_paths -format tsv -bits -slack_max $slack_max -file $reports/failing_${mode}_$corner.tsv
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/worst_${mode}_$corner.rpt
puts "failing: [worst_slack -max] ps worst in $mode at $corner"
