set build $::env(FLOW_BUILD)
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/clocks.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_pins [read_macro_pins $build/4_cts_macros.txt]

# extraction as sign-off's, by OpenROAD from a DEF, because the router's own
# spreads each wire's coupling along it where sign-off's puts it at the far
# end, and read the macros' clock chains up to 16 ps early at FF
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

# signals on M2 to M7, trunks of the clock trees on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# global route, which stops on overflow; estimates then foretell extraction
use_extraction_rules $platform/rcx_patterns.rules
global_route -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
write_clock_report $build/5_1_grt_clocks.txt $macro_pins

# Slew and setup are repaired on the global routes, then the routes of what
# moved. The slew margin is kept because sign-off's extraction loads weak
# drivers of spread nets more than the router's own. Hold waits for
# extracted wires, because the estimates put the clock trees late and would
# pad ends that meet.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)

# scan_en is held in func mode, where the timer gives its buffer tree no
# slew, so its case analysis is lifted there for one repair. The shift mode
# times it.
set_mode func
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
read_modes

repair_timing -setup -skip_last_gasp
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_clock_report $build/5_1_repaired_clocks.txt $macro_pins

# The kit's LEF has no antenna rules and no diode, so this is a count alone.
check_antennas -report_file $build/5_2_antenna.rpt

# M1 stays with the cells: an M1 wire across a cell's pin widens the metal over
# its V0, which the deck forbids (V0.M1.AUX.3)
detailed_route \
    -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -or_seed 1

# The trees' root delays, then the macros' clock chains, are trimmed to
# schedule on extracted wires before the repair, because the trim moves their
# arrivals at the fast corner too, and hold into the macros' write pins was
# missed when it came after. The trim swaps threshold voltages alone, so the
# wires stay those of the file.
write_def $build/5_2_trim.def
extract_as_signoff $build/5_2_trim.def $build/5_2_trim.spef
trim_tree_delay core_clk $::env(CTS_CORE_MEAN) 0
trim_early_leaves core_clk $::env(CTS_CORE_MEAN)
foreach clock {chan_clk host_clk} {
    trim_tree_delay $clock $::env(CTS_FOREIGN_INSERTION)
}
trim_macro_clocks $macro_pins [read_offsets flow/clock_offsets.txt]

# Hold into the macros is repaired against a wider uncertainty at their clock
# pins: the SDC's 8 ps and a margin for the largest difference between
# sign-off's extraction and the flow's at a macro clock pin at FF, measured on
# the routed block (doc/clocking.rst). The SDC's 8 ps hold everywhere else.
foreach mode {func shift} {
    set_mode $mode
    foreach entry $macro_pins {
        lassign $entry inst_name pin_name clock
        set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins $inst_name/$pin_name]
    }
}
set_mode func

# repair on extracted wires
set before [lmap inst [$block getInsts] { $inst getName }]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_on_extracted_wires $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_SLEW_MARGIN) $platform/rcx_patterns.rules
set_dont_use {HB*xp67_ASAP7_75t_*}
name_hold_buffers $before

# every row filled, so that every n-well reaches a tap, each site with fill
# of its own threshold voltage
filler_placement {DECAPx* FILLER*}
global_connect
check_placement -verbose

# a last pass restores the patches that extraction drops, and checks the rules
detailed_route \
    -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -or_seed 1

# the database and DEF come before extraction, which drops the router's patches
write_db $build/5_route.odb
write_def $build/final.def
write_verilog -remove_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(TAPCELL|DECAP|FILLER)} $master] ? $master : [continue]}
}]] $build/final.v

extract_as_signoff $build/final.def $build/final.spef
write_clock_report $build/5_route_clocks.txt $macro_pins

# The repair above reads the router's own extraction. The clock check measures
# the hold margin at the macros' clock pins between that and the final SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_router.spef
