{
  "top": "fiber_walker",
  "files": [
    "build/revision_1g/rtl/common/fw_pkg.sv",
    "build/revision_1g/rtl/common/clock_gate.sv",
    "build/revision_1g/rtl/common/reset_sync.sv",
    "build/revision_1g/rtl/common/cache_bank_ram.sv",
    "build/revision_1g/rtl/common/seg_buffer_ram.sv",
    "build/revision_1g/rtl/common/pos_stack_ram.sv",
    "build/revision_1g/rtl/lane/gallop_search.sv",
    "build/revision_1g/rtl/lane/intersect_core.sv",
    "build/revision_1g/rtl/lane/level_sequencer.sv",
    "build/revision_1g/rtl/lane/lookahead_window.sv",
    "build/revision_1g/rtl/lane/segment_buffer.sv",
    "build/revision_1g/rtl/lane/tuple_emitter.sv",
    "build/revision_1g/rtl/lane/walker_lane.sv",
    "build/revision_1g/rtl/top/cache_refill.sv",
    "build/revision_1g/rtl/top/cache_tags.sv",
    "build/revision_1g/rtl/top/cfg_interface.sv",
    "build/revision_1g/rtl/top/core_registers.sv",
    "build/revision_1g/rtl/top/counter_bank.sv",
    "build/revision_1g/rtl/top/fiber_cache.sv",
    "build/revision_1g/rtl/top/fiber_walker.sv",
    "build/revision_1g/rtl/top/noc_stage.sv",
    "build/revision_1g/rtl/top/read_crossbar.sv",
    "build/revision_1g/rtl/top/read_stream.sv",
    "build/revision_1g/rtl/top/run_address.sv",
    "build/revision_1g/rtl/top/slot_fifo.sv",
    "build/revision_1g/rtl/top/task_dispatch.sv",
    "build/revision_1g/rtl/top/tuple_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fiber_walker_tb",
    "files": [
      "build/revision_1g/tb/top/axi_read_memory.sv",
      "build/revision_1g/tb/top/noc_traffic.sv",
      "build/revision_1g/tb/top/fiber_walker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +case=union_workload +union",
      "+test=r2 +union",
      "+test=r3 +union",
      "+test=r4 +case=union_random_wide +union",
      "+test=r5 +union",
      "+test=r6 +union",
      "+test=r7 +union",
      "+test=invalidate +union",
      "+test=cfg_core_reset +case=union_random_deep +seed=3 +union",
      "+test=read_error +union",
      "+test=busy +union",
      "+test=cases +case=union_random_mixed +case2=union_reserved +case3=empty +case4=run_boundary +rotate4=2 +seed=2 +union"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/walker_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "walker_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fiber_walker_1g.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
