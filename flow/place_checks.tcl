# Legal placement, legal macros and connected supplies on the placed design
source [file join [file dirname [info script]] load.tcl]
load_stage detail_place

set block [ord::get_db_block]
set faults {}

# Placement
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# Macros: placed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$macro getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $macro || [string compare $name [$other getName]] > 0} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid joined
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

set report [open $::env(FLOW_BUILD)/reports/place_checks.txt w]
puts $report [expr {[llength $faults] ? [join $faults \n] : "pass"}]
close $report
if {[llength $faults]} {
    puts "place checks: [llength $faults] faults, such as [lindex $faults 0]"
    exit 1
}
puts "place checks: pass"
