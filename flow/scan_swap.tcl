# Scan flops in place of plain flops, after the floorplan
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/scan.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Swap
# A new instance of the twin takes the flop's name and nets, so that registers still pair
# with the RTL by name. SI stays open until the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set added_area 0.0
foreach flop $flops {
    set master [[$flop getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour] || ![dict exists $scan_twins $kind]} {
        error "[$flop getName]: $master has no scan twin"
    }
    set twin [$db findMaster "[dict get $scan_twins $kind]_$flavour"]
    set name [$flop getName]
    set nets [lmap pin {D CLK QN} { [$flop findITerm $pin] getNet }]
    set added_area [expr {$added_area + [$twin getWidth] * [$twin getHeight] - [[$flop getMaster] getWidth] * [[$flop getMaster] getHeight]}]
    odb::dbInst_destroy $flop
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
}
global_connect

set dbu [$block getDbUnitsPerMicron]
puts [format "scan swap: %d flops, %.1f um2 added" [llength $flops] [expr {$added_area / $dbu / $dbu}]]
save_stage scan_swap
