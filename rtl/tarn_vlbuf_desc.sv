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
  output logic       read_result_valid
);

  // Entries need no reset because a packet's start writes every field that
  // is read before its end or its lookup result.
  logic [63:0][3:0] sl_q;
  logic [63:0][4:0] blocks_q;
  logic [63:0][7:0] last_q;
  logic [63:0]      bad_q;
  logic [63:0][3:0] result_q;
  logic [63:0]      result_valid_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (init_en && init_block == 6'(i)) begin
        sl_q[i] <= init_sl;
        blocks_q[i] <= init_blocks;
      end
      if (end_en && end_block == 6'(i)) begin
        last_q[i] <= end_last;
        bad_q[i] <= end_bad;
      end
      if (result_en && result_block == 6'(i)) begin
        result_q[i] <= result_port;
      end
      if (result_en && result_block == 6'(i)) begin
        result_valid_q[i] <= 1'b1;
      end else if (init_en && init_block == 6'(i)) begin
        result_valid_q[i] <= 1'b0;
      end
    end
  end

  assign read_sl = sl_q[read_block];
  assign read_blocks = blocks_q[read_block];
  assign read_last = last_q[read_block];
  assign read_bad = bad_q[read_block];
  assign read_result = result_q[read_block];
  assign read_result_valid = result_valid_q[read_block];

endmodule
