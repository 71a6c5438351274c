set build $::env(FLOW_BUILD)
read_db $build/2_3_pdn.odb
source flow/libs.tcl
read_sdc constraints/func.sdc

# signals on M2 to M7, M1 stays with the cells
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# lane fences
# With LANE_REGIONS each lane's cells are fenced for global placement to the
# channel between its two banks and the half of the row channel on the
# middle row's side. The fences come off before repair, because repair's
# buffers join no fence and legalization would push them out of it.
set fences {}
if {[info exists ::env(LANE_REGIONS)] && $::env(LANE_REGIONS)} {
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set banks {}
    set units {}
    set members {}
    set middle_low ""
    set middle_high ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set is_macro [[$inst getMaster] isBlock]
        if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
            if {$is_macro} {
                dict lappend banks $lane [$inst getBBox]
            } else {
                dict set units $inst lane_$lane
            }
        } elseif {[regexp {^(u_\w+)} $name -> unit]} {
            dict set units $inst $unit
        }
        if {$is_macro && [string match u_reorder_buffer* $name]} {
            set box [$inst getBBox]
            if {$middle_low eq "" || [$box yMin] < $middle_low} {
                set middle_low [$box yMin]
            }
            if {$middle_high eq "" || [$box yMax] > $middle_high} {
                set middle_high [$box yMax]
            }
        }
    }
    if {$middle_low eq ""} {
        error "no reorder banks, so the lane fences have no middle row"
    }

    # Synthesis names only the registers and the wrappers' cells, so every
    # other cell takes, round by round, the unit that most of its neighbours
    # have. Nets of more than 32 pins (clocks, enables, resets) are no guide.
    set neighbours {}
    foreach net [$block getNets] {
        set insts [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength $insts] > 32} {
            continue
        }
        foreach inst $insts {
            foreach other $insts {
                if {$other ne $inst} {
                    dict lappend neighbours $inst $other
                }
            }
        }
    }
    set open {}
    foreach inst [$block getInsts] {
        if {![dict exists $units $inst] && [dict exists $neighbours $inst] && ![[$inst getMaster] isBlock]} {
            lappend open $inst
        }
    }
    while {[llength $open]} {
        set found {}
        set still {}
        foreach inst $open {
            set tally {}
            foreach other [dict get $neighbours $inst] {
                if {[dict exists $units $other]} {
                    dict incr tally [dict get $units $other]
                }
            }
            if {[dict size $tally]} {
                dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
            } else {
                lappend still $inst
            }
        }
        if {![dict size $found]} {
            break
        }
        set units [dict merge $units $found]
        set open $still
    }
    dict for {inst unit} $units {
        if {[regexp {^lane_(\d+)$} $unit -> lane]} {
            dict lappend members $lane $inst
        }
    }
    dict for {lane boxes} $banks {
        if {[llength $boxes] != 2} {
            error "lane $lane has [llength $boxes] banks"
        }
        lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
        set region [odb::dbRegion_create $block lane_$lane]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]
        if {[$west yMax] <= $middle_low} {
            odb::dbBox_create $region [$west xMin] [$west yMax] [$east xMax] [expr {([$west yMax] + $middle_low) / 2}]
        } else {
            odb::dbBox_create $region [$west xMin] [expr {($middle_high + [$west yMin]) / 2}] [$east xMax] [$west yMin]
        }
        set group [odb::dbGroup_create $region lane_$lane]
        foreach inst [dict get $members $lane] {
            $group addInst $inst
        }
        lappend fences $region $group
        puts "lane $lane: [llength [dict get $members $lane]] cells fenced"
    }
}

# Timing still weights the nets, but the buffers and sizes that the placer
# tries halfway are not kept. They are chosen while the cells still overlap,
# and kept they left some 12,900 buffers and inverters that the final places
# do not need. The repairs below work on the final places.
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow 0 \
    -random_seed 1

foreach {region group} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

source flow/stitch.tcl
source flow/spares.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over the scan inputs, whose nets the stitching made:
# each gets a buffer of its own at its pin, so that no port meets a flop
for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
        -buffer_name scan_in_${index}_port -net_name scan_in_${index}_port_net
    # repair would take it out again as a buffer that gains nothing
    set_dont_touch [get_cells scan_in_${index}_port*]
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# improvement moves cells on late paths, so a last repair follows it
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The repairs can take out a port's buffer and leave the port on a flop (scan_en
# met a scan enable pin this way), so every input port but the clocks whose net
# reaches more than buffers gets a kept buffer at its pin.
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [lsearch {core_clk chan_clk host_clk scan_clk} $name] >= 0} {
        continue
    }
    set net [$port getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set cell [string map {[ _ ] {}} $name]_port
    set box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name $cell -net_name ${cell}_net
    set_dont_touch [get_cells $cell*]
    puts "input $name: kept buffer $cell"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
