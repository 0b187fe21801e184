// Framing of packets, flow-control blocks and alignment rows into transmit rows.
module tarn_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_ready,

  // WORDS FROM THE EGRESS
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic         word_bad,
  output logic         word_take,

  // FLOW-CONTROL BLOCK
  input  logic         fc_valid,
  input  logic         fc_urgent,
  input  logic [63:0]  fc_block,
  output logic         fc_take,

  // TRANSMIT FIFO
  input  logic         fifo_full,
  input  logic [3:0]   fifo_count,
  output logic         fifo_write,
  output logic [263:0] fifo_row
);

  localparam logic [1:0] DATA_HEADER = 2'b01;
  localparam logic [1:0] CONTROL_HEADER = 2'b10;
  localparam logic [65:0] IDLE = {CONTROL_HEADER, 8'h1E, 56'h0};
  localparam logic [65:0] START = {CONTROL_HEADER, 8'h78, 56'h0};
  localparam logic [65:0] END_GOOD = {CONTROL_HEADER, 8'h87, 56'h0};
  localparam logic [65:0] END_BAD = {CONTROL_HEADER, 8'h99, 56'h0};
  localparam logic [263:0] ALIGN_ROW = {
    CONTROL_HEADER, 8'h4B, 8'd3, 48'h0,
    CONTROL_HEADER, 8'h4B, 8'd2, 48'h0,
    CONTROL_HEADER, 8'h4B, 8'd1, 48'h0,
    CONTROL_HEADER, 8'h4B, 8'd0, 48'h0
  };

  // An alignment row is asked for 448 rows after the last one. The longest packet and its end
  // take 35 more rows, which keeps the spacing within 512 rows.
  localparam logic [8:0] ALIGN_ROWS = 9'd448;

  // LINK STATE
  logic       active;
  logic       in_packet_q;
  logic       end_pending_q;
  logic       end_bad_q;
  logic       second_slot_q;
  logic [131:0] first_slot_q;     // lane 1 above lane 0
  logic       align_due_q;
  logic [8:0] rows_q;
  logic       level_low_q;

  assign active = rst_n && tx_ready;

  // The count seen by the writer lags the reader, so it is registered once more without harm.
  always_ff @(posedge clk) begin
    level_low_q <= fifo_count < 4'd2;
  end

  // SLOT CHOICE
  logic        can_emit;
  logic        fc_first;
  logic        start_now;
  logic        emit;
  logic        emit_align;
  logic        start_packet;
  logic        end_packet;
  logic [65:0] first_block;
  logic [65:0] second_block;
  logic [65:0] filler;

  assign can_emit = !second_slot_q || !fifo_full;
  assign fc_first = fc_valid && fc_urgent;
  assign filler = fc_valid ? {CONTROL_HEADER, fc_block} : IDLE;
  assign start_now = word_valid && word_sop && !align_due_q;

  always_comb begin
    emit = 1'b0;
    emit_align = 1'b0;
    start_packet = 1'b0;
    end_packet = 1'b0;
    word_take = 1'b0;
    fc_take = 1'b0;
    first_block = IDLE;
    second_block = IDLE;
    if (end_pending_q) begin
      // END slot, with the next START beside it unless a waiting FC block goes first
      first_block = end_bad_q ? END_BAD : END_GOOD;
      if (start_now && !fc_first) begin
        second_block = START;
        start_packet = 1'b1;
      end else begin
        second_block = filler;
        fc_take = fc_valid;
      end
      emit = can_emit && (start_now || level_low_q || align_due_q || fc_first);
      end_packet = emit;
    end else if (in_packet_q) begin
      first_block = {DATA_HEADER, word_data[127:64]};
      second_block = {DATA_HEADER, word_data[63:0]};
      emit = can_emit && word_valid;
      word_take = emit;
    end else if (align_due_q && !second_slot_q) begin
      emit_align = !fifo_full;
    end else begin
      first_block = filler;
      fc_take = fc_valid;
      if (start_now) begin
        second_block = START;
        start_packet = 1'b1;
      end
      emit = can_emit && (start_now || level_low_q || align_due_q);
    end
    if (!active || !emit) begin
      start_packet = 1'b0;
      end_packet = 1'b0;
      word_take = 1'b0;
      fc_take = 1'b0;
    end
    if (!active) begin
      emit_align = 1'b0;
    end
  end

  // ROW ASSEMBLY
  assign fifo_write = active && (emit_align || (emit && second_slot_q));
  assign fifo_row = emit_align ? ALIGN_ROW : {second_block, first_block, first_slot_q};

  always_ff @(posedge clk) begin
    if (emit && !second_slot_q) begin
      first_slot_q <= {second_block, first_block};
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      in_packet_q <= 1'b0;
      end_pending_q <= 1'b0;
      second_slot_q <= 1'b0;
      align_due_q <= 1'b1;
      rows_q <= '0;
    end else begin
      if (emit) begin
        second_slot_q <= !second_slot_q;
      end
      if (start_packet) begin
        in_packet_q <= 1'b1;
      end
      if (word_take && word_eop) begin
        in_packet_q <= 1'b0;
        end_pending_q <= 1'b1;
        end_bad_q <= word_bad;
      end
      if (end_packet) begin
        end_pending_q <= 1'b0;
      end
      if (emit_align) begin
        align_due_q <= 1'b0;
        rows_q <= '0;
      end else if (fifo_write) begin
        rows_q <= rows_q + 9'd1;
        align_due_q <= align_due_q || rows_q + 9'd1 >= ALIGN_ROWS;
      end
    end
  end

endmodule
