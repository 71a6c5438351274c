set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
source flow/libs.tcl
set build $::env(FLOW_BUILD)

read_verilog $::env(SYNTH_NETLIST)
link_design fold_engine

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is the plan's, fixed at RTL freeze: 1:2 with the long edges east
# and west, its width in steps of 1.08 um so that the height holds whole rows
# and whole M4 and M6 pitches.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros by master and instance path
set lane_banks {}
set reorder_banks {}
set return_rams {}
set host_rams {}
set score_rams {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        dict lappend lane_banks $lane $inst
    } elseif {$master eq "fakeram_256x128" && [string match u_reorder_buffer* $name]} {
        lappend reorder_banks $inst
    } elseif {$master eq "fakeregfile_128x64" && [string match u_return_ingress* $name]} {
        lappend return_rams $inst
    } elseif {$master eq "fakeregfile_128x64" && [string match u_host_ingress* $name]} {
        lappend host_rams $inst
    } elseif {$master eq "fakeram7_128x64" && [string match u_scoreboard* $name]} {
        lappend score_rams $inst
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
proc by_name {insts} {
    set named [lmap inst $insts { list [$inst getName] $inst }]
    lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
}
set lane_count [dict size $lane_banks]
if {$lane_count < 2 || $lane_count > 4} {
    error "the floorplan has rows for two to four lanes, not $lane_count"
}
if {[llength $reorder_banks] != 4 || [llength $return_rams] != 4 || [llength $host_rams] != 2 || [llength $score_rams] != 1} {
    error "expected 4 reorder banks, 4 return and 2 host buffer macros and 1 scoreboard macro"
}

# sizes in um
proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / $::dbu}
}
proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / $::dbu}
}
set bank_width [width_of [lindex $reorder_banks 0]]
set bank_height [height_of [lindex $reorder_banks 0]]
set ram_width [width_of [lindex $return_rams 0]]
set ram_height [height_of [lindex $return_rams 0]]
set score_width [width_of [lindex $score_rams 0]]
set score_height [height_of [lindex $score_rams 0]]
set channel_min $::env(FLOORPLAN_CHANNEL)

