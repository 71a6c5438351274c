set build $::env(FLOW_BUILD)
set start $::env(ECO_START)
read_db $start/5_route.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/clocks.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_pins [read_macro_pins $start/4_cts_macros.txt]
set report [open $build/eco_report.txt w]

proc extract_as_signoff {def spef} {
    file delete $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -threads $::env(FLOW_THREADS) -exit flow/extract.tcl \
        > [file rootname $spef]_extract.log 2>@1
    if {![file exists $spef]} {
        error "no parasitics in $spef, see [file rootname $spef]_extract.log"
    }
    read_spef $spef
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed database"
    }
    return $inst
}

# the next flop of a chain, through buffers and inverters
proc next_in_chain {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return $load
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return NULL
}
# the start: every cell with its place and master, and the chains' heads
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set chain_heads {}
set chain_file [open $start/chains.txt]
foreach line [split [string trim [read $chain_file]] \n] {
    lappend chain_heads [lindex $line 4]
}
close $chain_file

# worst slack by mode, corner and check, over the clocks of each mode
proc write_slacks {label} {
    foreach {scene clocks} {slow {core_clk chan_clk host_clk} fast {core_clk chan_clk host_clk} shift_slow scan_clk shift_fast scan_clk} {
        foreach delay {max min} {
            set worst ""
            set failing 0
            foreach clock $clocks {
                lassign [slack_summary $scene $delay $clock] slack total count
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
                incr failing $count
            }
            puts $::report [format "%s %s %s worst %s ps failing %d" $label $scene \
                [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
        }
    }
    set_scene slow
}

# the egress's unit choice, whose registers the change rewires
proc write_choice_slack {label} {
    set pins [get_pins -quiet {u_egress.unit*/D u_egress.final_beat*/D u_egress.folds_since_host*/D u_egress.await_status*/D}]
    if {[llength $pins] == 0} {
        error "no register of the unit choice found"
    }
    foreach scene {slow fast} {
        with_output_to_variable text {
            report_checks -scenes $scene -path_delay [expr {$scene eq "slow" ? "max" : "min"}] -to $pins -format end \
                -group_path_count 1000 -endpoint_path_count 1
        }
        set worst ""
        foreach line [split $text \n] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
            }
        }
        puts $::report [format "%s unit choice %s %s worst %s ps" $label $scene \
            [expr {$scene eq "slow" ? "setup" : "hold"}] $worst]
    }
}

# timing of the start on sign-off's extraction
read_spef $start/final.spef
write_slacks start
write_choice_slack start

global_route -start_incremental

# nets whose pins change, for rerouting
set touched [dict create]
set changeable [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
        dict set ::changeable [$net getName] 1
    }
}

proc plan_net {name} {
    if {[string match const:* $name]} {
        return [dict get $::constants $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match $::env(ECO_PREFIX)_* $name]} {
            error "net $name is not in the routed database"
        }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_insts $inst
    return $inst
}

