// Receive lane that classifies each block and writes it to the elastic buffer.
module tarn_rx_lane
  import tarn_rx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] block,
  input  logic [1:0]  header,
  output logic        write,
  output entry_t      write_entry
);

  logic [63:0] block_q;
  logic [1:0]  header_q;
  logic        valid_q;
  logic [7:0]  type_byte;
  logic        fill;

  // INPUT REGISTER
  // The lane offers blocks from the sixth clock edge after its reset pin rises. By then the
  // elastic buffer's core side has seen the writer up at any phase of the core clock, so the
  // first block kept does not depend on that phase.
  logic [1:0] settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    block_q <= block;
    header_q <= header;
    valid_q <= rst_n && settle_q == 2'd3;
  end

  // CLASSIFY
  assign type_byte = block_q[63:56];

  always_comb begin
    fill = 1'b0;
    if (header_q == HEADER_DATA) begin
      write_entry = {1'b0, block_q};
    end else if (header_q != HEADER_CONTROL) begin
      write_entry = control_entry(KIND_ERROR);
    end else begin
      case (type_byte)
        TYPE_IDLE: write_entry = control_entry(KIND_IDLE);
        TYPE_FILL: begin
          fill = 1'b1;
          write_entry = control_entry(KIND_IDLE);
        end
        TYPE_ALIGN: begin
          if (block_q[55:48] == 8'(LANE)) begin
            write_entry = control_entry(KIND_ALIGN);
          end else begin
            write_entry = control_entry(KIND_MISALIGN);
          end
        end
        TYPE_START: write_entry = control_entry(KIND_START);
        TYPE_END_GOOD: write_entry = control_entry(KIND_END_GOOD);
        TYPE_END_BAD: write_entry = control_entry(KIND_END_BAD);
        TYPE_FC: write_entry = fc_entry(block_q[55:52], block_q[51:40], block_q[39:28]);
        default: write_entry = control_entry(KIND_ERROR);
      endcase
    end
  end

  assign write = valid_q && rst_n && !fill;

endmodule
