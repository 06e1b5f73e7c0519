# Clock trees, with the capture rows beside the read ports and the macros on the register tree
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/scan.tcl
load_tree_stage detail_place {slow fast} 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# The port behind a register input, through the port buffer if there is one
proc port_of {term} {
    for {set depth 0} {$depth < 3} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return NULL }
        foreach port [$net getBTerms] { return $port }
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return NULL }
        set term [input_of [$driver getInst]]
    }
    return NULL
}

set buffer_masters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} { dict set buffer_masters [get_name $cell] 1 }
}
proc is_buffer {inst} { dict exists $::buffer_masters [[$inst getMaster] getName] }

proc input_of {inst} {
    lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0
}

proc output_of {inst} {
    lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0
}

proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }

set port_buffer_master [[ord::get_db] findMaster $capture_port_buffer]

# Port buffers
# Scan stitching joins some scan ports straight to flops after the port buffers went in,
# so each port whose net meets anything but a buffer gets one of its own at the pin.
set clock_ports {core_clk rclk_a rclk_b}
set added 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$port getName] in $clock_ports} continue
    set terms [$net getITerms]
    if {![llength $terms] || [llength [lmap term $terms { expr {[is_buffer [$term getInst]] ? [continue] : $term} }]] == 0} continue
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_[incr added]"]
    set inner [odb::dbNet_create $block "port_buffer_${added}_net"]
    foreach term $terms {
        $term disconnect
        $term connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        [input_of $buffer] connect $net
        [output_of $buffer] connect $inner
    } else {
        [input_of $buffer] connect $inner
        [output_of $buffer] connect $net
    }
    set box [$port getBBox]
    $buffer setLocation [expr {max([[$block getCoreArea] xMin], min([centre_x $box], [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth]))}] \
        [expr {max([[$block getCoreArea] yMin], min(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setPlacementStatus PLACED
}
puts "port buffers: $added added"

# Capture paths
# Each capture flop's data comes from its pin through a port buffer of its own and the
# chain of delay cells. A port that has lost its buffer to an earlier repair gets one
# again, so that every bit passes the same cells. Cells and nets of these paths are
# kept from repair, which would otherwise buffer and size them bit by bit.
set kept {}
set kept_nets {}
set chains {}
set pads 0
foreach {port patterns} $capture_ports {
    lassign $patterns flop_pattern pin_pattern
    set flops [lmap inst [$block getInsts] { expr {[string match $flop_pattern [$inst getName]] ? $inst : [continue]} }]
    foreach inst $flops {
        set data [$inst findITerm D]
        set pin [port_of $data]
        if {$pin eq "NULL" || ![string match $pin_pattern [$pin getName]]} {
            error "capture flop [$inst getName] is not fed by a pin of port $port"
        }
        # Buffers that repair put between the port buffer and the flop go
        set net [$data getNet]
        $data disconnect
        set buffer NULL
        while {![llength [$net getBTerms]]} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set buffer [$term getInst] }
            }
            set input [[input_of $buffer] getNet]
            if {[llength [$input getBTerms]]} break
            if {[llength [$net getITerms]] > 1} { error "capture net [$net getName] has other loads" }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set net $input
        }
        if {[llength [$net getBTerms]]} {
            set buffer [odb::dbInst_create $block $port_buffer_master "capture_input_[incr pads]"]
            set buffered [odb::dbNet_create $block "capture_input_${pads}_net"]
            [input_of $buffer] connect $net
            [output_of $buffer] connect $buffered
            set net $buffered
        } elseif {[$buffer getMaster] ne $port_buffer_master} {
            $buffer swapMaster $port_buffer_master
        }
        set chain [list $buffer]
        lappend kept_nets [[input_of $buffer] getNet] $net
        foreach cell $capture_pad_cells {
            incr pads
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "capture_pad_$pads"]
            set padded [odb::dbNet_create $block "capture_pad_${pads}_net"]
            [input_of $pad] connect $net
            [output_of $pad] connect $padded
            lappend chain $pad
            lappend kept_nets $padded
            set net $padded
        }
        $data connect $net
        lappend chain $inst
        dict lappend chains $port [list $chain [centre_x [$pin getBBox]]]
        lappend kept {*}$chain
    }
}
global_connect

