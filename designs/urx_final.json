{
  "top": "urx",
  "files": [
    "rtl/urx_sync.sv",
    "rtl/urx_reset_sync.sv",
    "rtl/urx_clock_gate.sv",
    "rtl/urx_sram_2p.sv",
    "rtl/urx_sample_timing.sv",
    "rtl/urx_history_stream.sv",
    "rtl/urx_history.sv",
    "rtl/urx_cancel_channel.sv",
    "rtl/urx_cancel_spine.sv",
    "rtl/urx_canceller.sv",
    "rtl/urx_dfe.sv",
    "rtl/urx_receive.sv",
    "rtl/urx_ring_node.sv",
    "rtl/urx_regs.sv",
    "rtl/urx_config_sync.sv",
    "rtl/urx_status_sync.sv",
    "rtl/urx.sv"
  ],
  "inc": [],
  "defines": [
    "URX_FINAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "urx_tb",
    "files": [
      "tb/urx_model.sv",
      "tb/urx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=limits",
      "+test=phases",
      "+test=offsets",
      "+test=registers",
      "+test=dfe_isi",
      "+test=dfe_off",
      "+test=dfe_limits",
      "+test=dfe_resets",
      "+test=dfe_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/urx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/urx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
