{
  "top": "walker_lane",
  "files": [
    "build/revision_1g/rtl/common/fw_pkg.sv",
    "build/revision_1g/rtl/common/clock_gate.sv",
    "build/revision_1g/rtl/common/seg_buffer_ram.sv",
    "build/revision_1g/rtl/common/pos_stack_ram.sv",
    "build/revision_1g/rtl/lane/gallop_search.sv",
    "build/revision_1g/rtl/lane/intersect_core.sv",
    "build/revision_1g/rtl/lane/level_sequencer.sv",
    "build/revision_1g/rtl/lane/lookahead_window.sv",
    "build/revision_1g/rtl/lane/segment_buffer.sv",
    "build/revision_1g/rtl/lane/tuple_emitter.sv",
    "build/revision_1g/rtl/lane/walker_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "walker_lane_tb",
    "files": [
      "build/revision_1g/tb/lane/walker_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +union",
      "+case=starve_r1 +union",
      "+case=equal_1024 +union",
      "+case=run_boundary +union",
      "+case=operands +seed=2 +union",
      "+case=empty +seed=3 +union",
      "+case=contexts +union",
      "+case=reset +seed=4 +union",
      "+case=union_operands +seed=8 +union",
      "+case=union_random +seed=9 +union",
      "+case=union_reset +seed=10 +union",
      "+case=union_throughput +union"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walker_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/walker_lane_1g.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
