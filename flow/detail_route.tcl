# Detailed routing on the global routes
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
load_tree_stage global_route
set stage_dir $::env(FLOW_BUILD)/detail_route
file mkdir $stage_dir

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $detail_route_iterations -or_seed $detail_route_seed -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# The checkpoint goes first, since extraction drops the router's patches
save_stage detail_route
read_extracted $stage_dir/detail_route.spef
report_worst_slack -max
report_worst_slack -min
