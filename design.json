{
  "top": "mirid_rsc",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc_sync.sv",
    "rtl/rsc_rst_sync.sv",
    "rtl/rsc_clock_gate.sv",
    "rtl/rsc_ram_1r1w_128x64.sv",
    "rtl/rsc_ram_sp_256x128.sv",
    "rtl/rsc_bist_march.sv",
    "rtl/lane/rsc_meta_queue.sv",
    "rtl/lane/rsc_aging.sv",
    "rtl/lane/rsc_merger.sv",
    "rtl/lane/rsc_verdict_out.sv",
    "rtl/lane/rsc_lane.sv",
    "rtl/top/rsc_walker_header.sv",
    "rtl/top/rsc_walker_payload.sv",
    "rtl/top/rsc_walker_summary.sv",
    "rtl/top/rsc_walker.sv",
    "rtl/top/rsc_crc_partial.sv",
    "rtl/top/rsc_distributor.sv",
    "rtl/top/rsc_link_queue.sv",
    "rtl/top/rsc_link.sv",
    "rtl/top/rsc_staging.sv",
    "rtl/top/rsc_builder_fifo.sv",
    "rtl/top/rsc_builder_payload.sv",
    "rtl/top/rsc_dsc_stream.sv",
    "rtl/top/rsc_builder.sv",
    "rtl/top/rsc_ctrl_fab.sv",
    "rtl/top/rsc_ctrl_core.sv",
    "rtl/top/rsc_tap.sv",
    "rtl/top/rsc_bist_ctrl.sv",
    "rtl/top/mirid_rsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mirid_rsc_tb",
    "files": [
      "tb/rsc_fault_pkg.sv",
      "tb/rsc_model_pkg.sv",
      "tb/mirid_rsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=merge_rules",
      "+test=frames",
      "+test=aging",
      "+test=backpressure",
      "+test=own_close",
      "+test=registers",
      "+test=reset_domains",
      "+test=reset_crossing",
      "+test=tap_bist",
      "+test=closes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rsc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mirid_rsc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
