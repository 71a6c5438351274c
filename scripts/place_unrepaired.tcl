# flow/place.tcl as far as its first setup repair, where the layout is written
# as 3_place_unrepaired.odb and the run stops, so that the timing of the
# synthesized netlist at its final places can be read. Run by the router with
# the flow's FLOW_BUILD and FLOW_THREADS, and LANE_REGIONS as that build had it.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
    write_db $::build/3_place_unrepaired.odb
    exit
}
source flow/place.tcl
