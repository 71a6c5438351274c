set clock_ports {core_clk chan_clk host_clk}

# the test clock mux of a functional clock, behind the port's own buffer
proc clock_mux {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [lsort -unique [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
        }]]
        if {[llength $loads] != 1} {
            error "$port drives [llength $loads] cells, not its clock mux alone"
        }
        set inst [$::block findInst [lindex $loads 0]]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# early and late arrival of the rising clock at a pin
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

proc midpoint {pin scene} {
    lassign [clock_arrival $pin $scene] early late
    expr {($early + $late) / 2.0}
}

# register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc mean_arrival {clock scene} {
    set total 0.0
    set pins [register_clock_pins $clock]
    foreach pin $pins {
        set total [expr {$total + [midpoint $pin $scene]}]
    }
    expr {$total / [llength $pins]}
}

# offset schedule: a glob on instance/pin and its offset, the first match holding
proc read_offsets {file} {
    set in [open $file]
    set schedule {}
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lappend schedule [lindex $line 0] [lindex $line 1]
    }
    close $in
    return $schedule
}

proc scheduled_offset {schedule load} {
    foreach {pattern offset} $schedule {
        if {[string match $pattern [string map {\\ {}} $load]]} {
            return $offset
        }
    }
    error "no scheduled offset for $load"
}

# A macro clock pin is reached through the clock gate of its wrapper where it
# has one, so the chain ends at the gate's clock pin and the schedule holds at
# the macro pin behind it.
proc chain_sink {load} {
    set iterm [[$::block findInst [lindex [split $load /] 0]] findITerm [lindex [split $load /] end]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {[$driver isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                return [$inst findITerm CLK]
            }
        }
    }
    return $iterm
}

# a cell just outside the macro's edge nearest the pin, at the pin's height,
# for the legalizer to settle
proc place_beside {cell macro pin_box} {
    set macro_box [$macro getBBox]
    set width [[$cell getMaster] getWidth]
    set gap [expr {round($::env(MACRO_HALO) * $::dbu)}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $cell setLocation $x [$pin_box yMin]
    $cell setPlacementStatus PLACED
}

# Each macro clock pin, or the clock gate ahead of it, leaves the clock net.
# A gate is moved beside its macro's clock pin, so that the wire behind it is
# short and the chain's last buffer stands beside both.
proc detach_macro_clocks {} {
    set roots {}
    foreach port $::clock_ports {
        dict set roots [[[clock_mux $port] findITerm Y] getNet] $port
    }
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set load "[$inst getName]/[[$iterm getMTerm] getName]"
            set sink [chain_sink $load]
            set net [$sink getNet]
            if {$net eq "NULL" || ![dict exists $roots $net]} {
                continue
            }
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] [dict get $roots $net]]
            if {$sink ne $iterm} {
                place_beside [$sink getInst] $inst [$iterm getBBox]
            }
            $sink disconnect
        }
    }
    return $found
}

# A chain of buffers from the macro root to a macro clock pin, spread evenly
# on the way, the last one beside the pin. Nets are named apart from their
# buffers, since SPEF would read a node net:N as the pin N of the buffer.
proc build_chain {net count from_x from_y to_x to_y load name body last} {
    set chain {}
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {$count == 1 ? 1.0 : double($step - 1) / ($count - 1)}]
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        set cell [expr {$step == $count ? $last : $body}]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] ${name}_$step]
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_net_$step]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    [chain_sink $load] connect $net
    return $chain
}

