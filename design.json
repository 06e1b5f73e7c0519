{
  "top": "chiffchaff",
  "files": [
    "rtl/csc_sync.sv",
    "rtl/csc_reset_sync.sv",
    "rtl/csc_clock_gate.sv",
    "rtl/csc_symbol_bank.sv",
    "rtl/csc_tag_ram.sv",
    "rtl/csc_wdb_pipe.sv",
    "rtl/csc_gf_parity.sv",
    "rtl/csc_read_port.sv",
    "rtl/csc_read_merge.sv",
    "rtl/csc_req_in.sv",
    "rtl/csc_pipeline.sv",
    "rtl/csc_tag_array.sv",
    "rtl/csc_bank_array.sv",
    "rtl/csc_miss_queue.sv",
    "rtl/csc_fill_unit.sv",
    "rtl/csc_wt_queue.sv",
    "rtl/csc_check_queue.sv",
    "rtl/csc_config.sv",
    "rtl/chiffchaff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rclk_a",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rclk_b",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rclk_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rclk_b_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chiffchaff_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/chiffchaff_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide +also=set_invalidation",
      "+test=queues +also=pool_readers,upper_entries",
      "+test=port_reset +also=resends_beside_reset,reset_phases",
      "+test=core_reset",
      "+test=mismatch,config +also=mismatch_counts",
      "+test=latency,traffic_resets",
      "+test=stream_miss,stream_burst",
      "+test=model_cases",
      "+test=one_port,wt_saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chiffchaff_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
