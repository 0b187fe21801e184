// Transmit lane output registers with the open-packet state kept in the transmit clock.
module tarn_tx_lane (
  input  logic         clk,
  input  logic         rst_n,

  // TRANSMIT FIFO
  input  logic         fifo_empty,
  input  logic [263:0] fifo_row,
  input  logic         core_ready,
  output logic         fifo_read,

  // PHY
  output logic [255:0] tx_block,
  output logic [7:0]   tx_header
);

  localparam logic [1:0] CONTROL_HEADER = 2'b10;
  localparam logic [7:0] START_TYPE = 8'h78;
  localparam logic [65:0] IDLE = {CONTROL_HEADER, 8'h1E, 56'h0};
  localparam logic [65:0] FILL = {CONTROL_HEADER, 8'h2D, 56'h0};
  localparam logic [65:0] END_BAD = {CONTROL_HEADER, 8'h99, 56'h0};

  // OPEN PACKET
  // Any control block other than START closes the packet for the receiver, so it closes the
  // flag too. Rows are whole, so the next even stream position is always lane 0.
  logic       open_q;
  logic       open_next;
  logic [3:0] start_block;
  logic [3:0] control_block;

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    assign control_block[lane] = fifo_row[66*lane+65 -: 2] == CONTROL_HEADER;
    assign start_block[lane] = control_block[lane] && fifo_row[66*lane+63 -: 8] == START_TYPE;
  end

  always_comb begin
    open_next = open_q;
    for (int lane = 0; lane < 4; lane++) begin
      if (control_block[lane]) begin
        open_next = start_block[lane];
      end
    end
  end

  // OUTPUT ROW
  logic         cut;
  logic [263:0] row_q;

  assign fifo_read = !fifo_empty;
  assign cut = !core_ready && open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      row_q <= {4{FILL}};
    end else if (!fifo_empty) begin
      open_q <= open_next;
      row_q <= fifo_row;
    end else if (cut) begin
      open_q <= 1'b0;
      row_q <= {IDLE, IDLE, IDLE, END_BAD};
    end else begin
      row_q <= {4{FILL}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign tx_header[2*lane+1:2*lane] = row_q[66*lane+65 -: 2];
    assign tx_block[64*lane+63:64*lane] = row_q[66*lane+63 -: 64];
  end

endmodule
