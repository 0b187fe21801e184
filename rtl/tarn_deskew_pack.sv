// Lane deskew on alignment rows and packing of rows into word slots.
module tarn_deskew_pack
  import tarn_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // LANE HEADS
  input  entry_t [3:0] head,
  input  logic [3:0]   empty,
  input  logic [3:0]   over_two,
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
  entry_t [3:0] row_q;
  logic [3:0]   row_valid_q;
  logic [3:0]   row_align;
  logic [3:0]   row_misalign;
  logic         row_full;
  logic         row_is_align;
  logic         row_broken;
  logic         row_emit;
  logic         second_pending_q;
  logic [3:0]   row_free;
  logic         aligned_q;
  logic         lock;
  logic         unlock;
  logic         too_far;
  logic         give_up;

  // HEAD DECODE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign head_align[lane] = !empty[lane] && head[lane][CONTROL_BIT]
                              && head[lane][KIND_LSB+:3] == KIND_ALIGN;
    assign row_align[lane] = row_q[lane][CONTROL_BIT] && row_q[lane][KIND_LSB+:3] == KIND_ALIGN;
    assign row_misalign[lane] = row_q[lane][CONTROL_BIT]
                                && row_q[lane][KIND_LSB+:3] == KIND_MISALIGN;
  end

  // ROW CHECK
  // While the second slot leaves, the row mixes two rows and is not judged.
  assign row_full = row_valid_q == 4'b1111 && !second_pending_q;
  assign row_is_align = row_align == 4'b1111;
  assign row_broken = (row_align | row_misalign) != 4'b0000 && !row_is_align;
  assign row_emit = aligned_q && rx_ready && row_full && !row_is_align && !row_broken;

  // SKEW LIMIT
  // A lane holding its ALIGN does not read, so three entries in its buffer are three blocks
  // written after that ALIGN. All buffers are seen through synchronizers of one depth, so the
  // skew counts in lane blocks at any phase of core_clk. Such a row is dropped at once.
  assign too_far = (row_valid_q & over_two) != 4'b0000;
  assign give_up = !aligned_q && too_far;

  assign lock = !aligned_q && rx_ready && row_valid_q == 4'b1111 && !too_far;
  assign unlock = aligned_q && (!rx_ready || (row_full && row_broken));

  // LANE STAGE
  // Each lane moves its head into the row as soon as its place is free, which empties the
  // elastic buffers of the early lanes while the row waits for the late one. The second
  // slot stays in the row for one more cycle, so rows leave at most every other cycle.
  // Before lock a lane drops every block up to an alignment block and keeps that one here.
  for (genvar lane = 0; lane < 4; lane++) begin : g_free
    if (lane < 2) begin : g_first
      assign row_free[lane] = !row_valid_q[lane] || row_emit || (row_full && row_is_align);
    end else begin : g_second
      assign row_free[lane] = !row_valid_q[lane] || second_pending_q || (row_full && row_is_align);
    end
  end

  always_comb begin
    if (aligned_q) begin
      read = (rx_ready && !unlock) ? (~empty & row_free) : 4'b0000;
    end else if (rx_ready) begin
      read = ~empty & ~row_valid_q;
    end else begin
      read = 4'b0000;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage
    logic taken;

    assign taken = (lane < 2) ? row_emit : second_pending_q;

    always_ff @(posedge clk) begin
      if (!rst_n || !rx_ready || lock || unlock || give_up) begin
        row_valid_q[lane] <= 1'b0;
      end else if (read[lane]) begin
        row_valid_q[lane] <= aligned_q || head_align[lane];
      end else if (taken || (row_full && row_is_align)) begin
        row_valid_q[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (read[lane]) begin
        row_q[lane] <= head[lane];
      end
    end
  end

  // ALIGNMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
    end else if (lock) begin
      aligned_q <= 1'b1;
    end else if (unlock) begin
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
      if (unlock) begin
        slot_abort <= 1'b1;
      end else if (row_emit) begin
        slot_valid <= 1'b1;
        second_pending_q <= 1'b1;
      end else if (second_pending_q) begin
        slot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_emit) begin
      slot_first <= row_q[0];
      slot_second <= row_q[1];
    end else if (second_pending_q) begin
      slot_first <= row_q[2];
      slot_second <= row_q[3];
    end
  end

  assign aligned = aligned_q;

endmodule
