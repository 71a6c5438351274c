set build $::env(FLOW_BUILD)
read_db $build/2_3_pdn.odb
source flow/libs.tcl
read_sdc constraints/func.sdc

# signals on M2 to M7, M1 stays with the cells
set_routing_layers -signal M2-M7 -clock M2-M7

# Timing still weights the nets, but the buffers and sizes that the placer
# tries halfway are not kept. They are chosen while the cells still overlap,
# and kept they left some 12,900 buffers and inverters that the final places
# do not need. The repairs below work on the final places.
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow 0 \
    -random_seed 1

source flow/stitch.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over the scan inputs, whose nets the stitching made:
# each gets a buffer of its own at its pin, so that no port meets a flop
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
