include = "signoff/fiber_walker.limits.toml"
design = "designs/fiber_walker.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/fiber_walker/synth/fiber_walker.v"
def = "build/fiber_walker/final/fiber_walker.def"
gds = "build/fiber_walker/final/fiber_walker.gds"

[[mode]]
name = "func"
sdc = ["constraints/fiber_walker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiber_walker.shift.sdc"]

[[macro]]
name = "walker_lane"
lef = "build/walker_lane/views/walker_lane.lef"
gds = "build/walker_lane/final/walker_lane.gds"
lib = { slow = "build/walker_lane/views/walker_lane_ss.lib", typical = "build/walker_lane/views/walker_lane_tt.lib", fast = "build/walker_lane/views/walker_lane_ff.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "the same synchronizers serve in scan shift, where the chains pass their stages as ordinary scan flops"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["mem_arlen", "mem_arsize", "mem_arburst", "mem_araddr"]
reason = "every read is one aligned 512-byte line, so the burst fields and address bits 8:0 are fixed"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every reset is synchronous, so test mode needs no bypass in the logic; the pin is held by case analysis in the scan modes"
