# Functional ECO on a routed layout: the changed registers' new cones, placed beside their
# logic with every start cell locked, scanned, clocked, repaired and routed again
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/eco.tcl
source $::env(ECO_PATCH)

set stage_dir $::env(FLOW_BUILD)/eco
file mkdir $stage_dir
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_tree_constraints
set_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners { read_spef -corner $corner $::env(ECO_START_SPEF) }
puts [format "eco: start setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Netlist names are Verilog's: an escaped name keeps its brackets, which the database escapes
proc db_name {name} {
    if {[string index $name 0] ne "\\"} { return $name }
    string map {[ \\[ ] \\]} [string range $name 1 end]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

# Start state
set start_cells {}
set start_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} {
        lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}
proc is_dead {inst} {
    set outputs 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        incr outputs
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
    }
    return [expr {$outputs > 0}]
}
set dead_at_start {}
foreach inst [$block getInsts] {
    if {[is_dead $inst]} { dict set dead_at_start [$inst getName] 1 }
}

# Fill comes out, and whatever new cells do not cover goes back in its place
foreach fill $start_fill { odb::dbInst_destroy [$block findInst [lindex $fill 0]] }
global_route -start_incremental

# Nets of the patch
proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [db_name $name]] }
        }
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} { error "no net $name in the layout" }
        }
        port {
            set net [[$block findBTerm [db_name $name]] getNet]
        }
        reg - macro {
            set term [[find_inst $name] findITerm $pin]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[db_name $name]_$pin"]
                $term connect $net
            }
        }
        default { error "patch reference $reference not understood" }
    }
    return $net
}

# The flow keeps some nets, such as the reset pins', from repair by dont_touch, which also
# bars new connections, so the mark is lifted for the connection alone
proc connect_pin {term net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $kept
}

# Registers
# Added registers are created as the scan twin of their flop; changed ones keep their place
# and cell, and only their data input moves to the new cone.
set added {}
set changed {}
foreach register $eco_registers {
    lassign $register name master status data output
    if {$status eq "added"} {
        regexp {^(DFF[A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour
        set scan_master [$db findMaster "[dict get $scan_twins $kind]_$flavour"]
        set inst [odb::dbInst_create $block $scan_master [db_name $name]]
        lappend added $inst
    } else {
        set inst [find_inst $name]
        lappend changed $inst
        [$inst findITerm D] disconnect
    }
    connect_pin [$inst findITerm D] [patch_net $data]
    if {$status eq "added"} {
        connect_pin [$inst findITerm QN] [patch_net $output]
    }
}

# Cones
set cells {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend cells $inst
    foreach {pin reference} $connections { connect_pin [$inst findITerm $pin] [patch_net $reference] }
}
foreach output $eco_outputs {
    lassign $output port reference
    set term [$block findBTerm [db_name $port]]
    $term disconnect
    $term connect [patch_net $reference]
}

# Cells that the change leaves without loads
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $dead_at_start $name] || ![is_dead $inst]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { error "register $name is left without loads" }
        set nets [lmap term [$inst getITerms] { $term getNet }]
        odb::dbInst_destroy $inst
        lappend removed $name
        foreach net $nets {
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set sweep 1
    }
}
puts "eco: [llength $added] registers added, [llength $changed] changed, [llength $cells] cells copied, [llength $removed] cells removed"

# Placement
# Each new cell starts at the mean of the placed pins that it connects to, repeated so that
# cells that only see other new cells follow them, and is then legalized with every start
# cell locked.
set new_insts [concat $added $cells]
proc pin_centre {term} {
    set box [[$term getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
foreach inst [$block getInsts] { dict set placed $inst 1 }
foreach inst $new_insts { dict unset placed $inst }
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || ![dict exists $placed [$other getInst]]} continue
                lassign [pin_centre $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} { error "[$inst getName] connects to nothing placed" }
}

proc moved_start_cells {} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [lrange [dict get $::start_cells $name] 1 2] ne [$inst getLocation]} { lappend moved $name }
    }
    return $moved
}

proc lock_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
puts "eco: after placement [llength [moved_start_cells]] start cells moved"

