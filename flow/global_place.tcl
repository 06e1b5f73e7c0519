# First global placement, timing driven
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/place.tcl
load_stage scan_swap

# Port buffers go in first, so that the placer finds them their places
buffer_ports
global_placement -timing_driven -density $place_density

report_design_area
save_stage global_place
