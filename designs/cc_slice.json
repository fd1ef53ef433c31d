{
  "top": "cc_slice",
  "files": [
    "rtl/common/cc_clock_gate.sv",
    "rtl/common/cc_sync.sv",
    "rtl/common/cc_sram_256x128.sv",
    "rtl/common/cc_sram_256x64.sv",
    "rtl/slice/cc_issue.sv",
    "rtl/slice/cc_divider.sv",
    "rtl/slice/cc_rtt.sv",
    "rtl/slice/cc_window.sv",
    "rtl/slice/cc_csa_tree.sv",
    "rtl/slice/cc_scoreboard.sv",
    "rtl/slice/cc_recovery.sv",
    "rtl/slice/cc_output.sv",
    "rtl/slice/cc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cc_slice_tb",
    "files": [
      "tb/cc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reread",
      "+test=burst",
      "+test=sack",
      "+test=recovery",
      "+test=old_ack",
      "+test=backpressure",
      "+test=reset",
      "+test=config",
      "+test=scoreboard",
      "+test=rfc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "sdc/cc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_ack_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
