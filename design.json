{
  "top": "lamegor_me",
  "files": [
    "rtl/lm_pkg.sv",
    "rtl/lm_sync.sv",
    "rtl/lm_reset_sync.sv",
    "rtl/lm_clock_gate.sv",
    "rtl/lm_level_memory.sv",
    "rtl/lm_lane_fifo.sv",
    "rtl/lm_walk_search.sv",
    "rtl/lm_level_table.sv",
    "rtl/lm_lane.sv",
    "rtl/lm_pool_memory.sv",
    "rtl/lm_bank_arbiter.sv",
    "rtl/lm_slot_marks.sv",
    "rtl/lm_sequencer.sv",
    "rtl/lm_shadow_unit.sv",
    "rtl/lm_fill_merge.sv",
    "rtl/lm_dispatch.sv",
    "rtl/lm_registers.sv",
    "rtl/lm_ahb_bridge.sv",
    "rtl/lamegor_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lamegor_me_tb",
    "files": [
      "tb/lamegor_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_lane",
      "+test=latency",
      "+test=hazards",
      "+test=orders",
      "+test=registers",
      "+test=contention",
      "+test=stalls",
      "+test=random",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lamegor_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "lm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lamegor_me_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_multi_lane_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
