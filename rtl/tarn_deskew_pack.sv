// Lane deskew on alignment rows and packing of rows into word slots.
module tarn_deskew_pack
  import tarn_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // LANE HEADS
  input  entry_t [3:0] head,
  input  logic [3:0]   empty,
  input  logic         rx_ready,
  output logic [3:0]   read,

  // SLOTS
  output logic         slot_valid,
  output entry_t       slot_first,
  output entry_t       slot_second,
  output logic         slot_abort,

  output logic         aligned
);

  logic [3:0]   head_align;
  logic [3:0]   row_align;
  logic [3:0]   row_misalign;
  logic         row_ready;
  logic         pop_row;
  logic         popped_q;
  entry_t [3:0] row_q;
  logic         row_valid_q;
  logic         second_pending_q;
  logic         row_is_align;
  logic         row_broken;
  logic         aligned_q;

  // HEAD DECODE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign head_align[lane] = !empty[lane] && head[lane][CONTROL_BIT]
                              && head[lane][KIND_LSB+:3] == KIND_ALIGN;
    assign row_align[lane] = row_q[lane][CONTROL_BIT] && row_q[lane][KIND_LSB+:3] == KIND_ALIGN;
    assign row_misalign[lane] = row_q[lane][CONTROL_BIT]
                                && row_q[lane][KIND_LSB+:3] == KIND_MISALIGN;
  end

  assign row_ready = rx_ready && empty == 4'b0000;

  // POP
  // Rows come at most every other cycle at line rate, so an aligned row pop waits one cycle
  // after the last and both slots of a row leave before the next row is taken.
  always_comb begin
    pop_row = 1'b0;
    read = 4'b0000;
    if (aligned_q) begin
      pop_row = row_ready && !popped_q;
      read = {4{pop_row}};
    end else if (rx_ready) begin
      if (head_align == 4'b1111) begin
        read = 4'b1111;
      end else begin
        read = ~empty & ~head_align;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      popped_q <= pop_row;
      row_valid_q <= pop_row;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_row) begin
      row_q <= head;
    end
  end

  // ROW CHECK
  assign row_is_align = row_align == 4'b1111;
  assign row_broken = (row_align | row_misalign) != 4'b0000 && !row_is_align;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
    end else if (!aligned_q) begin
      aligned_q <= rx_ready && head_align == 4'b1111;
    end else if (!rx_ready || (row_valid_q && row_broken)) begin
      aligned_q <= 1'b0;
    end
  end

  // SLOT OUTPUT
  // Losing the lanes ends the stream with an abort in place of the slots still held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_abort <= 1'b0;
      second_pending_q <= 1'b0;
    end else begin
      slot_valid <= 1'b0;
      slot_abort <= 1'b0;
      second_pending_q <= 1'b0;
      if (aligned_q && (!rx_ready || (row_valid_q && row_broken))) begin
        slot_abort <= 1'b1;
      end else if (row_valid_q && !row_is_align) begin
        slot_valid <= 1'b1;
        second_pending_q <= 1'b1;
      end else if (second_pending_q) begin
        slot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid_q) begin
      slot_first <= row_q[0];
      slot_second <= row_q[1];
    end else if (second_pending_q) begin
      slot_first <= row_q[2];
      slot_second <= row_q[3];
    end
  end

  assign aligned = aligned_q;

endmodule
