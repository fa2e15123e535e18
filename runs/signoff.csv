name,figure,value
fiber_walker,bench_cycles,13392
fiber_walker,bench_lane_steps_per_cycle,1
fiber_walker,bench_steps_per_cycle,4
fiber_walker,cell_area_um2,5913.41
fiber_walker,core_area_um2,92775.5
fiber_walker,die_area_um2,93481.1
fiber_walker,excepted_endpoints,8
fiber_walker,exceptions,12
fiber_walker,hold_slack_ns,0.010832
fiber_walker,max_delays_ns,1
fiber_walker,period_ns,1.176
fiber_walker,power_mw,165.339
fiber_walker,setup_slack_ns,0.05281
fiber_walker,synth_cells,20037
fiber_walker,timed_endpoints,38702
fiber_walker,wire_length_um,725514
walker_lane,bench_lane_steps_per_cycle,1
walker_lane,cell_area_um2,4334.46
walker_lane,core_area_um2,11675.7
walker_lane,die_area_um2,11911.3
walker_lane,excepted_endpoints,0
walker_lane,exceptions,2
walker_lane,hold_slack_ns,0.012527
walker_lane,period_ns,1.176
walker_lane,power_mw,27.0325
walker_lane,setup_slack_ns,0.035824
walker_lane,synth_cells,23998
walker_lane,timed_endpoints,19782
walker_lane,wire_length_um,212602
