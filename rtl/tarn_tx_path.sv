// Transmit path from the egress word link to the four transmit lanes.
module tarn_tx_path (
  // TRANSMIT CLOCK
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         scan_mode,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // EGRESS WORD LINK
  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic         eg_bad,
  input  logic [3:0]   eg_vl,
  input  logic         eg_drop,
  output logic         eg_credit,

  // FLOW CONTROL AND CONFIGURATION
  input  logic [47:0]  adv_fccl,
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_vl_count,

  // PHY AND STATUS
  output logic [255:0] tx_block,
  output logic [7:0]   tx_header,
  output logic         st_tx_ready
);

  logic         tx_rst_sync_n;
  logic         tx_up;
  logic         fifo_core_rst_n;
  logic         enable_start;
  logic         tx_ready;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_sop;
  logic         word_eop;
  logic         word_bad;
  logic         word_take;
  logic [47:0]  fctbs;
  logic         fc_valid;
  logic         fc_urgent;
  logic [63:0]  fc_block;
  logic         fc_take;
  logic         fifo_write;
  logic [263:0] fifo_write_row;
  logic         fifo_full;
  logic [3:0]   fifo_count;
  logic         fifo_read;
  logic [263:0] fifo_read_row;
  logic         fifo_empty;
  logic         core_ready;

  // TRANSMIT RESET
  tarn_reset_sync u_tx_rst_sync (
    .clk       (tx_clk),
    .arst_n    (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (tx_rst_sync_n)
  );

  // CORE SIDE
  tarn_egress u_egress (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_sop      (eg_sop),
    .eg_eop      (eg_eop),
    .eg_bad      (eg_bad),
    .eg_vl       (eg_vl),
    .eg_drop     (eg_drop),
    .eg_credit   (eg_credit),
    .tx_ready    (tx_up),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_sop    (word_sop),
    .word_eop    (word_eop),
    .word_bad    (word_bad),
    .word_take   (word_take),
    .fctbs_clear (enable_start),
    .fctbs       (fctbs)
  );

  tarn_fc_gen u_fc_gen (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_vl_count (cfg_vl_count),
    .adv_fccl     (adv_fccl),
    .fctbs        (fctbs),
    .fc_valid     (fc_valid),
    .fc_urgent    (fc_urgent),
    .fc_block     (fc_block),
    .fc_take      (fc_take),
    .enable_start (enable_start)
  );

  tarn_framer u_framer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .tx_ready   (tx_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_sop   (word_sop),
    .word_eop   (word_eop),
    .word_bad   (word_bad),
    .word_take  (word_take),
    .fc_valid   (fc_valid),
    .fc_urgent  (fc_urgent),
    .fc_block   (fc_block),
    .fc_take    (fc_take),
    .fifo_full  (fifo_full),
    .fifo_count (fifo_count),
    .fifo_write (fifo_write),
    .fifo_row   (fifo_write_row)
  );

  // CROSSING
  // The core side of the FIFO is held in reset while the transmit side is, so both pointers
  // restart together and no row from before a transmit reset is sent after it. The egress and
  // the status follow the transmit reset alone, through a synchronizer that a core reset does
  // not clear, so a packet is dropped exactly while st_tx_ready reads 0. The framer waits for the
  // FIFO handshake.
  tarn_sync u_tx_up_sync (
    .clk (core_clk),
    .d   (tx_rst_sync_n),
    .q   (tx_up)
  );

  assign fifo_core_rst_n = core_rst_n && tx_up;

  tarn_tx_fifo u_tx_fifo (
    .core_clk   (core_clk),
    .core_rst_n (fifo_core_rst_n),
    .write      (fifo_write),
    .write_row  (fifo_write_row),
    .full       (fifo_full),
    .count      (fifo_count),
    .tx_ready   (tx_ready),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_sync_n),
    .read       (fifo_read),
    .read_row   (fifo_read_row),
    .empty      (fifo_empty),
    .core_ready (core_ready),
    .scan_mode  (scan_mode)
  );

  // TRANSMIT SIDE
  tarn_tx_lane u_tx_lane (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .fifo_empty (fifo_empty),
    .fifo_row   (fifo_read_row),
    .core_ready (core_ready),
    .fifo_read  (fifo_read),
    .tx_block   (tx_block),
    .tx_header  (tx_header)
  );

  assign st_tx_ready = tx_up;

endmodule
