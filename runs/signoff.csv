name,figure,value
kwle_engine,cell_area_um2,4367.22
kwle_engine,core_area_um2,14987.7
kwle_engine,die_area_um2,15254.4
kwle_engine,excepted_endpoints,0
kwle_engine,exceptions,2
kwle_engine,hold_slack_ns,0.008597
kwle_engine,period_ns,0.943
kwle_engine,power_mw,31.7559
kwle_engine,setup_slack_ns,0.029385
kwle_engine,synth_cells,22001
kwle_engine,timed_endpoints,26526
kwle_engine,wire_length_um,261467
kwle_engine_1_1,cell_area_um2,4314.7
kwle_engine_1_1,core_area_um2,14987.7
kwle_engine_1_1,die_area_um2,15254.4
kwle_engine_1_1,excepted_endpoints,0
kwle_engine_1_1,exceptions,2
kwle_engine_1_1,hold_slack_ns,0.010304
kwle_engine_1_1,period_ns,0.943
kwle_engine_1_1,power_mw,31.9467
kwle_engine_1_1,setup_slack_ns,0.060058
kwle_engine_1_1,synth_cells,22001
kwle_engine_1_1,timed_endpoints,26526
kwle_engine_1_1,wire_length_um,256059
kwle_engine_1_2,bench_lost_end_early,24
kwle_engine_1_2,bench_lost_end_on_time,12
kwle_engine_1_2,bench_lost_noise_6,0.3024
kwle_engine_1_2,bench_lost_noise_8,0.301
kwle_engine_1_2,bench_lost_period_16,0.2479
kwle_engine_1_2,bench_lost_worst,0.3024
kwle_engine_1_2,cell_area_um2,4247.49
kwle_engine_1_2,core_area_um2,14987.7
kwle_engine_1_2,die_area_um2,15254.4
kwle_engine_1_2,excepted_endpoints,0
kwle_engine_1_2,exceptions,2
kwle_engine_1_2,hold_slack_ns,0.012601
kwle_engine_1_2,period_ns,0.943
kwle_engine_1_2,power_mw,31.5767
kwle_engine_1_2,setup_slack_ns,0.062726
kwle_engine_1_2,synth_cells,22426
kwle_engine_1_2,timed_endpoints,25754
kwle_engine_1_2,wire_length_um,250423
kwle_engine_eco,cell_area_um2,4384.72
kwle_engine_eco,core_area_um2,14987.7
kwle_engine_eco,die_area_um2,15254.4
kwle_engine_eco,eco_changes,422
kwle_engine_eco,excepted_endpoints,0
kwle_engine_eco,exceptions,2
kwle_engine_eco,hold_slack_ns,0.00984
kwle_engine_eco,period_ns,0.943
kwle_engine_eco,power_mw,31.9494
kwle_engine_eco,setup_slack_ns,0.027185
kwle_engine_eco,synth_cells,22001
kwle_engine_eco,timed_endpoints,26526
kwle_engine_eco,wire_length_um,262282
kwle_top,bench_cycles,30476
kwle_top,bench_pixels_per_cycle,4.732
kwle_top,bench_stream_end_ns,28769.4
kwle_top,bench_stream_start_ns,79.4
kwle_top,cell_area_um2,8060.51
kwle_top,core_area_um2,129339
kwle_top,die_area_um2,130133
kwle_top,excepted_endpoints,7370
kwle_top,exceptions,12
kwle_top,hold_slack_ns,0.008612
kwle_top,max_delays_ns,0.943
kwle_top,period_ns,0.943
kwle_top,power_mw,218.967
kwle_top,setup_slack_ns,0.038069
kwle_top,synth_cells,42713
kwle_top,timed_endpoints,49423
kwle_top,wire_length_um,802197
kwle_top_1_0_3,bench_cycles,30476
kwle_top_1_0_3,bench_pixels_per_cycle,4.732
kwle_top_1_0_3,bench_stream_end_ns,28769.4
kwle_top_1_0_3,bench_stream_start_ns,79.4
kwle_top_1_0_3,cell_area_um2,8210.09
kwle_top_1_0_3,core_area_um2,129339
kwle_top_1_0_3,die_area_um2,130133
kwle_top_1_0_3,eco_changes,1358
kwle_top_1_0_3,excepted_endpoints,7448
kwle_top_1_0_3,exceptions,12
kwle_top_1_0_3,hold_slack_ns,0.010075
kwle_top_1_0_3,max_delays_ns,0.943
kwle_top_1_0_3,period_ns,0.943
kwle_top_1_0_3,power_mw,220.669
kwle_top_1_0_3,setup_slack_ns,0.037999
kwle_top_1_0_3,synth_cells,43778
kwle_top_1_0_3,timed_endpoints,49435
kwle_top_1_0_3,wire_length_um,824706
kwle_top_1_1,bench_cycles,30476
kwle_top_1_1,bench_pixels_per_cycle,4.732
kwle_top_1_1,bench_stream_end_ns,28769.4
kwle_top_1_1,bench_stream_start_ns,79.4
kwle_top_1_1,cell_area_um2,8095.68
kwle_top_1_1,core_area_um2,129339
kwle_top_1_1,die_area_um2,130133
kwle_top_1_1,excepted_endpoints,7370
kwle_top_1_1,exceptions,12
kwle_top_1_1,hold_slack_ns,0.010027
kwle_top_1_1,max_delays_ns,0.943
kwle_top_1_1,period_ns,0.943
kwle_top_1_1,power_mw,221.289
kwle_top_1_1,setup_slack_ns,0.05962
kwle_top_1_1,synth_cells,42648
kwle_top_1_1,timed_endpoints,49423
kwle_top_1_1,wire_length_um,804750
kwle_top_1_1_1,bench_cycles,30476
kwle_top_1_1_1,bench_pixels_per_cycle,4.732
kwle_top_1_1_1,bench_stream_end_ns,28769.4
kwle_top_1_1_1,bench_stream_start_ns,79.4
kwle_top_1_1_1,cell_area_um2,8123.12
kwle_top_1_1_1,core_area_um2,129339
kwle_top_1_1_1,die_area_um2,130133
kwle_top_1_1_1,eco_changes,1422
kwle_top_1_1_1,excepted_endpoints,7450
kwle_top_1_1_1,exceptions,12
kwle_top_1_1_1,hold_slack_ns,0.010027
kwle_top_1_1_1,max_delays_ns,0.943
kwle_top_1_1_1,period_ns,0.943
kwle_top_1_1_1,power_mw,221.313
kwle_top_1_1_1,setup_slack_ns,0.058016
kwle_top_1_1_1,synth_cells,43615
kwle_top_1_1_1,timed_endpoints,49436
kwle_top_1_1_1,wire_length_um,814519
kwle_top_1_2,bench_class_noise_6_bits,4.323
kwle_top_1_2,bench_class_noise_6_pass1,4.006
kwle_top_1_2,bench_class_noise_6_pass2,4.006
kwle_top_1_2,bench_class_noise_8_bits,4.976
kwle_top_1_2,bench_class_noise_8_pass1,4
kwle_top_1_2,bench_class_noise_8_pass2,4
kwle_top_1_2,bench_class_period_16_bits,0.129
kwle_top_1_2,bench_class_period_16_pass1,4.165
kwle_top_1_2,bench_class_period_16_pass2,4.165
kwle_top_1_2,bench_class_worst_pass1,4
kwle_top_1_2,bench_class_worst_pass2,4
kwle_top_1_2,bench_cycles,28914
kwle_top_1_2,bench_pixels_per_cycle,5.121
kwle_top_1_2,bench_stream_end_ns,27294.4
kwle_top_1_2,bench_stream_start_ns,79.4
kwle_top_1_2,cell_area_um2,8199.82
kwle_top_1_2,core_area_um2,129339
kwle_top_1_2,die_area_um2,130133
kwle_top_1_2,excepted_endpoints,7446
kwle_top_1_2,exceptions,12
kwle_top_1_2,hold_slack_ns,0.014592
kwle_top_1_2,max_delays_ns,0.943
kwle_top_1_2,period_ns,0.943
kwle_top_1_2,power_mw,218.407
kwle_top_1_2,setup_slack_ns,0.056469
kwle_top_1_2,synth_cells,43602
kwle_top_1_2,timed_endpoints,49434
kwle_top_1_2,wire_length_um,819367
kwle_top_eco,bench_cycles,30476
kwle_top_eco,bench_pixels_per_cycle,4.732
kwle_top_eco,bench_stream_end_ns,28769.4
kwle_top_eco,bench_stream_start_ns,79.4
kwle_top_eco,cell_area_um2,8191.79
kwle_top_eco,core_area_um2,129339
kwle_top_eco,die_area_um2,130133
kwle_top_eco,eco_changes,1872
kwle_top_eco,excepted_endpoints,7370
kwle_top_eco,exceptions,12
kwle_top_eco,hold_slack_ns,0.010424
kwle_top_eco,max_delays_ns,0.943
kwle_top_eco,period_ns,0.943
kwle_top_eco,power_mw,220.639
kwle_top_eco,setup_slack_ns,0.039624
kwle_top_eco,synth_cells,42713
kwle_top_eco,timed_endpoints,49423
kwle_top_eco,wire_length_um,813944
