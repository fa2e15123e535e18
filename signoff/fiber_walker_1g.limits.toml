# fiber_walker_1g: the top of the 1 GHz grade, four walker_lane_1g partitions and the shared fiber cache.
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; 1.5 x 21,400 lets synthesis reach twice that
cells = 21400

[limits]
ir_drop_pct = 2.0           # the top's share of the 3% static drop per rail; each lane has the other 1%

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 1.0          # reset inputs into their synchronizers

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["clk_noc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# task stream and tuple stream: adjacent dispatcher and reducer, south edge
[[timing.port]]
name = ["task_*", "tuple_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4 read manager: distant NoC router, north edge
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# AXI4-Lite registers on clk_cfg, south edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# NoC pass-through bus on clk_noc, west edge in and east edge out
[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# scan ports in every mode, against each chain's clock
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# functional ports during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# block throughput: four lanes, each one step per counted cycle
[[goal]]
figure = "bench_steps_per_cycle"
min = 4.0

[[goal]]
figure = "bench_lane_steps_per_cycle"
min = 1.0

# the released top outline, kept for the grade
[[goal]]
figure = "die_area_um2"
max = 93500
