// Transmit FIFO of whole four-lane rows from the core clock to the transmit clock.
module tarn_tx_fifo (
  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         write,
  input  logic [263:0] write_row,
  output logic         full,
  output logic [3:0]   count,
  output logic         tx_ready,

  // TRANSMIT SIDE
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         read,
  output logic [263:0] read_row,
  output logic         empty,
  output logic         core_ready,

  // SCAN
  input  logic         scan_mode
);

  // Eight rows cover the pointer round trip of about five rows and the lead that a packet's
  // tail gains on the wire.
  tarn_cdc_fifo #(
    .WIDTH (264),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk        (core_clk),
    .wr_rst_n      (core_rst_n),
    .wr_en         (write),
    .wr_data       (write_row),
    .wr_full       (full),
    .wr_count      (count),
    .wr_peer_ready (tx_ready),
    .rd_clk        (tx_clk),
    .rd_rst_n      (tx_rst_n),
    .rd_en         (read),
    .rd_data       (read_row),
    .rd_empty      (empty),
    .rd_peer_ready (core_ready),
    .rd_over_two   (),
    .test_enable   (scan_mode)
  );

endmodule
