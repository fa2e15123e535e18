include = "signoff/fiber_walker_1g.limits.toml"
design = "designs/fiber_walker_1g.json"
related_clocks = [["clk_core", "clk_cfg"]]

# the 1 GHz lane's routed views
[vars]
lane_views = "build/walker_lane_1g/final"

[files]
synth = "build/fiber_walker_1g/synth/fiber_walker.v"
def = "build/fiber_walker_1g/final/fiber_walker.def"
gds = "build/fiber_walker_1g/final/fiber_walker.gds"

# The 1 GHz grade's top is placed and routed anew in the base top's floorplan, outline and pins.
[frozen]
start = "build/fiber_walker/final/fiber_walker.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into the chip floorplan of release 1.0, so the top's pins and outline stay those of the base revision"

[[mode]]
name = "func"
sdc = ["constraints/fiber_walker_1g.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiber_walker.shift.sdc"]

[[macro]]
name = "walker_lane"
lef = "$lane_views/walker_lane.lef"
gds = "build/walker_lane_1g/final/walker_lane.gds"
report = "build/signoff/walker_lane_1g/report.json"
lib = { slow = "$lane_views/walker_lane_ss.lib", typical = "$lane_views/walker_lane_tt.lib", fast = "$lane_views/walker_lane_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset ports are asynchronous to the block and enter two-stage synchronizers in their own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["mem_arlen", "mem_arsize", "mem_arburst", "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_araddr[6]", "mem_araddr[7]", "mem_araddr[8]"]
reason = "every read is one aligned 512-byte line, so the burst fields and address bits 8:0 are fixed"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every reset is synchronous, so test mode needs no bypass in the logic; the pin is held by case analysis in the scan modes"

[[allow]]
what = "constant_output"
names = ["tuple_tdata[164]", "tuple_tdata[174]", "tuple_tdata[175]", "tuple_tdata[176]", "tuple_tdata[177]", "tuple_tdata[178]", "tuple_tdata[179]", "tuple_tdata[180]", "tuple_tdata[181]", "tuple_tdata[182]", "tuple_tdata[183]", "tuple_tdata[184]", "tuple_tdata[185]", "tuple_tdata[186]", "tuple_tdata[187]", "tuple_tdata[188]", "tuple_tdata[189]", "tuple_tdata[190]", "tuple_tdata[191]", "tuple_tdata[366]", "tuple_tdata[367]", "tuple_tdata[368]", "tuple_tdata[369]", "tuple_tdata[370]", "tuple_tdata[371]", "tuple_tdata[372]", "tuple_tdata[373]", "tuple_tdata[374]", "tuple_tdata[375]", "tuple_tdata[376]", "tuple_tdata[377]", "tuple_tdata[378]", "tuple_tdata[379]", "tuple_tdata[380]", "tuple_tdata[381]", "tuple_tdata[382]", "tuple_tdata[383]"]
reason = "slot 0 of every beat is valid, so its valid bit is 1, and bits 191:174 of every slot are zero by the slot format"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "every register is 32 bits wide and the byte lanes are selected by cfg_wstrb, so the byte offset within a register has no use"

# The case first_probe: each operand in turn moved on by exactly the full-size window in each far advance, so that
# every galloping search finds its target at its first probe (the specification's test plan). The bench of
# design.json has its twelve runs, the most that a bench may have, so the case runs here, as a second bench of the
# same top; it counts for coverage and mutants, and neither the bench check, the gate-level runs nor a release
# runs it.
[[extra_bench]]
top = "fiber_walker_tb"
files = ["build/revision_1g/tb/top/axi_read_memory.sv", "build/revision_1g/tb/top/noc_traffic.sv", "build/revision_1g/tb/top/fiber_walker_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=cases +case=first_probe +seed=2 +union"]
