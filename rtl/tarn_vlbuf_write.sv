// Writes the ingress word stream of one port into its class regions.
module tarn_vlbuf_write
  import tarn_vlbuf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         region_reset,
  input  logic [1:0]   cfg_vl_count,

  // INGRESS LINK
  input  logic         ig_valid,
  input  logic [127:0] ig_data,
  input  logic         ig_sop,
  input  logic         ig_eop,
  input  logic         ig_bad,
  input  logic [2:0]   ig_class,
  input  logic [3:0]   lk_sl,

  // BUFFER WRITE PORT
  output logic         ram_wr_en,
  output logic [7:0]   ram_wr_addr,
  output logic [127:0] ram_wr_data,

  // WORD WRITTEN THIS CYCLE
  output logic         ev_valid,
  output logic         ev_sop,
  output logic         ev_eop,
  output logic         ev_bad,
  output logic [2:0]   ev_class,
  output logic [5:0]   ev_start,    // start block of the packet
  output logic [7:0]   ev_addr,     // word address
  output logic [5:0]   ev_next,     // block after the word's block
  output logic [3:0]   ev_sl,
  output logic [4:0]   ev_blocks,   // blocks of W_len, with ev_sop

  // OPEN PACKET
  output logic         wr_active,
  output logic [5:0]   wr_start,
  output logic [7:0]   wr_addr      // address of its next word
);

  // INGRESS REGISTER
  // The start block of a packet is found while its first word is being
  // registered, so that the write address and the start block come from a
  // register through one multiplexer. The word ahead may take a block of the
  // same class in that cycle, and that block is then passed on.
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic         in_bad;
  logic [2:0]   in_class;
  logic [3:0]   in_sl;
  logic [5:0]   in_sop_block;

  logic [4:0][5:0] tail;
  logic [2:0]      wr_class;
  logic            accept;
  logic [2:0]      word_class;
  logic [7:0]      word_addr;
  logic            new_block;
  logic [5:0]      block_after;
  logic [5:0]      class_tail;
  logic [5:0]      sop_block_next;

  always_comb begin
    case (ig_class)
      3'd1: class_tail = tail[1];
      3'd2: class_tail = tail[2];
      3'd3: class_tail = tail[3];
      3'd4: class_tail = tail[4];
      default: class_tail = tail[0];
    endcase
    sop_block_next = class_tail;
    if (region_reset) begin
      sop_block_next = region_base(ig_class, cfg_vl_count);
    end else if (accept && new_block && word_class == ig_class) begin
      sop_block_next = block_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ig_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ig_valid) begin
      in_data <= ig_data;
      in_sop <= ig_sop;
      in_eop <= ig_eop;
      in_bad <= ig_bad;
      in_class <= ig_class;
      in_sl <= lk_sl;
      in_sop_block <= sop_block_next;
    end
  end

  // WORD ADDRESS
  // A packet starts at its region's tail block, and every fourth word takes
  // the next block as it is written.
  assign accept = in_valid & (in_sop | wr_active) & ~region_reset;
  assign word_class = in_sop ? in_class : wr_class;
  assign word_addr = in_sop ? {in_sop_block, 2'b00} : wr_addr;
  assign new_block = word_addr[1:0] == 2'b00;
  assign block_after = next_block(word_addr[7:2], word_class, cfg_vl_count);

  // REGION TAILS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (!rst_n || region_reset) begin
        tail[c] <= region_base(3'(c), cfg_vl_count);
      end else if (accept && new_block && word_class == 3'(c)) begin
        tail[c] <= block_after;
      end
    end
  end

  // OPEN PACKET
  always_ff @(posedge clk) begin
    if (!rst_n || region_reset) begin
      wr_active <= 1'b0;
    end else if (accept) begin
      wr_active <= ~in_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_addr <= (word_addr[1:0] == 2'b11) ? {block_after, 2'b00} : word_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_sop) begin
      wr_class <= in_class;
      wr_start <= in_sop_block;
    end
  end

  // OUTPUTS
  assign ram_wr_en = accept;
  assign ram_wr_addr = word_addr;
  assign ram_wr_data = in_data;

  assign ev_valid = accept;
  assign ev_sop = in_sop;
  assign ev_eop = in_eop;
  assign ev_bad = in_bad;
  assign ev_class = word_class;
  assign ev_start = in_sop ? in_sop_block : wr_start;
  assign ev_addr = word_addr;
  assign ev_next = block_after;
  assign ev_sl = in_sl;

  // blocks(W_len) = ceil((PktLen + 1) / 16) = PktLen / 16 + 1, PktLen in bits [90:80]
  assign ev_blocks = in_data[88:84] + 5'd1;

endmodule