# the patch: constants, registers, cones and reconnected register inputs
set new_insts {}
set new_registers {}
set constants [dict create]
set clock_groups [dict create]
set disconnected {}
set plan [open $::env(ECO_PLAN)]
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    switch [lindex $line 0] {
        constant {
            set name [lindex $line 1]
            set master [expr {[string index $name end] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set inst [new_inst $master $::env(ECO_PREFIX)_tie[string index $name end]]
            set net [odb::dbNet_create $block $::env(ECO_PREFIX)_[string map {: _} $name]]
            [$inst findITerm [expr {[string index $name end] eq "1" ? "H" : "L"}]] connect $net
            dict set constants $name $net
        }
        clock {
            dict set clock_groups [lindex $line 1] [lindex $line 2]
        }
        register {
            lassign $line kind name master outputs group
            # every flop of the released block is a scan flop of the same drive and Vt
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
                error "register $name of master $master has no scan twin"
            }
            # brackets escaped in the name, as the database holds the released flops
            set inst [new_inst SDFHx${drive}_ASAP7_75t_$vt [string map {[ \\[ ] \\]} $name]]
            dict for {pin net_name} $outputs {
                [$inst findITerm $pin] connect [plan_net $net_name]
            }
            lappend new_registers [list $inst $group]
        }
        cell {
            lassign $line kind name master pins
            set inst [new_inst $master $name]
            dict for {pin net_name} $pins {
                [$inst findITerm $pin] connect [plan_net $net_name]
            }
        }
        connect {
            lassign $line kind name pin net_name
            set iterm [[inst_named $name] findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend disconnected $old
                $iterm disconnect
            }
            $iterm connect [plan_net $net_name]
        }
        default {
            error "unknown plan line: $line"
        }
    }
}
close $plan
# Gates left without loads are swept, back from the inputs that the patch
# rewired. Registers, macros, clock cells and ports stay.
set swept {}
set queue [lmap net $disconnected { $net getName }]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0} {
        touch $net
        continue
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TIE)} [$master getName]]} {
            touch $net
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend swept [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts $report "swept [llength $swept] cells: [lsort $swept]"

# First places: each new cell at the middle of the drivers of its inputs and
# the loads of its outputs, cones from their leaves outwards. The other loads
# of an input net say nothing of where the cell belongs, and a reset or enable
# net has thousands.
proc neighbour_middle {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
                continue
            }
            if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                continue
            }
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc place_new {rounds} {
    set placed [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst isPlaced]} {
            dict set placed [$inst getName] 1
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $::new_insts {
            set middle [neighbour_middle $inst $placed]
            if {$middle ne {}} {
                $inst setLocation {*}$middle
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
    foreach inst $::new_insts {
        if {![$inst isPlaced]} {
            error "no neighbour places [$inst getName]"
        }
    }
}

# An input of a new cell takes, of its net and the copies that buffers made
# of it, the one whose driver is nearest, so that no new wire crosses the die
# for a signal that a buffer already brings close.
proc nearest_copy {inst net} {
    lassign [$inst getLocation] x y
    set best $net
    set best_distance ""
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set driver [$current getFirstOutput]
        if {$driver ne "NULL" && [llength [$current getBTerms]] == 0} {
            lassign [[$driver getInst] getLocation] dx dy
            set d [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $current
                set best_distance $d
            }
        }
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]] && ![string match $::env(ECO_PREFIX)_* [$load getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $best
}

place_new 12
set copies 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [string match $::env(ECO_PREFIX)_* [$net getName]]} {
            continue
        }
        set copy [nearest_copy $inst $net]
        if {$copy ne $net} {
            $iterm disconnect
            $iterm connect $copy
            touch $copy
            incr copies
        }
    }
}
puts $report "inputs moved to a nearer buffered copy $copies"
place_new 12
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Each new register takes the clock net of the nearest released register on
# the same ungated clock, a leaf of that tree, and joins the chain of the
# nearest such flop, just ahead of it. A leaf takes at most two new sinks and a
# chain at most two new flops, so that no arrival or chain length moves much,
# and leaves that clock a gate or a register behind a port are left alone.
proc by_distance {inst candidates} {
    lassign [$inst getLocation] x y
    set entries [lmap candidate $candidates {
        lassign [$candidate getLocation] cx cy
        list $candidate [expr {abs($x - $cx) + abs($y - $cy)}]
    }]
    lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }
}

proc drives_port {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$current getBTerms]] > 0} {
            return 1
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc leaf_allowed {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match ICG* $master] || [$load getMaster] eq "NULL" || [[$load getMaster] isBlock]} {
            return 0
        }
        if {[string match SDFH* $master] && [drives_port [[$load findITerm QN] getNet]]} {
            return 0
        }
    }
    return 1
}

# the clock path from a leaf up to the test clock mux passes buffers and
# inverters alone
proc ungated_leaf {net} {
    set mux [clock_mux core_clk]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {$inst eq $mux} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
}

proc chain_members {head last} {
    set members {}
    set inst [inst_named [string map {\\ {}} $head]]
    lappend members [$inst getName]
    while {[string map {\\ {}} [$inst getName]] ne [string map {\\ {}} $last]} {
        set inst [next_in_chain $inst]
        if {$inst eq "NULL"} {
            error "chain from $head breaks after [llength $members] flops"
        }
        lappend members [$inst getName]
    }
    return $members
}

set chain_of [dict create]
set chain_file [open $start/chains.txt]
foreach line [split [string trim [read $chain_file]] \n] {
    lassign $line kind index clock length first last
    foreach name [chain_members $first $last] {
        dict set chain_of $name $index
    }
}
close $chain_file

set leaf_count [dict create]
set chain_count [dict create]
foreach entry $new_registers {
    lassign $entry inst group
    set siblings [lmap name [dict get $clock_groups $group] { inst_named $name }]
    set clock_net NULL
    foreach sibling [by_distance $inst $siblings] {
        set net [[$sibling findITerm CLK] getNet]
        set name [$net getName]
        if {[dict exists $leaf_count $name] && [dict get $leaf_count $name] >= 2} {
            continue
        }
        if {![dict exists $leaf_count $name] && !([leaf_allowed $net] && [ungated_leaf $net])} {
            dict set leaf_count $name 2
            continue
        }
        set clock_net $net
        dict incr leaf_count $name
        break
    }
    if {$clock_net eq "NULL"} {
        error "no clock leaf for [$inst getName]"
    }
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net

    set next NULL
    foreach sibling [by_distance $inst $siblings] {
        set name [$sibling getName]
        if {![dict exists $chain_of $name] || $name in $chain_heads} {
            continue
        }
        set index [dict get $chain_of $name]
        if {[dict exists $chain_count $index] && [dict get $chain_count $index] >= 2} {
            continue
        }
        set next $sibling
        dict incr chain_count $index
        break
    }
    if {$next eq "NULL"} {
        error "no chain for [$inst getName]"
    }
    set shift_in [$next findITerm SI]
    set previous [$shift_in getNet]
    $shift_in disconnect
    [$inst findITerm SI] connect $previous
    $shift_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    foreach net [list $previous [[$inst findITerm QN] getNet] [[$next findITerm SE] getNet]] {
        touch $net
    }
    lassign [$inst getLocation] x y
    puts $report [format "register %s at %.2f %.2f clock %s chain %d ahead of %s" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock_net getName] [dict get $chain_of [$next getName]] [$next getName]]
}

