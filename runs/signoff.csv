name,figure,value
fold_engine,bench_codeword_cycles,195
fold_engine,bench_mixed_codeword_cycles,229
fold_engine,bench_sustained_codeword_cycles,226
fold_engine,cell_area_um2,11334.4
fold_engine,core_area_um2,45722.9
fold_engine,die_area_um2,47701.1
fold_engine,excepted_endpoints,154
fold_engine,exceptions,21
fold_engine,hold_slack_ns,0.005407
fold_engine,max_delays_ns,12.959
fold_engine,period_ns,0.709
fold_engine,power_mw,146.901
fold_engine,setup_slack_ns,0.01258
fold_engine,synth_cells,66948
fold_engine,timed_endpoints,48864
fold_engine,wire_length_um,1.17857e+06
