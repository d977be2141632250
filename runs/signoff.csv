name,figure,value
muskrat_tf,bench_block_words_per_17_cycles,15.34
muskrat_tf,bench_cycles,7769
muskrat_tf,bench_cycles_per_track,33.99
muskrat_tf,cell_area_um2,11013.1
muskrat_tf,core_area_um2,83619.3
muskrat_tf,die_area_um2,84873.2
muskrat_tf,excepted_endpoints,332
muskrat_tf,exceptions,18
muskrat_tf,hold_slack_ns,0.007516
muskrat_tf,max_delays_ns,1
muskrat_tf,period_ns,1.0395
muskrat_tf,power_mw,90.5697
muskrat_tf,setup_slack_ns,0.022747
muskrat_tf,synth_cells,65951
muskrat_tf,timed_endpoints,50894
muskrat_tf,wire_length_um,422758
muskrat_tf_eco,bench_block_words_per_17_cycles,15.34
muskrat_tf_eco,bench_cycles,7769
muskrat_tf_eco,bench_cycles_per_track,33.99
muskrat_tf_eco,cell_area_um2,11022.9
muskrat_tf_eco,cells_changed,0
muskrat_tf_eco,core_area_um2,83619.3
muskrat_tf_eco,die_area_um2,84873.2
muskrat_tf_eco,excepted_endpoints,332
muskrat_tf_eco,exceptions,18
muskrat_tf_eco,hold_slack_ns,0.007016
muskrat_tf_eco,max_delays_ns,1
muskrat_tf_eco,period_ns,1.0395
muskrat_tf_eco,power_mw,90.5754
muskrat_tf_eco,setup_slack_ns,0.022571
muskrat_tf_eco,synth_cells,65680
muskrat_tf_eco,timed_endpoints,50910
muskrat_tf_eco,wire_length_um,425217