# Capture rows
# The chains stand in rows above the port's pins, one chain to a slot and capture_rows
# slots to a column, in the order of their pins, each column centred on its pins.
# Fixed cells in the way (taps) push a cell to the right. The chains stay FIRM, so that
# later legalizing never pulls a chain apart and lengthens one bit's wires.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    if {[$box yMin] < $core_bottom + ($capture_first_row + $capture_rows) * $row_height} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
    }
}

proc legal_x {x y width} {
    foreach box $::fixed {
        lassign $box fixed_left fixed_bottom fixed_right
        if {$fixed_bottom == $y && $x < $fixed_right && $fixed_left < $x + $width} {
            set x [expr {int(ceil(double($fixed_right) / $::site_width)) * $::site_width}]
        }
    }
    return $x
}

dict for {port entries} $chains {
    set entries [lsort -integer -index 1 $entries]
    set pin_left [lindex $entries 0 1]
    set pin_right [lindex $entries end 1]
    set slot 0
    foreach cell [lindex $entries 0 0] { incr slot [[$cell getMaster] getWidth] }
    set columns [expr {int(ceil(double([llength $entries]) / $capture_rows))}]
    set pitch [expr {max($slot, ($pin_right - $pin_left) / double($columns))}]
    set left [expr {($pin_left + $pin_right) / 2 - $columns * $pitch / 2}]
    array unset cursor
    set index 0
    foreach entry $entries {
        set row_index [expr {$capture_first_row + $index % $capture_rows}]
        set y [expr {$core_bottom + $row_index * $row_height}]
        set x [expr {round(($left + ($index / $capture_rows) * $pitch) / $site_width) * $site_width}]
        if {[info exists cursor($row_index)]} { set x [expr {max($x, $cursor($row_index))}] }
        foreach inst [lindex $entry 0] {
            set width [[$inst getMaster] getWidth]
            set x [legal_x $x $y $width]
            set row NULL
            foreach candidate [$block getRows] {
                set box [$candidate getBBox]
                if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} { set row $candidate }
            }
            if {$row eq "NULL"} { error "no row for capture cell [$inst getName] at ([microns $x], [microns $y])" }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width}]
        }
        set cursor($row_index) $x
        incr index
    }
    puts [format "capture rows of port %s: %d chains in %d columns from %.2f to %.2f um, pins from %.2f to %.2f um" \
        $port [llength $entries] $columns [microns $left] [microns [expr {$left + $columns * $pitch}]] [microns $pin_left] [microns $pin_right]]
}
detailed_placement

# Macro clock pins off the tree
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $macro_clock_pins} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        dict lappend macro_pins $inst [list $term [$net getName]]
        $term disconnect
    }
}

# Trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Macros on the register tree
# A register leaf buffer counts when a walk up from it meets only buffers before the
# clock port, so that no macro hangs behind a clock gate.
proc ungated_leaf {inst clock_port} {
    set net [[input_of $inst] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [lmap port [$net getBTerms] { expr {[$port getName] eq $clock_port ? $port : [continue]} }]]} { return 1 }
        set driver NULL
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return 0 }
        set net [[input_of [$driver getInst]] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set drives_register 0
    foreach term [$net getITerms] {
        if {[[$term getInst] getMaster] ne [$inst getMaster] && [string match SDF* [[[$term getInst] getMaster] getName]]} { set drives_register 1; break }
    }
    if {$drives_register && [ungated_leaf $inst core_clk]} { lappend leaves $inst }
}
if {![llength $leaves]} { error "no ungated register leaf on core_clk" }

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {macro terms} $macro_pins {
    if {[lsort -unique [lmap entry $terms { lindex $entry 1 }]] ne "core_clk"} {
        error "[$macro getName] has clock pins off core_clk"
    }
    set box [[lindex $terms 0 0] getBBox]
    set pin_x [centre_x $box]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
    }
    set parent [[input_of $nearest] getNet]
    for {set level 1} {$level < $macro_clock_tap_level} {incr level} {
        set driver NULL
        foreach term [$parent getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set parent [[input_of [$driver getInst]] getNet]
    }
    set name "[$macro getName]_clock"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $terms { [lindex $entry 0] connect $net }

    # Just outside the halo, on the pins' side of the macro
    set macro_box [$macro getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - [dbu $macro_halo] - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu $macro_halo]}]
    }
    $buffer setLocation $x [expr {$pin_y / $row_height * $row_height}]
    $buffer setPlacementStatus PLACED
    lappend kept $buffer
    puts [format "macro clock: %s from %s, above %s at %.1f um" [$macro getName] [$parent getName] [$nearest getName] [microns $best]]
}
global_connect
detailed_placement