# Scan
# Each added flop joins the core_clk chain of the nearest scan flop, just ahead of it, and
# takes that flop's scan enable.
proc chain_of {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set next {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            foreach term [$current getITerms] {
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} { lappend next $inst }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} { lappend pending [[$inst findITerm Y] getNet] }
            }
        }
        if {![llength $next]} { return $flops }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
}
lassign [dict get $scan_chains core_clk] first last
set chain_flops {}
for {set index $first} {$index <= $last} {incr index} {
    foreach flop [chain_of $index] { dict set chain_flops $flop $index }
}
proc distance {a b} {
    lassign [pin_centre [lindex [$a getITerms] 0]] ax ay
    lassign [pin_centre [lindex [$b getITerms] 0]] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest {inst candidates} {
    set best {}
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$best eq {} || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}
set added_to_chain {}
foreach flop $added {
    set next [nearest $flop [dict keys $chain_flops]]
    set index [dict get $chain_flops $next]
    set scan_input [$next findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $net
    $scan_input connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    dict set chain_flops $flop $index
    dict incr added_to_chain $index
}

# Chains as the stitching step prints them, for the chain check
file mkdir $::env(FLOW_BUILD)/scan_stitch
set chain_log [open $::env(FLOW_BUILD)/scan_stitch/scan_stitch.log w]
foreach {clock indices} $scan_chains {
    lassign $indices first last
    for {set index $first} {$index <= $last} {incr index} {
        set flops [chain_of $index]
        set line [format "scan chain %2d on %-8s %5d flops, from %s to %s" $index $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        puts $chain_log $line
        puts $line
    }
}
close $chain_log

# Clock
# Each added flop hangs on the nearest leaf buffer of the free-running core_clk tree (not one
# below a clock gate), unless that leaf already drives as many sinks as the fullest leaf.
proc free_running {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaves {}
foreach flop [dict keys $chain_flops] {
    if {$flop in $added} continue
    set net [[$flop findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_buffers && [free_running $net]} {
        dict set leaves [$driver getInst] [llength [$net getITerms]]
    }
}
if {![dict size $leaves]} { error "eco: no leaf of the free-running core_clk tree drives a chain flop" }
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaves]]
set clock_leaves {}
foreach flop $added {
    set open [lmap leaf [dict keys $leaves] { if {[dict get $leaves $leaf] < $leaf_limit} { set leaf } continue }]
    set leaf [nearest $flop $open]
    [$flop findITerm CLK] connect [[$leaf findITerm Y] getNet]
    dict incr leaves $leaf
    dict set clock_leaves [$leaf getName] [dict get $leaves $leaf]
}
dict for {leaf sinks} $clock_leaves { puts "eco: clock leaf $leaf now drives $sinks sinks" }
global_connect
write_db $stage_dir/edited.odb

# Repair
# Only new cells and the nets whose pins changed may be sized or buffered, so every start
# cell and every untouched net is marked dont_touch for the repair.
proc touched_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} { lappend nets $net }
    }
    return $nets
}
set touched [touched_nets]
set touched_names {}
foreach net $touched { dict set touched_names [$net getName] 1 }
set frozen_insts [lmap inst [$block getInsts] { if {[dict exists $start_cells [$inst getName]]} { sta::db_to_sta_inst $inst } continue }]
set frozen_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
    sta::db_to_sta_net $net
}]
estimate_parasitics -placement
lock_start_cells LOCKED
set_dont_touch $frozen_insts
set_dont_touch $frozen_nets
puts [format "eco: %d nets touched, before repair setup %.1f ps, hold %.1f ps" [llength $touched] [worst_slack -max] [worst_slack -min]]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "eco: after design repair [llength [moved_start_cells]] start cells moved"
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
puts "eco: after setup repair [llength [moved_start_cells]] start cells moved"
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_timing -hold -hold_margin $route_hold_margin
puts "eco: after hold repair [llength [moved_start_cells]] start cells moved"
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
unset_dont_touch $frozen_insts
unset_dont_touch $frozen_nets

detailed_placement
lock_start_cells PLACED
global_route -end_incremental

# Resized or moved start cells
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} { lappend moved $name }
}

# Fill that no new cell covers goes back
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_restored 0
set fill_removed {}
foreach fill $start_fill {
    lassign $fill name master x y orient
    set master [$db findMaster $master]
    set x_end [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            lassign $span low high
            if {$low < $x_end && $high > $x} { set covered 1; break }
        }
    }
    if {$covered} { lappend fill_removed $name; continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_restored
}
global_connect

# Wires of every net whose pins changed are routed again, and so are those of nets at whose
# pins the router finds no access (DRT-1231), which an ECO can leave on untouched nets
set rerouted {}
foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted [$net getName] touched
}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $detail_route_iterations -or_seed $detail_route_seed -verbose 1
    } message]
    if {!$failed} break
    if {![regexp {DRT-1231} $message] || $attempt > $eco_route_attempts} { error "eco: detailed routing failed: $message" }
    set count 0
    foreach {- pin} [regexp -all -inline {[Nn]o access point[^\n]*? for ([^ \n]+)} $message] {
        set inst_name [join [lrange [split $pin /] 0 end-1] /]
        set term [[find_inst $inst_name] findITerm [lindex [split $pin /] end]]
        set net [$term getNet]
        if {$net eq "NULL" || [dict exists $rerouted [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set rerouted [$net getName] no_access
        incr count
    }
    if {!$count} { error "eco: DRT-1231 named no net to route again: $message" }
    puts "eco: routing attempt $attempt stopped at DRT-1231, $count nets more to route"
}

save_stage eco
read_extracted $stage_dir/eco.spef $corners
puts [format "eco: now setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Record
set record [open $stage_dir/changes.tsv w]
puts $record "change\tname"
foreach inst $added { puts $record "register added\t[$inst getName]" }
foreach inst $changed { puts $record "register changed\t[$inst getName]" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && [[$inst getMaster] getName] ni $filler_cells} { puts $record "cell added\t$name" }
}
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} { puts $record "cell removed\t$name" }
}
foreach name $fill_removed { puts $record "fill removed\t$name" }
foreach name $resized { puts $record "cell resized\t$name" }
foreach name $moved { puts $record "cell moved\t$name" }
dict for {leaf sinks} $clock_leaves { puts $record "clock leaf\t$leaf" }
dict for {name why} $rerouted { puts $record "net rerouted $why\t$name" }
close $record
set removed [lmap name [dict keys $start_cells] { if {[$block findInst $name] eq "NULL"} { set name } continue }]
puts [format "eco: %d cells removed, %d fill cells removed, %d restored, %d start cells resized, %d moved, %d nets rerouted" \
    [llength $removed] [llength $fill_removed] $fill_restored [llength $resized] [llength $moved] [dict size $rerouted]]
