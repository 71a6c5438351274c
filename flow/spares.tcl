# spare cells for metal-only changes, placed over the standard-cell area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells of a group
# The kit has no 2:1 mux, so a group's mux is an AO22 with an inverter of its
# own for the select.
set spare_gates {
    inverter_0 INVx2_ASAP7_75t_R
    inverter_1 INVx2_ASAP7_75t_R
    buffer_0 BUFx2_ASAP7_75t_R
    buffer_1 BUFx2_ASAP7_75t_R
    nand NAND2x2_ASAP7_75t_R
    nor NOR2x2_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R
    oai OAI22x1_ASAP7_75t_R
    mux AO22x2_ASAP7_75t_R
    mux_select INVx1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R

foreach name [lsort -unique [concat [dict values $spare_gates] $spare_flop $spare_tie]] {
    if {[get_lib_cells -quiet $name] eq "" || [[ord::get_db] findMaster $name] eq "NULL"} {
        error "spare cell $name is not in the loaded libraries"
    }
}

# blocked areas: macros with their halo, blockages and fences
set keep_out [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# free places, one every 1.08 um along every fourth row
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set step [expr {round(1.08 * $dbu)}]
set free {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orients [$box yMin] [$row getOrient]
    if {(([$box yMin] - [$core yMin]) / $row_height) % 4} {
        continue
    }
    set y [expr {[$box yMin] + $row_height / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        set open 1
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set open 0
                break
            }
        }
        if {$open} {
            lappend free [list $x $y]
        }
    }
}
if {![llength $free]} {
    error "no free rows for spare cells"
}

proc nearest_free {x y} {
    set best ""
    set best_distance 0
    foreach place $::free {
        lassign $place fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# A grid of 5 by 9 groups over the core puts every point within 22.6 um of
# one. A point in a blocked area moves to the nearest free place if that lies
# within half a pitch, and is dropped otherwise. Groups are then added at the
# free place farthest from any group until every one lies within 25 um, which
# leaves 5 um for legalization against the 30 um that an ECO may reach.
set columns 5
set rows 9
set reach [expr {25.0 * $dbu}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set snap_limit [expr {min($pitch_x, $pitch_y) / 2}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        lassign [nearest_free $x $y] place distance
        if {$distance <= $snap_limit} {
            lappend centres $place
        }
    }
}
set grid_count [llength $centres]

set nearest [lmap place $free { expr {1e12} }]
set added $centres
while 1 {
    set farthest 0
    set farthest_distance 0
    set index 0
    foreach place $free distance $nearest {
        lassign $place fx fy
        foreach centre $added {
            lassign $centre cx cy
            set distance [expr {min($distance, hypot($fx - $cx, $fy - $cy))}]
        }
        lset nearest $index $distance
        if {$distance > $farthest_distance} {
            set farthest $index
            set farthest_distance $distance
        }
        incr index
    }
    if {$farthest_distance <= $reach} {
        break
    }
    set added [list [lindex $free $farthest]]
    lappend centres {*}$added
}
puts [format "spares: %d groups, %d from the grid, every free place within %.1f um" \
    [llength $centres] $grid_count [expr {$farthest_distance / $dbu}]]

# groups, on three rows about each centre, widest cells first
# The gates and ties are dont_touch, so that repair neither sizes, buffers nor
# removes them. The flop stays free, because a dont_touch flop stops the tree
# builder (ODB-0370). Its clock is tied and it comes after stitching, so it is
# on no tree and no chain.
set db [ord::get_db]
set group 0
foreach centre $centres {
    lassign $centre cx cy
    set cells [list tie_0 $spare_tie tie_1 $spare_tie {*}$spare_gates flop $spare_flop]
    set widths [lmap {kind name} $cells { [$db findMaster $name] getWidth }]
    set order [lsort -integer -decreasing -indices $widths]
    set lengths {0 0 0}
    set slots {}
    foreach index $order {
        set line [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        dict set slots $index [list $line [lindex $lengths $line]]
        lset lengths $line [expr {[lindex $lengths $line] + [lindex $widths $index]}]
    }
    set base_row [expr {([lindex $centre 1] - [$core yMin]) / $row_height - 1}]
    set base_row [expr {max(0, min($base_row, [$core dy] / $row_height - 3))}]

    set insts {}
    set index 0
    foreach {kind name} $cells {
        lassign [dict get $slots $index] line offset
        set y [expr {[$core yMin] + ($base_row + $line) * $row_height}]
        set x [expr {$cx - [lindex $lengths $line] / 2 + $offset}]
        set x [expr {max([$core xMin], $x - ($x - [$core xMin]) % [$site getWidth])}]
        set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$kind]
        if {[dict exists $row_orients $y]} {
            $inst setOrient [dict get $row_orients $y]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set insts $kind $inst
        incr index
    }

    # gates on tie_0, the flop on tie_1, every output open; a net named as a
    # cell breaks netlist readers
    foreach {tie_kind members} [list tie_0 [dict keys $spare_gates] tie_1 flop] {
        set tie [dict get $insts $tie_kind]
        set net [odb::dbNet_create $block spare_${group}_${tie_kind}_net]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach kind $members {
            foreach iterm [[dict get $insts $kind] getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        $net setDoNotTouch 1
    }
    dict for {kind inst} $insts {
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    incr group
}
