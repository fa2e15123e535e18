# walker_lane_1g: the lane of the 1 GHz grade, with the final revision's function, four copies in fiber_walker_1g.
# Port budgets of the lane follow the top's floorplan at 1 GHz and stand in the lane's own configuration.
kind = "block"
kit = "asap7"

# planned 28,000 cells (final); 1.5 x 37,400 lets synthesis reach twice that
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
period_ns = 1.0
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

# the released lane outline, kept for the grade
[[goal]]
figure = "die_area_um2"
min = 11800
max = 11912
