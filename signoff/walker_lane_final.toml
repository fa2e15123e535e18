include = "signoff/walker_lane.limits.toml"
design = "designs/walker_lane_final.json"

[files]
synth = "build/walker_lane_final/synth/walker_lane.v"
def = "build/walker_lane_final/final/walker_lane.def"
gds = "build/walker_lane_final/final/walker_lane.gds"

# The final revision is placed and routed anew inside the base lane's outline and pins.
[frozen]
start = "build/walker_lane/final/walker_lane.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top floorplan and every lane pin are shared by both revisions"

[[mode]]
name = "func"
sdc = ["constraints/walker_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walker_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# port budgets of the lane, derived from the top floorplan in the floorplan document, "Lane port budgets"
[[timing.port]]
name = ["task_*", "tuple_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["seg_req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["seg_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = ["ctl_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["tuple_data[164]", "tuple_data[174]", "tuple_data[175]", "tuple_data[176]", "tuple_data[177]", "tuple_data[178]", "tuple_data[179]", "tuple_data[180]", "tuple_data[181]", "tuple_data[182]", "tuple_data[183]", "tuple_data[184]", "tuple_data[185]", "tuple_data[186]", "tuple_data[187]", "tuple_data[188]", "tuple_data[189]", "tuple_data[190]", "tuple_data[191]"]
reason = "every slot that a lane emits is valid, and bits 191:174 of a slot are zero by the slot format"

# The case first_probe: each operand in turn moved on by exactly the full-size window in each far advance, so that
# every galloping search finds its target at its first probe (the specification's test plan). The bench of
# design.json has its twelve runs, the most that a bench may have, so the case runs here, as a second bench of the
# same top; it counts for coverage and mutants, and neither the bench check, the gate-level runs nor a release
# runs it.
[[extra_bench]]
top = "walker_lane_tb"
files = ["build/revision_final/tb/lane/walker_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=first_probe +union"]
