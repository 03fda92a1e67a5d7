name,figure,value
kwle_engine,cell_area_um2,4458.26
kwle_engine,core_area_um2,14987.7
kwle_engine,die_area_um2,15254.4
kwle_engine,excepted_endpoints,0
kwle_engine,exceptions,2
kwle_engine,hold_slack_ns,0.00884
kwle_engine,period_ns,0.943
kwle_engine,power_mw,96.4938
kwle_engine,setup_slack_ns,0.030864
kwle_engine,synth_cells,22001
kwle_engine,timed_endpoints,26526
kwle_engine,wire_length_um,266120
kwle_top,bench_cycles,30476
kwle_top,bench_pixels_per_cycle,4.732
kwle_top,bench_stream_end_ns,28769.4
kwle_top,bench_stream_start_ns,79.4
kwle_top,cell_area_um2,9419.67
kwle_top,core_area_um2,129339
kwle_top,die_area_um2,130133
kwle_top,excepted_endpoints,7626
kwle_top,exceptions,12
kwle_top,hold_slack_ns,0.009186
kwle_top,max_delays_ns,0.943
kwle_top,period_ns,0.943
kwle_top,setup_slack_ns,0.051984
kwle_top,synth_cells,43493
kwle_top,timed_endpoints,49411
kwle_top,wire_length_um,909430
