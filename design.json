{
  "top": "ttu",
  "files": [
    "rtl/ttu_pkg.sv",
    "rtl/ttu.sv",
    "rtl/ttu_action.sv",
    "rtl/ttu_clock_buffer.sv",
    "rtl/ttu_clock_gate.sv",
    "rtl/ttu_clock_mux.sv",
    "rtl/ttu_clock_reset.sv",
    "rtl/ttu_delay.sv",
    "rtl/ttu_edit.sv",
    "rtl/ttu_filter.sv",
    "rtl/ttu_hash.sv",
    "rtl/ttu_ingress.sv",
    "rtl/ttu_lane.sv",
    "rtl/ttu_lane_counters.sv",
    "rtl/ttu_lane_update.sv",
    "rtl/ttu_mbist.sv",
    "rtl/ttu_regs.sv",
    "rtl/ttu_resolve.sv",
    "rtl/ttu_sram_2048x39.sv",
    "rtl/ttu_sram_256x128.sv",
    "rtl/ttu_sync.sv",
    "rtl/ttu_table.sv",
    "rtl/ttu_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttu_tb",
    "files": [
      "model/ttu_model.sv",
      "tb/ttu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=traffic",
      "+test=commands",
      "+test=ordering",
      "+test=edit",
      "+test=default",
      "+test=regs",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=bist_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ttu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ttu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}