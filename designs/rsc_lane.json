{
  "top": "rsc_lane",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc_clock_gate.sv",
    "rtl/rsc_ram_1r1w_128x64.sv",
    "rtl/rsc_bist_march.sv",
    "rtl/lane/rsc_meta_queue.sv",
    "rtl/lane/rsc_aging.sv",
    "rtl/lane/rsc_merger.sv",
    "rtl/lane/rsc_verdict_out.sv",
    "rtl/lane/rsc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsc_lane_tb",
    "files": [
      "tb/rsc_fault_pkg.sv",
      "tb/rsc_model_pkg.sv",
      "tb/rsc_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rate_depth2",
      "+test=rate",
      "+test=latency",
      "+test=same_flow",
      "+test=collisions",
      "+test=aging",
      "+test=credits",
      "+test=reset",
      "+test=bist"
    ],
    "seconds": 2
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsc_lane/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
