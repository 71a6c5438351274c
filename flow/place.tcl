set build $::env(FLOW_BUILD)
read_db $build/2_3_pdn.odb
source flow/libs.tcl
read_sdc constraints/func.sdc

# signals on M2 to M7, M1 stays with the cells
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -random_seed 1

source flow/stitch.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs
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
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
