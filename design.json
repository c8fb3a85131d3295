{
  "top": "garwolin_bmt",
  "files": [
    "rtl/bmt_pkg.sv",
    "rtl/bmt_clock_gate.sv",
    "rtl/bmt_revision.sv",
    "rtl/bmt_sync.sv",
    "rtl/bmt_reset_sync.sv",
    "rtl/bmt_sram_64x256.sv",
    "rtl/bmt_sram_64x28.sv",
    "rtl/bmt_dlbus.sv",
    "rtl/bmt_srs_capture.sv",
    "rtl/bmt_chan_est.sv",
    "rtl/bmt_cov.sv",
    "rtl/bmt_ltu.sv",
    "rtl/bmt_metric_pre.sv",
    "rtl/bmt_metric_lane.sv",
    "rtl/bmt_search.sv",
    "rtl/bmt_tracker.sv",
    "rtl/bmt_record.sv",
    "rtl/bmt_sched.sv",
    "rtl/bmt_update.sv",
    "rtl/bmt_regs.sv",
    "rtl/bmt_ring_node.sv",
    "rtl/bmt_ring_cdc.sv",
    "rtl/garwolin_bmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garwolin_bmt_tb",
    "files": [
      "tb/garwolin_bmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=smoke",
      "+test=registers",
      "+test=framing",
      "+test=metric",
      "+test=conflict",
      "+test=sweep_choice",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=workload",
      "+test=full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmt_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
