set build $::env(FLOW_BUILD)
read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/corners.tcl
read_spef $build/final.spef

# abstract and constraints of the block as routed, one file a mode
set views $build/views
write_abstract_lef $views/fold_engine.lef
foreach mode {func shift} {
    write_sdc -mode $mode $views/fold_engine.$mode.sdc
}
