name,figure,value
fold_engine,bench_codeword_cycles,195
fold_engine,bench_mixed_codeword_cycles,229
fold_engine,bench_sustained_codeword_cycles,226
fold_engine,cell_area_um2,11083.5
fold_engine,core_area_um2,45722.9
fold_engine,die_area_um2,47701.1
fold_engine,excepted_endpoints,154
fold_engine,exceptions,21
fold_engine,hold_slack_ns,0.00606
fold_engine,max_delays_ns,12.959
fold_engine,period_ns,0.709
fold_engine,power_mw,80.6351
fold_engine,setup_slack_ns,0.019324
fold_engine,synth_cells,67612
fold_engine,timed_endpoints,48934
fold_engine,wire_length_um,1.20332e+06