# macros sit on the M4 track pitch in y, so that their M4 pins meet the
# tracks, and snapping up keeps every channel at its width
proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set placed {}
proc put {inst x y orient} {
    set x [format %.3f $x]
    set y [snap $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend ::placed [list [$inst getName] $x $y $orient]
}

# west band: two-clock macros and the scoreboard macro against the west edge,
# mirrored so that their pins face the logic to the east
set score_y $core_y0
set return_span [expr {4 * $ram_height}]
set host_span [expr {2 * $ram_height}]
set host_y0 [expr {$core_y1 - $host_span}]
set west_gap [expr {($host_y0 - $score_y - $score_height - $return_span) / 2}]
set return_y0 [snap [expr {$score_y + $score_height + $west_gap}] 0.048]
set return_y1 [expr {$return_y0 + $return_span}]
if {$return_y0 - ($score_y + $score_height) < $channel_min || $host_y0 - $return_y1 < $channel_min} {
    error "the west band is too short for its macros and channels"
}

put [lindex $score_rams 0] $core_x0 $score_y MY
set index 0
foreach inst [by_name $return_rams] {
    put $inst $core_x0 [expr {$return_y0 + $index * $ram_height}] MY
    incr index
}
set index 0
foreach inst [by_name $host_rams] {
    put $inst $core_x0 [expr {$host_y0 + $index * $ram_height}] MY
    incr index
}

# bank rows: each pair faces a logic channel between its two banks, and
# neighbouring pairs stand back to back
set west_width [expr {max($ram_width, $score_width)}]
set free [expr {$core_width - $west_width - 4 * $bank_width}]
set channel [expr {max($channel_min + 1, 0.2 * $free)}]
set side [expr {($free - 2 * $channel) / 2}]
if {$side < $channel_min} {
    set channel [expr {$channel_min + 0.5}]
    set side [expr {($free - 2 * $channel) / 2}]
}
if {$side < $channel_min + 0.5} {
    error "the core is too narrow for two bank pairs and their channels"
}
set channel [snap $channel 0.054]
set row_x0 [snap [expr {$core_x0 + $west_width + $side}] 0.054]

set lanes [lsort -integer [dict keys $lane_banks]]
set reorder_sorted [by_name $reorder_banks]
set south_pairs {}
set north_pairs {}
foreach lane $lanes {
    set pair [by_name [dict get $lane_banks $lane]]
    if {[llength $pair] != 2} {
        error "lane $lane has [llength $pair] banks"
    }
    if {$lane < 2} {
        lappend south_pairs $pair
    } else {
        lappend north_pairs $pair
    }
}
set middle_pairs [list [lrange $reorder_sorted 0 1] [lrange $reorder_sorted 2 3]]

set south_y $core_y0
set middle_y [snap [expr {$core_y0 + ($core_height - $bank_height) / 2}] 0.048]
set north_y [expr {$core_y1 - $bank_height}]
if {$middle_y - $south_y - $bank_height < $channel_min || $north_y - $middle_y - $bank_height < $channel_min} {
    error "the core is too short for three bank rows and their channels"
}

# With LANE_REGIONS the lane rows run to the east edge of the core, and their
# pair channels share the east band, which only the middle row's egress needs.
# Placement then holds each lane's logic in its channel.
set lane_regions [expr {[info exists ::env(LANE_REGIONS)] && $::env(LANE_REGIONS)}]
set lane_channel $channel
if {$lane_regions} {
    set lane_channel [expr {($core_x1 - $row_x0 - 4 * $bank_width) / 2}]
}
foreach {row_y pairs gap} [list $south_y $south_pairs $lane_channel $middle_y $middle_pairs $channel $north_y $north_pairs $lane_channel] {
    set x $row_x0
    foreach pair $pairs {
        put [lindex $pair 0] $x $row_y MY
        put [lindex $pair 1] [expr {$x + $bank_width + $gap}] $row_y R0
        set x [expr {$x + 2 * $bank_width + $gap}]
    }
}

# rows stay clear of the macros by the halo, and every row piece gets taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# pins by interface and edge, their order written to a file for the checks
set m6_width $::env(GRID_M6_WIDTH)
set m6_spacing $::env(GRID_M6_SPACING)
set m6_pitch $::env(GRID_M6_PITCH)
set m6_offset $::env(GRID_M6_OFFSET)
proc under_m6_strap {y} {
    # each M6 pitch holds a ground and a power strap, ground first
    set phase [expr {fmod($y - $::core_y0 - $::m6_offset, $::m6_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $::m6_pitch}]
    }
    set clearance 0.1
    set end [expr {2 * $::m6_width + $::m6_spacing}]
    expr {$phase > $::m6_pitch - $clearance || $phase < $end + $clearance}
}
proc tracks {layer_name axis low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set found {}
    foreach position [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
        set position [expr {double($position) / $::dbu}]
        if {$position < $low || $position > $high} {
            continue
        }
        if {$layer_name eq "M6" && [under_m6_strap $position]} {
            continue
        }
        lappend found $position
    }
    return $found
}
set pin_file [open $build/pins.txt w]
proc spread {side layer low high names} {
    set axis [expr {$side in {west east} ? "y" : "x"}]
    set free [tracks $layer $axis $low $high]
    set count [llength $names]
    if {[llength $free] < $count} {
        error "$count pins do not fit on $layer between $low and $high um"
    }
    set step [expr {double([llength $free]) / $count}]
    set die [$::block getDieArea]
    set index 0
    foreach name $names {
        set position [lindex $free [expr {int(($index + 0.5) * $step)}]]
        switch $side {
            west  { set location [list 0 $position] }
            east  { set location [list [expr {double([$die xMax]) / $::dbu}] $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        puts $::pin_file [format "%s %s %s %.3f %.3f" $side $layer $name {*}$location]
        incr index
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west edge, with requests beside the scoreboard macro and returns and host
# packets beside their buffers. Pins beside a macro use M6, since the macro
# blocks M4.
set request_top [expr {$score_y + $score_height}]
spread west M6 $core_y0 $request_top [concat request_valid request_ready [lrange [bus request_data 64] 0 15]]
spread west M4 [expr {$request_top + $halo}] [expr {$return_y0 - $halo}] [lrange [bus request_data 64] 16 end]
spread west M6 $return_y0 $return_y1 [concat return_valid return_last return_ready [bus return_tag 16] [bus return_data 256]]
spread west M6 $host_y0 $core_y1 [concat host_valid host_last host_ready [bus host_data 128]]

# east edge, with the program stream beside the egress east of the reorder pairs
set east_low [expr {$middle_y - $channel_min}]
set east_high [expr {$middle_y + $bank_height + $channel_min}]
spread east M4 $east_low $east_high [concat program_valid program_last [bus program_kind 2] program_credit [bus program_data 256]]

# south edge, with the foreign clocks and resets under the west band,
# core_clk in the middle for its tree, and scan on either side of it
set middle_x [expr {($core_x0 + $core_x1) / 2}]
spread south M5 $core_x0 [expr {$middle_x - 10}] [concat chan_clk chan_rst_n host_clk host_rst_n scan_clk test_mode scan_en [bus scan_in 16]]
spread south M5 [expr {$middle_x - 2}] [expr {$middle_x + 2}] [list core_clk]
spread south M5 [expr {$middle_x + 10}] $core_x1 [concat core_rst_n [bus scan_out 16]]
close $pin_file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# figures
set report [open $build/floorplan.txt w]
puts $report [format "core %.2f x %.2f um, area %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bank channel %.2f um, west and east bands %.2f um" $channel $side]
if {$lane_regions} {
    puts $report [format "lane pair channel %.2f um, lane rows flush with the east edge" $lane_channel]
}
foreach entry $placed {
    puts $report [format "macro %s %.3f %.3f %s" {*}$entry]
}
close $report

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
