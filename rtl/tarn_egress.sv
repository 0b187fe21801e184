// Egress word link with VL remap, VCRC regeneration and the ten-word credit buffer.
module tarn_egress (
  input  logic         clk,
  input  logic         rst_n,

  // EGRESS WORD LINK
  input  logic         eg_valid,
  input  logic [127:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic         eg_bad,
  input  logic [3:0]   eg_vl,
  input  logic         eg_drop,
  output logic         eg_credit,

  // TRANSMIT STATUS
  input  logic         tx_ready,

  // WORDS TO THE FRAMER
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_sop,
  output logic         word_eop,
  output logic         word_bad,
  input  logic         word_take,

  // BLOCKS SENT PER DATA VL
  input  logic         fctbs_clear,
  output logic [47:0]  fctbs
);

  import tarn_vcrc_pkg::*;

  localparam int ENTRY_WIDTH = 135;
  localparam int DEPTH = 10;     // words, the top's egress credits

  // INPUT REGISTER
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic         in_bad_q;
  logic [3:0]   in_vl_q;
  logic         in_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= eg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eg_valid) begin
      in_data_q <= eg_data;
      in_sop_q <= eg_sop;
      in_eop_q <= eg_eop;
      in_bad_q <= eg_bad;
      in_vl_q <= eg_vl;
      in_drop_q <= eg_sop & eg_drop;
    end
  end

  // VL REMAP AND LENGTH CHECK
  logic [127:0] remapped;
  logic [8:0]   last_index_q;     // PktLen[10:2], index of the word holding the VCRC
  logic [1:0]   vcrc_dword_q;     // PktLen[1:0], VCRC dword within that word
  logic [8:0]   word_index_q;
  logic [8:0]   word_index;
  logic         exact;

  assign remapped = in_sop_q ? {in_vl_q, in_data_q[123:0]} : in_data_q;
  assign word_index = in_sop_q ? 9'd0 : word_index_q;

  // A last word that is also the first never has the right length, since W_len below two is
  // not a packet, so it keeps its header and ends bad.
  assign exact = in_eop_q && !in_sop_q && word_index == last_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index_q <= '0;
      last_index_q <= '0;
      vcrc_dword_q <= '0;
    end else if (in_valid_q) begin
      word_index_q <= word_index + 9'd1;
      if (in_sop_q) begin
        last_index_q <= in_data_q[90:82];
        vcrc_dword_q <= in_data_q[81:80];
      end
    end
  end

  // DATA TERM
  logic [2:0]   covered;
  logic         term_valid_q;
  logic [127:0] term_data_q;
  logic [15:0]  term_q;
  logic         term_sop_q;
  logic         term_eop_q;
  logic         term_bad_q;
  logic         term_stamp_q;
  logic [3:0]   term_vl_q;
  logic         term_drop_q;
  logic [2:0]   term_covered_q;

  // A one-word packet takes the previous packet's VCRC dword here, which is harmless because it
  // gets no VCRC, and keeps the length decode off this path.
  assign covered = in_eop_q ? {1'b0, vcrc_dword_q} : 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      term_data_q <= remapped;
      term_q <= vcrc_data_term(remapped, covered);
      term_sop_q <= in_sop_q;
      term_eop_q <= in_eop_q;
      term_bad_q <= in_bad_q || (in_eop_q && !exact);
      term_stamp_q <= exact;
      term_vl_q <= in_vl_q;
      term_drop_q <= in_drop_q;
      term_covered_q <= covered;
    end
  end

  // VCRC LOOP
  logic [15:0]  crc_q;
  logic [15:0]  crc_base;
  logic [15:0]  crc_next;
  logic [127:0] stamped;

  assign crc_base = term_sop_q ? VCRC_INIT : crc_q;
  assign crc_next = vcrc_state_term(crc_base, term_covered_q) ^ term_q;

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      crc_q <= crc_next;
    end
  end

  // VCRC dword written at the covered count, padding cleared behind it
  always_comb begin
    stamped = term_data_q;
    if (term_stamp_q) begin
      case (term_covered_q[1:0])
        2'd0: stamped = {crc_next, 112'h0};
        2'd1: stamped = {term_data_q[127:96], crc_next, 80'h0};
        2'd2: stamped = {term_data_q[127:64], crc_next, 48'h0};
        default: stamped = {term_data_q[127:32], crc_next, 16'h0};
      endcase
    end
  end

  // CREDIT BUFFER
  // The top holds DEPTH credits, so the buffer can never be written while full. A pointer is an
  // entry index and a lap bit that flips at each wrap, so equal pointers mean an empty buffer.
  function automatic logic [4:0] advance(input logic [4:0] ptr);
    advance = (ptr[3:0] == 4'(DEPTH - 1)) ? {~ptr[4], 4'd0} : ptr + 5'd1;
  endfunction

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic [4:0]             write_ptr_q;
  logic [4:0]             read_ptr_q;
  logic                   head_valid;
  logic                   head_drop;
  logic                   head_data_vl;
  logic [1:0]             head_vl;
  logic                   take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else if (term_valid_q) begin
      write_ptr_q <= advance(write_ptr_q);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (term_valid_q && write_ptr_q[3:0] == 4'(i)) begin
        entry[i] <= {term_drop_q, term_vl_q[3:2] == 2'b00, term_vl_q[1:0], term_sop_q, term_eop_q, term_bad_q, stamped};
      end
    end
  end

  // Indexes past the last entry are never reached. They read entry 0 rather than an undefined word, so
  // that the netlist and the RTL agree in every state.
  assign head = (read_ptr_q[3:0] < 4'(DEPTH)) ? entry[read_ptr_q[3:0]] : entry[0];
  assign head_valid = write_ptr_q != read_ptr_q;
  assign head_drop = head[134];
  assign head_data_vl = head[133];
  assign head_vl = head[132:131];

  // PACKET DROP
  // A packet marked at its first word is dropped whatever the transmitter state. An unmarked
  // packet is sent when the transmitter is up as its first word leaves here and stays up to its
  // end. Any other packet, and a word without sop between packets, is taken here and dropped to
  // its end, so sending resumes at a packet boundary.
  logic read_open_q;
  logic pass_q;
  logic pass;

  assign pass = tx_ready && (read_open_q ? pass_q : word_sop && !head_drop);
  assign word_valid = head_valid && pass;
  assign word_data = head[127:0];
  assign word_sop = head[130];
  assign word_eop = head[129];
  assign word_bad = head[128];
  assign take = head_valid && (pass ? word_take : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      read_open_q <= 1'b0;
      pass_q <= 1'b0;
      eg_credit <= 1'b0;
    end else begin
      eg_credit <= take;
      if (take) begin
        read_ptr_q <= advance(read_ptr_q);
        read_open_q <= !word_eop;
        pass_q <= pass;
      end
    end
  end

  // BLOCKS SENT
  // A block of an unmarked data packet is counted as the word that opens it leaves the buffer,
  // to the framer or dropped in a transmit reset. The top counted every such block when it granted
  // the packet, so both sides agree without knowing where the transmitter cut. The count of that
  // cycle is passed on at once, so a flow-control block beside the packet's END already holds its
  // last block.
  logic [1:0]  read_phase_q;
  logic [1:0]  read_vl_q;
  logic        read_counted_q;
  logic [1:0]  read_phase;
  logic        block_sent;
  logic [1:0]  block_vl;
  logic [11:0] sent_count_q [4];

  assign read_phase = word_sop ? 2'd0 : read_phase_q;
  assign block_sent = take && read_phase == 2'd0
                      && (word_sop ? head_data_vl && !head_drop : read_open_q && read_counted_q);
  assign block_vl = word_sop ? head_vl : read_vl_q;

  always_ff @(posedge clk) begin
    if (take) begin
      read_phase_q <= read_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && word_sop) begin
      read_vl_q <= head_vl;
      read_counted_q <= head_data_vl && !head_drop;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_fctbs
    logic counted;

    assign counted = block_sent && block_vl == 2'(v);

    always_ff @(posedge clk) begin
      if (!rst_n || fctbs_clear) begin
        sent_count_q[v] <= '0;
      end else if (counted) begin
        sent_count_q[v] <= sent_count_q[v] + 12'd1;
      end
    end

    assign fctbs[12*v+11:12*v] = counted ? sent_count_q[v] + 12'd1 : sent_count_q[v];
  end

endmodule
