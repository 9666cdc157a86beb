name,figure,value
decoder_lane,bench_dropped_symbols,0
decoder_lane,bench_sustained_cycles,44596
decoder_lane,cell_area_um2,211626
decoder_lane,core_area_um2,343384
decoder_lane,die_area_um2,349524
decoder_lane,excepted_endpoints,0
decoder_lane,exceptions,4
decoder_lane,hold_slack_ns,0.07629
decoder_lane,period_ns,7.142
decoder_lane,power_mw,12.1462
decoder_lane,setup_slack_ns,1.32082
decoder_lane,synth_cells,10058
decoder_lane,timed_endpoints,8344
decoder_lane,wire_length_um,488161
