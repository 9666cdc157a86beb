name,figure,value
decoder_lane,bench_dropped_symbols,0
decoder_lane,bench_sustained_cycles,44578
decoder_lane,cell_area_um2,213627
decoder_lane,core_area_um2,343384
decoder_lane,die_area_um2,349524
decoder_lane,excepted_endpoints,0
decoder_lane,exceptions,4
decoder_lane,hold_slack_ns,0.082201
decoder_lane,period_ns,7.142
decoder_lane,power_mw,16.4137
decoder_lane,setup_slack_ns,1.44004
decoder_lane,synth_cells,10021
decoder_lane,timed_endpoints,8344
decoder_lane,wire_length_um,491344
decoder_pool,bench_dropped_symbols,0
decoder_pool,bench_sustained_cycles,44597
decoder_pool,cell_area_um2,742347
decoder_pool,core_area_um2,4.28652e+06
decoder_pool,die_area_um2,4.28652e+06
decoder_pool,excepted_endpoints,216
decoder_pool,exceptions,15
decoder_pool,hold_slack_ns,0.12652
decoder_pool,max_delays_ns,7
decoder_pool,period_ns,7.142
decoder_pool,power_mw,117.092
decoder_pool,setup_slack_ns,0.426141
decoder_pool,synth_cells,33996
decoder_pool,timed_endpoints,28690
decoder_pool,wire_length_um,4.23797e+06
decoder_pool_eco,bench_dropped_symbols,0
decoder_pool_eco,bench_sustained_cycles,44597
decoder_pool_eco,cell_area_um2,742347
decoder_pool_eco,core_area_um2,4.28652e+06
decoder_pool_eco,die_area_um2,4.28652e+06
decoder_pool_eco,excepted_endpoints,216
decoder_pool_eco,exceptions,15
decoder_pool_eco,hold_slack_ns,0.12652
decoder_pool_eco,max_delays_ns,7
decoder_pool_eco,period_ns,7.142
decoder_pool_eco,power_mw,117.097
decoder_pool_eco,setup_slack_ns,0.239316
decoder_pool_eco,synth_cells,32889
decoder_pool_eco,timed_endpoints,28690
decoder_pool_eco,wire_length_um,4.24473e+06
