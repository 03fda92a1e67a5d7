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
