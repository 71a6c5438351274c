set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
read_db $build/5_route.odb

# One corner a session, or the fast view would take the slow clock-to-output.
# The SDC has no driving cells, whose delay the model would count into every arc.
set ::clock_tree_built 1
set corner_tags [dict create $corner [dict get {slow SS fast FF} $corner]]
set mode_sdcs [dict create func $build/views/undriven.sdc]
source flow/corners.tcl
read_spef $build/final.spef

write_timing_model -corner $corner -library_name fold_engine_$corner $build/views/fold_engine_$corner.lib