# Scan links by clock leaf
# A link between flops on different leaves of the tree carries the clock derate of both
# branches and missed hold at FF by a few ps, so that most of them took a hold cell. Each
# chain is reordered so that the flops of one leaf follow each other, leaves in the order
# in which the chain first meets them. The first and the last flop keep their places, so
# that no chain ends on a crossing.
set repeaters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict set repeaters [get_name $cell] 1 }
}
proc is_repeater {inst} { dict exists $::repeaters [[$inst getMaster] getName] }

# Scan inputs that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend found $term
            } elseif {[is_repeater $inst] && [set next [[output_of $inst] getNet]] ne "NULL"} {
                lappend todo $next
            }
        }
    }
    return $found
}

# Buffers and inverters left driving nothing go, up to the first cell that still has loads
proc drop_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && \
           ![llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]} {
        set driver NULL
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq "NULL" || ![is_repeater $driver]} return
        set input [[input_of $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach {clock indices} $scan_chains {
    lassign $indices first last
    for {set index $first} {$index <= $last} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain {}
        while {[llength [set next [scan_loads $net]]] == 1} {
            set flop [[lindex $next 0] getInst]
            if {$flop in $chain} { error "scan chain $index loops at [$flop getName]" }
            lappend chain $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        if {[llength $next] > 1} { error "scan chain $index forks after [llength $chain] flops" }

        set groups {}
        foreach flop [lrange $chain 0 end-1] { dict lappend groups [[$flop findITerm CLK] getNet] $flop }
        set order [concat {*}[dict values $groups] [lindex $chain end]]
        set crossings_before 0
        set crossings_after 0
        for {set position 1} {$position < [llength $chain]} {incr position} {
            foreach list {chain order} count {crossings_before crossings_after} {
                set flop [lindex [set $list] $position]
                set previous [lindex [set $list] [expr {$position - 1}]]
                if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr $count }
            }
        }
        for {set position 1} {$position < [llength $order]} {incr position} {
            set input [[lindex $order $position] findITerm SI]
            set old [$input getNet]
            $input disconnect
            drop_unloaded $old
            $input connect [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
        }
        puts [format "scan chain %2d: %5d flops, links between leaves %d before, %d after" \
            $index [llength $chain] $crossings_before $crossings_after]
    }
}
foreach inst $kept { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }

# Every other port buffer and the net from its pin are kept as well. The repairs from here
# on would otherwise fold a port's buffer into the logic behind it, or put inverters ahead
# of it, where that shortens a path (a reset input lost its buffer so after routing), and
# every port must meet a buffer first.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$port getName] in $clock_ports || [$net isDoNotTouch]} continue
    set terms [$net getITerms]
    if {![llength $terms]} continue
    if {[llength $terms] != 1 || ![is_buffer [[lindex $terms 0] getInst]]} { error "port [$port getName] meets no single buffer" }
    [[lindex $terms 0] getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    incr port_buffers
}
puts "port buffers kept: $port_buffers"

# Constraints again, now against the tree
set ::clock_tree_built 1
read_tree_constraints
estimate_parasitics -placement

# Ends that miss hold, by kind
proc report_hold_ends {file} {
    set counts {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0 -sort_by_slack] {
        set end [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        if {![$end is_top_level_port] && [get_property [$end instance] ref_name] in [list $::bank_master $::tag_master]} {
            set kind "macro input"
        } elseif {[$start is_top_level_port]} {
            set kind "from a port"
        } else {
            set kind "register to register"
        }
        dict incr counts $kind
    }
    set report [open $file w]
    dict for {kind count} $counts { puts $report [format "%-24s %6d" $kind $count] }
    close $report
}

# Repair at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
report_hold_ends $::env(FLOW_BUILD)/cts/hold_ends.txt
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage cts
