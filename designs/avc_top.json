{
  "top": "avc_top",
  "files": [
    "rtl/avc_pkg.sv",
    "rtl/avc_apb_regs.sv",
    "rtl/avc_clock_gate.sv",
    "rtl/avc_collector.sv",
    "rtl/avc_core_regs.sv",
    "rtl/avc_distributor.sv",
    "rtl/avc_egress.sv",
    "rtl/avc_fifo.sv",
    "rtl/avc_ingress.sv",
    "rtl/avc_miss_arbiter.sv",
    "rtl/avc_pass_through.sv",
    "rtl/avc_reset_sync.sv",
    "rtl/avc_reset_tree.sv",
    "rtl/avc_shootdown.sv",
    "rtl/avc_slice.sv",
    "rtl/avc_slice_errors.sv",
    "rtl/avc_slice_issue.sv",
    "rtl/avc_slice_lookup.sv",
    "rtl/avc_slice_merge.sv",
    "rtl/avc_slice_output.sv",
    "rtl/avc_slice_queue.sv",
    "rtl/avc_slice_rmw.sv",
    "rtl/avc_slice_walk.sv",
    "rtl/avc_sram.sv",
    "rtl/avc_sync.sv",
    "rtl/avc_table_reader.sv",
    "rtl/avc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avc_tb",
    "files": [
      "model/avc_ref_pkg.sv",
      "tb/avc_tb_pkg.sv",
      "tb/avc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_chunk",
      "+test=latency",
      "+test=shootdown",
      "+test=shootdown_race",
      "+test=merge",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=table_valid",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/avc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "avc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/avc_top_func.sdc",
      "constraints/avc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}