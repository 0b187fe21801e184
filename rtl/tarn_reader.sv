// Read engine of one port's VL buffer towards the crossbar or the uplink.
module tarn_reader
  import tarn_vlbuf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       region_reset,
  input  logic       release_open,
  input  logic [1:0] cfg_vl_count,

  // WORD WRITTEN THIS CYCLE
  input  logic       ev_valid,
  input  logic       ev_eop,
  input  logic       ev_bad,
  input  logic [5:0] ev_start,
  input  logic [7:0] ev_addr,

  // OPEN PACKET
  input  logic       wr_active,
  input  logic [5:0] wr_start,
  input  logic [7:0] wr_addr,

  // PACKETS FROM THE SCHEDULER
  input  logic       handoff_valid,
  input  logic [2:0] pkt_class,
  input  logic [5:0] pkt_start,
  input  logic [7:0] pkt_last,
  input  logic       pkt_bad,
  input  logic [2:0] pkt_port,
  input  logic       pkt_uplink,
  input  logic       pkt_skip,
  input  logic       pkt_stale,
  input  logic [4:0] pkt_blocks,
  output logic       reader_room,
  output logic       reader_soon,
  output logic [6:0] reader_left,

  // BUFFER READ PORT
  output logic       ram_rd_en,
  output logic [7:0] ram_rd_addr,

  // CROSSBAR
  output logic [2:0] rd_port,
  input  logic       rd_ready,
  output logic       rd_valid,
  output logic       rd_sop,
  output logic       rd_eop,
  output logic       rd_bad,

  // UPLINK
  input  logic       up_credit_ok,
  input  logic       up_peer_up,
  output logic       up_issue,
  output logic       up_sop,
  output logic       up_eop,
  output logic       up_bad,
  output logic [2:0] up_class,
  output logic       up_dropped,

  // BLOCK RELEASE
  output logic       fc_release_valid,
  output logic [2:0] fc_release_class,
  output logic [4:0] fc_release_blocks
);

  // The active packet is read while the next one, granted early, waits.
  read_slot_t active;
  read_slot_t pending;
  read_slot_t incoming;
  read_slot_t active_kept;
  read_slot_t pending_kept;
  logic [7:0] rd_addr;
  logic       first;
  logic [2:0] rd_port_q;

  // SLOT UPKEEP
  // A slot follows the end of its packet while it is still being written,
  // and an uplink packet is read out without sending once the peer is down.
  // When the regions are reset, a packet already handed over ends with its
  // next word, marked bad, because its words may be overwritten.
  // Blocks are released as they are read, so a new packet can start at the
  // start block of the one being read. A slot therefore stops matching the
  // writer once its own last word is written.
  logic active_open;
  logic active_ends;
  logic pending_ends;
  logic incoming_ends;

  assign active_open = active.valid & ~active.stale & ~active.stored & wr_active & (wr_start == active.start);
  assign active_ends = active.valid & ~active.stale & ~active.stored & ev_valid & ev_eop & (ev_start == active.start);
  assign pending_ends = pending.valid & ~pending.stale & ~pending.stored & ev_valid & ev_eop & (ev_start == pending.start);
  assign incoming_ends = ev_valid & ev_eop & (ev_start == pkt_start);

  always_comb begin
    active_kept = active;
    if (active_ends) begin
      active_kept.last = ev_addr;
      active_kept.stored = 1'b1;
      active_kept.bad = ev_bad;
    end
    if (region_reset) begin
      active_kept.stale = 1'b1;
      active_kept.last = rd_addr;
    end
    if (active.uplink && !up_peer_up) begin
      active_kept.sink = 1'b1;
    end
  end

  always_comb begin
    pending_kept = pending;
    if (pending_ends) begin
      pending_kept.last = ev_addr;
      pending_kept.stored = 1'b1;
      pending_kept.bad = ev_bad;
    end
    if (region_reset) begin
      pending_kept.stale = 1'b1;
      pending_kept.last = {pending.start, 2'b00};
    end
    if (pending.uplink && !up_peer_up) begin
      pending_kept.sink = 1'b1;
    end
  end

  always_comb begin
    incoming.valid = handoff_valid;
    incoming.class_id = pkt_class;
    incoming.start = pkt_start;
    incoming.last = pkt_last;
    incoming.stored = ~(wr_active & (wr_start == pkt_start)) | incoming_ends;
    incoming.bad = pkt_bad;
    incoming.port = pkt_port;
    incoming.uplink = pkt_uplink;
    incoming.sink = pkt_uplink & ~up_peer_up;
    incoming.skip = pkt_skip;
    incoming.stale = pkt_stale;
  end

  // READ ISSUE
  // A word is read only once written, and a packet to an output only while
  // rd_port already names that output. rd_port changes only in a cycle
  // without a read to an output, so it is valid both for rd_ready in the
  // read cycle and for the word on rd_valid in the next one.
  logic       word_ready;
  logic       is_last;
  logic       to_port;
  logic       to_uplink;
  logic       send_ok;
  logic       issue;
  logic       finish;
  logic [7:0] next_addr;

  assign word_ready = ~active_open | (rd_addr != wr_addr);
  assign is_last = ~active_open & (rd_addr == active.last);
  assign to_port = ~active.uplink;
  assign to_uplink = active.uplink & ~active.sink;
  assign send_ok = active.sink | (active.uplink ? up_credit_ok : (rd_ready & (rd_port_q == active.port)));
  assign issue = active.valid & ~active.skip & ~region_reset & word_ready & send_ok;
  assign finish = (active.valid & active.skip) | (issue & is_last);

  always_comb begin
    next_addr = rd_addr + 8'd1;
    if (rd_addr[1:0] == 2'b11) begin
      next_addr = {next_block(rd_addr[7:2], active.class_id, cfg_vl_count), 2'b00};
    end
  end

  // SLOT ROUTING
  logic       active_free;
  logic       load_active;
  logic [5:0] load_start;

  assign active_free = ~active.valid | finish;
  assign load_active = active_free & (pending.valid | handoff_valid);
  assign load_start = pending.valid ? pending.start : pkt_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      pending <= '0;
    end else if (active_free) begin
      active <= pending.valid ? pending_kept : incoming;
      pending <= pending.valid ? incoming : '0;
    end else begin
      active <= active_kept;
      pending <= handoff_valid ? incoming : pending_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (load_active) begin
      rd_addr <= {load_start, 2'b00};
      first <= 1'b1;
    end else if (issue) begin
      rd_addr <= next_addr;
      first <= 1'b0;
    end
  end

  // After a cycle without a read to an output, rd_port already names the
  // output of the packet that is active next.
  logic       next_valid;
  logic [2:0] next_port;

  always_comb begin
    next_valid = active.valid;
    next_port = active.port;
    if (active_free) begin
      next_valid = pending.valid | handoff_valid;
      next_port = pending.valid ? pending.port : pkt_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_port_q <= 3'd0;
    end else if (next_valid && !(issue && to_port)) begin
      rd_port_q <= next_port;
    end
  end

  assign reader_room = ~pending.valid;

  // READ HORIZON
  // reader_soon says that a packet handed off now is read within SOON_WORDS words: no packet waits,
  // and the active one, if any, has at most that many words still to read. reader_left gives the
  // words still to read of the active packet. Both count four words a block of the packet's
  // length, so they never fall below the words left. An output grants a packet only while
  // reader_soon holds, so a granted input does not keep the output waiting while it reads a packet
  // towards another output; the class scheduler reads reader_left while a VL15 head waits.
  localparam logic [6:0] SOON_WORDS = 7'd8;

  logic [6:0] active_left_q;
  logic [6:0] pending_left_q;
  logic [6:0] incoming_left;

  assign incoming_left = pkt_skip ? 7'd0 : {pkt_blocks, 2'b00};

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      pending_left_q <= incoming_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_left_q <= '0;
    end else if (load_active) begin
      active_left_q <= pending.valid ? pending_left_q : incoming_left;
    end else if (issue && active_left_q != 7'd0) begin
      active_left_q <= active_left_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_soon <= 1'b0;
      reader_left <= '0;
    end else begin
      reader_soon <= ~(pending.valid | handoff_valid) & (~active.valid | finish | active_left_q <= SOON_WORDS);
      reader_left <= (active.valid & ~finish) ? active_left_q : 7'd0;
    end
  end
  assign ram_rd_en = issue;
  assign ram_rd_addr = rd_addr;
  assign rd_port = rd_port_q;

  // CROSSBAR SIDEBAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_sop <= 1'b0;
      rd_eop <= 1'b0;
      rd_bad <= 1'b0;
    end else begin
      rd_valid <= issue & to_port;
      rd_sop <= issue & to_port & first;
      rd_eop <= issue & to_port & is_last;
      rd_bad <= issue & to_port & is_last & (active.bad | active.stale);
    end
  end

  assign up_issue = issue & to_uplink;
  assign up_sop = first;
  assign up_eop = is_last;
  assign up_bad = active.bad | active.stale;
  assign up_class = active.class_id;

  // An uplink packet that loses its peer before its first word has gone out
  // counts as dropped. One that had started is cut instead, and the central
  // stage ends it bad.
  logic unsent;

  always_ff @(posedge clk) begin
    if (!rst_n || load_active) begin
      unsent <= 1'b1;
    end else if (up_issue) begin
      unsent <= 1'b0;
    end
  end

  assign up_dropped = issue & is_last & active.sink & unsent;

  // BLOCK RELEASE
  // A block goes back to the partition once its last word has been read, or
  // the packet's last word in a short final block. A discarded packet gives
  // back all its blocks at once. Releases stop while the port is disabled
  // and until the regions are reset, because the partition counts its free
  // blocks anew from then on.
  logic       block_read;
  logic       read_end_valid;
  logic       read_end_skip;
  logic [2:0] read_end_class;
  logic [5:0] read_end_start;
  logic [5:0] read_end_last;

  assign block_read = issue & ((rd_addr[1:0] == 2'b11) | is_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_end_valid <= 1'b0;
    end else begin
      read_end_valid <= (block_read | (active.valid & active.skip)) & ~active.stale & ~region_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (active.valid) begin
      read_end_skip <= active.skip;
      read_end_class <= active.class_id;
      read_end_start <= active.start;
      read_end_last <= active.last[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_release_valid <= 1'b0;
    end else begin
      fc_release_valid <= read_end_valid & release_open;
    end
  end

  always_ff @(posedge clk) begin
    if (read_end_valid) begin
      fc_release_class <= read_end_class;
      fc_release_blocks <= 5'd1;
      if (read_end_skip) begin
        fc_release_blocks <= block_span(read_end_start, read_end_last, read_end_class, cfg_vl_count);
      end
    end
  end

endmodule
