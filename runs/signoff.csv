name,figure,value
fiber_walker,bench_cycles,13392
fiber_walker,bench_lane_steps_per_cycle,1
fiber_walker,bench_steps_per_cycle,4
fiber_walker,cell_area_um2,6256.53
fiber_walker,core_area_um2,92775.5
fiber_walker,die_area_um2,93481.1
fiber_walker,excepted_endpoints,8
fiber_walker,exceptions,12
fiber_walker,hold_slack_ns,0.014823
fiber_walker,max_delays_ns,1
fiber_walker,period_ns,1.176
fiber_walker,power_mw,166.386
fiber_walker,setup_slack_ns,0.018794
fiber_walker,synth_cells,20037
fiber_walker,timed_endpoints,38702
fiber_walker,wire_length_um,801558
fiber_walker_1g,bench_cycles,13392
fiber_walker_1g,bench_lane_steps_per_cycle,1
fiber_walker_1g,bench_steps_per_cycle,4
fiber_walker_1g,cell_area_um2,5977.68
fiber_walker_1g,core_area_um2,92775.5
fiber_walker_1g,die_area_um2,93481.1
fiber_walker_1g,excepted_endpoints,8
fiber_walker_1g,exceptions,12
fiber_walker_1g,hold_slack_ns,0.014646
fiber_walker_1g,max_delays_ns,1
fiber_walker_1g,period_ns,1
fiber_walker_1g,power_mw,180.455
fiber_walker_1g,setup_slack_ns,0.009615
fiber_walker_1g,synth_cells,20127
fiber_walker_1g,timed_endpoints,38700
fiber_walker_1g,wire_length_um,803054
fiber_walker_final,bench_cycles,13392
fiber_walker_final,bench_lane_steps_per_cycle,1
fiber_walker_final,bench_steps_per_cycle,4
fiber_walker_final,cell_area_um2,6269.79
fiber_walker_final,core_area_um2,92775.5
fiber_walker_final,die_area_um2,93481.1
fiber_walker_final,excepted_endpoints,8
fiber_walker_final,exceptions,12
fiber_walker_final,hold_slack_ns,0.014823
fiber_walker_final,max_delays_ns,1
fiber_walker_final,period_ns,1.176
fiber_walker_final,power_mw,166.833
fiber_walker_final,setup_slack_ns,0.018715
fiber_walker_final,synth_cells,20037
fiber_walker_final,timed_endpoints,38702
fiber_walker_final,wire_length_um,801627
walker_lane,bench_lane_steps_per_cycle,1
walker_lane,cell_area_um2,4277.32
walker_lane,core_area_um2,11675.7
walker_lane,die_area_um2,11911.3
walker_lane,excepted_endpoints,0
walker_lane,exceptions,2
walker_lane,hold_slack_ns,0.009533
walker_lane,period_ns,1.176
walker_lane,power_mw,26.9697
walker_lane,setup_slack_ns,0.03697
walker_lane,synth_cells,23998
walker_lane,timed_endpoints,19782
walker_lane,wire_length_um,211612
walker_lane_1g,bench_lane_steps_per_cycle,1
walker_lane_1g,cell_area_um2,4361.94
walker_lane_1g,core_area_um2,11675.7
walker_lane_1g,die_area_um2,11911.3
walker_lane_1g,excepted_endpoints,0
walker_lane_1g,exceptions,2
walker_lane_1g,hold_slack_ns,0.011804
walker_lane_1g,period_ns,1
walker_lane_1g,power_mw,29.6461
walker_lane_1g,setup_slack_ns,0.057718
walker_lane_1g,synth_cells,24433
walker_lane_1g,timed_endpoints,20054
walker_lane_1g,wire_length_um,212472
walker_lane_final,bench_lane_steps_per_cycle,1
walker_lane_final,cell_area_um2,4302.65
walker_lane_final,core_area_um2,11675.7
walker_lane_final,die_area_um2,11911.3
walker_lane_final,excepted_endpoints,0
walker_lane_final,exceptions,2
walker_lane_final,hold_slack_ns,0.013365
walker_lane_final,period_ns,1.176
walker_lane_final,power_mw,27.081
walker_lane_final,setup_slack_ns,0.053427
walker_lane_final,synth_cells,24170
walker_lane_final,timed_endpoints,20054
walker_lane_final,wire_length_um,208347
