# First global placement, timing driven
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/place.tcl
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Read-port regions
foreach {port settings} $read_ports {
    lassign $settings clock pin_pattern capture_pattern
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match $capture_pattern [$inst getName]]} { dict set members $inst 1 }
    }

    # Clock gates, as the drivers of the registers' clock nets
    foreach inst [dict keys $members] {
        foreach term [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$term isOutputSignal]} { dict set members [$term getInst] 1 }
        }
    }

    set area 0.0
    foreach inst [dict keys $members] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set pins {}
    foreach term [$block getBTerms] {
        if {![string match $pin_pattern [$term getName]]} continue
        set box [$term getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![llength $pins] || $area == 0} { error "read port $port has no pins or no registers" }
    set width [expr {round($read_port_width * $dbu)}]
    set left [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins] - $width) / 2}]
    set bottom [expr {[$core yMin] + $read_port_first_row * $row_height}]
    set top [expr {$bottom + int(ceil($area / $read_port_density / $width / $row_height)) * $row_height}]

    set region [odb::dbRegion_create $block "read_port_$port"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom [expr {$left + $width}] $top
    set group [odb::dbGroup_create $region "read_port_$port"]
    foreach inst [dict keys $members] { $group addInst $inst }
    puts [format "read port %s: %d cells, %.0f um2, region from (%.2f, %.2f) to (%.2f, %.2f) um" $port [dict size $members] \
        [expr {$area / $dbu / $dbu}] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($left + $width) / $dbu}] [expr {double($top) / $dbu}]]
}

# Write-data entry region
# The bus's first register stage stands in rows right under its pins
set members [lmap cell [get_cells $write_data_entry_cells] { sta::sta_to_db_inst $cell }]
set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set pins {}
foreach term [$block getBTerms] {
    if {![string match $write_data_entry_pins [$term getName]]} continue
    set box [$term getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {![llength $pins] || $area == 0} { error "the write-data entry has no pins or no registers" }
set left [expr {max([$core xMin], [tcl::mathfunc::min {*}$pins] - round($write_data_entry_overhang * $dbu))}]
set right [expr {min([$core xMax], [tcl::mathfunc::max {*}$pins] + round($write_data_entry_overhang * $dbu))}]
set top [expr {[$core yMax] - $write_data_entry_first_row * $row_height}]
set bottom [expr {$top - int(ceil($area / $write_data_entry_density / ($right - $left) / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block write_data_entry]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region write_data_entry]
foreach inst $members { $group addInst $inst }
puts [format "write-data entry: %d cells, %.0f um2, region from (%.2f, %.2f) to (%.2f, %.2f) um" [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]

# Port buffers go in first, so that the placer finds them their places
buffer_ports

# Delay cells at the request and write-data inputs
set delay_master [[ord::get_db] findMaster $input_delay_buffer]
set delayed 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || ![llength [lmap pattern $delayed_inputs { expr {[string match $pattern [$port getName]] ? 1 : [continue]} }]]} continue
    foreach term [[$port getNet] getITerms] {
        set inst [$term getInst]
        if {![get_property [get_lib_cells */[[$inst getMaster] getName]] is_buffer]} { error "input [$port getName] meets [$inst getName], which is no port buffer" }
        $inst swapMaster $delay_master
        $inst setDoNotTouch 1
        incr delayed
    }
}
puts "port buffers: $delayed of them are $input_delay_buffer"

# A second delay cell after the write-data inputs' port buffers
set second 0
foreach port [$block getBTerms] {
    if {![string match $write_data_entry_pins [$port getName]]} continue
    foreach term [[$port getNet] getITerms] {
        set first [$term getInst]
        set net [[$first findITerm Y] getNet]
        $first setDoNotTouch 0
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $write_data_second_delay -net [get_nets [$net getName]] -buffer_name write_data_delay]]
        $first setDoNotTouch 1
        $inst setDoNotTouch 1
        incr second
    }
}
puts "write-data inputs: $second second delay cells, $write_data_second_delay"

global_placement -timing_driven -density $place_density

report_design_area
save_stage global_place
