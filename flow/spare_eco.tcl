set build $::env(FLOW_BUILD)
set start $::env(ECO_START)
read_db $start/5_route.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/clocks.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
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

# a cell by its name in the netlist, whose brackets odb may hold escaped
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name in the routed database"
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
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $load
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return NULL
}

# the start: every cell with its place and master, every net with its wire
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

read_spef $start/final.spef
write_slacks start

global_route -start_incremental

# The plan's spares leave dont_touch, with their tie nets, since odb refuses to
# connect a pin of a dont_touch cell or net.
set touched [dict create]
set held_clocks {}
set used {}
set tie_nets [dict create]
set plan [open $::env(ECO_PLAN)]
foreach line [split [read $plan] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [split $line]
    switch [lindex $words 0] {
        create {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "net $name exists already"
            }
            odb::dbNet_create $block $name
        }
        use {
            set inst [find_inst [lindex $words 1]]
            if {![string match spare_* [$inst getName]]} {
                error "[lindex $words 1] is no spare"
            }
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    $net setDoNotTouch 0
                    dict set tie_nets [$net getName] 1
                }
            }
            lappend used [list $inst [lindex $words 2]]
        }
        connect {
            lassign [lrange $words 1 3] inst_name pin net_name
            set inst [find_inst $inst_name]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
            }
            if {$net eq "NULL"} {
                error "plan line '$line': no such net"
            }
            if {[$inst isDoNotTouch]} {
                error "plan line '$line': dont_touch"
            }
            if {[$net isDoNotTouch]} {
                if {[$net getSigType] ne "CLOCK"} {
                    error "plan line '$line': dont_touch"
                }
                $net setDoNotTouch 0
                lappend held_clocks $net
            }
            set iterm [$inst findITerm $pin]
            set previous [$iterm getNet]
            if {$previous ne "NULL"} {
                dict set touched [$previous getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        chain {
            # the spare flop goes into the chain just ahead of the named register
            set inst [find_inst [lindex $words 1]]
            set next [find_inst [lindex $words 2]]
            set shift_in [$next findITerm SI]
            set previous [$shift_in getNet]
            set enable [[$next findITerm SE] getNet]
            foreach pin {SI SE} {
                set iterm [$inst findITerm $pin]
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                    $iterm disconnect
                }
            }
            $shift_in disconnect
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $enable
            $shift_in connect [[$inst findITerm QN] getNet]
            foreach net [list $previous $enable [[$inst findITerm QN] getNet]] {
                dict set touched [$net getName] 1
            }
            puts $report "chain [$inst getName] ahead of [$next getName]"
        }
        default {
            error "plan line '$line' not understood"
        }
    }
}
close $plan
dict for {name flag} $tie_nets {
    [$block findNet $name] setDoNotTouch 1
}
foreach net $held_clocks {
    $net setDoNotTouch 1
}

# wires only on nets whose pins changed
set rerouted [dict create]
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
}
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -end_incremental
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
    set inst [find_inst [string map {\\ {}} $first]]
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

# the worst paths through the new gates, setup at SS and hold at FF, in each mode
set outputs [lmap entry $used { get_pins [[lindex $entry 0] getName]/Y }]
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay -through [concat {*}$outputs] -format full_clock_expanded \
            -fields {capacitance slew fanout} -digits 1
    }
    set path_file [open $build/eco_paths_${scene}_${delay}.txt w]
    puts $path_file $text
    close $path_file
    set slack ""
    regexp {\s(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack
    puts $report "new logic $scene [expr {$delay eq {max} ? {setup} : {hold}}] worst $slack ps"
}

# the spares and the nets as routed
foreach entry $used {
    lassign $entry inst role
    lassign [$inst getLocation] x y
    puts $report [format "spare %s %s at %.2f %.2f um %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $role]
}
dict for {name flag} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    puts $report [format "net %s pins %d length %.1f um" $name [$net getITermCount] $length]
}

# before and after
set added {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] location master orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
puts $report "cells added [llength $added] removed $removed resized $resized moved $moved nets touched [dict size $rerouted]"
close $report
set marks [open $build/eco_cells.txt w]
puts $marks [join [lsort [lmap entry $used { [lindex $entry 0] getName }]] \n]
close $marks

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_router.spef
