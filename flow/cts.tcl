set build $::env(FLOW_BUILD)
read_db $build/3_place.odb
source flow/corners.tcl
source flow/clocks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock trunks on the upper layers, and the tree built for M5's resistance
# rather than the platform's average clock wire
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# each functional clock enters by its test clock mux, which moves to its pin
foreach port {core_clk chan_clk host_clk} {
    set mux [clock_mux $port]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [[$mux getMaster] getWidth]) / 2}]
    $mux setLocation $x [[$block getCoreArea] yMin]
}

# every clock port gets a buffer of its own ahead of the muxes, which the
# tree builder would otherwise leave out with the port nets
set port_nets {}
foreach port {core_clk chan_clk host_clk scan_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $port \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]] \
        -buffer_name ${port}_port -net_name ${port}_port_net
    lappend port_nets [[[$block findBTerm $port] getNet] getName]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend port_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
}
detailed_placement

# Each clock gate drives a whole bank of registers behind it, and the RTL's
# wrapper names the smallest gate (ICGx1, regular threshold), which left the
# gated branches the latest of the tree. The gates take the strongest
# super-low-threshold gate before the tree is built.
# The gates of the macros drive one clock pin of 25 fF each, which ICGx4
# takes about 41 ps to drive at SS, in the path that must lead the registers by
# the macro's offset. They take ICGx8DC, about 25 ps.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set cell ICGx4_ASAP7_75t_SL
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set cell ICGx8DC_ASAP7_75t_SL
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
}
detailed_placement

# The macros' clock pins, with the clock gates of their wrappers, leave the
# net while the tree is built, because the builder would give them a macro
# tree of their own, clocked far from their registers. They come back after
# it, with their scheduled offsets.
set macro_pins [detach_macro_clocks]
detailed_placement

# per-domain trees below the muxes; the nets from the ports stay as they
# are, so that no balancing buffers go ahead of the muxes
set_cts_config -skip_nets $port_nets
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $build/4_cts_tree.txt

# timing with the tree, and port budgets against its mean arrival
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Every tree is delayed at its root, so that the chains of its farthest
# macros can lead its registers by their offsets. The macros hang on a macro
# root beside each mux, ahead of the delay. The delay aims short of the goal
# by what routing adds, and is trimmed to the goal once routed.
foreach clock {core_clk chan_clk host_clk} {
    macro_root $clock
}
delay_tree core_clk [expr {$::env(CTS_CORE_MEAN) - $::env(CTS_ROUTE_ALLOWANCE)}]
foreach clock {chan_clk host_clk} {
    delay_tree $clock [expr {$::env(CTS_FOREIGN_INSERTION) - $::env(CTS_ROUTE_ALLOWANCE)}]
}
attach_macro_clocks $macro_pins [read_offsets flow/clock_offsets.txt]

# The trees stay as built. Repair would otherwise spend the skew limit on the
# register trees, and a run that did so moved their mean 30 ps later than the
# one that the macros' offsets were set against.
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf|_clk_delay_[0-9]+$|_clk_port[0-9]*$} [$inst getName]]
            || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, then hold at the fast one, in both modes
repair_timing -setup -skip_last_gasp
set before [lmap inst [$block getInsts] { $inst getName }]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_*}
name_hold_buffers $before

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_macro_pins $build/4_cts_macros.txt $macro_pins
write_clock_report $build/4_cts_clocks.txt $macro_pins

write_db $build/4_cts.odb
write_def $build/4_cts.def
