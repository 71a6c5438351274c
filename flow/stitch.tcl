# scan chains by clock domain and by place, each chain within one domain
set block [ord::get_db_block]
set chain_count 16
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] sees [llength $clocks] clocks"
    }
    dict lappend flops [get_name [lindex $clocks 0]] $inst
}

# chains shared out by domain size, one at least for each
set total 0
dict for {clock insts} $flops {
    incr total [llength $insts]
}
set shares {}
dict for {clock insts} $flops {
    dict set shares $clock [expr {max(1, int(round($chain_count * double([llength $insts]) / $total)))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
set given [tcl::mathop::+ {*}[dict values $shares]]
dict incr shares $largest [expr {$chain_count - $given}]

proc location {inst} {
    lassign [$inst getLocation] x y
    list $inst $x $y
}

# each domain is cut into vertical strips of equal count, and a chain runs
# up its strip, so that neighbours in a chain are neighbours in the layout
set chains {}
dict for {clock insts} $flops {
    set strips [dict get $shares $clock]
    set placed [lsort -integer -index 1 [lmap inst $insts { location $inst }]]
    set size [llength $placed]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $size / $strips}]
        set last [expr {($strip + 1) * $size / $strips - 1}]
        set chain [lmap entry [lsort -integer -index 2 [lrange $placed $first $last]] { lindex $entry 0 }]
        # no chain ends on the first stage of a synchronizer, so the last flop
        # that is none moves to the end
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {![string match *first_stage* [[lindex $chain $last] getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "a chain of $clock holds only synchronizer stages"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list $clock $chain]
    }
}

set report [open $build/chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # scan_out shows the chain only while scan_en is high, so that it stays
    # low in functional operation as in the RTL. The gate takes the place of
    # the tie cell ahead of the port's buffer.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    lassign [$driver_inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    if {[llength $inputs] == 1} {
        set tie_net [[lindex $inputs 0] getNet]
        set gated [odb::dbNet_create $block "scan_out_gated_$index"]
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $gated
        [$gate findITerm Y] connect $gated
    } elseif {[llength $inputs] == 0 && [llength [$port_net getITerms]] == 1} {
        set tie_net NULL
        odb::dbInst_destroy $driver_inst
        [$gate findITerm Y] connect $port_net
    } else {
        error "scan_out\[$index\] is driven by logic, not by a tie cell"
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    incr index
}
close $report
