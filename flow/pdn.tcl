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
foreach {layer straps} [list M5 $m5_straps M6 $m6_straps M7 $m7_straps M8 $m8_straps M9 $m9_straps] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $straps width] -spacing [dict get $straps spacing] \
        -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macros join the M5 straps that cross their M4 stripes
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master
add_pdn_connect -grid banks -layers {M4 M5}

# A tag macro is only 6 um tall, so about one M6 strap of each net crosses it. Extra M6
# straps over each one give its M5 straps more vias up to M6 and M7.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells $tag_master
add_pdn_stripe -grid tags -layer M6 -width [dict get $tag_m6_straps width] -spacing [dict get $tag_m6_straps spacing] \
    -pitch [dict get $tag_m6_straps pitch] -offset [dict get $tag_m6_straps offset]
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
save_stage pdn
