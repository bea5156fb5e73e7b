{
  "top": "ilkn_bridge",
  "files": [
    "rtl/ilkn_crc_pkg.sv",
    "rtl/ilkn_pkg.sv",
    "rtl/ilkn_sync.sv",
    "rtl/ilkn_reset_sync.sv",
    "rtl/ilkn_clock_mux.sv",
    "rtl/ilkn_clock_invert.sv",
    "rtl/ilkn_sram_256x128.sv",
    "rtl/ilkn_regfile_128x64.sv",
    "rtl/ilkn_banks.sv",
    "rtl/clk_rst.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_queue.sv",
    "rtl/tx_sched.sv",
    "rtl/tx_calendar.sv",
    "rtl/tx_burst.sv",
    "rtl/tx_stripe.sv",
    "rtl/tx_lane.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_align.sv",
    "rtl/rx_burst.sv",
    "rtl/rx_queue.sv",
    "rtl/rx_egress.sv",
    "rtl/cfg_regs.sv",
    "rtl/ilkn_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "rx_clk_a",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "rx_clk_b",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilkn_bridge_tb",
    "files": [
      "macros/fakeram_256x128.v",
      "macros/fakeregfile_128x64.v",
      "tb/ilkn_bench_pkg.sv",
      "tb/ilkn_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=xoff",
      "+test=reset",
      "+test=lane_errors",
      "+test=credits",
      "+test=config",
      "+test=queue_depth",
      "+test=far_die",
      "+test=calendar",
      "+test=overflow",
      "+test=saturation",
      "+test=bringup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilkn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
