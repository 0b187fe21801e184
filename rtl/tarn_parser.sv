// Packet framing, header checks, credit accounting and the ingress word stream.
module tarn_parser
  import tarn_rx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SLOTS
  input  logic         slot_valid,
  input  entry_t       slot_first,
  input  entry_t       slot_second,
  input  logic         slot_abort,

  // INGRESS WORD LINK
  output logic         ig_valid,
  output logic [127:0] ig_data,
  output logic         ig_sop,
  output logic         ig_eop,
  output logic         ig_bad,
  output logic [2:0]   ig_class,

  // LOOKUP REQUEST
  output logic         lk_valid,
  output logic [15:0]  lk_dlid,
  output logic [3:0]   lk_sl,

  // FLOW CONTROL
  input  logic         fc_release_valid,
  input  logic [2:0]   fc_release_class,
  input  logic [4:0]   fc_release_blocks,
  output logic         fc_fccl_valid,
  output logic [1:0]   fc_fccl_vl,
  output logic [11:0]  fc_fccl,
  output logic [47:0]  adv_fccl,

  // CONFIGURATION AND STATUS
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_vl_count,
  output logic [15:0]  st_discards,
  output logic [15:0]  st_vcrc_errors,
  output logic [15:0]  st_framing_errors
);

  localparam logic [2:0] CLASS_VL15 = 3'd4;

  // Each entry is the control bit, the kind and, for flow control, the VL and FCCL.
  logic         first_control;
  logic [2:0]   first_kind;
  logic         second_control;
  logic [2:0]   second_kind;
  logic [127:0] word;

  logic         in_packet_q;
  logic         header_next_q;   // next word carries the LRH
  logic         forward_q;       // accepted and still open on the word link
  logic         count_blocks_q;  // passed the VL check, so its blocks go to ABR
  logic [1:0]   vl_q;
  logic [2:0]   class_q;
  logic [6:0]   left_q;          // stored words still expected after the held one
  logic         last_next_q;
  logic [1:0]   last_dwords_q;
  logic [1:0]   phase_q;         // wire words mod 4

  logic [127:0] held_data_q;
  logic         held_valid_q;
  logic         held_sop_q;

  logic [5:0]   free_q [5];
  logic [11:0]  abr_q [4];
  logic         enable_q;
  logic [1:0]   vl_count_q;      // taken when the port is enabled
  logic         release_q;
  logic [2:0]   release_class_q;
  logic [4:0]   release_blocks_q;

  // SLOT DECODE
  assign first_control = slot_first[CONTROL_BIT];
  assign first_kind = slot_first[KIND_LSB+:3];
  assign second_control = slot_second[CONTROL_BIT];
  assign second_kind = slot_second[KIND_LSB+:3];
  assign word = {slot_first[63:0], slot_second[63:0]};

  logic slot_word;
  logic slot_end;
  logic slot_truncate;
  logic first_outside;
  logic second_outside;
  logic packet_start;

  assign slot_word = slot_valid && in_packet_q && !first_control && !second_control;
  assign slot_end = slot_valid && in_packet_q && first_control
                    && (first_kind == KIND_END_GOOD || first_kind == KIND_END_BAD);
  assign slot_truncate = in_packet_q && (slot_abort || (slot_valid && !slot_word && !slot_end));

  // A block that may not stand inside a packet ends it and is then taken as a block between
  // packets, so a START in the odd position still opens the next packet.
  assign first_outside = slot_valid && (!in_packet_q || (first_control && !slot_end));
  assign second_outside = slot_valid && !slot_word;
  assign packet_start = second_outside && second_control && second_kind == KIND_START;

  // HEADER CHECKS
  logic [3:0]  lrh_vl;
  logic [10:0] lrh_length;
  logic        vl15;
  logic        vl_operational;
  logic        length_ok;
  logic        room_ok;
  logic [2:0]  lrh_class;
  logic [5:0]  class_free;
  logic        header_word;
  logic        accept;

  assign lrh_vl = word[127:124];
  assign lrh_length = word[90:80];
  assign vl15 = lrh_vl == 4'd15;
  assign lrh_class = vl15 ? CLASS_VL15 : {1'b0, lrh_vl[1:0]};

  always_comb begin
    case (vl_count_q)
      2'd0: vl_operational = vl15 || lrh_vl == 4'd0;
      2'd1: vl_operational = vl15 || lrh_vl < 4'd2;
      default: vl_operational = vl15 || lrh_vl < 4'd4;
    endcase
  end

  // Stored words are PktLen/4 + 1 and blocks PktLen/16 + 1, so both limits compare PktLen
  // against fixed values: words from 2 up to 20 (VL15), 34 (four VLs) or 66.
  always_comb begin
    if (lrh_length[10:2] == 9'd0) begin
      length_ok = 1'b0;
    end else if (vl15) begin
      length_ok = lrh_length < 11'd80;
    end else if (vl_count_q[1]) begin
      length_ok = lrh_length < 11'd136;
    end else begin
      length_ok = lrh_length < 11'd264;
    end
  end

  assign class_free = free_q[lrh_class];
  assign room_ok = {1'b0, lrh_length[10:4]} < {2'b00, class_free};

  assign header_word = slot_word && header_next_q;
  assign accept = header_word && enable_q && vl_operational && length_ok && room_ok;

  // FRAMING STATE
  logic stored_word;
  logic too_long;
  logic packet_end;

  assign stored_word = slot_word && !header_next_q && forward_q && left_q != 7'd0;
  assign too_long = slot_word && !header_next_q && forward_q && left_q == 7'd0;
  assign packet_end = slot_end || slot_truncate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      header_next_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      if (packet_start) begin
        in_packet_q <= 1'b1;
        header_next_q <= 1'b1;
        forward_q <= 1'b0;
      end else if (packet_end) begin
        in_packet_q <= 1'b0;
        header_next_q <= 1'b0;
        forward_q <= 1'b0;
      end else if (header_word) begin
        header_next_q <= 1'b0;
        forward_q <= accept;
      end else if (too_long) begin
        forward_q <= 1'b0;
      end
    end
  end

  // A packet counts in ABR only while the port stays enabled from its header on, because the
  // rise of cfg_enable clears ABR and the partner restarts its FCTBS there.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q || packet_start || packet_end) begin
      count_blocks_q <= 1'b0;
    end else if (header_word) begin
      count_blocks_q <= vl_operational && !vl15;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      vl_q <= lrh_vl[1:0];
      class_q <= lrh_class;
      last_dwords_q <= lrh_length[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      left_q <= lrh_length[8:2];
      last_next_q <= lrh_length[8:2] == 7'd1;
    end else if (stored_word) begin
      left_q <= left_q - 1'b1;
      last_next_q <= left_q == 7'd2;
    end else if (packet_start) begin
      last_next_q <= 1'b0;
    end
  end

  // Wire words of the open packet
  always_ff @(posedge clk) begin
    if (header_word) begin
      phase_q <= 2'd1;
    end else if (slot_word) begin
      phase_q <= phase_q + 1'b1;
    end
  end

  // HELD WORD
  // Each stored word waits here for the next slot, which tells whether it ends the packet
  // and with which verdict. An END releases the last word one cycle later, once the VCRC
  // comparison has been registered; the next packet's first word comes no earlier.
  logic held_release;
  logic held_eop;
  logic held_bad;
  logic vcrc_match;
  logic vcrc_error;
  logic end_q;
  logic end_bad_q;
  logic end_checked_q;   // all W_len words arrived, so the VCRC field is in place

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_q <= 1'b0;
    end else begin
      end_q <= slot_end && forward_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && forward_q) begin
      end_bad_q <= first_kind == KIND_END_BAD || left_q != 7'd0;
      end_checked_q <= left_q == 7'd0;
    end
  end

  assign held_release = held_valid_q && (stored_word || too_long || end_q
                                         || (forward_q && slot_truncate));
  assign held_eop = !stored_word;
  assign vcrc_error = end_q && end_checked_q && !vcrc_match;

  always_comb begin
    if (stored_word) begin
      held_bad = 1'b0;
    end else if (end_q) begin
      held_bad = end_bad_q || vcrc_error;
    end else begin
      held_bad = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (accept || stored_word) begin
      held_valid_q <= 1'b1;
    end else if (held_release) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || stored_word) begin
      held_data_q <= word;
      held_sop_q <= accept;
    end
  end

  tarn_ingress_vcrc u_vcrc (
    .clk         (clk),
    .start       (packet_start),
    .word_valid  (accept || stored_word),
    .word_last   (last_next_q),
    .last_dwords (last_dwords_q),
    .word        (word),
    .match       (vcrc_match)
  );

  // INGRESS OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_valid <= 1'b0;
      lk_valid <= 1'b0;
    end else begin
      ig_valid <= held_release;
      lk_valid <= held_release && held_sop_q;
    end
  end

  // The flags are reset as well as the valid, so that no control pin is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_sop <= 1'b0;
      ig_eop <= 1'b0;
      ig_bad <= 1'b0;
      ig_class <= 3'd0;
    end else if (held_release) begin
      ig_sop <= held_sop_q;
      ig_eop <= held_eop;
      ig_bad <= held_eop && held_bad;
      ig_class <= class_q;
    end
  end

  always_ff @(posedge clk) begin
    if (held_release) begin
      ig_data <= held_data_q;
    end
  end

  assign lk_dlid = ig_data[111:96];
  assign lk_sl = ig_data[119:116];

  // RECEIVED FLOW CONTROL
  // Up to two blocks arrive in a cycle and one leaves, so a four-entry queue keeps them in
  // order through a burst of four blocks in one row.
  logic        first_fc;
  logic        second_fc;
  logic [3:0][13:0] fc_queue_q;
  logic [2:0]  fc_count_q;
  logic [2:0]  fc_count_left;
  logic [3:0][13:0] fc_queue_left;

  function automatic logic fc_operational(logic [3:0] vl, logic [1:0] vl_count);
    case (vl_count)
      2'd0: return vl == 4'd0;
      2'd1: return vl < 4'd2;
      default: return vl < 4'd4;
    endcase
  endfunction

  assign first_fc = first_outside && first_control && first_kind == KIND_FC
                    && fc_operational(slot_first[FC_VL_LSB+:4], vl_count_q);
  assign second_fc = second_outside && second_control && second_kind == KIND_FC
                     && fc_operational(slot_second[FC_VL_LSB+:4], vl_count_q);

  // Queue after this cycle's departure
  always_comb begin
    fc_queue_left = fc_queue_q;
    fc_count_left = fc_count_q;
    if (fc_count_q != 3'd0) begin
      fc_queue_left = {14'd0, fc_queue_q[3:1]};
      fc_count_left = fc_count_q - 3'd1;
    end
  end

  // A block beyond the partner's stated rate that finds the queue full is dropped.
  logic first_take;
  logic second_take;

  assign first_take = first_fc && fc_count_left < 3'd4;
  assign second_take = second_fc && 3'(fc_count_left + 3'(first_take)) < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_count_q <= 3'd0;
      fc_fccl_valid <= 1'b0;
    end else begin
      fc_count_q <= 3'(fc_count_left + 3'(first_take) + 3'(second_take));
      fc_fccl_valid <= fc_count_q != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    fc_queue_q <= fc_queue_left;
    if (first_take) begin
      fc_queue_q[fc_count_left[1:0]] <= {slot_first[FC_VL_LSB+:2], slot_first[11:0]};
    end
    if (second_take) begin
      fc_queue_q[2'(fc_count_left[1:0] + 2'(first_take))] <= {slot_second[FC_VL_LSB+:2], slot_second[11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (fc_count_q != 3'd0) begin
      fc_fccl_vl <= fc_queue_q[0][13:12];
      fc_fccl <= fc_queue_q[0][11:0];
    end
  end

  // The partner's FCTBS of each block is kept for ABR, the second block of a slot last.
  logic        abr_first_fc_q;
  logic        abr_second_fc_q;
  logic [1:0]  abr_first_vl_q;
  logic [1:0]  abr_second_vl_q;
  logic [11:0] abr_first_fctbs_q;
  logic [11:0] abr_second_fctbs_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abr_first_fc_q <= 1'b0;
      abr_second_fc_q <= 1'b0;
    end else begin
      abr_first_fc_q <= first_fc;
      abr_second_fc_q <= second_fc;
    end
  end

  always_ff @(posedge clk) begin
    if (first_fc) begin
      abr_first_vl_q <= slot_first[FC_VL_LSB+:2];
      abr_first_fctbs_q <= slot_first[FC_FCTBS_LSB+:12];
    end
    if (second_fc) begin
      abr_second_vl_q <= slot_second[FC_VL_LSB+:2];
      abr_second_fctbs_q <= slot_second[FC_FCTBS_LSB+:12];
    end
  end

  // FREE BLOCKS AND ABR
  // Each wire block of a packet that passed the VL check while enabled adds to ABR at its first
  // word, and each stored block takes a free block at the same word. Both go through one
  // register, so FCCL does not move while an accepted packet arrives.
  logic       enable_rise;
  logic       block_word;
  logic       abr_step;
  logic       take_block;
  logic       abr_step_q;
  logic [1:0] abr_step_vl_q;
  logic       take_q;
  logic [2:0] take_class_q;
  logic [5:0] region_blocks [5];

  assign enable_rise = cfg_enable && !enable_q;
  assign block_word = slot_word && (header_next_q || phase_q == 2'd0);
  assign abr_step = block_word && enable_q && (header_next_q ? vl_operational && !vl15 : count_blocks_q);
  assign take_block = accept || (stored_word && phase_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abr_step_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      abr_step_q <= abr_step;
      take_q <= take_block;
    end
  end

  always_ff @(posedge clk) begin
    abr_step_vl_q <= header_next_q ? lrh_vl[1:0] : vl_q;
    take_class_q <= header_next_q ? lrh_class : class_q;
  end

  always_comb begin
    case (cfg_vl_count)
      2'd0: begin
        region_blocks[0] = 6'd54;
        region_blocks[1] = 6'd0;
        region_blocks[2] = 6'd0;
        region_blocks[3] = 6'd0;
      end
      2'd1: begin
        region_blocks[0] = 6'd27;
        region_blocks[1] = 6'd27;
        region_blocks[2] = 6'd0;
        region_blocks[3] = 6'd0;
      end
      default: begin
        region_blocks[0] = 6'd13;
        region_blocks[1] = 6'd13;
        region_blocks[2] = 6'd13;
        region_blocks[3] = 6'd13;
      end
    endcase
    region_blocks[4] = 6'd10;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      release_q <= fc_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl_count_q <= 2'd0;
    end else if (enable_rise) begin
      vl_count_q <= cfg_vl_count;
    end
  end

  always_ff @(posedge clk) begin
    if (fc_release_valid) begin
      release_class_q <= fc_release_class;
      release_blocks_q <= fc_release_blocks;
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_free
    logic [5:0] returned;
    logic       taken;

    assign returned = (release_q && release_class_q == 3'(c)) ? {1'b0, release_blocks_q} : 6'd0;
    assign taken = take_q && take_class_q == 3'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[c] <= 6'd0;
      end else if (enable_rise) begin
        free_q[c] <= region_blocks[c];
      end else begin
        free_q[c] <= free_q[c] + returned - {5'd0, taken};
      end
    end
  end

  // ABR restarts with the regions, so that a new link starts from matching counts. A received
  // flow-control block sets it to the partner's FCTBS, which puts back blocks lost on the link.
  for (genvar v = 0; v < 4; v++) begin : g_abr
    logic first_set;
    logic second_set;

    assign first_set = abr_first_fc_q && abr_first_vl_q == 2'(v);
    assign second_set = abr_second_fc_q && abr_second_vl_q == 2'(v);

    always_ff @(posedge clk) begin
      if (!rst_n || enable_rise) begin
        abr_q[v] <= 12'd0;
      end else if (second_set) begin
        abr_q[v] <= abr_second_fctbs_q;
      end else if (first_set) begin
        abr_q[v] <= abr_first_fctbs_q;
      end else if (abr_step_q && abr_step_vl_q == 2'(v)) begin
        abr_q[v] <= abr_q[v] + 12'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        adv_fccl[12*v+:12] <= 12'd0;
      end else begin
        adv_fccl[12*v+:12] <= abr_q[v] + {6'd0, free_q[v]};
      end
    end
  end

  // STATUS COUNTERS
  logic       discard_q;
  logic       vcrc_error_q;
  logic [1:0] framing_q;
  logic [1:0] framing_count;
  logic       first_framing;
  logic       second_framing;
  logic       first_cuts;
  logic       second_cuts;

  // Data, ERROR and an even START count between packets. The block that cuts a packet counts
  // once, as the cut.
  assign first_cuts = slot_truncate && slot_valid && first_control;
  assign second_cuts = slot_truncate && slot_valid && !first_control;
  assign first_framing = first_outside && !first_cuts
                         && (!first_control || first_kind == KIND_START || first_kind == KIND_ERROR);
  assign second_framing = second_outside && !second_cuts
                          && (!second_control || second_kind == KIND_ERROR);
  assign framing_count = 2'(slot_truncate) + 2'(first_framing) + 2'(second_framing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
      vcrc_error_q <= 1'b0;
      framing_q <= 2'd0;
    end else begin
      discard_q <= header_word && !accept;
      vcrc_error_q <= vcrc_error;
      framing_q <= framing_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_discards <= 16'd0;
      st_vcrc_errors <= 16'd0;
      st_framing_errors <= 16'd0;
    end else begin
      if (discard_q && st_discards != 16'hFFFF) begin
        st_discards <= st_discards + 1'b1;
      end
      if (vcrc_error_q && st_vcrc_errors != 16'hFFFF) begin
        st_vcrc_errors <= st_vcrc_errors + 1'b1;
      end
      if (framing_q != 2'd0) begin
        if (st_framing_errors > 16'hFFFF - 16'(framing_q)) begin
          st_framing_errors <= 16'hFFFF;
        end else begin
          st_framing_errors <= st_framing_errors + 16'(framing_q);
        end
      end
    end
  end

endmodule
