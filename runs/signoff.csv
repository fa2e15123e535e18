name,figure,value
walker_lane,bench_lane_steps_per_cycle,1
walker_lane,cell_area_um2,4282.28
walker_lane,core_area_um2,11675.7
walker_lane,die_area_um2,11911.3
walker_lane,excepted_endpoints,0
walker_lane,exceptions,2
walker_lane,hold_slack_ns,0.012362
walker_lane,period_ns,1.176
walker_lane,power_mw,26.9531
walker_lane,setup_slack_ns,0.041725
walker_lane,synth_cells,23998
walker_lane,timed_endpoints,19782
walker_lane,wire_length_um,218055
