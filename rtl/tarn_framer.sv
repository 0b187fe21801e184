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

  // An alignment row is asked for 448 rows after the last one. The longest packet and its end
  // take 35 more rows, which keeps the spacing within 512 rows.
  localparam logic [8:0] ALIGN_ROWS = 9'd448;

  // LINK STATE
  logic         active;
  logic         in_packet_q;
  logic         end_pending_q;
  logic         end_bad_q;
  logic         second_slot_q;
  logic [131:0] first_slot_q;     // lane 1 above lane 0
  logic         align_due_q;
  logic [8:0]   rows_q;
  logic         level_low_q;

  assign active = rst_n && tx_ready;

  // The count seen by the writer lags the reader, so it is registered once more without harm.
  always_ff @(posedge clk) begin
    level_low_q <= fifo_count < 4'd2;
  end

  // ROW CHOICE
  // A row that holds an END is written at once, filled with IDLE or the next START. A packet
  // starts with its first word beside the START, so only a data word waits in the first slot.
  logic        fc_first;
  logic        start_now;
  logic        starting;
  logic        put;
  logic        write;
  logic        aligning;
  logic        start_packet;
  logic        end_packet;
  logic [65:0] lane_block [4];
  logic [65:0] filler;
  logic [65:0] end_block;
  logic [65:0] word_high;
  logic [65:0] word_low;

  assign fc_first = fc_valid && fc_urgent;
  assign filler = fc_valid ? {CONTROL_HEADER, fc_block} : IDLE;
  assign start_now = word_valid && word_sop && !align_due_q;
  assign starting = start_now && !fc_first;
  assign end_block = end_bad_q ? END_BAD : END_GOOD;
  assign word_high = {DATA_HEADER, word_data[127:64]};
  assign word_low = {DATA_HEADER, word_data[63:0]};

  always_comb begin
    put = 1'b0;
    write = 1'b0;
    aligning = 1'b0;
    start_packet = 1'b0;
    end_packet = 1'b0;
    word_take = 1'b0;
    fc_take = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_block[lane] = IDLE;
    end
    if (end_pending_q && second_slot_q) begin
      lane_block[0] = end_block;
      lane_block[1] = starting ? START : filler;
      write = !fifo_full;
      end_packet = write;
      start_packet = write && starting;
      fc_take = write && !starting && fc_valid;
    end else if (end_pending_q) begin
      // An FC block that has waited too long goes beside the END and moves the START back.
      lane_block[0] = end_block;
      lane_block[1] = starting ? START : filler;
      lane_block[2] = starting ? word_high : IDLE;
      lane_block[3] = starting ? word_low : start_now ? START : IDLE;
      write = !fifo_full;
      end_packet = write;
      start_packet = write && start_now;
      word_take = write && starting;
      fc_take = write && !starting && fc_valid;
    end else if (in_packet_q) begin
      lane_block[0] = word_high;
      lane_block[1] = word_low;
      put = word_valid && !second_slot_q;
      write = word_valid && second_slot_q && !fifo_full;
      word_take = put || write;
    end else if (align_due_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_block[lane] = {CONTROL_HEADER, 8'h4B, 8'(lane), 48'h0};
      end
      write = !fifo_full;
      aligning = 1'b1;
    end else if (start_now) begin
      lane_block[0] = filler;
      lane_block[1] = START;
      lane_block[2] = word_high;
      lane_block[3] = word_low;
      write = !fifo_full;
      start_packet = write;
      word_take = write;
      fc_take = write && fc_valid;
    end else if (level_low_q) begin
      lane_block[0] = filler;
      write = !fifo_full;
      fc_take = write && fc_valid;
    end
    if (!active) begin
      put = 1'b0;
      write = 1'b0;
      start_packet = 1'b0;
      end_packet = 1'b0;
      word_take = 1'b0;
      fc_take = 1'b0;
    end
  end

  // ROW ASSEMBLY
  // Between packets the first slot is always free, so a whole row is built in one cycle.
  assign fifo_write = write;
  assign fifo_row = second_slot_q ? {lane_block[1], lane_block[0], first_slot_q}
                                  : {lane_block[3], lane_block[2], lane_block[1], lane_block[0]};

  always_ff @(posedge clk) begin
    if (put) begin
      first_slot_q <= {lane_block[1], lane_block[0]};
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
      if (put) begin
        second_slot_q <= 1'b1;
      end else if (write) begin
        second_slot_q <= 1'b0;
      end
      if (end_packet) begin
        end_pending_q <= 1'b0;
      end
      if (start_packet) begin
        in_packet_q <= 1'b1;
      end
      if (word_take && word_eop) begin
        in_packet_q <= 1'b0;
        end_pending_q <= 1'b1;
        end_bad_q <= word_bad;
      end
      if (write && aligning) begin
        align_due_q <= 1'b0;
        rows_q <= '0;
      end else if (write) begin
        rows_q <= rows_q + 9'd1;
        align_due_q <= align_due_q || rows_q + 9'd1 >= ALIGN_ROWS;
      end
    end
  end

endmodule