# Fill gives way only around the new cells, which then take the free sites
# nearest their first places, and the start's cells are locked meanwhile.
proc clear_fill {insts margin} {
    set window [expr {round($margin * $::dbu)}]
    set bin [expr {5 * $::dbu}]
    set bins [dict create]
    foreach other [$::block getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$other getMaster] getName]]} {
            lassign [$other getLocation] x y
            dict lappend bins [expr {$x / $bin}],$y $other
        }
    }
    set cleared 0
    foreach inst $insts {
        set box [$inst getBBox]
        set low_x [expr {[$box xMin] - $window}]
        set high_x [expr {[$box xMax] + $window}]
        set low_y [expr {[$box yMin] - $window}]
        set high_y [expr {[$box yMax] + $window}]
        dict for {key others} $bins {
            lassign [split $key ,] column y
            if {$y < $low_y - $bin || $y > $high_y || $column < $low_x / $bin - 1 || $column > $high_x / $bin + 1} {
                continue
            }
            set kept {}
            foreach other $others {
                set other_box [$other getBBox]
                if {[$other_box xMax] <= $low_x || [$other_box xMin] >= $high_x
                        || [$other_box yMax] <= $low_y || [$other_box yMin] >= $high_y} {
                    lappend kept $other
                    continue
                }
                lappend ::fill_removed [$other getName]
                odb::dbInst_destroy $other
                incr cleared
            }
            dict set bins $key $kept
        }
    }
    return $cleared
}
set fill_removed {}

# The start's cells stay locked from here to the routing, through repair too,
# whose own legalization would otherwise slide them along their rows.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

clear_fill $new_insts 1.0
detailed_placement

# Repair reaches only what the change added: the start's cells and the nets
# that the change left alone are untouchable. Nets keep the start's extraction,
# and those whose pins changed take estimates until they are extracted.
proc repair_new {setup_margin hold_margin} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $::changeable [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
        }
    }
    set before [lsort [lmap inst [$::block getInsts] { $inst getName }]]
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use {HB*xp67_ASAP7_75t_*}
    set added {}
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch 0
        if {[lsearch -exact -sorted $before [$inst getName]] < 0} {
            lappend ::new_insts $inst
            lappend added $inst
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
    puts $::report "repair added [llength $added] cells"
    clear_fill $added 1.0
    detailed_placement
}

# wires only on nets whose pins changed or moved
proc reroute_touched {} {
    dict for {name flag} $::touched {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::rerouted $name 1
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $::build/eco_route_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -or_seed 1
}

set rerouted [dict create]
repair_new $::env(ECO_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN)
reroute_touched

# A second round repairs what the new wires, now extracted as sign-off
# extracts, still miss.
write_def $build/eco_round.def
extract_as_signoff $build/eco_round.def $build/eco_round.spef
write_slacks round
set touched [dict create]
global_route -start_incremental
repair_new 0 $::env(ROUTE_HOLD_MARGIN)
reroute_touched

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

filler_placement {DECAPx* FILLER*}
global_connect
check_placement -verbose

detailed_route \
    -output_drc $build/eco_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -or_seed 1

write_db $build/5_route.odb
write_def $build/final.def
write_verilog -remove_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(TAPCELL|DECAP|FILLER)} $master] ? $master : [continue]}
}]] $build/final.v

# the chains as they now run
set chain_in [open $start/chains.txt]
set chain_out [open $build/chains.txt w]
foreach line [split [string trim [read $chain_in]] \n] {
    lassign $line kind index clock length first last
    set inst [inst_named [string map {\\ {}} $first]]
    set count 1
    while {[string map {\\ {}} [$inst getName]] ne [string map {\\ {}} $last]} {
        set inst [next_in_chain $inst]
        if {$inst eq "NULL"} {
            error "chain $index breaks after $count flops"
        }
        incr count
    }
    puts $chain_out "chain $index $clock $count $first $last"
    if {$count != $length} {
        puts $report "chain $index $length -> $count flops"
    }
}
close $chain_in
close $chain_out

extract_as_signoff $build/final.def $build/final.spef
write_clock_report $build/5_route_clocks.txt $macro_pins
write_slacks final
write_choice_slack final

# before and after
set added 0
set added_names {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER)} $master]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        lappend added_names $name
        continue
    }
    lassign [dict get $start_cells $name] location start_master
    if {$master ne $start_master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
puts $report "cells added $added removed [llength $swept] resized $resized moved $moved nets rerouted [dict size $rerouted]"
puts $report "fill cells removed [llength $fill_removed]"
set added_file [open $build/eco_cells.txt w]
puts $added_file [join [lsort $added_names] \n]
close $added_file
close $report

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_router.spef
