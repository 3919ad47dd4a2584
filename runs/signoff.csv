name,figure,value
lce,bench_channel_switch_cycles,3396
lce,bench_frame_cycles,2264
lce,bench_lanes,2
lce,cell_area_um2,11428.7
lce,channel_switch_cycles_over_budget,-12
lce,core_area_um2,32927
lce,die_area_um2,34535.7
lce,excepted_endpoints,348
lce,exceptions,16
lce,frame_cycles_over_budget,-8
lce,hold_slack_ns,0.00092
lce,max_delays_ns,1
lce,period_ns,1
lce,power_mw,94.6098
lce,setup_slack_ns,0.035225
lce,synth_cells,76801
lce,timed_endpoints,48141
lce,wire_length_um,393483