proc remove_chain {chain load} {
    [chain_sink $load] disconnect
    set nets [lmap buffer $chain { [$buffer findITerm Y] getNet }]
    foreach buffer $chain {
        odb::dbInst_destroy $buffer
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# Each clock's macros hang on a macro root, a buffer beside its mux, so that
# their chains load the register tree with one pin alone.
proc macro_root {clock} {
    set mux [clock_mux $clock]
    set name ${clock}_macro_root
    set root [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    $root setLocation [[$mux getBBox] xMin] [[$mux getBBox] yMin]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [[$mux findITerm Y] getNet]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    return $net
}

# Each macro clock pin gets a chain of its own from the macro root. The
# chain's length sets its delay in steps of one buffer, and the size of its
# last buffer trims it. Each trial is timed. The chains are built in LVT, so
# that a swap of threshold voltage can trim them either way once routed. A
# chain that stays late in LVT, with the delay of the macro's clock gate in
# its path, is built in SLVT, and the trim can then only slow it.
proc tune_macro_clock {entry net target index} {
    lassign $entry inst_name pin_name clock
    set load "$inst_name/$pin_name"
    set box [[chain_sink $load] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    lassign [location [[$net getFirstOutput] getInst]] root_x root_y

    # The chains start MACRO_CHAIN_RISE um above their root. Their first
    # buffers gathered at the root in the rows at the core's edge, which the
    # grid feeds from one side only, and those of core_clk's 19 macros gave a
    # static drop of 3.01% on VDD and 3.23% on VSS at 667 ps.
    set root_y [expr {$root_y + $::env(MACRO_CHAIN_RISE)}]
    set distance [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
    set count [expr {max(1, int(ceil($distance / 70.0)))}]
    set trials {}
    foreach vt {L SL} {
        set body BUFx12f_ASAP7_75t_$vt
        set last BUFx12f_ASAP7_75t_$vt
        set previous ""
        while {1} {
            if {[dict exists $trials [list $count $body $last]]} {
                set miss [dict get $trials [list $count $body $last]]
            } else {
                set miss [try_chain $net $count $root_x $root_y $pin_x $pin_y $load $index $body $last $target]
                dict set trials [list $count $body $last] $miss
            }
            set step [expr {$miss < 0 ? 1 : -1}]
            if {abs($miss) < 12.0 || ($previous ne "" && abs($miss) >= abs($previous))
                    || [dict exists $trials [list [expr {$count + $step}] $body $last]] || $count + $step < 1} {
                break
            }
            set previous $miss
            incr count $step
        }
        set count [lindex [best_trial $trials] 0]
        foreach last [lmap size {4 6 12 16} { format BUFx%sf_ASAP7_75t_%s $size $vt }] {
            if {![dict exists $trials [list $count $body $last]]} {
                dict set trials [list $count $body $last] [try_chain $net $count $root_x $root_y $pin_x $pin_y $load $index $body $last $target]
            }
        }
        set best [best_trial $trials]
        if {[dict get $trials $best] < 12.0} {
            break
        }
    }
    lassign [best_trial $trials] count body last
    build_chain $net $count $root_x $root_y $pin_x $pin_y $load macro_clock_$index $body $last
}

proc try_chain {net count root_x root_y pin_x pin_y load index body last target} {
    set chain [build_chain $net $count $root_x $root_y $pin_x $pin_y $load macro_clock_$index $body $last]
    estimate_parasitics -placement
    set miss [expr {[midpoint [get_pins $load] slow] - $target}]
    remove_chain $chain $load
    return $miss
}

proc best_trial {trials} {
    lindex [lsort -real -index 1 [lmap {key miss} $trials { list $key [expr {abs($miss)}] }]] 0 0
}

proc clock_means {} {
    estimate_parasitics -placement
    set means {}
    foreach clock $::clock_ports {
        dict set means $clock [mean_arrival $clock slow]
    }
    return $means
}

# The chains are tuned on placement estimates, which the routed and extracted
# chains of the gated macros overrun by 10 to 25 ps, the longest the most. Each
# chain therefore aims a lead earlier than its schedule, and the trim after
# routing takes back what the wires do not.
proc chain_target {means clock schedule load} {
    expr {[dict get $means $clock] - [scheduled_offset $schedule $load] - $::env(MACRO_CHAIN_LEAD)}
}

proc attach_macro_clock {entry roots means schedule index} {
    lassign $entry inst_name pin_name clock
    tune_macro_clock $entry [dict get $roots $clock] [chain_target $means $clock $schedule "$inst_name/$pin_name"] $index
}

# The macro roots stand from before the trees' delay, so that their load on
# the muxes is in the mean that the chains aim at. Each chain is tuned while
# the chains before it hang on its root, and each later chain loads the root
# further, which left the first ones 15 to 25 ps late. A second pass therefore
# tunes again, with all the others in place, every chain more than 3 ps off.
proc attach_macro_clocks {macro_pins schedule} {
    foreach clock $::clock_ports {
        dict set roots $clock [[[$::block findInst ${clock}_macro_root] findITerm Y] getNet]
    }
    set means [clock_means]
    set chains {}
    set index 0
    foreach entry $macro_pins {
        lappend chains [attach_macro_clock $entry $roots $means $schedule $index]
        incr index
    }
    estimate_parasitics -placement
    set index 0
    foreach entry $macro_pins chain $chains {
        lassign $entry inst_name pin_name clock
        set load "$inst_name/$pin_name"
        set target [chain_target $means $clock $schedule $load]
        if {abs([midpoint [get_pins $load] slow] - $target) > 3.0} {
            remove_chain $chain $load
            estimate_parasitics -placement
            lset chains $index [attach_macro_clock $entry $roots $means $schedule $index]
            estimate_parasitics -placement
        }
        incr index
    }
    set moved [clock_means]
    foreach entry $macro_pins chain $chains {
        lassign $entry inst_name pin_name clock
        set load "$inst_name/$pin_name"
        set target [expr {[dict get $moved $clock] - [scheduled_offset $schedule $load]}]
        set_dont_touch [lmap buffer $chain { $buffer getName }]
        puts [format "macro clock %s through %d buffers: %+.1f ps from schedule, mean moved %+.1f ps" \
            $load [llength $chain] [expr {[midpoint [get_pins $load] slow] - $target}] \
            [expr {[dict get $moved $clock] - [dict get $means $clock]}]]
    }
    set_dont_touch [lmap clock $::clock_ports { format %s_macro_root $clock }]
}

# The registers of a clock are delayed at the root of their tree to a mean
# arrival that leaves the farthest macros room for their scheduled offsets.
# The delay goes between the mux and the tree, behind the macro root, as a
# chain of buffers whose last cell trims it. One buffer steps the mean by
# about 21 ps at SS, and a run that stopped at the first step past its goal
# landed 7 ps late, so every count and last cell near the goal is timed.
proc delay_loads {clock} {
    set loads {}
    foreach iterm [[[[clock_mux $clock] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${clock}_macro_root"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc build_delay {clock loads count last} {
    set mux [clock_mux $clock]
    set source [[$mux findITerm Y] getNet]
    set net $source
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        set cell [expr {$index == $count - 1 ? $last : "BUFx4f_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] ${clock}_delay_$index]
        $buffer setLocation [[$mux getBBox] xMin] [[$mux getBBox] yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${clock}_delay_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $chain
}

proc remove_delay {clock loads chain} {
    set source [[[clock_mux $clock] findITerm Y] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc delay_tree {clock goal} {
    set loads [delay_loads $clock]
    set lasts {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
    set trials [dict create [list 0 none] [expr {[mean_arrival $clock slow] - $goal}]]
    set count 0
    while {[dict get $trials [list $count none]] < 0.0 && $count < 12} {
        incr count
        foreach last $lasts {
            set chain [build_delay $clock $loads $count $last]
            estimate_parasitics -placement
            dict set trials [list $count $last] [expr {[mean_arrival $clock slow] - $goal}]
            remove_delay $clock $loads $chain
        }
        dict set trials [list $count none] [dict get $trials [list $count BUFx4f_ASAP7_75t_L]]
    }
    set best ""
    dict for {key miss} $trials {
        if {[lindex $key 1] eq "none" && [lindex $key 0] > 0} {
            continue
        }
        if {$best eq "" || abs($miss) < abs([dict get $trials $best])} {
            set best $key
        }
    }
    lassign $best count last
    build_delay $clock $loads $count $last
    estimate_parasitics -placement
    puts [format "%s: %d delay buffers, the last %s, mean arrival %.1f ps against %.1f" \
        $clock $count $last [mean_arrival $clock slow] $goal]
}

# On the routed tree the delay at each root is trimmed to the same goal by
# swapping the threshold voltage of its buffers one step, which keeps their
# footprint and wires. Routing moved the mean 6 to 14 ps later than the
# placement's estimate, and a one-sided allowance for that cannot hold it
# within a few ps. Where insertion has a target of its own (core_clk), the
# root only speeds up, since what it adds adds to insertion too, and the
# earliest leaves raise a mean that is short of its goal.
proc trim_tree_delay {clock goal {raise 1}} {
    set db [ord::get_db]
    set chain {}
    set end [[[clock_mux $clock] findITerm Y] getNet]
    foreach inst [$::block getInsts] {
        if {[regexp "^${clock}_delay_\\d+\$" [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend chain $inst
            set end [[$inst findITerm Y] getNet]
        }
    }

    # The tree's root buffer trims too, since a tree that needs no delay
    # leaves no other cell to swap.
    foreach iterm [$end getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF.*_(SL|L|R)$} [[$inst getMaster] getName]]
                && [$inst getName] ne "${clock}_macro_root" && [lsearch -exact $chain $inst] < 0} {
            $inst setDoNotTouch 0
            lappend chain $inst
        }
    }
    set miss [expr {[mean_arrival $clock slow] - $goal}]
    set before $miss
    set swaps 0
    while {abs($miss) > 2.0} {
        set best ""
        foreach buffer $chain {
            set name [[$buffer getMaster] getName]
            regexp {^(.*_)(SL|L|R)$} $name -> stem vt
            set step [expr {$miss > 0 ? [dict get {SL SL L SL R L} $vt] : [dict get {SL L L R R R} $vt]}]
            if {$step eq $vt} {
                continue
            }
            $buffer swapMaster [$db findMaster $stem$step]
            set trial [expr {[mean_arrival $clock slow] - $goal}]
            $buffer swapMaster [$db findMaster $name]
            if {abs($trial) < abs($miss) && ($raise || $trial < $miss) && ($best eq "" || abs($trial) < abs([lindex $best 1]))} {
                set best [list $buffer $trial $stem$step]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best buffer miss other
        $buffer swapMaster [$db findMaster $other]
        incr swaps
    }
    foreach buffer $chain {
        $buffer setDoNotTouch 1
    }
    puts [format "%s tree delay: %+.1f ps from the mean's goal, %d swaps, %+.1f ps" $clock $before $swaps $miss]
}

# A mean still short of its goal after the root's trim is raised at the
# earliest leaves alone. Their buffers take one step of slower threshold
# voltage, which lifts the mean and narrows the skew but leaves the latest
# arrival, and with it insertion, where it stands. The root's steps of about
# 5 ps left the mean either 4 ps under or 1 ps over its goal, and over it
# insertion passed 350 ps.
proc trim_early_leaves {clock goal} {
    set db [ord::get_db]
    set pins [register_clock_pins $clock]
    set count [llength $pins]
    set total 0.0
    set latest 0.0
    set leaves {}
    foreach pin $pins {
        lassign [clock_arrival $pin slow] early late
        set middle [expr {($early + $late) / 2.0}]
        set total [expr {$total + $middle}]
        set latest [expr {max($latest, $late)}]
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set driver [[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
        dict lappend leaves $driver [list $pin $middle $late]
    }
    set mean [expr {$total / $count}]
    set before $mean
    set order {}
    dict for {driver entries} $leaves {
        if {![regexp {^(BUF.*_)(SL|L)$} [[$driver getMaster] getName]]} {
            continue
        }
        set sum 0.0
        foreach entry $entries {
            set sum [expr {$sum + [lindex $entry 1]}]
        }
        lappend order [list $driver [expr {$sum / [llength $entries]}]]
    }
    set swaps 0
    foreach candidate [lsort -real -index 1 $order] {
        lassign $candidate driver leaf_mean
        if {$mean >= $goal - 0.5 || $leaf_mean >= $mean} {
            break
        }
        set entries [dict get $leaves $driver]
        set name [[$driver getMaster] getName]
        regexp {^(BUF.*_)(SL|L)$} $name -> stem vt
        set slower $stem[dict get {SL L L R} $vt]
        set touch [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [$db findMaster $slower]
        set moved 0.0
        set leaf_latest 0.0
        foreach entry $entries {
            lassign [clock_arrival [lindex $entry 0] slow] early late
            set moved [expr {$moved + ($early + $late) / 2.0 - [lindex $entry 1]}]
            set leaf_latest [expr {max($leaf_latest, $late)}]
        }
        if {$leaf_latest > $latest - 1.0} {
            $driver swapMaster [$db findMaster $name]
        } else {
            set mean [expr {$mean + $moved / $count}]
            incr swaps
        }
        $driver setDoNotTouch $touch
    }
    set total 0.0
    set last 0.0
    foreach pin $pins {
        lassign [clock_arrival $pin slow] early late
        set total [expr {$total + ($early + $late) / 2.0}]
        set last [expr {max($last, $late)}]
    }
    puts [format "%s early leaves: mean %.1f ps, %d swaps, mean %.1f ps against %.1f, latest %.1f ps, was %.1f" \
        $clock $before $swaps [expr {$total / $count}] $goal $last $latest]
}

# On the routed tree each chain is trimmed to its schedule by swapping the
# threshold voltage of its buffers one step (super-low, low, regular), which
# keeps their footprint and wires.
proc trim_macro_clocks {macro_pins schedule} {
    set db [ord::get_db]
    foreach clock $::clock_ports {
        dict set means $clock [mean_arrival $clock slow]
    }
    set index 0
    foreach entry $macro_pins {
        lassign $entry inst_name pin_name clock
        set load "$inst_name/$pin_name"
        set target [expr {[dict get $means $clock] - [scheduled_offset $schedule $load]}]
        set chain {}
        for {set step 1} {[set buffer [$::block findInst macro_clock_${index}_$step]] ne "NULL"} {incr step} {
            $buffer setDoNotTouch 0
            lappend chain $buffer
        }
        set miss [expr {[midpoint [get_pins $load] slow] - $target}]
        set before $miss
        set swaps 0
        while {abs($miss) > 2.0} {
            set best ""
            foreach buffer $chain {
                set name [[$buffer getMaster] getName]
                regexp {^(.*_)(SL|L|R)$} $name -> stem vt
                set step [expr {$miss > 0 ? [dict get {SL SL L SL R L} $vt] : [dict get {SL L L R R R} $vt]}]
                if {$step eq $vt} {
                    continue
                }
                set other $stem$step
                $buffer swapMaster [$db findMaster $other]
                set trial [expr {[midpoint [get_pins $load] slow] - $target}]
                $buffer swapMaster [$db findMaster $name]
                if {abs($trial) < abs($miss) && ($best eq "" || abs($trial) < abs([lindex $best 1]))} {
                    set best [list $buffer $trial $other]
                }
            }
            if {$best eq ""} {
                break
            }
            lassign $best buffer miss other
            $buffer swapMaster [$db findMaster $other]
            incr swaps
        }
        foreach buffer $chain {
            $buffer setDoNotTouch 1
        }
        puts [format "macro clock %s: %+.1f ps from schedule, %d swaps, %+.1f ps" $load $before $swaps $miss]
        incr index
    }
}

# new buffers since a list of names are hold buffers, named so
proc name_hold_buffers {before} {
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set index 0
    while {[$::block findInst hold_$index] ne "NULL"} {
        incr index
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $known [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        $inst rename hold_$index
        incr index
    }
}

# slack by clock, scene and check, from the end report
proc slack_summary {scene delay group} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -path_group $group -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

proc write_clock_report {file macro_pins} {
    set report [open $file w]
    foreach {scene clocks} {slow {core_clk chan_clk host_clk} fast {core_clk chan_clk host_clk} shift_slow scan_clk shift_fast scan_clk} {
        set_scene $scene
        foreach clock $clocks {
            set low ""
            set high ""
            set total 0.0
            set latest 0.0
            set pins [register_clock_pins $clock]
            foreach pin $pins {
                lassign [clock_arrival $pin $scene] early late
                set middle [expr {($early + $late) / 2.0}]
                set low [expr {$low eq "" ? $middle : min($low, $middle)}]
                set high [expr {$high eq "" ? $middle : max($high, $middle)}]
                set total [expr {$total + $middle}]
                set latest [expr {max($latest, $late)}]
            }
            set mean [expr {$total / [llength $pins]}]
            puts $report [format "clock %s %s registers %d insertion %.1f mean %.1f first %.1f last %.1f skew %.1f" \
                $scene $clock [llength $pins] $latest $mean $low $high [expr {$high - $low}]]
            foreach entry $macro_pins {
                lassign $entry inst_name pin_name domain
                if {$domain ne $clock && $clock ne "scan_clk"} {
                    continue
                }
                set arrival [midpoint [get_pins "$inst_name/$pin_name"] $scene]
                puts $report [format "macro %s %s %s/%s arrival %.1f offset %.1f" \
                    $scene $clock $inst_name $pin_name $arrival [expr {$mean - $arrival}]]
            }
            foreach delay {max min} {
                lassign [slack_summary $scene $delay $clock] worst total failing
                puts $report [format "slack %s %s %s worst %s tns %.1f failing %d" $scene $clock \
                    [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $failing]
            }
        }
    }

    set_scene slow

    # hold buffers and threshold voltages over the cells, taps and fill left out
    set cells 0
    set area 0.0
    set hold_count 0
    set hold_area 0.0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set size [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        incr cells
        set area [expr {$area + $size}]
        if {[string match hold_* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $size}]
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    puts $report [format "cells %d area %.1f um2" $cells $area]
    puts $report [format "hold buffers %d area %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100 * $hold_area / $area}]]
    puts $report [format "SLVT %d cells, %.2f%%" $slvt [expr {100.0 * $slvt / $cells}]]
    close $report
}

proc write_macro_pins {file macro_pins} {
    set out [open $file w]
    foreach entry $macro_pins {
        puts $out $entry
    }
    close $out
}

proc read_macro_pins {file} {
    set in [open $file]
    set entries [lmap line [split [string trim [read $in]] \n] { string trim $line }]
    close $in
    return $entries
}
