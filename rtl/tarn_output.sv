// Output port arbiter with per-VL link credits, downlink permits and the merge onto the egress link.
module tarn_output #(
  parameter int INDEX = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // REQUESTS FROM THE INPUTS
  input  logic [7:0]          req_valid,
  input  logic [7:0][2:0]     req_port,
  input  logic [7:0][3:0]     req_sl,
  input  logic [7:0]          req_vl15,
  input  logic [7:0][4:0]     req_blocks,
  input  logic [7:0]          req_held,     // request unchanged since the previous cycle
  input  logic [7:0]          in_soon,      // input reads a packet granted now within 8 words
  output logic [7:0]          claim_for,    // bit i: a VL15 claim for input i holds
  output logic [7:0]          take_left,    // words still to take before a packet granted now is read
  output logic [7:0]          pick,

  // CROSSBAR
  output logic [2:0]          out_select,
  output logic                out_ready,
  input  logic                xb_take,
  input  logic                xb_take_last,
  input  logic                xb_valid,
  input  logic [127:0]        xb_data,
  input  logic                xb_sop,
  input  logic                xb_eop,
  input  logic                xb_bad,

  // DOWNLINK
  input  logic                cs_dn_valid,
  input  logic [127:0]        cs_dn_data,
  input  logic                cs_dn_sop,
  input  logic                cs_dn_eop,
  input  logic                cs_dn_bad,
  input  logic [2:0]          cs_dn_class,
  output logic                cs_dn_credit,
  input  logic [4:0]          cs_dn_req,
  output logic [4:0]          cs_dn_permit,
  output logic                cs_dn_link_up,
  input  logic                cs_dn_peer_up,

  // EGRESS LINK
  output logic                eg_valid,
  output logic [127:0]        eg_data,
  output logic                eg_sop,
  output logic                eg_eop,
  output logic                eg_bad,
  output logic [3:0]          eg_vl,
  output logic                eg_drop,
  input  logic                eg_credit,

  // LINK PARTNER CREDITS AND CONFIGURATION
  input  logic                fc_fccl_valid,
  input  logic [1:0]          fc_fccl_vl,
  input  logic [11:0]         fc_fccl,
  input  logic                tx_ready,
  input  logic                cfg_enable,
  input  logic [1:0]          cfg_vl_count,
  input  logic [31:0]         cfg_sl2vl,

  // SCAN
  input  logic                scan_en
);

  localparam logic [2:0] PORT = 3'(INDEX);

  function automatic logic [7:0] below8(input logic [7:0] bits);
    below8[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below8[i] = below8[i - 1] | bits[i - 1];
    end
  endfunction

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    lowest8 = bits & ~below8(bits);
  endfunction

  function automatic logic [4:0] below5(input logic [4:0] bits);
    below5[0] = 1'b0;
    for (int i = 1; i < 5; i++) begin
      below5[i] = below5[i - 1] | bits[i - 1];
    end
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    encode8 = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        encode8 = encode8 | 3'(i);
      end
    end
  endfunction

  // A packet of b blocks fits when (FCCL - (sent + b)) mod 4096 is at most 2048, as the
  // partner reads it. With avail = FCCL - sent and b below 32 that is avail from b to 2047,
  // or from 2048 to 2048 + b, so no 12-bit subtraction is needed on the decision path.
  function automatic logic room(input logic [11:0] avail, input logic [4:0] blocks);
    room = (avail[10:5] != 6'd0) ? ~avail[11] : (avail[11] ? avail[4:0] <= blocks : avail[4:0] >= blocks);
  endfunction

  // DOWNLINK RECEIVER
  logic         link_up;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic         head_bad;
  logic [2:0]   head_class;
  logic         dn_move;
  logic         tail_in;
  logic [2:0]   tail_class;

  tarn_downlink u_downlink (
    .clk           (clk),
    .rst_n         (rst_n),
    .cs_dn_valid   (cs_dn_valid),
    .cs_dn_data    (cs_dn_data),
    .cs_dn_sop     (cs_dn_sop),
    .cs_dn_eop     (cs_dn_eop),
    .cs_dn_bad     (cs_dn_bad),
    .cs_dn_class   (cs_dn_class),
    .cs_dn_credit  (cs_dn_credit),
    .cs_dn_link_up (cs_dn_link_up),
    .cs_dn_peer_up (cs_dn_peer_up),
    .link_up       (link_up),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_bad      (head_bad),
    .head_class    (head_class),
    .pop           (dn_move),
    .tail_in       (tail_in),
    .tail_class    (tail_class),
    .test_enable   (scan_en)
  );

  // LOCAL COPIES
  logic       tx_ready_q;
  logic       tx_ready_d;
  logic [4:0] dn_req_q;
  logic       enable_q;
  logic       enable_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready_q <= 1'b0;
      tx_ready_d <= 1'b0;
      dn_req_q <= '0;
      enable_q <= 1'b0;
    end else begin
      tx_ready_q <= tx_ready;
      tx_ready_d <= tx_ready_q;
      dn_req_q <= cs_dn_req;
      enable_q <= cfg_enable;
    end
  end

  // PORT CONFIGURATION
  // The VL count is taken when the port is enabled, together with a fresh credit state.
  logic [4:0] mtu_q;
  logic [3:0] operational_q;

  assign enable_rise = cfg_enable & ~enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtu_q <= 5'd17;
      operational_q <= 4'b0001;
    end else if (enable_rise) begin
      mtu_q <= (cfg_vl_count >= 2'd2) ? 5'd9 : 5'd17;
      operational_q <= {{2{cfg_vl_count >= 2'd2}}, cfg_vl_count != 2'd0, 1'b1};
    end
  end

  // STATE DECLARATIONS
  logic [3:0][11:0] fccl_q;
  logic [3:0][11:0] sent_q;
  logic [3:0][11:0] avail_q;       // fccl - sent, one cycle behind
  logic [3:0][7:0]  ret_q;         // blocks given back or released, two's complement
  logic [3:0][7:0]  ret_next;
  logic [3:0][7:0]  ret_xb_q;      // settled at the end of a crossbar packet
  logic [3:0][7:0]  ret_xb_next;
  logic [3:0][7:0]  ret_dn_q;      // settled at the end of a downlink packet
  logic [3:0][7:0]  ret_dn_next;
  logic [3:0][4:0]  reserve;
  logic [3:0][4:0]  reserve_q;

  logic             cur_valid_q;   // packet whose words come through the crossbar next
  logic [2:0]       cur_src_q;
  logic [1:0]       cur_vl_q;
  logic             cur_vl15_q;
  logic [4:0]       cur_blocks_q;
  logic             cur_credit_q;
  logic             nxt_valid_q;   // granted while the current packet is read
  logic [2:0]       nxt_src_q;
  logic [1:0]       nxt_vl_q;
  logic             nxt_vl15_q;
  logic [4:0]       nxt_blocks_q;
  logic             nxt_credit_q;

  logic             dn_active_q;
  logic             dn_open_q;     // start word already sent
  logic [2:0]       dn_class_q;
  logic [4:0]       dn_blocks_q;
  logic             dn_credit_q;

  logic [4:0]       perm_out_q;    // permit sent, packet not started at the head
  logic [4:0]       perm_open_q;   // permit sent, last word not yet in the FIFO
  logic [3:0][4:0]  perm_blocks_q;
  logic [3:0]       perm_credit_q;

  logic [3:0]       credit_q;      // egress word credits
  logic [4:0]       word_blocks_q; // blocks of the packet on the egress so far
  logic [1:0]       word_phase_q;  // word within its block

  // REQUEST EVALUATION
  // Each request is compared with the credits of all four VLs while its SL is mapped, so
  // that the map only selects a result.
  logic [15:0][1:0] sl2vl;
  logic [7:0]       want;
  logic [7:0][1:0]  want_vl;
  logic [7:0][3:0]  room_vl;
  logic [7:0]       fits;

  assign sl2vl = cfg_sl2vl;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      want[i] = req_valid[i] & (req_port[i] == PORT);
      want_vl[i] = sl2vl[req_sl[i]];
      for (int v = 0; v < 4; v++) begin
        room_vl[i][v] = room(avail_q[v], req_blocks[i]);
      end
      fits[i] = req_vl15[i] | ~tx_ready_q | room_vl[i][want_vl[i]];
    end
  end

  // REQUEST AGE
  // A request is held for three cycles, and a grant decided on its third cycle would come
  // after it has ended. Such a request takes part in the round robin but cannot be granted,
  // and a request seen in the previous cycle keeps its place through the low cycle between
  // two requests, so the pointer waits for it instead of passing it over.
  logic [7:0] seen_q;
  logic [7:0] late_q;
  logic [7:0] waiting_q;
  logic [7:0] live;
  logic [7:0] ready;

  logic [7:0] allow_q;       // output enabled
  logic [7:0] soon_ok;       // input would read a packet granted now within eight words
  logic       vl15_only_q;   // a claim keeps data requests out

  assign live = want & fits & allow_q & soon_ok & (req_vl15 | {8{~vl15_only_q}});
  assign ready = live & ~late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
      late_q <= '0;
      waiting_q <= '0;
    end else begin
      seen_q <= req_valid;
      late_q <= req_valid & seen_q;
      waiting_q <= live;
    end
  end

  // SOURCE ARBITER
  // The input being read may be granted its next packet at any time, since it reads that packet
  // right after the current one. Any other input takes part only while it would read a packet
  // granted now within eight words (in_soon), so that the output never waits for an input that
  // reads a packet towards another output, and it is granted only once the selected packet has
  // at most EARLY_WORDS words left to take (see INPUT SELECT), because a granted input reads
  // nothing else until the select reaches it. A downlink packet at the
  // FIFO head needs no decision, since its credits were reserved with its permit, so local
  // grants stop while it waits for the local packets already granted.
  logic [7:0] candidate;
  logic [7:0] urgent;
  logic [7:0] pool;
  logic [7:0] above_q;
  logic [7:0] masked;
  logic [7:0] winner;
  logic       dn_waiting;
  logic       local_free;
  logic [7:0] early_ok;
  logic       near_end;

  assign candidate = live | waiting_q;
  assign urgent = live & req_vl15;
  assign pool = (urgent != 8'd0) ? urgent : candidate;
  assign masked = pool & above_q;
  assign winner = (masked != 8'd0) ? lowest8(masked) : lowest8(pool);
  assign dn_waiting = head_valid & head_sop & ~dn_active_q;
  assign local_free = ~dn_active_q & ~dn_waiting & ~nxt_valid_q;

  // VL15 CLAIM
  // A VL15 request that wins while the output cannot grant it, because the window is closed or a
  // next packet is already granted, claims the output: until the claimant's VL15 packet is granted,
  // only VL15 requests take part, of every input, so no data packet goes ahead of a waiting VL15
  // packet, and the input being read is not granted again. The claimant's request comes and goes,
  // since a refused VL15 head gives its input's data classes a turn. The claim and take_left, the
  // words still to take before a packet granted now is read, go to the inputs: the claimant sends
  // a data packet meanwhile only if it reads that packet within take_left words, so it is free
  // again when the output can grant its VL15 packet, and the output does not wait for it. The
  // claim also ends once the claimant has been absent for CLAIM_CYCLES cycles in which it could
  // have been granted, as when its head has expired.
  // The claim starts a cycle after the refusal and reads the claimant's presence from the last
  // cycle, which keeps it off the decision path.
  localparam logic [5:0] CLAIM_CYCLES = 6'd63;

  logic [7:0] refused_q;     // VL15 winner that could not be granted
  logic       claim_q;
  logic [2:0] claim_src_q;
  logic [5:0] claim_idle_q;
  logic       claim_taken;
  logic       claim_end;
  logic       claim_next;
  logic [2:0] claim_src_next;

  assign claim_end = claim_taken | (claim_idle_q == CLAIM_CYCLES) | ~enable_q;

  always_comb begin
    claim_next = claim_q & ~claim_end;
    claim_src_next = claim_src_q;
    if (!claim_q && refused_q != 8'd0) begin
      claim_next = 1'b1;
      claim_src_next = encode8(refused_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
      claim_q <= 1'b0;
      claim_src_q <= '0;
      claim_idle_q <= '0;
      allow_q <= '0;
      vl15_only_q <= 1'b0;
    end else begin
      refused_q <= winner & ready & req_vl15 & ~(early_ok & {8{local_free}});
      claim_q <= claim_next;
      claim_src_q <= claim_src_next;
      allow_q <= {8{cfg_enable}};
      vl15_only_q <= claim_next;
      if (!claim_q || waiting_q[claim_src_q]) begin
        claim_idle_q <= '0;
      end else if (near_end && local_free && in_soon[claim_src_q]) begin
        claim_idle_q <= claim_idle_q + 6'd1;
      end
    end
  end

  // PERMIT ARBITER
  // Round robin over the requesting classes, VL15 included.
  logic [4:0] permit_candidate;
  logic [4:0] permit_masked;
  logic [4:0] permit_winner;
  logic [4:0] permit_above_q;
  logic       permit_any;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      permit_candidate[c] = enable_q & operational_q[c] & dn_req_q[c] & ~perm_out_q[c] & ~perm_open_q[c] & link_up
                            & (~tx_ready_q | room(avail_q[c], mtu_q));
    end
    permit_candidate[4] = enable_q & dn_req_q[4] & ~perm_out_q[4] & ~perm_open_q[4] & link_up;
  end

  assign permit_any = permit_candidate != 5'd0;
  assign permit_masked = permit_candidate & permit_above_q;

  assign permit_winner = (permit_masked != 5'd0) ? permit_masked & ~below5(permit_masked)
                                                  : permit_candidate & ~below5(permit_candidate);

  // DECISION
  // One decision every third cycle at most, so that each one sees the credits of the last.
  // The spacing is kept from the registered pick and permit, which keeps the late arbiter
  // result off the hold state.
  logic [7:0] pick_q;
  logic [7:0] pick_next;
  logic [4:0] permit_q;
  logic [4:0] permit_blocks_q;
  logic       decided_q;
  logic       permit_turn_q;
  logic       decided;
  logic       decide;
  logic       permit_first;
  logic       can_grant;
  logic       do_permit;

  assign decided = (pick_q != 8'd0) | (permit_q != 5'd0);
  assign decide = ~decided & ~decided_q;
  assign permit_first = permit_any & permit_turn_q;
  assign pick_next = winner & ready & early_ok & {8{decide & ~permit_first & local_free}};
  assign can_grant = (winner & ready & early_ok) != 8'd0;
  assign do_permit = decide & permit_any & (permit_turn_q | ~can_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      permit_q <= '0;
      decided_q <= 1'b0;
      permit_turn_q <= 1'b0;
      above_q <= '1;
      permit_above_q <= '1;
    end else begin
      pick_q <= pick_next;
      permit_q <= do_permit ? permit_winner : 5'd0;
      decided_q <= decided;
      if (pick_q != 8'd0) begin
        permit_turn_q <= 1'b1;
      end else if (permit_q != 5'd0) begin
        permit_turn_q <= 1'b0;
      end
      if ((pick_q & req_held) != 8'd0) begin
        above_q <= below8(pick_q);
      end
      if (permit_q != 5'd0) begin
        permit_above_q <= below5(permit_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    permit_blocks_q <= mtu_q;
  end

  assign pick = pick_q;
  assign cs_dn_permit = permit_q;

  // PICKED REQUEST
  // The fields of every request are kept for a cycle, so that the reservation
  // is made from local registers while the grant is on its way.
  logic [7:0][1:0] held_vl_q;
  logic [7:0]      held_vl15_q;
  logic [7:0][4:0] held_blocks_q;

  always_ff @(posedge clk) begin
    held_vl_q <= want_vl;
    held_vl15_q <= req_vl15;
    held_blocks_q <= req_blocks;
  end

  logic [1:0] picked_vl;
  logic       picked_vl15;
  logic [4:0] picked_blocks;
  logic [2:0] picked_src;
  logic       picked;
  logic       picked_credit;
  logic       commit;
  logic       permit_credit;
  logic [1:0] permit_vl;

  always_comb begin
    picked_vl = '0;
    picked_vl15 = 1'b0;
    picked_blocks = '0;
    for (int i = 0; i < 8; i++) begin
      if (pick_q[i]) begin
        picked_vl = picked_vl | held_vl_q[i];
        picked_vl15 = picked_vl15 | held_vl15_q[i];
        picked_blocks = picked_blocks | held_blocks_q[i];
      end
    end
  end

  assign picked_src = encode8(pick_q[7:0]);
  assign picked = pick_q[7:0] != 8'd0;
  assign picked_credit = picked & ~picked_vl15 & tx_ready_d;
  assign commit = (pick_q[7:0] & req_held) != 8'd0;
  assign permit_credit = (permit_q[3:0] != 4'd0) & tx_ready_d;
  assign permit_vl = {permit_q[3] | permit_q[2], permit_q[3] | permit_q[1]};

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      reserve[v] = '0;
      if (picked_credit && picked_vl == 2'(v)) begin
        reserve[v] = picked_blocks;
      end
      if (permit_credit && permit_q[v]) begin
        reserve[v] = permit_blocks_q;
      end
    end
  end

  // A reservation made for a grant that the input did not take, or for a permit sent
  // as the link went down, is given back a cycle later.
  logic       giveback_q;
  logic [1:0] giveback_vl_q;
  logic [4:0] giveback_blocks_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      giveback_q <= 1'b0;
    end else begin
      giveback_q <= (picked_credit & ~commit) | (permit_credit & ~link_up);
    end
  end

  always_ff @(posedge clk) begin
    giveback_vl_q <= picked_credit ? picked_vl : permit_vl;
    giveback_blocks_q <= picked_credit ? picked_blocks : permit_blocks_q;
  end

  // PACKET RECORDS
  logic xb_end;
  logic insert;

  assign xb_end = xb_valid & xb_eop & cur_valid_q;
  assign insert = picked & commit;
  assign claim_taken = insert & picked_vl15 & (picked_src == claim_src_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      nxt_valid_q <= 1'b0;
    end else if (xb_end && nxt_valid_q) begin
      cur_vl_q <= nxt_vl_q;
      cur_vl15_q <= nxt_vl15_q;
      cur_blocks_q <= nxt_blocks_q;
      cur_credit_q <= nxt_credit_q;
      nxt_valid_q <= 1'b0;
    end else if (insert && cur_valid_q && !xb_end) begin
      nxt_valid_q <= 1'b1;
      nxt_src_q <= picked_src;
      nxt_vl_q <= picked_vl;
      nxt_vl15_q <= picked_vl15;
      nxt_blocks_q <= picked_blocks;
      nxt_credit_q <= picked_credit;
    end else if (insert) begin
      cur_valid_q <= 1'b1;
      cur_vl_q <= picked_vl;
      cur_vl15_q <= picked_vl15;
      cur_blocks_q <= picked_blocks;
      cur_credit_q <= picked_credit;
    end else if (xb_end) begin
      cur_valid_q <= 1'b0;
    end
  end

  // INPUT SELECT
  // The crossbar lets only the selected input read. The select moves to the next granted packet's
  // input as soon as the last word of the current one is taken into the crossbar register, a cycle
  // before the output sees that word, so a change of input costs one idle cycle. A packet granted
  // while the selected one still has words to come waits in wait_q; the select does not depend
  // on the packet records, which move a cycle later.
  // sel_left_q counts down the words still to take of the selected packet, from four a block.
  localparam logic [6:0] EARLY_WORDS = 7'd8;

  logic       sel_open_q;     // selected packet has words still to come
  logic [6:0] sel_left_q;     // at least the words of the selected packet still to come
  logic       wait_q;         // granted packet waiting for the select
  logic [2:0] wait_src_q;
  logic [4:0] wait_blocks_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_src_q <= '0;
      sel_open_q <= 1'b0;
      sel_left_q <= '0;
      wait_q <= 1'b0;
    end else if (insert && (!sel_open_q || xb_take_last)) begin
      cur_src_q <= picked_src;
      sel_open_q <= 1'b1;
      sel_left_q <= {picked_blocks, 2'b00};
    end else if (insert) begin
      wait_q <= 1'b1;
      if (xb_take && sel_left_q != 7'd0) begin
        sel_left_q <= sel_left_q - 7'd1;
      end
    end else if (xb_take_last && wait_q) begin
      cur_src_q <= wait_src_q;
      sel_open_q <= 1'b1;
      sel_left_q <= {wait_blocks_q, 2'b00};
      wait_q <= 1'b0;
    end else if (xb_take_last) begin
      sel_open_q <= 1'b0;
    end else if (xb_take && sel_left_q != 7'd0) begin
      sel_left_q <= sel_left_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      wait_src_q <= picked_src;
      wait_blocks_q <= picked_blocks;
    end
  end

  assign near_end = ~sel_open_q | (sel_left_q <= EARLY_WORDS);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      early_ok[i] = near_end | (~claim_q & (cur_src_q == 3'(i)));
      soon_ok[i] = in_soon[i] | (sel_open_q & (cur_src_q == 3'(i)));
    end
  end

  assign out_select = cur_src_q;

  // CLAIM TO THE INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_left <= '0;
    end else begin
      take_left <= (sel_open_q ? {1'b0, sel_left_q} : 8'd0) + (wait_q ? {1'b0, wait_blocks_q, 2'b00} : 8'd0);
    end
  end

  // A refused VL15 request shows as a claim a cycle before claim_q holds it.
  assign claim_for = claim_q ? 8'd1 << claim_src_q : refused_q;

  // DOWNLINK PACKET
  logic       dn_start;
  logic       egress_room;
  logic       dn_cut;
  logic       dn_cancel;
  logic       dn_end;
  logic [1:0] head_vl;

  assign head_vl = head_class[1:0];
  assign egress_room = credit_q != 4'd0;
  assign dn_start = dn_waiting & ~picked & ~nxt_valid_q & (~cur_valid_q | xb_end);
  assign dn_move = dn_active_q & head_valid & egress_room;
  assign dn_cut = dn_active_q & ~link_up & dn_open_q & egress_room;
  assign dn_cancel = dn_active_q & ~link_up & ~dn_open_q;
  assign dn_end = (dn_move & head_eop) | dn_cut | dn_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_active_q <= 1'b0;
      dn_open_q <= 1'b0;
    end else if (dn_start) begin
      dn_active_q <= 1'b1;
      dn_open_q <= 1'b0;
    end else if (dn_end) begin
      dn_active_q <= 1'b0;
      dn_open_q <= 1'b0;
    end else if (dn_move) begin
      dn_open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_start) begin
      dn_class_q <= head_class;
      dn_blocks_q <= perm_blocks_q[head_vl];
      dn_credit_q <= ~head_class[2] & perm_out_q[head_class] & perm_credit_q[head_vl];
    end else if (enable_rise) begin
      dn_credit_q <= 1'b0;
    end
  end

  // PERMITS
  // A reservation stays with its class until the packet starts at the FIFO head, which takes
  // its own copy. The next permit of a class waits for both that start and the packet's last
  // word in the FIFO, so the central stage never holds two permits of one class.
  // Permits and their reservations are dropped while the link is down.
  logic [3:0] release_class;
  logic [4:0] started;
  logic [4:0] arrived_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      release_class[c] = ~link_up & perm_out_q[c] & perm_credit_q[c];
    end
  end

  assign started = dn_start ? (5'd1 << head_class) : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= '0;
    end else begin
      arrived_q <= tail_in ? (5'd1 << tail_class) : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      perm_out_q <= '0;
      perm_open_q <= '0;
    end else begin
      perm_out_q <= (perm_out_q & ~started) | permit_q;
      perm_open_q <= (perm_open_q & ~arrived_q) | permit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || enable_rise) begin
      perm_credit_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (permit_q[c]) begin
          perm_credit_q[c] <= permit_credit;
          perm_blocks_q[c] <= permit_blocks_q;
        end
      end
    end
  end

  // EGRESS MERGE
  // A data packet granted or permitted while the transmitter was in reset had no credit
  // check and is not counted, so it is marked for the egress to drop whatever the
  // transmitter does by the time it arrives.
  logic       load;
  logic       load_eop;
  logic [4:0] end_blocks;

  assign load = xb_valid | dn_move | dn_cut;
  assign load_eop = xb_valid ? xb_eop : (dn_move ? head_eop : dn_cut);
  assign end_blocks = word_blocks_q + {4'd0, word_phase_q == 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_bad <= 1'b0;
      eg_vl <= '0;
      eg_drop <= 1'b0;
    end else begin
      eg_valid <= load;
      eg_eop <= load_eop;
      if (xb_valid) begin
        eg_sop <= xb_sop;
        eg_bad <= xb_bad;
        eg_vl <= cur_vl15_q ? 4'd15 : {2'd0, cur_vl_q};
        eg_drop <= xb_sop & ~cur_vl15_q & ~cur_credit_q;
      end else begin
        eg_sop <= dn_move & head_sop;
        eg_bad <= dn_move ? head_bad : dn_cut;
        eg_vl <= dn_class_q[2] ? 4'd15 : {1'b0, dn_class_q};
        eg_drop <= dn_move & head_sop & ~dn_class_q[2] & ~dn_credit_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xb_valid) begin
      eg_data <= xb_data;
    end else if (dn_move) begin
      eg_data <= head_data;
    end else begin
      eg_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_blocks_q <= '0;
      word_phase_q <= '0;
    end else if (load && load_eop) begin
      word_blocks_q <= '0;
      word_phase_q <= '0;
    end else if (load) begin
      word_phase_q <= word_phase_q + 2'd1;
      if (word_phase_q == 2'd0) begin
        word_blocks_q <= word_blocks_q + 5'd1;
      end
    end
  end

  // EGRESS CREDITS
  // The egress buffer holds EG_CREDITS words. Three credits beyond the words already counted
  // cover the reads that an input may issue before it sees out_ready fall: the two in its read
  // and crossbar stages and one more. The threshold is compared for each of the three next
  // counts, so that load only selects.
  localparam logic [3:0] EG_CREDITS = 4'd10;

  logic [3:0] credit_next;
  logic [3:0] credit_up;
  logic [3:0] credit_down;
  logic       ready_same;
  logic       ready_up;
  logic       ready_down;

  assign credit_up = credit_q + 4'd1;
  assign credit_down = credit_q - 4'd1;
  assign ready_same = credit_q >= 4'd3;
  assign ready_up = credit_up >= 4'd3;
  assign ready_down = credit_down >= 4'd3;
  assign credit_next = (eg_credit == load) ? credit_q : (eg_credit ? credit_up : credit_down);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= EG_CREDITS;
      out_ready <= 1'b0;
    end else begin
      credit_q <= credit_next;
      out_ready <= (eg_credit == load) ? ready_same : (eg_credit ? ready_up : ready_down);
    end
  end

  // CREDIT RETURNS
  // The end of a packet is known late in the cycle, so each source of returns has its own register
  // and the three are summed into sent_q. Together they stay within -62 to 124, as the single
  // 8-bit sum did, so extending each one's sign gives the same count.
  logic [7:0] xb_settle;
  logic [7:0] dn_settle;

  assign xb_settle = {3'd0, cur_blocks_q} - {3'd0, end_blocks};
  assign dn_settle = {3'd0, dn_blocks_q} - (dn_cancel ? 8'd0 : {3'd0, end_blocks});

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      ret_xb_next[v] = (xb_end && cur_credit_q && cur_vl_q == 2'(v)) ? xb_settle : 8'd0;
      ret_dn_next[v] = (dn_end && dn_credit_q && dn_class_q == 3'(v)) ? dn_settle : 8'd0;
      ret_next[v] = '0;
      if (giveback_q && giveback_vl_q == 2'(v)) begin
        ret_next[v] = ret_next[v] + {3'd0, giveback_blocks_q};
      end
      if (release_class[v]) begin
        ret_next[v] = ret_next[v] + {3'd0, perm_blocks_q[v]};
      end
    end
  end

  // LINK CREDITS
  // A reservation is held for one cycle in reserve_q and is taken from the available credits
  // in the same cycle that it enters sent_q, so the next decision sees it.
  always_ff @(posedge clk) begin
    if (!rst_n || enable_rise) begin
      fccl_q <= '0;
      sent_q <= '0;
      avail_q <= '0;
      ret_q <= '0;
      ret_xb_q <= '0;
      ret_dn_q <= '0;
      reserve_q <= '0;
    end else begin
      for (int v = 0; v < 4; v++) begin
        if (fc_fccl_valid && fc_fccl_vl == 2'(v)) begin
          fccl_q[v] <= fc_fccl;
        end
        sent_q[v] <= sent_q[v] + {7'd0, reserve_q[v]} - {{4{ret_q[v][7]}}, ret_q[v]}
                     - {{4{ret_xb_q[v][7]}}, ret_xb_q[v]} - {{4{ret_dn_q[v][7]}}, ret_dn_q[v]};
        avail_q[v] <= fccl_q[v] - sent_q[v] - {7'd0, reserve_q[v]};
      end
      ret_q <= ret_next;
      ret_xb_q <= ret_xb_next;
      ret_dn_q <= ret_dn_next;
      reserve_q <= reserve;
    end
  end

endmodule
