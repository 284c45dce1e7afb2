{
  "top": "avc_top",
  "files": [
    "build/fix2/src/rtl/avc_pkg.sv",
    "build/fix2/src/rtl/avc_apb_regs.sv",
    "build/fix2/src/rtl/avc_clock_gate.sv",
    "build/fix2/src/rtl/avc_collector.sv",
    "build/fix2/src/rtl/avc_core_regs.sv",
    "build/fix2/src/rtl/avc_distributor.sv",
    "build/fix2/src/rtl/avc_egress.sv",
    "build/fix2/src/rtl/avc_fifo.sv",
    "build/fix2/src/rtl/avc_ingress.sv",
    "build/fix2/src/rtl/avc_miss_arbiter.sv",
    "build/fix2/src/rtl/avc_pass_through.sv",
    "build/fix2/src/rtl/avc_reset_sync.sv",
    "build/fix2/src/rtl/avc_reset_tree.sv",
    "build/fix2/src/rtl/avc_shootdown.sv",
    "build/fix2/src/rtl/avc_slice.sv",
    "build/fix2/src/rtl/avc_slice_errors.sv",
    "build/fix2/src/rtl/avc_slice_issue.sv",
    "build/fix2/src/rtl/avc_slice_lookup.sv",
    "build/fix2/src/rtl/avc_slice_merge.sv",
    "build/fix2/src/rtl/avc_slice_output.sv",
    "build/fix2/src/rtl/avc_slice_queue.sv",
    "build/fix2/src/rtl/avc_slice_rmw.sv",
    "build/fix2/src/rtl/avc_slice_walk.sv",
    "build/fix2/src/rtl/avc_sram.sv",
    "build/fix2/src/rtl/avc_sync.sv",
    "build/fix2/src/rtl/avc_table_reader.sv",
    "build/fix2/src/rtl/avc_top.sv"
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
      "build/fix2/src/model/avc_ref_pkg.sv",
      "build/fix2/src/tb/avc_tb_pkg.sv",
      "build/fix2/src/tb/avc_tb.sv"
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
  "model": "build/fix2/src/model/avc_ref_pkg.sv",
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
