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
fold_engine_1500,bench_channel_codeword_cycles,241
fold_engine_1500,bench_codeword_cycles,196
fold_engine_1500,bench_fold_spacing_cycles,256
fold_engine_1500,bench_mixed_codeword_cycles,229
fold_engine_1500,bench_sustained_codeword_cycles,240
fold_engine_1500,cell_area_um2,11117.8
fold_engine_1500,core_area_um2,45722.9
fold_engine_1500,die_area_um2,47701.1
fold_engine_1500,excepted_endpoints,154
fold_engine_1500,exceptions,21
fold_engine_1500,hold_slack_ns,0.011882
fold_engine_1500,max_delays_ns,12.917
fold_engine_1500,period_ns,0.667
fold_engine_1500,power_mw,94.8376
fold_engine_1500,setup_slack_ns,0.038193
fold_engine_1500,synth_cells,65621
fold_engine_1500,timed_endpoints,49329
fold_engine_1500,wire_length_um,1.18132e+06
fold_engine_eco1,bench_codeword_cycles,195
fold_engine_eco1,bench_fold_spacing_cycles,256
fold_engine_eco1,bench_mixed_codeword_cycles,229
fold_engine_eco1,bench_sustained_codeword_cycles,226
fold_engine_eco1,cell_area_um2,11109.9
fold_engine_eco1,core_area_um2,45722.9
fold_engine_eco1,die_area_um2,47701.1
fold_engine_eco1,excepted_endpoints,154
fold_engine_eco1,exceptions,21
fold_engine_eco1,hold_slack_ns,0.006271
fold_engine_eco1,max_delays_ns,12.959
fold_engine_eco1,period_ns,0.709
fold_engine_eco1,power_mw,80.7326
fold_engine_eco1,setup_slack_ns,0.019201
fold_engine_eco1,synth_cells,67916
fold_engine_eco1,timed_endpoints,49018
fold_engine_eco1,wire_length_um,1.20735e+06
fold_engine_eco2,bench_codeword_cycles,196
fold_engine_eco2,bench_fold_spacing_cycles,256
fold_engine_eco2,bench_mixed_codeword_cycles,229
fold_engine_eco2,bench_sustained_codeword_cycles,240
fold_engine_eco2,cell_area_um2,11016.2
fold_engine_eco2,core_area_um2,45722.9
fold_engine_eco2,die_area_um2,47701.1
fold_engine_eco2,excepted_endpoints,154
fold_engine_eco2,exceptions,21
fold_engine_eco2,hold_slack_ns,0.01194
fold_engine_eco2,max_delays_ns,12.917
fold_engine_eco2,period_ns,0.667
fold_engine_eco2,power_mw,78.6926
fold_engine_eco2,setup_slack_ns,0.032482
fold_engine_eco2,synth_cells,64409
fold_engine_eco2,timed_endpoints,49329
fold_engine_eco2,wire_length_um,1.14924e+06
