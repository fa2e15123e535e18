{
  "top": "walker_lane",
  "files": [
    "rtl/common/fw_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/seg_buffer_ram.sv",
    "rtl/common/pos_stack_ram.sv",
    "rtl/lane/gallop_search.sv",
    "rtl/lane/intersect_core.sv",
    "rtl/lane/level_sequencer.sv",
    "rtl/lane/lookahead_window.sv",
    "rtl/lane/segment_buffer.sv",
    "rtl/lane/tuple_emitter.sv",
    "rtl/lane/walker_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "walker_lane_tb",
    "files": ["tb/lane/walker_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+case=starve_r1",
      "+case=equal_1024",
      "+case=run_boundary",
      "+case=reserved",
      "+case=operands +seed=2",
      "+case=empty +seed=3",
      "+case=contexts",
      "+case=reset +seed=4",
      "+case=random_wide +seed=5",
      "+case=random_deep +seed=6",
      "+case=random_mixed +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walker_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/walker_lane.func.sdc"]},
  "goal": {"figure": "bench_lane_steps_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
