// Packet descriptors of one port's VL buffer, indexed by start block.
module tarn_vlbuf_desc (
  input  logic       clk,

  // PACKET START
  input  logic       init_en,
  input  logic [5:0] init_block,
  input  logic [3:0] init_sl,
  input  logic [4:0] init_blocks,

  // PACKET END
  input  logic       end_en,
  input  logic [5:0] end_block,
  input  logic [7:0] end_last,
  input  logic       end_bad,

  // LOOKUP RESULT
  input  logic       result_en,
  input  logic [5:0] result_block,
  input  logic [3:0] result_port,

  // READ PORT
  input  logic [5:0] read_block,
  output logic [3:0] read_sl,
  output logic [4:0] read_blocks,
  output logic [7:0] read_last,
  output logic       read_bad,
  output logic [3:0] read_result,
  output logic       read_result_valid,

  // SCAN
  input  logic       test_enable    // keeps every row clocked in shift
);

  // Entries need no reset because a packet's start writes every field that
  // is read before its end or its lookup result.
  logic [3:0] sl [64];
  logic [4:0] blocks [64];
  logic [7:0] last [64];
  logic       bad [64];
  logic [3:0] result [64];
  logic       result_valid [64];

  // ROWS
  // A packet's start, end and lookup result are written in different cycles, so each row
  // has a gated clock for each of these field groups. The kit has no enable flip-flop, and
  // the gates take the place of a multiplexer on every bit. The result's valid flag is
  // written by both the start and the result, and stays on the free-running clock.
  for (genvar i = 0; i < 64; i++) begin : g_row
    logic       init_hit;
    logic       end_hit;
    logic       result_hit;
    logic       init_clk;
    logic       end_clk;
    logic       result_clk;
    logic [3:0] sl_q;
    logic [4:0] blocks_q;
    logic [7:0] last_q;
    logic       bad_q;
    logic [3:0] result_q;
    logic       result_valid_q;

    assign init_hit = init_en && init_block == 6'(i);
    assign end_hit = end_en && end_block == 6'(i);
    assign result_hit = result_en && result_block == 6'(i);

    tarn_clock_gate u_init_gate (
      .clk         (clk),
      .enable      (init_hit),
      .test_enable (test_enable),
      .gated_clk   (init_clk)
    );

    tarn_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_hit),
      .test_enable (test_enable),
      .gated_clk   (end_clk)
    );

    tarn_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_hit),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge init_clk) begin
      sl_q <= init_sl;
      blocks_q <= init_blocks;
    end

    always_ff @(posedge end_clk) begin
      last_q <= end_last;
      bad_q <= end_bad;
    end

    always_ff @(posedge result_clk) begin
      result_q <= result_port;
    end

    always_ff @(posedge clk) begin
      if (result_hit) begin
        result_valid_q <= 1'b1;
      end else if (init_hit) begin
        result_valid_q <= 1'b0;
      end
    end

    assign sl[i] = sl_q;
    assign blocks[i] = blocks_q;
    assign last[i] = last_q;
    assign bad[i] = bad_q;
    assign result[i] = result_q;
    assign result_valid[i] = result_valid_q;
  end

  assign read_sl = sl[read_block];
  assign read_blocks = blocks[read_block];
  assign read_last = last[read_block];
  assign read_bad = bad[read_block];
  assign read_result = result[read_block];
  assign read_result_valid = result_valid[read_block];

endmodule
