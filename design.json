{
  "top": "lsu",
  "files": [
    "rtl/lsu_sync.sv",
    "rtl/lsu_sync_clear.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_clock_mux.sv",
    "rtl/lsu_test_clock.sv",
    "rtl/lsu_sram_128x64.sv",
    "rtl/lsu_sram_32x46.sv",
    "rtl/lsu_regport.sv",
    "rtl/lsu_store_queue.sv",
    "rtl/lsu_store_lanes.sv",
    "rtl/lsu_load_queue.sv",
    "rtl/lsu_tag_lookup.sv",
    "rtl/lsu_data_banks.sv",
    "rtl/lsu_lane_select.sv",
    "rtl/lsu_merge.sv",
    "rtl/lsu_miss.sv",
    "rtl/lsu_evict.sv",
    "rtl/lsu_pipeline.sv",
    "rtl/lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "tb/lsu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift +shift_period_ns=2.5",
      "+test=reset",
      "+test=review",
      "+test=second_review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=thrash",
      "+test=clusters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsu.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lsu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
