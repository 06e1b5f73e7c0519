# Scan chains stitched by location, after the first global placement
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/scan.tcl
load_stage global_place

# Clock domains are traced in functional mode, where the reset bypass is closed
set_case_analysis 0 [get_ports {scan_en test_mode}]

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# Scan flops by clock
set domain {}
foreach {clock indices} $scan_chains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain [$inst getName]]} { error "[$inst getName] is clocked by more than one clock" }
        dict set domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
        error "scan flop [$inst getName] has no clock of the chains"
    }
}

# A synchronizer's first stage, or a register whose data comes from another clock or an
# asynchronous input
proc is_crossing {name clock} {
    if {[string match $::synchronizer_first_stage [string map {\\ {}} $name]]} { return 1 }
    set data [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm D]]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
            if {[get_full_name $start] in $::async_inputs} { return 1 }
            continue
        }
        set source [[sta::sta_to_db_inst [$start instance]] getName]
        if {[dict exists $::domain $source] && [dict get $::domain $source] ne $clock} { return 1 }
    }
    return 0
}

# Chains
# Each clock's flops are cut by height into as many bands as it has chains. A chain runs
# east along the lower half of its band and back west along the upper half, so both ends
# lie at the west edge, where its ports are. Bands and ports pair from north to south.
foreach {clock indices} $scan_chains {
    lassign $indices first last
    set count [expr {$last - $first + 1}]
    set flops {}
    dict for {name flop_clock} $domain {
        if {$flop_clock eq $clock} { lappend flops [list $name {*}[centre [$block findInst $name]]] }
    }
    set flops [lsort -real -index 2 [lsort -real -index 1 $flops]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    set ports {}
    for {set index $first} {$index <= $last} {incr index} {
        set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
        lappend ports [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set ports [lsort -integer -decreasing -index 1 $ports]
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $flops [expr {($count - 1 - $band) * $size}] [expr {($count - $band) * $size - 1}]]
        set half [expr {[llength $members] / 2}]
        set order [concat [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]] \
                          [lsort -real -decreasing -index 1 [lrange $members $half end]]]
        set order [lmap member $order { lindex $member 0 }]

        # The chain must not end on a crossing register, such as a synchronizer's first stage
        set tail [expr {[llength $order] - 1}]
        for {set swap $tail} {$swap >= 0 && [is_crossing [lindex $order $swap] $clock]} {incr swap -1} {}
        if {$swap < 0} { error "chain on $clock has no register that may end it" }
        set last_flop [lindex $order $tail]
        set order [lreplace $order $tail $tail [lindex $order $swap]]
        set order [lreplace $order $swap $swap $last_flop]

        set index [lindex $ports $band 0]
        set net [port_net "scan_in\[$index\]"]
        foreach name $order {
            set flop [$block findInst $name]
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_${index}_[incr links($index)]"]
                $output connect $net
            }
        }

        # The tail drives scan_out in place of the RTL's tie-off
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie_net [$port getNet]
        $port disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
            foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
            odb::dbNet_destroy $tie_net
        }
        $port connect $net
        puts [format "scan chain %2d on %-8s %5d flops, from %s to %s" $index $clock [llength $order] [lindex $order 0] [lindex $order end]]
    }
}

unset_case_analysis [get_ports {scan_en test_mode}]
save_stage scan_stitch
