{
  "top": "cc_top",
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
    "rtl/slice/cc_slice.sv",
    "rtl/top/cc_timestamp.sv",
    "rtl/top/cc_prefix_subtract.sv",
    "rtl/top/cc_ingress.sv",
    "rtl/top/cc_spine_stage.sv",
    "rtl/top/cc_row_station.sv",
    "rtl/top/cc_egress.sv",
    "rtl/top/cc_counters.sv",
    "rtl/top/cc_ahb_regs.sv",
    "rtl/top/cc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cc_top_tb",
    "files": [
      "tb/cc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=row3_rate",
      "+test=order",
      "+test=sack_recovery",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=handshake_reset",
      "+test=both_resets",
      "+test=ahb",
      "+test=timestamp",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "cc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "sdc/cc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
