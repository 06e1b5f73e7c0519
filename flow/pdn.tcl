# Supply grid
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/pdn.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer straps} [list M5 $m5_straps M6 $m6_straps M8 $m8_straps M9 $m9_straps] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $straps width] -spacing [dict get $straps spacing] \
        -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macros join the M5 straps that cross their M4 stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $tag_master]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
save_stage pdn
