# Every failing end of the stage that flow/stage_timing.tcl times, with the router's split of
# each worst path into launch, logic, buffers, wire and skew, as a TSV table
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
report_failing_paths -format tsv -bits -slack_max $slack_max -file $reports/failing_${mode}_$corner.tsv
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} > $reports/worst_${mode}_$corner.rpt
puts "failing: [worst_slack -max] ps worst in $mode at $corner"
