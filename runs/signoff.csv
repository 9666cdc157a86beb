name,figure,value
decoder_lane,bench_dropped_symbols,0
decoder_lane,bench_sustained_cycles,44578
decoder_lane,cell_area_um2,213916
decoder_lane,core_area_um2,343384
decoder_lane,die_area_um2,349524
decoder_lane,excepted_endpoints,0
decoder_lane,exceptions,4
decoder_lane,hold_slack_ns,0.074421
decoder_lane,period_ns,6.25
decoder_lane,power_mw,18.927
decoder_lane,setup_slack_ns,0.690452
decoder_lane,synth_cells,9969
decoder_lane,timed_endpoints,8344
decoder_lane,wire_length_um,492106
decoder_pool,bench_dropped_symbols,0
decoder_pool,bench_sustained_cycles,44597
decoder_pool,cell_area_um2,745506
decoder_pool,core_area_um2,4.28652e+06
decoder_pool,die_area_um2,4.28652e+06
decoder_pool,excepted_endpoints,216
decoder_pool,exceptions,15
decoder_pool,hold_slack_ns,0.109286
decoder_pool,max_delays_ns,13
decoder_pool,period_ns,6.25
decoder_pool,power_mw,133.846
decoder_pool,setup_slack_ns,0.235698
decoder_pool,synth_cells,32993
decoder_pool,timed_endpoints,28690
decoder_pool,wire_length_um,4.36166e+06
