name,figure,value
fiber_walker,bench_cycles,13392
fiber_walker,bench_lane_steps_per_cycle,1
fiber_walker,bench_steps_per_cycle,4
fiber_walker,cell_area_um2,5618.55
fiber_walker,core_area_um2,92775.5
fiber_walker,die_area_um2,93481.1
fiber_walker,excepted_endpoints,8
fiber_walker,exceptions,12
fiber_walker,hold_slack_ns,0.013855
fiber_walker,max_delays_ns,1
fiber_walker,period_ns,1.176
fiber_walker,power_mw,166.443
fiber_walker,setup_slack_ns,0.081082
fiber_walker,synth_cells,20095
fiber_walker,timed_endpoints,38702
fiber_walker,wire_length_um,806114
fiber_walker_1g,bench_cycles,36675
fiber_walker_1g,bench_lane_steps_per_cycle,1
fiber_walker_1g,bench_steps_per_cycle,4
fiber_walker_1g,cell_area_um2,5510.16
fiber_walker_1g,core_area_um2,92775.5
fiber_walker_1g,die_area_um2,93481.1
fiber_walker_1g,excepted_endpoints,8
fiber_walker_1g,exceptions,12
fiber_walker_1g,hold_slack_ns,0.016224
fiber_walker_1g,max_delays_ns,1
fiber_walker_1g,period_ns,1
fiber_walker_1g,power_mw,179.562
fiber_walker_1g,setup_slack_ns,0.013694
fiber_walker_1g,synth_cells,20161
fiber_walker_1g,timed_endpoints,38700
fiber_walker_1g,wire_length_um,815544
fiber_walker_final,bench_cycles,36675
fiber_walker_final,bench_lane_steps_per_cycle,1
fiber_walker_final,bench_steps_per_cycle,4
fiber_walker_final,cell_area_um2,5626.14
fiber_walker_final,core_area_um2,92775.5
fiber_walker_final,die_area_um2,93481.1
fiber_walker_final,excepted_endpoints,8
fiber_walker_final,exceptions,12
fiber_walker_final,hold_slack_ns,0.014637
fiber_walker_final,max_delays_ns,1
fiber_walker_final,period_ns,1.176
fiber_walker_final,power_mw,166.003
fiber_walker_final,setup_slack_ns,0.080814
fiber_walker_final,synth_cells,20095
fiber_walker_final,timed_endpoints,38702
fiber_walker_final,wire_length_um,806217
walker_lane,bench_lane_steps_per_cycle,1
walker_lane,cell_area_um2,4141.73
walker_lane,core_area_um2,11675.7
walker_lane,die_area_um2,11911.3
walker_lane,excepted_endpoints,0
walker_lane,exceptions,2
walker_lane,hold_slack_ns,0.015745
walker_lane,period_ns,1.176
walker_lane,power_mw,26.9718
walker_lane,setup_slack_ns,0.053937
walker_lane,synth_cells,23998
walker_lane,timed_endpoints,19782
walker_lane,wire_length_um,211335
walker_lane_1g,bench_lane_steps_per_cycle,1
walker_lane_1g,cell_area_um2,4205.98
walker_lane_1g,core_area_um2,11675.7
walker_lane_1g,die_area_um2,11911.3
walker_lane_1g,excepted_endpoints,0
walker_lane_1g,exceptions,2
walker_lane_1g,hold_slack_ns,0.011519
walker_lane_1g,period_ns,1
walker_lane_1g,power_mw,29.6196
walker_lane_1g,setup_slack_ns,0.040828
walker_lane_1g,synth_cells,24433
walker_lane_1g,timed_endpoints,20054
walker_lane_1g,wire_length_um,211424
walker_lane_final,bench_lane_steps_per_cycle,1
walker_lane_final,cell_area_um2,4197.93
walker_lane_final,core_area_um2,11675.7
walker_lane_final,die_area_um2,11911.3
walker_lane_final,excepted_endpoints,0
walker_lane_final,exceptions,2
walker_lane_final,hold_slack_ns,0.013609
walker_lane_final,period_ns,1.176
walker_lane_final,power_mw,27.0863
walker_lane_final,setup_slack_ns,0.033202
walker_lane_final,synth_cells,24170
walker_lane_final,timed_endpoints,20054
walker_lane_final,wire_length_um,211081
