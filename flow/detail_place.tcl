# Placement with the scan chains, repairs and legal placement
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/place.tcl
load_stage scan_stitch

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage detail_place
write_def $::env(FLOW_BUILD)/detail_place/$top.def
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_BUILD)/detail_place/$top.v
