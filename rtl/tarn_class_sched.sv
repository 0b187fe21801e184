// Class-queue heads of one port and their output, uplink or drop decisions.
module tarn_class_sched
  import tarn_vlbuf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_reset,
  input  logic [1:0]  cfg_vl_count,
  input  logic [15:0] hoq_limit,

  // WORD WRITTEN THIS CYCLE
  input  logic        ev_valid,
  input  logic        ev_sop,
  input  logic        ev_eop,
  input  logic        ev_bad,
  input  logic [2:0]  ev_class,
  input  logic [5:0]  ev_start,
  input  logic [7:0]  ev_addr,
  input  logic [5:0]  ev_next,
  input  logic [3:0]  ev_sl,
  input  logic [4:0]  ev_blocks,

  // OPEN PACKET
  input  logic        wr_active,
  input  logic [5:0]  wr_start,

  // LOOKUP RESULT
  input  logic        result_valid,
  input  logic [5:0]  result_block,
  input  logic [3:0]  result_port,
  input  logic        result_uplink,
  input  logic        result_drop,

  // DESCRIPTOR OF THE NEXT HEAD
  output logic [5:0]  desc_block,
  input  logic [3:0]  desc_sl,
  input  logic [4:0]  desc_blocks,
  input  logic [7:0]  desc_last,
  input  logic        desc_bad,
  input  logic [3:0]  desc_result,
  input  logic        desc_result_valid,

  // OUTPUT REQUEST
  output logic        req_valid,
  output logic [2:0]  req_port,
  output logic [3:0]  req_sl,
  output logic        req_vl15,
  output logic [4:0]  req_blocks,
  input  logic        grant,

  // UPLINK PERMITS
  output logic [4:0]  up_want,
  input  logic [4:0]  up_permit,
  output logic [4:0]  up_take,

  // PACKET TO THE READER OR TO RELEASE
  input  logic        reader_room,
  input  logic        reader_soon,  // a packet handed off now is read within 8 words
  input  logic [6:0]  reader_left,  // words still to read of the packet being read
  input  logic [7:0]  out_claim,    // bit q: output q holds a VL15 claim for this input
  input  logic [7:0][7:0] out_left, // words each output still takes before it can read another
  output logic        handoff_valid,
  output logic [2:0]  pkt_class,
  output logic [5:0]  pkt_start,
  output logic [7:0]  pkt_last,
  output logic        pkt_bad,
  output logic [2:0]  pkt_port,
  output logic        pkt_uplink,
  output logic        pkt_skip,
  output logic        pkt_stale,

  input  logic        uplink_drop,
  output logic [15:0] st_drops
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_UPLINK = 2'd1;
  localparam logic [1:0] KIND_DISCARD = 2'd2;
  localparam logic [1:0] REQUEST_LAST = 2'd2;  // a request is held for three cycles

  // HEAD REGISTERS
  // Each class keeps the oldest of its packets that has not been handed on.
  // The count covers that head and the packets behind it.
  logic [4:0][5:0]  count;
  logic [4:0][5:0]  head_start;
  logic [4:0][7:0]  head_last;
  logic [4:0]       head_bad;
  logic [4:0][3:0]  head_sl;
  logic [4:0][4:0]  head_blocks;
  logic [4:0][3:0]  head_result;
  logic [4:0]       head_result_valid;
  logic [4:0]       head_uplink;
  logic [4:0]       head_drop;
  logic [4:0][15:0] timer;
  logic [4:0]       expired;

  // ACTION STAGE
  logic       act_valid;
  logic [1:0] act_kind;
  logic [2:0] act_class;
  logic [5:0] act_start;
  logic [7:0] act_last;
  logic       act_bad;
  logic [5:0] act_next;     // start block of the packet behind it
  logic [2:0] act_port;
  logic [3:0] act_sl;
  logic [4:0] act_blocks;
  logic [1:0] act_phase;
  logic       act_stale;    // regions were reset after it was picked

  logic       act_ends_now;
  logic [7:0] act_last_next;
  logic       act_bad_next;
  logic [5:0] act_next_next;
  logic       act_end;
  logic       taken;
  logic       advance;

  logic       req_valid_q;
  logic [1:0] rr_next;
  logic       skip_vl15;

  // HEAD STATUS
  // A lookup result counts in the cycle it arrives, one cycle before it is
  // in the head registers. A head with a drop result or an expired timer is
  // never sent, and it is discarded once its last word is stored.
  logic [4:0]      head_valid;
  logic [4:0]      head_done;
  logic [4:0]      result_now;
  logic [4:0][3:0] head_port;
  logic [4:0]      port_uplink;
  logic [4:0]      port_drop;
  logic [4:0]      head_ready;
  logic [4:0]      give_up;
  logic [4:0]      can_discard;
  logic [4:0]      can_uplink;
  logic [4:0]      can_request;
  logic [4:0]      candidate;
  logic [4:0][5:0] head_next;
  logic [4:0]      head_change;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      head_valid[c] = count[c] != 6'd0;
      head_done[c] = ~(wr_active & (wr_start == head_start[c]));
      result_now[c] = result_valid & (result_block == head_start[c]);
      head_port[c] = head_result_valid[c] ? head_result[c] : result_port;
      port_uplink[c] = head_result_valid[c] ? head_uplink[c] : result_uplink;
      port_drop[c] = head_result_valid[c] ? head_drop[c] : result_drop;
      head_ready[c] = head_valid[c] & (head_result_valid[c] | result_now[c]);
      give_up[c] = port_drop[c] | expired[c];
      can_discard[c] = head_ready[c] & give_up[c] & head_done[c] & reader_room;
      can_uplink[c] = head_ready[c] & ~give_up[c] & port_uplink[c] & up_permit[c] & reader_room;
      can_request[c] = head_ready[c] & ~give_up[c] & ~port_uplink[c] & ~port_drop[c] & reader_room;
      head_next[c] = next_block(head_last[c][7:2], 3'(c), cfg_vl_count);
      up_want[c] = head_ready[c] & port_uplink[c];
    end
  end

  // VL15 WAIT
  // While a VL15 head can request, a data class hands a packet to the reader only if the reader
  // ends it within the words that the VL15 head's output still takes before it can read another
  // packet (out_left), so that the input is free when that output can grant the VL15 packet. An
  // output that holds no claim for this input lets a data packet through also once the reader is
  // within eight words of being free, so that a VL15 head that no output will grant soon holds up
  // no data. The output's figures are registered here and the fit a cycle later, so the fit keeps
  // two words in hand for the words taken meanwhile, and a head that has just changed does not fit.
  logic [2:0] vl15_out;
  logic       vl15_claimed_q;
  logic [7:0] vl15_room_q;
  logic [3:0] fits_q;

  assign vl15_out = head_port[4][2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl15_claimed_q <= 1'b0;
      vl15_room_q <= '0;
      fits_q <= '0;
    end else begin
      vl15_claimed_q <= out_claim[vl15_out];
      vl15_room_q <= out_left[vl15_out];
      for (int c = 0; c < 4; c++) begin
        fits_q[c] <= ~head_change[c] & (({1'b0, reader_left} + {1'b0, head_blocks[c], 2'b00} + 8'd2) <= vl15_room_q);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = can_discard[c] | ((can_uplink[c] | can_request[c]) &
                                       (~can_request[4] | fits_q[c] | (~vl15_claimed_q & reader_soon)));
    end
    candidate[4] = can_discard[4] | can_uplink[4] | can_request[4];
  end

  // HEAD SELECTION
  // Discards go first, so that an expired head leaves within a few cycles.
  // Among equals VL15 goes first, except once after its request was not
  // granted, then the data classes in turn.
  logic [4:0] choice;
  logic       pick_fire;
  logic       pick_found;
  logic [2:0] pick_class;
  logic [1:0] pick_kind;
  logic [1:0] rr_class;

  assign choice = (can_discard != 5'd0) ? can_discard : candidate;

  always_comb begin
    pick_found = 1'b0;
    pick_class = CLASS_VL15;
    if (choice[4] && !skip_vl15) begin
      pick_found = 1'b1;
    end
    for (int step = 0; step < 4; step++) begin
      rr_class = rr_next + 2'(step);
      if (!pick_found && choice[{1'b0, rr_class}]) begin
        pick_found = 1'b1;
        pick_class = {1'b0, rr_class};
      end
    end
    if (choice[4]) begin
      pick_found = 1'b1;
    end
  end

  always_comb begin
    if (can_discard[pick_class]) begin
      pick_kind = KIND_DISCARD;
    end else if (can_uplink[pick_class]) begin
      pick_kind = KIND_UPLINK;
    end else begin
      pick_kind = KIND_REQUEST;
    end
  end

  assign pick_fire = pick_found & ~act_valid & ~region_reset;

  // The head may end in the cycle it is picked.
  logic pick_ends_now;

  assign pick_ends_now = ev_valid & ev_eop & (ev_start == head_start[pick_class]);

  always_ff @(posedge clk) begin
    if (!rst_n || region_reset) begin
      rr_next <= 2'd0;
    end else if (pick_fire && pick_class != CLASS_VL15) begin
      rr_next <= pick_class[1:0] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || region_reset || pick_fire) begin
      skip_vl15 <= 1'b0;
    end else if (act_end && act_kind == KIND_REQUEST && !grant && act_class == CLASS_VL15) begin
      skip_vl15 <= 1'b1;
    end
  end

  // ACTION STAGE
  // A request is held unchanged for three cycles, which gives an arbiter
  // that decides on the previous cycle's request two chances to grant it.
  // A new head is picked only while no action is open, so req_valid is low
  // for at least one cycle between two requests. The grant return passes a
  // grant only to a request that was also valid in the cycle before, so a
  // late grant for an old request is given back, never taken by the next.
  assign act_ends_now = ~act_stale & ev_valid & ev_eop & (ev_start == act_start);

  always_comb begin
    act_last_next = act_last;
    act_bad_next = act_bad;
    act_next_next = act_next;
    if (act_ends_now) begin
      act_last_next = ev_addr;
      act_bad_next = ev_bad;
      act_next_next = ev_next;
    end else if (region_reset) begin
      act_last_next = {act_start, 2'b00};
    end
  end

  assign taken = act_valid & (act_kind == KIND_REQUEST) & req_valid_q & grant;
  assign act_end = act_valid & ((act_kind != KIND_REQUEST) | taken | (act_phase == REQUEST_LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      act_valid <= pick_fire | (act_valid & ~act_end);
      req_valid_q <= (pick_fire & (pick_kind == KIND_REQUEST)) | (req_valid_q & ~act_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pick_fire) begin
      act_stale <= 1'b0;
    end else if (region_reset) begin
      act_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      act_kind <= pick_kind;
      act_class <= pick_class;
      act_start <= head_start[pick_class];
      act_last <= pick_ends_now ? ev_addr : head_last[pick_class];
      act_bad <= pick_ends_now ? ev_bad : head_bad[pick_class];
      act_next <= pick_ends_now ? ev_next : head_next[pick_class];
      act_port <= head_port[pick_class][2:0];
      act_sl <= head_sl[pick_class];
      act_blocks <= head_blocks[pick_class];
      act_phase <= 2'd0;
    end else if (act_valid) begin
      act_last <= act_last_next;
      act_bad <= act_bad_next;
      act_next <= act_next_next;
      act_phase <= act_phase + 2'd1;
    end
  end

  assign req_valid = req_valid_q;
  assign req_port = act_port;
  assign req_sl = act_sl;
  assign req_vl15 = act_class == CLASS_VL15;
  assign req_blocks = act_blocks;

  // HAND-OFF
  // A discarded packet also passes through the reader, which releases the
  // blocks of one class in the order in which they were taken.
  logic discard;

  assign discard = act_valid & (act_kind == KIND_DISCARD);
  assign handoff_valid = taken | (act_valid & (act_kind != KIND_REQUEST));
  assign pkt_class = act_class;
  assign pkt_start = act_start;
  assign pkt_last = act_last_next;
  assign pkt_bad = act_bad_next;
  assign pkt_port = act_port;
  assign pkt_uplink = act_kind == KIND_UPLINK;
  assign pkt_skip = act_kind == KIND_DISCARD;
  assign pkt_stale = act_stale | region_reset;

  always_comb begin
    up_take = 5'd0;
    if (act_valid && act_kind == KIND_UPLINK) begin
      up_take[act_class] = 1'b1;
    end
  end

  assign advance = handoff_valid & ~act_stale & ~region_reset;

  // NEXT HEAD
  // A head that leaves with packets behind it is replaced from the descriptor
  // of the packet at act_next. Writes to that descriptor in the same cycle are
  // taken from their sources.
  logic       desc_ends_now;
  logic       desc_result_now;
  logic [7:0] load_last;
  logic       load_bad;
  logic [3:0] load_result;
  logic       load_result_valid;
  logic       load_uplink;
  logic       load_drop;

  assign desc_block = act_next;
  assign desc_ends_now = ev_valid & ev_eop & (ev_start == act_next);
  assign desc_result_now = result_valid & (result_block == act_next);
  assign load_last = desc_ends_now ? ev_addr : desc_last;
  assign load_bad = desc_ends_now ? ev_bad : desc_bad;
  assign load_result = desc_result_now ? result_port : desc_result;
  assign load_result_valid = desc_result_now | desc_result_valid;
  assign load_uplink = desc_result_now ? result_uplink : (desc_result == 4'd8);
  assign load_drop = desc_result_now ? result_drop : (desc_result[3] & (desc_result != 4'd8));

  logic [4:0] leave;
  logic [4:0] arrive;
  logic [4:0] load_desc;
  logic [4:0] load_new;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      leave[c] = advance & (act_class == 3'(c));
      arrive[c] = ev_valid & ev_sop & (ev_class == 3'(c));
      load_desc[c] = leave[c] & (count[c] > 6'd1);
      load_new[c] = arrive[c] & ((count[c] == 6'd0) | (leave[c] & (count[c] == 6'd1)));
      head_change[c] = leave[c] | load_new[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (!rst_n || region_reset) begin
        count[c] <= 6'd0;
      end else if (leave[c] != arrive[c]) begin
        count[c] <= leave[c] ? count[c] - 6'd1 : count[c] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (load_desc[c]) begin
        head_start[c] <= act_next;
        head_last[c] <= load_last;
        head_bad[c] <= load_bad;
        head_sl[c] <= desc_sl;
        head_blocks[c] <= desc_blocks;
        head_result[c] <= load_result;
        head_result_valid[c] <= load_result_valid;
        head_uplink[c] <= load_uplink;
        head_drop[c] <= load_drop;
      end else if (load_new[c]) begin
        head_start[c] <= ev_start;
        head_last[c] <= ev_addr;
        head_bad[c] <= ev_bad;
        head_sl[c] <= ev_sl;
        head_blocks[c] <= ev_blocks;
        head_result_valid[c] <= 1'b0;
      end else begin
        if (ev_valid && ev_eop && ev_start == head_start[c]) begin
          head_last[c] <= ev_addr;
          head_bad[c] <= ev_bad;
        end
        if (result_valid && result_block == head_start[c]) begin
          head_result[c] <= result_port;
          head_result_valid[c] <= 1'b1;
          head_uplink[c] <= result_uplink;
          head_drop[c] <= result_drop;
        end
      end
    end
  end

  // HEAD-OF-QUEUE TIMEOUT
  // The timer counts the cycles that a head has waited. It expires after
  // more than hoq_limit cycles, and a limit of zero turns it off.
  // The limit is copied next to the timers first, because the register file
  // sits far from most inputs. A new limit then applies a cycle later.
  logic [15:0] limit;
  logic        limit_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 16'd0;
      limit_on <= 1'b0;
    end else begin
      limit <= hoq_limit;
      limit_on <= hoq_limit != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (!rst_n || region_reset || head_change[c]) begin
        timer[c] <= 16'd0;
        expired[c] <= 1'b0;
      end else if (head_valid[c]) begin
        if (timer[c] != 16'hFFFF) begin
          timer[c] <= timer[c] + 16'd1;
        end
        expired[c] <= limit_on & (timer[c] >= limit);
      end
    end
  end

  // DROP COUNTER
  // Head drops and uplink packets lost to a peer going down, saturating.
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, st_drops} + 17'(discard) + 17'(uplink_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_drops <= 16'd0;
    end else begin
      st_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

endmodule
