{
  "top": "tarn_ctr",
  "files": [
    "rtl/tarn_vcrc_pkg.sv",
    "rtl/tarn_rx_pkg.sv",
    "rtl/tarn_vlbuf_pkg.sv",
    "rtl/tarn_ahb_slave.sv",
    "rtl/tarn_cdc_fifo.sv",
    "rtl/tarn_class_sched.sv",
    "rtl/tarn_clock_gate.sv",
    "rtl/tarn_clock_mux.sv",
    "rtl/tarn_crossbar.sv",
    "rtl/tarn_ctr.sv",
    "rtl/tarn_deskew_pack.sv",
    "rtl/tarn_downlink.sv",
    "rtl/tarn_egress.sv",
    "rtl/tarn_elastic_buffer.sv",
    "rtl/tarn_fc_gen.sv",
    "rtl/tarn_framer.sv",
    "rtl/tarn_grant.sv",
    "rtl/tarn_ingress_vcrc.sv",
    "rtl/tarn_input.sv",
    "rtl/tarn_lookup.sv",
    "rtl/tarn_output.sv",
    "rtl/tarn_parser.sv",
    "rtl/tarn_port.sv",
    "rtl/tarn_reader.sv",
    "rtl/tarn_regs.sv",
    "rtl/tarn_reset_bypass.sv",
    "rtl/tarn_reset_sync.sv",
    "rtl/tarn_rx_lane.sv",
    "rtl/tarn_rx_path.sv",
    "rtl/tarn_sync.sv",
    "rtl/tarn_tx_fifo.sv",
    "rtl/tarn_tx_lane.sv",
    "rtl/tarn_tx_path.sv",
    "rtl/tarn_uplink.sv",
    "rtl/tarn_vlbuf_desc.sv",
    "rtl/tarn_vlbuf_ram.sv",
    "rtl/tarn_vlbuf_write.sv"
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
      "port": "rx_clk[4]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[8]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[9]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[10]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[11]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[12]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[13]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[14]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[15]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[16]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[17]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[18]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[19]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[20]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[21]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[22]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[23]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[24]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[25]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[26]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[27]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[28]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[29]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[30]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "rx_clk[31]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[0]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[1]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[2]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[3]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[4]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[5]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[6]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk[7]",
      "period_ns": 2.56,
      "target_ns": 2.5597
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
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
    "top": "tarn_ctr_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "model/tarn_model_pkg.sv",
      "model/tarn_ctr_model_pkg.sv",
      "tb/tarn_ctr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ppm +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_rx +seed=1",
      "+test=reset_tx +seed=1",
      "+test=reset_hclk +seed=1",
      "+test=errors +seed=1",
      "+test=contention +seed=1",
      "+test=permits +seed=1",
      "+test=lookup +seed=1",
      "+test=hoq +seed=1",
      "+test=arbiter +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tarn_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "tarn_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tarn_ctr.func.sdc"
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
