// Port partition with four receive lanes, the transmit stripe and their clock roots.
module tarn_port #(
  parameter int EB_DEPTH = 8
) (
  // PHY RECEIVE
  input  logic [3:0]   rx_clk,
  input  logic [255:0] rx_block,
  input  logic [7:0]   rx_header,
  input  logic         rx_rst_n,

  // PHY TRANSMIT
  input  logic         tx_clk,
  output logic [255:0] tx_block,
  output logic [7:0]   tx_header,
  input  logic         tx_rst_n,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // INGRESS WORD LINK
  output logic         ig_valid,
  output logic [127:0] ig_data,
  output logic         ig_sop,
  output logic         ig_eop,
  output logic         ig_bad,
  output logic [2:0]   ig_class,

  // LOOKUP REQUEST
  output logic         lk_valid,
  output logic [15:0]  lk_dlid,
  output logic [3:0]   lk_sl,

  // EGRESS WORD LINK
  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic         eg_bad,
  input  logic [3:0]   eg_vl,
  input  logic         eg_drop,
  output logic         eg_credit,

  // FLOW CONTROL
  input  logic         fc_release_valid,
  input  logic [2:0]   fc_release_class,
  input  logic [4:0]   fc_release_blocks,
  output logic         fc_fccl_valid,
  output logic [1:0]   fc_fccl_vl,
  output logic [11:0]  fc_fccl,

  // CONFIGURATION AND STATUS
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_vl_count,
  output logic         st_aligned,
  output logic         st_rx_ready,
  output logic         st_tx_ready,
  output logic         st_eb_overflow,
  output logic [15:0]  st_discards,
  output logic [15:0]  st_vcrc_errors,
  output logic [15:0]  st_framing_errors
);

  logic [3:0]  rx_clk_root;
  logic        tx_clk_root;
  logic        core_clk_root;
  logic        core_rst_sync_n;
  logic [47:0] adv_fccl;

  // CLOCK ROOTS
  tarn_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clk
    tarn_clock_mux u_rx_clk_mux (
      .clk_func  (rx_clk[lane]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (rx_clk_root[lane])
    );
  end

  tarn_clock_mux u_tx_clk_mux (
    .clk_func  (tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_root)
  );

  // CORE RESET
  tarn_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  // RECEIVE PATH
  tarn_rx_path #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_path (
    .rx_clk            (rx_clk_root),
    .rx_block          (rx_block),
    .rx_header         (rx_header),
    .rx_rst_n          (rx_rst_n),
    .scan_mode         (scan_mode),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_sync_n),
    .ig_valid          (ig_valid),
    .ig_data           (ig_data),
    .ig_sop            (ig_sop),
    .ig_eop            (ig_eop),
    .ig_bad            (ig_bad),
    .ig_class          (ig_class),
    .lk_valid          (lk_valid),
    .lk_dlid           (lk_dlid),
    .lk_sl             (lk_sl),
    .fc_release_valid  (fc_release_valid),
    .fc_release_class  (fc_release_class),
    .fc_release_blocks (fc_release_blocks),
    .fc_fccl_valid     (fc_fccl_valid),
    .fc_fccl_vl        (fc_fccl_vl),
    .fc_fccl           (fc_fccl),
    .cfg_enable        (cfg_enable),
    .cfg_vl_count      (cfg_vl_count),
    .st_aligned        (st_aligned),
    .st_rx_ready       (st_rx_ready),
    .st_eb_overflow    (st_eb_overflow),
    .st_discards       (st_discards),
    .st_vcrc_errors    (st_vcrc_errors),
    .st_framing_errors (st_framing_errors),
    .adv_fccl          (adv_fccl)
  );

  // TRANSMIT PATH
  tarn_tx_path u_tx_path (
    .tx_clk       (tx_clk_root),
    .tx_rst_n     (tx_rst_n),
    .scan_mode    (scan_mode),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_rst_sync_n),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_bad       (eg_bad),
    .eg_vl        (eg_vl),
    .eg_drop      (eg_drop),
    .eg_credit    (eg_credit),
    .adv_fccl     (adv_fccl),
    .cfg_enable   (cfg_enable),
    .cfg_vl_count (cfg_vl_count),
    .tx_block     (tx_block),
    .tx_header    (tx_header),
    .st_tx_ready  (st_tx_ready)
  );

  // SCAN
  // The chains are stitched after synthesis, so scan_in and scan_en have no load until then.
  logic unused_scan;

  assign unused_scan = ^{scan_in, scan_en};
  assign scan_out = '0;

endmodule
