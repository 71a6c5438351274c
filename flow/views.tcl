set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
read_db $build/5_route.odb

# One corner a session, or the fast view would take the slow clock-to-output.
# The SDC has no driving cells, whose delay the model would count into every arc.
set ::clock_tree_built 1
set corner_tags [dict create $corner [dict get {slow SS typ TT fast FF} $corner]]
set mode_sdcs [dict create func $views/fold_engine.undriven.sdc]
source flow/corners.tcl
read_spef $build/final.spef

write_timing_model -corner $corner -library_name fold_engine_$corner $views/fold_engine_$corner.lib
