# Floorplan: outline, macros, keep-outs, taps and pins
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/floorplan.tcl

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# Outline
# The margins are rounded up to whole sites and rows, so that none is under its setting.
# The core then takes as many whole rows as the die's height leaves, and whole sites at
# the aspect ratio of those rows, so that the die stays within its setting and the ratio
# within a site.
foreach lib [[ord::get_db] getLibs] {
    if {[set site_db [$lib findSite $site]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_db getWidth]]
set row_height [ord::dbu_to_microns [$site_db getHeight]]
set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set core_top [expr {$margin_y + floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_right [expr {$margin_x + floor($aspect_ratio * ($core_top - $margin_y) / $site_width) * $site_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# Banks
# Sorted by name, the banks fill the north row and then the south row, two to a pair.
# The west bank of a pair is mirrored, so that both banks' pins face the shared channel.
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_master" *] { get_full_name $cell }]]
if {[llength $banks] != 16} { error "expected 16 banks of $bank_master, found [llength $banks]" }
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank_master_db getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_db getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set field_left [expr {$margin_x + $west_band}]
set field_right [expr {$field_left + 4 * $pair_width + 3 * $bank_pair_gap}]
set north_row_y [expr {$core_top - $north_band - $bank_height}]
set south_row_y [expr {$north_row_y - $bank_row_gap - $bank_height}]
set index -1
foreach bank $banks {
    incr index
    set row_y [expr {$index < 8 ? $north_row_y : $south_row_y}]
    set pair_left [expr {$field_left + ($index % 8 / 2) * ($pair_width + $bank_pair_gap)}]
    if {$index % 2 == 0} {
        place_macro -macro_name $bank -location [list $pair_left $row_y] -orientation MY
    } else {
        place_macro -macro_name $bank -location [list [expr {$pair_left + $bank_width + $bank_channel}] $row_y] -orientation R0
    }
}

# Tag macros
set tags [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tag_master" *] { get_full_name $cell }]]
if {[llength $tags] != 4} { error "expected 4 tag macros of $tag_master, found [llength $tags]" }
set tag_master_db [[ord::get_db] findMaster $tag_master]
set tag_width [ord::dbu_to_microns [$tag_master_db getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master_db getHeight]]

# Positions derived from the outline are rounded to 0.1 um, the precision of the settings,
# because the pin placer shifts whole groups by several tracks when a macro or a span
# moves by a few nm
set tag_x [expr {round(10 * ($field_right - $tag_stack_inset - $tag_width)) / 10.0}]
set tag_y [expr {$core_top - $tag_stack_top}]
foreach tag $tags {
    set tag_y [expr {$tag_y - $tag_height}]
    place_macro -macro_name $tag -location [list $tag_x $tag_y] -orientation $tag_orientation
    set tag_y [expr {$tag_y - $tag_gap}]
}

# Keep-outs
# The halo around each macro has no rows, and a blockage there keeps the global placer
# from counting it as room.
foreach macro [concat $banks $tags] {
    set box [[[ord::get_db_block] findInst $macro] getBBox]
    create_blockage -region [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
}

# Taps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each interface keeps to its span of its edge, its bits in order. The request bytes go
# with their mask bits, as the parity slices under them read both.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pin [$bterm getName]
        if {$pin eq $name} { return [list $name] }
        if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit] && $base eq $name} { lappend bits [list $bit $pin] }
    }
    if {![llength $bits]} { error "no port named $name" }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

set die_right [expr {$core_right + $margin_x}]
set die_top [expr {$core_top + $margin_y}]
set field_centre [expr {($field_left + $field_right) / 2}]

# A span's ends as distances from the die's lower left corner, rounded as the tag stack is
proc span_ends {span} {
    lassign $span edge from_anchor from to_anchor to
    if {$edge in {top bottom}} {
        set origin [dict create west 0 east $::die_right field $::field_centre]
        set length $::die_right
    } else {
        set origin [dict create south 0 north $::die_top]
        set length $::die_top
    }
    foreach anchor [list $from_anchor $to_anchor] {
        if {![dict exists $origin $anchor]} { error "pin span {$span}: no anchor $anchor on the $edge edge" }
    }
    set from [expr {round(10 * ([dict get $origin $from_anchor] + $from)) / 10.0}]
    set to [expr {round(10 * ([dict get $origin $to_anchor] + $to)) / 10.0}]
    if {$from < 0 || $from >= $to || $to > $length} { error "pin span {$span} runs from $from to $to um, off its edge" }
    list $edge $from $to
}

proc pin_region {edge from to names} {
    set pins {}
    foreach name $names { lappend pins {*}[port_bits $name] }
    set_io_pin_constraint -pin_names $pins -region $edge:$from-$to
    set_io_pin_constraint -group -order -pin_names $pins
}

proc pin_span {span names} {
    pin_region {*}[span_ends $span] $names
}

set request_bytes {}
for {set byte 0} {$byte < 64} {incr byte} {
    lappend request_bytes "req_mask\[$byte\]"
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend request_bytes "req_delta\[$bit\]" }
    if {$byte == 31} { lappend request_bytes core_clk }
}
set read_a_data [port_bits rd_a_data]
set read_b_data [port_bits rd_b_data]

pin_span $pins_write_data_in {wdb_in}
pin_span $pins_request [list {*}$request_bytes req_ready req_valid req_op req_port req_tag req_addr]
pin_span $pins_scheduler {fill_valid fill_port fill_tag fill_addr fill_credit wt_valid wt_addr wt_data wt_credit}
pin_span $pins_write_data_out {wdb_out}
pin_span $pins_read_a [list rd_a_valid rd_a_tag {*}[lrange $read_a_data 0 127] rclk_a {*}[lrange $read_a_data 128 end]]
pin_span $pins_read_b [list rd_b_valid rd_b_tag {*}[lrange $read_b_data 0 127] rclk_b {*}[lrange $read_b_data 128 end]]
pin_span $pins_decoder {dec_valid dec_port dec_chk_ok dec_tag dec_data}
pin_span $pins_scan_read {rclk_b_rst_n rclk_a_rst_n scan_in[19] scan_out[19] scan_in[18] scan_out[18] scan_in[17] scan_out[17] scan_in[16] scan_out[16]}
pin_span $pins_test_control {core_rst_n scan_en test_mode}

# The core_clk chains' ports are spread down the west edge, chain 0 at the top, since
# their flops fill the whole height
lassign [span_ends $pins_scan_core] edge from to
set slot [expr {($to - $from) / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set top_of_slot [expr {$to - $chain * $slot}]
    pin_region $edge [expr {$top_of_slot - $slot}] $top_of_slot [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical

# The core_clk chains' ports keep the places that the released block's LEF gives them,
# because place_pins moves them within their slots whenever the netlist changes
source $flow_dir/settings/scan_pins.tcl
foreach pin $released_scan_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

save_stage floorplan
