{
  "top": "tarn_port",
  "files": [
    "rtl/tarn_vcrc_pkg.sv",
    "rtl/tarn_rx_pkg.sv",
    "rtl/tarn_cdc_fifo.sv",
    "rtl/tarn_clock_gate.sv",
    "rtl/tarn_clock_mux.sv",
    "rtl/tarn_deskew_pack.sv",
    "rtl/tarn_egress.sv",
    "rtl/tarn_elastic_buffer.sv",
    "rtl/tarn_fc_gen.sv",
    "rtl/tarn_framer.sv",
    "rtl/tarn_ingress_vcrc.sv",
    "rtl/tarn_parser.sv",
    "rtl/tarn_port.sv",
    "rtl/tarn_reset_bypass.sv",
    "rtl/tarn_reset_sync.sv",
    "rtl/tarn_rx_lane.sv",
    "rtl/tarn_rx_path.sv",
    "rtl/tarn_sync.sv",
    "rtl/tarn_tx_fifo.sv",
    "rtl/tarn_tx_lane.sv",
    "rtl/tarn_tx_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.5597
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarn_port_tb",
    "files": [
      "model/tarn_model_pkg.sv",
      "tb/tarn_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=errors",
      "+test=vl15",
      "+test=fc",
      "+test=egress",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=enable_abr",
      "+test=skew"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tarn_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tarn_port.func.sdc"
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
