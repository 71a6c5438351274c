set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
read_db $build/5_route.odb

# abstract of the block as routed
write_abstract_lef $views/fold_engine.lef
