# walker_lane: the hardened lane partition, four copies in fiber_walker.
# Port budgets of the lane follow the top's floorplan and stand in the lane's own configuration.
kind = "block"
kit = "asap7"

# planned 26,000 cells (base) and 28,000 (final); 1.5 x 37,400 lets synthesis reach twice the larger estimate
cells = 37400

[limits]
ir_drop_pct = 1.0           # the lane's share of the 3% static drop per rail; the top has the other 2%

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeram7_64x256 = 4.0 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# steps per counted cycle of the lane's intersect loop
[[goal]]
figure = "bench_lane_steps_per_cycle"
min = 1.0

# lane outline at RTL freeze: 50% utilization of the base revision, kept for the final revision
[[goal]]
figure = "die_area_um2"
min = 11800
max = 11912
