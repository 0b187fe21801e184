// Elastic buffer of one receive lane with its overflow report to the core.
module tarn_elastic_buffer
  import tarn_rx_pkg::*;
#(
  parameter int DEPTH = 6
) (
  // RECEIVE SIDE
  input  logic   rx_clk,
  input  logic   rx_rst_n,
  input  logic   write,
  input  entry_t write_entry,

  // CORE SIDE
  input  logic   core_clk,
  input  logic   core_rst_n,
  input  logic   read,
  input  logic   locked,
  output entry_t head,
  output logic   empty,
  output logic   over_two,      // three entries or more, as seen by the core
  output logic   rx_ready,
  output logic   overflow,

  // SCAN
  input  logic   scan_mode
);

  logic                       full;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic                       core_ready;
  logic                       written_q;
  logic                       overflow_q;
  logic                       overflow_ack;
  logic                       overflow_seen;
  logic                       overflow_ack_q;
  logic                       locked_seen;

  tarn_cdc_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk        (rx_clk),
    .wr_rst_n      (rx_rst_n),
    .wr_en         (write),
    .wr_data       (write_entry),
    .wr_full       (full),
    .wr_count      (count),
    .wr_peer_ready (core_ready),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n),
    .rd_en         (read),
    .rd_data       (head),
    .rd_empty      (empty),
    .rd_peer_ready (rx_ready),
    .rd_over_two   (over_two),
    .test_enable   (scan_mode)
  );

  // OVERFLOW REQUEST
  // Full also stands for a peer in reset or a writer still coming up, so only a block refused
  // after the first accepted one since reset counts, and only while the core takes blocks.
  // Before lock the deskew holds lanes at their alignment blocks and drops what it reads,
  // so a block refused then is not counted either.
  tarn_sync u_locked_sync (
    .clk (rx_clk),
    .d   (locked),
    .q   (locked_seen)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !core_ready) begin
      written_q <= 1'b0;
    end else if (write && !full) begin
      written_q <= 1'b1;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      overflow_q <= 1'b0;
    end else if (write && full && written_q && core_ready && locked_seen) begin
      overflow_q <= 1'b1;
    end else if (overflow_ack) begin
      overflow_q <= 1'b0;
    end
  end

  tarn_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_q),
    .q   (overflow_seen)
  );

  // The acknowledge runs in core reset too, so a request raised before the reset is
  // retired without reaching the sticky flag.
  always_ff @(posedge core_clk) begin
    overflow_ack_q <= overflow_seen;
  end

  tarn_sync u_overflow_ack_sync (
    .clk (rx_clk),
    .d   (overflow_ack_q),
    .q   (overflow_ack)
  );

  assign overflow = overflow_seen;

  logic unused_count;
  assign unused_count = ^count;

endmodule
