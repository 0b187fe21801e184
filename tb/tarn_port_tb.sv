module tarn_port_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import tarn_model_pkg::*;

  localparam realtime LANE_PERIOD = 2.56;
  localparam int      EG_CREDITS  = 10;
  localparam int      VCRC_PACKETS = 300;
  localparam int      COUNT_LIMIT  = 65535;
  localparam int      CORE_PULSES  = 12;
  localparam int      TX_PULSES    = 3;

  // FAULT KINDS
  localparam int FAULT_PAYLOAD = 0;
  localparam int FAULT_PKTLEN  = 1;
  localparam int FAULT_VL      = 2;
  localparam int FAULT_SYNC    = 3;
  localparam int FAULT_CONTROL = 4;
  localparam int FAULT_SHORT   = 5;
  localparam int FAULT_LONG    = 6;
  localparam int FAULT_END_BAD = 7;
  localparam int FAULT_KINDS   = 8;

  // STRAY BLOCKS BETWEEN PACKETS
  localparam int STRAY_DATA      = 0;
  localparam int STRAY_START     = 1;
  localparam int STRAY_ERROR     = 2;
  localparam int STRAY_FC        = 3;
  localparam int STRAY_END       = 4;
  localparam int STRAY_FC_PAIR   = 5;
  localparam int STRAY_BAD_ALIGN = 6;
  localparam int STRAY_KINDS     = 7;

  // DESIGN PORTS
  wire  [3:0]   rx_clk;
  wire  [255:0] rx_block;
  wire  [7:0]   rx_header;
  logic         rx_rst_n = 1'b0;
  logic         tx_clk = 1'b0;
  logic [255:0] tx_block;
  logic [7:0]   tx_header;
  logic         tx_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ig_valid;
  logic [127:0] ig_data;
  logic         ig_sop;
  logic         ig_eop;
  logic         ig_bad;
  logic [2:0]   ig_class;
  logic         lk_valid;
  logic [15:0]  lk_dlid;
  logic [3:0]   lk_sl;
  logic         eg_valid = 1'b0;
  logic [127:0] eg_data = '0;
  logic         eg_sop = 1'b0;
  logic         eg_eop = 1'b0;
  logic         eg_bad = 1'b0;
  logic [3:0]   eg_vl = 4'h0;
  logic         eg_drop = 1'b0;
  logic         eg_credit;
  logic         fc_release_valid = 1'b0;
  logic [2:0]   fc_release_class = 3'd0;
  logic [4:0]   fc_release_blocks = 5'd0;
  logic         fc_fccl_valid;
  logic [1:0]   fc_fccl_vl;
  logic [11:0]  fc_fccl;
  logic         cfg_enable = 1'b0;
  logic [1:0]   cfg_vl_count = 2'd0;
  logic         st_aligned;
  logic         st_rx_ready;
  logic         st_tx_ready;
  logic         st_eb_overflow;
  logic [15:0]  st_discards;
  logic [15:0]  st_vcrc_errors;
  logic [15:0]  st_framing_errors;

  tarn_port dut (
    .rx_clk            (rx_clk),
    .rx_block          (rx_block),
    .rx_header         (rx_header),
    .rx_rst_n          (rx_rst_n),
    .tx_clk            (tx_clk),
    .tx_block          (tx_block),
    .tx_header         (tx_header),
    .tx_rst_n          (tx_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ig_valid          (ig_valid),
    .ig_data           (ig_data),
    .ig_sop            (ig_sop),
    .ig_eop            (ig_eop),
    .ig_bad            (ig_bad),
    .ig_class          (ig_class),
    .lk_valid          (lk_valid),
    .lk_dlid           (lk_dlid),
    .lk_sl             (lk_sl),
    .eg_valid          (eg_valid),
    .eg_data           (eg_data),
    .eg_sop            (eg_sop),
    .eg_eop            (eg_eop),
    .eg_bad            (eg_bad),
    .eg_vl             (eg_vl),
    .eg_drop           (eg_drop),
    .eg_credit         (eg_credit),
    .fc_release_valid  (fc_release_valid),
    .fc_release_class  (fc_release_class),
    .fc_release_blocks (fc_release_blocks),
    .fc_fccl_valid     (fc_fccl_valid),
    .fc_fccl_vl        (fc_fccl_vl),
    .fc_fccl           (fc_fccl),
    .cfg_enable        (cfg_enable),
    .cfg_vl_count      (cfg_vl_count),
    .st_aligned        (st_aligned),
    .st_rx_ready       (st_rx_ready),
    .st_tx_ready       (st_tx_ready),
    .st_eb_overflow    (st_eb_overflow),
    .st_discards       (st_discards),
    .st_vcrc_errors    (st_vcrc_errors),
    .st_framing_errors (st_framing_errors)
  );

  // RUN SETTINGS
  string   test_name = "workload";
  bit      debug = 0;
  int      seed = 1;
  realtime core_period = 1.0;
  realtime core_stretch = 0.0;
  realtime lane_period [4] = '{default: 0};
  realtime lane_delay [4] = '{default: 0};
  realtime lane_phase [4] = '{default: 0};
  realtime tx_period = LANE_PERIOD;
  realtime generator_period = LANE_PERIOD;
  realtime generator_phase = 0.137;
  realtime watchdog_ns = 60000.0;
  int      vl_count_code = 0;
  int      fill_percent = 0;
  int      min_pktlen = 4;
  int      max_pktlen = 263;
  int      vl15_percent = 0;
  int      vl15_pktlen = 75;
  int      fault_percent = 0;
  bit      fault_allowed [FAULT_KINDS] = '{default: 0};
  int      stray_percent = 0;
  int      stray_rows = 0;
  bit      stray_allowed [STRAY_KINDS] = '{default: 0};
  int      credit_violation_percent = 0;
  int      release_delay_min = 1;
  int      release_delay_max = 3;
  int      eg_gap_percent = 0;
  int      head_drop_percent = 0;
  int      fc_pairs_pending = 0;
  int      partner_buffer_blocks = 64;
  realtime partner_release_min = 10.0;
  realtime partner_release_max = 40.0;
  bit      faults_expected = 0;
  bit      configured = 0;

  tarn_random            random;
  tarn_link_partner      partner;
  tarn_partner_buffer    partner_rx;
  tarn_port_credit_model credit_model;
  tarn_link_receiver     tx_receiver;
  tarn_scoreboard        board;

  // INGRESS EXPECTATIONS
  typedef struct {
    tarn_packet       packet;
    ingress_outcome_t outcome;
    bit               must_accept;
    bit               must_discard;
    bit               lossy;
    int               written_blocks;
  } ig_expected_t;

  bit           port_disabled = 1'b1;
  ig_expected_t ig_expected [$];
  ig_expected_t ig_current_entry;
  bit           ig_current_matched = 0;
  bit           ig_open = 0;
  longint       core_reset_change_cycle = 0;
  // ABR events in stream order: a packet's END or an FC block of the partner
  typedef struct {
    tarn_packet packet;
    int         fc_index;
    int         packets_before;   // packets ahead of an FC block in the stream
    longint     row;
  } abr_event_t;

  abr_event_t   abr_pending [$];
  abr_event_t   abr_waiting [$];
  longint       abr_due [$];
  int           abr_at_ig [int];
  int           fc_abr_seen = 0;
  int      outstanding_high [CLASSES] = '{default: 0};
  int      outstanding_low [CLASSES] = '{default: 0};
  bit      release_hold [CLASSES] = '{default: 0};
  int      discards_low = 0;
  int      discards_high = 0;
  int      vcrc_low = 0;
  int      vcrc_high = 0;
  int      framing_low = 0;
  int      framing_high = 0;
  int      discards_observed = 0;
  bit      rx_disturbed = 1'b1;
  bit      relock_expected = 0;
  bit      relock_saw_drop = 0;
  longint  relock_row = 0;
  longint  relock_since = 0;
  longint  rx_lossy_row_from = 0;
  longint  rx_lossy_row_to = -1;
  int      ig_packets = 0;
  real     ingress_cycles_max = 0.0;
  real     egress_cycles_min = 1.0e9;
  int      restarts = 0;
  int      ig_bad_packets = 0;
  bit      corrupted [int];
  int      corrupted_sent = 0;
  int      corrupted_end_bad = 0;
  int      eb_overflow_rises = 0;

  // CLOCKS
  // A one-time stretch of core_clk moves its phase against the lanes.
  initial begin
    wait (configured);
    forever begin
      #(core_period / 2.0 + core_stretch);
      core_stretch = 0.0;
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (configured);
    #(0.61);
    forever #(tx_period / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    wait (configured);
    forever #(5.0) scan_clk = ~scan_clk;
  end

  // LINK PARTNER ROWS
  tarn_fifo #(block_t)  lane_fifo [4];
  tarn_fifo #(realtime) lane_born [4];
  tarn_fifo #(realtime) lane_pop_time [4];
  realtime row_time [$];
  realtime row_arrival [$];      // last lane's block of each row at the pins
  int      committed_seen = 0;
  int      traffic_budget = 0;
  int      next_packet_id = 1;
  bit      generator_on = 0;
  real     max_lane_skew_blocks = 0.0;
  longint  stall_rows_at_commit [int];
  tarn_packet packet_by_id [int];

  // Edges a lane lets pass before it sends again, and blocks it then sends
  // ahead of its queue, so that blocks after rx_rst_n sit on chosen edges.
  int      lane_wait_edges [4] = '{default: 0};
  int      lane_preamble [4] = '{default: 0};
  bit      lane_late_align [4] = '{default: 0};   // ALIGN, not data, as the last preamble block
  longint  lane_rows_delivered [4] = '{default: 0};
  localparam int LANE_CLOSED = 1000;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        clock = 1'b0;
    logic [1:0]  header = 2'b10;
    logic [63:0] payload = {TYPE_FILL, 56'h0};

    assign rx_clk[lane]                  = clock;
    assign rx_block[64 * lane +: 64]     = payload;
    assign rx_header[2 * lane +: 2]      = header;

    initial begin
      wait (configured);
      #(lane_phase[lane]);
      forever #(lane_period[lane] / 2.0) clock = ~clock;
    end

    always @(posedge clock)
      if (lane_wait_edges[lane] > 0 && lane_wait_edges[lane] < LANE_CLOSED) lane_wait_edges[lane]--;

    // The block changes half a period after the edge, so the design samples it settled.
    always @(negedge clock) begin
      block_t block;
      block = fill_block();
      if (lane_wait_edges[lane] == 0 && lane_preamble[lane] > 0) begin
        if (lane_preamble[lane] == 3 || (lane_preamble[lane] == 1 && lane_late_align[lane])) block = align_block(lane);
        else block = data_block({random.next(), random.next()});
        lane_preamble[lane]--;
      end else if (lane_wait_edges[lane] == 0 && lane_fifo[lane].size() > 0 &&
          lane_born[lane].front() + lane_delay[lane] <= $realtime) begin
        lane_fifo[lane].take(block);
        void'(lane_born[lane].pop_front());
        lane_rows_delivered[lane]++;
        lane_pop_time[lane].push_back($realtime);
      end
      header  <= block.header;
      payload <= block.payload;
    end
  end

  initial begin
    wait (configured);
    #(generator_phase);
    forever begin
      #(generator_period);
      if (generator_on) generate_row();
    end
  end

  function automatic void generate_row();
    block_t row [LANES];
    if (fill_percent > 0) if (random.chance(fill_percent)) return;
    while (traffic_budget > 0 && partner.pending_count() < 4) begin
      partner.queue_packet(make_traffic_packet());
      traffic_budget--;
    end
    for (int v = 0; v < 4; v++) partner.advertise[v] = partner_rx.fccl(v);
    if (stray_percent > 0) if (random.chance(stray_percent)) put_stray();
    if (stray_rows > 0) put_stray_row();
    if (fc_pairs_pending > 0 && partner.fc_enabled) begin
      partner.encoder.pad_to_row();
      for (int k = 0; k < fc_pairs_pending; k++) partner.put_fc_pair();
      fc_pairs_pending = 0;
    end
    partner.next_row(row);
    row_time.push_back($realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fifo[lane].push_back(row[lane]);
      lane_born[lane].push_back($realtime);
    end
    while (committed_seen < partner.committed.size() || fc_abr_seen < partner.fc_sent.size()) begin
      bit packet_first = fc_abr_seen >= partner.fc_sent.size();
      if (!packet_first && committed_seen < partner.committed.size())
        packet_first = partner.committed[committed_seen].end_row <= partner.fc_sent[fc_abr_seen].row;
      if (packet_first) begin
        note_committed(partner.committed[committed_seen]);
        committed_seen++;
      end else begin
        queue_abr_event(null, fc_abr_seen, partner.fc_sent[fc_abr_seen].row);
        fc_abr_seen++;
      end
    end
    measure_skew();
  endfunction

  function automatic void measure_skew();
    while (lane_pop_time[0].size() > 0 && lane_pop_time[1].size() > 0 &&
           lane_pop_time[2].size() > 0 && lane_pop_time[3].size() > 0) begin
      realtime first = lane_pop_time[0].front();
      realtime last  = lane_pop_time[0].front();
      for (int lane = 0; lane < 4; lane++) begin
        realtime seen = lane_pop_time[lane].pop_front();
        if (seen < first) first = seen;
        if (seen > last) last = seen;
      end
      row_arrival.push_back(last);
      if ((last - first) / LANE_PERIOD > max_lane_skew_blocks) max_lane_skew_blocks = (last - first) / LANE_PERIOD;
    end
  endfunction

  // TRAFFIC
  function automatic int random_data_vl();
    return random.range(0, data_vls(vl_count_code) - 1);
  endfunction

  function automatic tarn_packet make_traffic_packet();
    tarn_packet packet;
    int vl     = 15;
    int pktlen = vl15_pktlen;
    if (!random.chance(vl15_percent)) begin
      vl     = random_data_vl();
      pktlen = random.range(min_pktlen, max_pktlen);
    end
    packet = tarn_packet::make(next_packet_id, vl, random.range(0, 15), random.range(0, 65535), pktlen, random);
    next_packet_id++;
    if (fault_percent > 0) if (random.chance(fault_percent)) inject_fault(packet);
    if (credit_violation_percent > 0 && vl != 15) begin
      if (random.chance(credit_violation_percent)) begin
        packet.ignore_credits = 1'b1;
        packet.add_fault("credits");
      end
    end
    return packet;
  endfunction

  function automatic void inject_fault(tarn_packet packet);
    int kinds [$];
    int words  = packet.words.size();
    int pktlen = packet.pktlen();
    for (int k = 0; k < FAULT_KINDS; k++) if (fault_allowed[k]) kinds.push_back(k);
    if (kinds.size() == 0) return;
    corrupted[packet.id] = 1'b1;
    case (kinds[random.range(0, kinds.size() - 1)])
      FAULT_PAYLOAD: begin
        int dword     = random.range(2, pktlen);
        int bit_index = random.range(0, 31);
        if (dword == pktlen) bit_index = 16 + bit_index % 16;
        packet.flip_bit(dword / 4, 96 - 32 * (dword % 4) + bit_index);
        packet.add_fault($sformatf("payload dword %0d bit %0d", dword, bit_index));
      end
      FAULT_PKTLEN: begin
        int bit_index = random.range(80, 90);
        packet.flip_bit(0, bit_index);
        packet.add_fault($sformatf("PktLen bit %0d", bit_index - 80));
      end
      FAULT_VL: begin
        int bit_index = random.range(124, 127);
        packet.flip_bit(0, bit_index);
        packet.add_fault($sformatf("VL bit %0d", bit_index - 124));
      end
      FAULT_SYNC: begin
        int word = random.range(1, words - 1);
        packet.cut_block        = 2 * word;
        packet.cut_with.header  = random.chance(50) ? 2'b00 : 2'b11;
        packet.cut_with.payload = packet.words[word][127:64];
        packet.add_fault($sformatf("sync header at word %0d", word));
      end
      FAULT_CONTROL: begin
        int word = random.range(1, words - 1);
        packet.cut_block = 2 * word;
        packet.cut_with  = idle_block();
        packet.add_fault($sformatf("IDLE at word %0d", word));
      end
      FAULT_SHORT: begin
        packet.send_words = random.range(1, words - 1);
        packet.add_fault($sformatf("%0d of %0d words", packet.send_words, words));
      end
      FAULT_LONG: begin
        int extra = random.range(1, 3);
        for (int k = 0; k < extra; k++) packet.words.push_back({random.next(), random.next(), random.next(), random.next()});
        packet.send_words = words + extra;
        packet.add_fault($sformatf("%0d extra words", extra));
      end
      FAULT_END_BAD: begin
        packet.end_bad = 1'b1;
        packet.add_fault("END_BAD");
      end
      default: ;
    endcase
  endfunction

  // Stray blocks go behind the last complete packet, so they stand outside packets.
  // Strays before the lanes lock, or while the port is disabled, may go
  // uncounted, so they only raise the upper bound.
  function automatic void put_stray();
    int  kinds [$];
    bit  certain;
    longint row = partner.encoder.row_of_next_block();
    if (partner.force_align) return;
    certain = !row_lossy(row, row) && !port_disabled;
    for (int k = 0; k < STRAY_KINDS; k++) if (stray_allowed[k]) kinds.push_back(k);
    if (kinds.size() == 0) return;
    case (kinds[random.range(0, kinds.size() - 1)])
      STRAY_DATA: begin
        partner.encoder.put(data_block({random.next(), random.next()}));
        if (certain) framing_low++;
        framing_high += certain ? 1 : 2;
      end
      STRAY_START: begin
        if (partner.encoder.position % 2 == 1) partner.encoder.put_idle();
        partner.encoder.put(control_block(TYPE_START));
        partner.encoder.put_idle();
        if (certain) framing_low++;
        framing_high += certain ? 1 : 2;
      end
      STRAY_ERROR: begin
        block_t block;
        block.header  = random.chance(50) ? 2'b00 : 2'b11;
        block.payload = {random.next(), random.next()};
        if (random.chance(40)) block = control_block(8'h55, 56'(random.next()));
        partner.encoder.put(block);
        if (certain) framing_low++;
        framing_high += certain ? 1 : 2;
      end
      STRAY_FC: begin
        int vl = random.range(data_vls(vl_count_code), 15);
        partner.encoder.put_fc(vl, 12'(random.next()), 12'(random.next()));
      end
      STRAY_END: begin
        partner.encoder.put(control_block(random.chance(50) ? TYPE_END_GOOD : TYPE_END_BAD));
      end
      // Real FC blocks, so they stop with the partner's own before a restart.
      STRAY_FC_PAIR: if (partner.fc_enabled) partner.put_fc_pair();

      // A broken ALIGN row drops the lock, and a good one right behind it
      // must take it again before the next packet.
      // Only while locked: during a search the lock rule may pair three good
      // blocks of the broken row with the next row and lock one row apart.
      STRAY_BAD_ALIGN: if (certain && aligned_expected && !relock_expected) begin
        int odd_lane = random.range(0, 3);
        partner.encoder.pad_to_row();
        relock_row = partner.encoder.row_of_next_block();
        for (int lane = 0; lane < LANES; lane++)
          if (lane != odd_lane) partner.encoder.put(align_block(lane));
          else if (random.chance(50)) partner.encoder.put(align_block((lane + 1) % LANES));
          else partner.encoder.put_idle();
        partner.force_align = 1'b1;
        relock_expected     = 1'b1;
        relock_since        = 0;
        if (!certain) framing_high += 2;
      end
      default: ;
    endcase
  endfunction

  // Every sixteenth row is left to the partner's FC blocks, and no ALIGN row is held back.
  function automatic void put_stray_row();
    if (partner.pending_count() > 0 || partner.force_align || partner.encoder.align_due(1)) return;
    if (partner.encoder.row_of_next_block() % 16 == 0) return;
    partner.encoder.pad_to_row();
    for (int lane = 0; lane < LANES; lane++) partner.encoder.put(data_block({random.next(), random.next()}));
    framing_low  += LANES;
    framing_high += LANES;
    stray_rows--;
  endfunction

  function automatic bit row_lossy(longint first_row, longint last_row);
    if (rx_disturbed && last_row >= rx_lossy_row_from) return 1'b1;
    return last_row >= rx_lossy_row_from && first_row <= rx_lossy_row_to;
  endfunction

  function automatic void note_committed(tarn_packet packet);
    ingress_outcome_t outcome = ingress_outcome(packet, vl_count_code);
    bit lossy = row_lossy(packet.start_row, packet.end_row);

    stall_rows_at_commit[packet.id] = partner.credit_stall_rows;
    packet_by_id[packet.id]         = packet;
    if (corrupted.exists(packet.id)) corrupted_sent++;
    if (outcome.abr_vl >= 0) queue_abr_event(packet, -1, packet.end_row);
    if (packet.cut_block >= 0 && !lossy) begin
      framing_low++;
      framing_high++;
    end
    if (lossy) framing_high += 2;

    if (port_disabled && outcome.fate != FATE_NO_WORD) begin
      if (!lossy) discards_low++;
      discards_high++;
      return;
    end
    case (outcome.fate)
      FATE_NO_WORD: ;
      FATE_DISCARD_VL, FATE_DISCARD_LENGTH: begin
        if (!lossy) discards_low++;
        discards_high++;
      end
      FATE_ACCEPT: begin
        ig_expected_t entry;
        int c    = outcome.class_index;
        int need = blocks_for_words(outcome.length_words);
        entry.packet         = packet;
        entry.outcome        = outcome;
        entry.lossy          = lossy;
        entry.written_blocks = blocks_for_words(outcome.ig_words);
        entry.must_accept    = region_blocks(c, vl_count_code) - outstanding_high[c] >= need;
        entry.must_discard   = release_hold[c] && region_blocks(c, vl_count_code) - outstanding_low[c] < need;
        outstanding_high[c] += entry.written_blocks;
        if (lossy) discards_high++;
        if (!faults_expected && !packet.ignore_credits && packet.credit_vl >= 0 && !entry.must_accept && !lossy) begin
          board.fail($sformatf("packet %0d on VL%0d was allowed by our FCCL but its region had no room (%0d of %0d blocks held)",
                               packet.id, packet.credit_vl, outstanding_high[c] - entry.written_blocks,
                               region_blocks(c, vl_count_code)));
        end
        ig_expected.push_back(entry);
      end
      default: ;
    endcase
  endfunction

  // Marks what is still on its way through the lanes when a receive disturbance starts.
  function automatic void start_rx_disturbance();
    rx_disturbed      = 1'b1;
    rx_lossy_row_from = partner.encoder.rows_popped - 10;
    if (ig_open && ig_current_matched && !ig_current_entry.lossy) begin
      ig_current_entry.lossy = 1'b1;
      discards_high++;
      vcrc_high++;
      framing_high += 2;
    end
    foreach (ig_expected[k])
      if (ig_expected[k].packet.end_row >= rx_lossy_row_from && !ig_expected[k].lossy) begin
        ig_expected[k].lossy = 1'b1;
        discards_high++;
        vcrc_high++;
        framing_high += 2;
      end
  endfunction

  function automatic void end_rx_disturbance();
    rx_disturbed    = 1'b0;
    rx_lossy_row_to = partner.encoder.row_of_next_block() - 1;
  endfunction

  // NORTH SIDE: INGRESS MONITOR AND VL BUFFER
  class stored_packet;
    int           id = 0;
    int           class_index = 0;
    int           sl = 0;
    int           eg_vl = -1;     // set for packets that the bench writes itself
    int           length_words = 0;
    logic [127:0] words [$];
    bit           complete = 0;
    bit           bad = 0;
  endclass

  tarn_fifo #(stored_packet) class_queue [CLASSES];
  stored_packet ig_current;
  logic [127:0] ig_words [$];
  longint       core_cycle = 0;
  bit           top_in_reset = 1'b1;
  logic [1:0]   top_reset_sync = 2'b00;

  // the top's own core reset synchronizer
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) top_reset_sync <= 2'b00;
    else top_reset_sync <= {top_reset_sync[0], 1'b1};

  function automatic int find_expected(logic [127:0] word0);
    for (int k = 0; k < ig_expected.size() && k < 64; k++)
      if (ig_expected[k].packet.words[0] === word0) return k;
    return -1;
  endfunction

  function automatic void resolve_dropped(ig_expected_t entry);
    int c = entry.outcome.class_index;
    outstanding_high[c] -= entry.written_blocks;
    if (entry.lossy) return;
    if (entry.must_accept)
      board.fail($sformatf("packet %0d (VL%0d, %0d words%s%s) was discarded although its region had room",
                           entry.packet.id, entry.packet.vl(), entry.outcome.length_words,
                           entry.packet.faults.len() > 0 ? ", " : "", entry.packet.faults));
    discards_observed++;
    discards_low++;
    discards_high++;
  endfunction

  // An FC block in the row where a packet ends comes after that END.
  function automatic void queue_abr_event(tarn_packet packet, int fc_index, longint row);
    abr_event_t event_entry;
    event_entry.packet         = packet;
    event_entry.fc_index       = fc_index;
    event_entry.packets_before = committed_seen;
    event_entry.row            = row;
    abr_pending.push_back(event_entry);
  endfunction

  // ABR counts blocks as they arrive. Stored blocks are counted with their
  // first word on ig, together with the block they take from free, and the
  // rest of a packet (words past W_len, or all of a discarded one) a few
  // cycles after its END row has left every lane. An FC block of the partner
  // then sets ABR to its FCTBS.
  function automatic void take_abr();
    longint delivered = rows_delivered();
    while (abr_pending.size() > 0 && abr_pending[0].row < delivered) begin
      abr_due.push_back(core_cycle + 16);
      abr_waiting.push_back(abr_pending.pop_front());
    end
    while (abr_due.size() > 0 && abr_due[0] <= core_cycle) begin
      abr_event_t event_entry = abr_waiting.pop_front();
      void'(abr_due.pop_front());
      if (event_entry.fc_index >= 0) take_partner_fctbs(partner.fc_sent[event_entry.fc_index], event_entry.packets_before);
      else add_abr_rest(event_entry.packet);
    end
  endfunction

  function automatic void add_abr_rest(tarn_packet packet);
    ingress_outcome_t outcome = ingress_outcome(packet, vl_count_code);
    int               rest    = outcome.abr_blocks;
    if (abr_at_ig.exists(packet.id)) rest -= abr_at_ig[packet.id];
    if (rest <= 0) return;
    if (row_lossy(packet.start_row, packet.end_row)) credit_model.packet_lost(outcome.abr_vl, rest);
    else credit_model.blocks_arrived(outcome.abr_vl, rest);
  endfunction

  // Blocks of packets behind the FC block that ig has already shown stay
  // counted on top of the FCTBS.
  function automatic void take_partner_fctbs(fc_sent_t entry, int packets_before);
    int behind = 0;
    if (entry.vl >= data_vls(vl_count_code) || fc_entry_lossy(entry)) return;
    for (int k = packets_before; k < committed_seen; k++) begin
      tarn_packet packet = partner.committed[k];
      if (packet.vl() == entry.vl && abr_at_ig.exists(packet.id)) behind += abr_at_ig[packet.id];
    end
    credit_model.partner_fctbs(entry.vl, entry.fctbs + behind);
  endfunction

  // From the row that holds the first word, as the last lane presents it, to
  // that word on ig.
  function automatic void note_ingress_latency(tarn_packet packet);
    longint row = (packet.start_position + 2) / 4;
    real    cycles;
    if (row >= row_arrival.size() || row_arrival.size() != rows_delivered()) return;
    cycles = ($realtime - row_arrival[row]) / core_period;
    if (cycles > ingress_cycles_max) ingress_cycles_max = cycles;
  endfunction

  function automatic void ingress_start(logic [127:0] word0);
    int index = find_expected(word0);
    if (debug) $display("%0.1f ig packet %0d starts, class %0d, expected index %0d", $realtime, lrh_slid(word0), ig_class, index);
    ig_current_matched = index >= 0;
    if (index < 0) begin
      board.fail($sformatf("unexpected ingress packet, first word %032h", word0));
    end else begin
      for (int k = 0; k < index; k++) resolve_dropped(ig_expected.pop_front());
      ig_current_entry = ig_expected.pop_front();
      note_ingress_latency(ig_current_entry.packet);
      if (!ig_current_entry.lossy)
        board.check_value(int'(ig_class), ig_current_entry.outcome.class_index,
                          $sformatf("ig_class of packet %0d", ig_current_entry.packet.id));
      if (ig_current_entry.must_discard)
        board.fail($sformatf("packet %0d was accepted although its region was full", ig_current_entry.packet.id));
    end
    board.check_value(int'(lk_dlid), lrh_dlid(word0), "lk_dlid");
    board.check_value(int'(lk_sl), lrh_sl(word0), "lk_sl");
    ig_current              = new();
    ig_current.id           = lrh_slid(word0);
    ig_current.class_index  = int'(ig_class);
    ig_current.sl           = lrh_sl(word0);
    ig_current.length_words = words_for_pktlen(lrh_pktlen(word0));
    if (ig_class <= 3'd4) class_queue[ig_class].push_back(ig_current);
    else board.fail($sformatf("ig_class %0d", ig_class));
    ig_words       = {};
    ig_open        = 1'b1;
  endfunction

  function automatic void ingress_end(bit bad);
    int actual_blocks = blocks_for_words(ig_words.size());
    ig_open             = 1'b0;
    ig_current.complete = 1'b1;
    ig_current.bad      = bad;
    ig_packets++;
    if (bad) ig_bad_packets++;
    if (!ig_current_matched) return;
    begin
      ig_expected_t     entry   = ig_current_entry;
      ingress_outcome_t outcome = entry.outcome;
      logic [127:0]     expected [$];
      int               c = outcome.class_index;
      string            what = $sformatf("ingress packet %0d%s%s", entry.packet.id,
                                         entry.packet.faults.len() > 0 ? " with " : "", entry.packet.faults);
      for (int w = 0; w < outcome.ig_words; w++) expected.push_back(entry.packet.words[w]);
      if (entry.lossy) begin
        bit prefix = ig_words.size() <= expected.size();
        for (int w = 0; w < ig_words.size() && prefix; w++) prefix = ig_words[w] === expected[w];
        board.check(prefix, $sformatf("%s, cut by a reset, is not a prefix of what was sent", what));
        vcrc_high++;
        if (ig_words.size() < expected.size()) board.check(bad, $sformatf("%s was cut by a reset but ended good", what));
        else if (!bad) board.check(!outcome.bad, $sformatf("%s ended good", what));
      end else begin
        void'(board.same_words(expected, ig_words, -1, what));
        board.check(bad == outcome.bad, $sformatf("%s ended with ig_bad %0d, expected %0d", what, bad, outcome.bad));
        if (outcome.vcrc_error) vcrc_low++;
        if (outcome.vcrc_error_maybe) vcrc_high++;
      end
      outstanding_high[c] -= entry.written_blocks - actual_blocks;
      outstanding_low[c]  += actual_blocks;
    end
  endfunction

  function automatic void monitor_ingress();
    if (lk_valid !== (ig_valid & ig_sop)) board.fail($sformatf("lk_valid %b with ig_valid %b ig_sop %b", lk_valid, ig_valid, ig_sop));
    if (ig_valid !== 1'b1) return;
    if (ig_sop) begin
      if (ig_open) begin
        board.fail("ig_sop inside an open packet");
        ingress_end(1'b1);
      end
      ingress_start(ig_data);
    end else if (!ig_open) begin
      board.fail("ig word outside a packet");
      return;
    end
    if (ig_words.size() % 4 == 0) begin
      credit_model.block_written(ig_current.class_index);
      if (ig_current_matched && ig_current_entry.outcome.abr_vl >= 0) begin
        int id = ig_current_entry.packet.id;
        credit_model.blocks_arrived(ig_current_entry.outcome.abr_vl, 1);
        abr_at_ig[id] = abr_at_ig.exists(id) ? abr_at_ig[id] + 1 : 1;
      end
    end
    ig_words.push_back(ig_data);
    ig_current.words.push_back(ig_data);
    if (ig_eop) ingress_end(ig_bad);
  endfunction

  // NORTH SIDE: EGRESS AND RELEASES
  typedef struct {
    int           id;
    logic [127:0] words [$];
    int           eg_vl;
    bit           eg_bad;
    realtime      sop_time;
    realtime      eop_time;
    bit           ready;          // st_tx_ready when the first word went
    bit           drop;           // eg_drop with the first word
  } eg_sent_t;

  typedef struct {
    longint due;
    int     class_index;
    int     blocks;
  } release_t;

  stored_packet eg_current;
  bit           first_cycle_ready [int];   // packets started in the first cycle after a reset
  int           head_drops = 0;
  bit           eg_paused = 0;
  int           eg_index = 0;
  int           eg_vl_current = 0;
  bit           eg_counted = 0;
  bit           eg_hold = 0;
  int           eg_credits = EG_CREDITS;
  int           eg_turn = 0;
  eg_sent_t     eg_building;
  eg_sent_t     eg_sent [$];
  int           north_fccl [4] = '{default: 0};
  bit           north_known [4] = '{default: 0};
  int           north_sent [4] = '{default: 0};
  int           sl_to_vl [16] = '{default: 0};
  release_t     releases [$];
  longint       last_release_due = 0;
  longint       eg_words_total = 0;
  longint       eg_credit_total = 0;
  int           fc_fccl_index = 0;
  int           fc_fccl_seen = 0;

  function automatic int egress_vl(stored_packet packet);
    if (packet.eg_vl >= 0) return packet.eg_vl;
    if (packet.class_index == CLASS_VL15) return 15;
    return sl_to_vl[packet.sl];
  endfunction

  function automatic bit egress_credit_ok(stored_packet packet);
    int vl     = egress_vl(packet);
    int words  = (packet.length_words > packet.words.size()) ? packet.length_words : packet.words.size();
    if (vl > 3 || st_tx_ready !== 1'b1) return 1'b1;
    if (!north_known[vl]) return 1'b0;
    return credits_left(north_fccl[vl], north_sent[vl]) >= blocks_for_words(words);
  endfunction

  function automatic void choose_egress();
    if (class_queue[CLASS_VL15].size() > 0 && class_queue[CLASS_VL15].front().words.size() > 0) begin
      eg_current = class_queue[CLASS_VL15].pop_front();
    end else begin
      for (int k = 0; k < 4; k++) begin
        int c = (eg_turn + k) % 4;
        if (class_queue[c].size() > 0 && class_queue[c].front().words.size() > 0 && egress_credit_ok(class_queue[c].front())) begin
          eg_current = class_queue[c].pop_front();
          eg_turn    = (c + 1) % 4;
          break;
        end
      end
    end
    if (eg_current == null) return;

    // A head packet dropped by the top gives back all its blocks in one release.
    if (head_drop_percent > 0 && eg_current.complete && eg_current.eg_vl < 0) begin
      if (random.chance(head_drop_percent)) begin
        queue_release(eg_current.class_index, blocks_for_words(eg_current.words.size()));
        head_drops++;
        eg_current = null;
        return;
      end
    end
    eg_index             = 0;
    eg_vl_current        = egress_vl(eg_current);
    eg_building.id       = eg_current.id;
    eg_building.words    = {};
    eg_building.eg_vl    = eg_vl_current;
    eg_building.sop_time = $realtime;
    if (debug) $display("%0.1f eg chose packet %0d, %0d words stored, W_len %0d, class %0d, left %0d", $realtime, eg_current.id,
                        eg_current.words.size(), eg_current.length_words, eg_current.class_index, class_queue[eg_current.class_index].size());
  endfunction

  function automatic bit egress_busy();
    if (eg_current == null) return 1'b0;
    return 1'b1;
  endfunction

  // Qualified fields carry noise outside the words that qualify them.
  function automatic void drive_egress();
    bit last;
    eg_valid = 1'b0;
    eg_sop   = 1'b0;
    eg_eop   = 1'b0;
    eg_drop  = random.chance(50);
    eg_bad   = random.chance(50);
    eg_vl    = 4'(random.next());
    eg_data  = {random.next(), random.next(), random.next(), random.next()};
    // a held egress starts its next packet in the first cycle of st_tx_ready
    if (eg_hold && st_tx_ready === 1'b1 && !egress_busy()) begin
      eg_hold = 1'b0;
      choose_egress();
      if (!egress_busy()) board.fail("no packet was ready to start in the first cycle of st_tx_ready");
    end
    if (!egress_busy() && !eg_hold && !eg_paused) choose_egress();
    if (!egress_busy() || eg_credits == 0) return;
    if (eg_gap_percent > 0) if (random.chance(eg_gap_percent)) return;
    if (eg_index >= eg_current.words.size()) return;
    if (!(eg_index < eg_current.words.size() - 1 || eg_current.complete)) return;
    last     = eg_current.complete && eg_index == eg_current.words.size() - 1;
    if (debug) $display("%0.1f eg word %0d of %0d, last %0d, credits %0d", $realtime, eg_index, eg_current.words.size(), last, eg_credits);
    eg_valid = 1'b1;
    eg_data  = eg_current.words[eg_index];
    eg_sop   = eg_index == 0;
    eg_eop   = last;
    if (eg_sop) begin
      eg_vl                = 4'(eg_vl_current);
      eg_counted           = st_tx_ready === 1'b1;
      eg_building.ready    = st_tx_ready === 1'b1;
      eg_building.drop     = eg_vl_current < 4 && st_tx_ready !== 1'b1;
      eg_drop              = eg_building.drop;
      eg_building.sop_time = $realtime;
      if (first_cycle_ready.exists(eg_current.id)) first_cycle_ready[eg_current.id] = eg_building.ready;
    end
    if (last) eg_bad = eg_current.bad;
    eg_credits--;
    eg_words_total++;
    eg_building.words.push_back(eg_current.words[eg_index]);
    eg_index++;
    if (eg_current.eg_vl < 0 && (eg_index % 4 == 0 || last)) queue_release(eg_current.class_index, 1);
    if (last) begin
      int blocks = blocks_for_words(eg_current.words.size());
      if (eg_vl_current < 4 && eg_counted) north_sent[eg_vl_current] = (north_sent[eg_vl_current] + blocks) % CREDIT_MODULUS;
      eg_building.eg_bad   = eg_current.bad;
      eg_building.eop_time = $realtime;
      eg_sent.push_back(eg_building);
      if (debug) $display("%0.1f eg packet %0d sent, %0d words, VL%0d, first %032h", $realtime, eg_building.id,
                          eg_building.words.size(), eg_building.eg_vl, set_lrh_vl(eg_building.words[0], eg_building.eg_vl));
      eg_current = null;
    end
  endfunction

  // Blocks come back one at a time as their last word is read, in order.
  function automatic void queue_release(int class_index, int blocks);
    longint due = core_cycle + random.range(release_delay_min, release_delay_max);
    if (due < last_release_due) due = last_release_due;
    last_release_due = due;
    releases.push_back('{due: due, class_index: class_index, blocks: blocks});
  endfunction

  function automatic void drive_release();
    fc_release_valid  = 1'b0;
    fc_release_class  = 3'(random.next());
    fc_release_blocks = 5'(random.next());
    if (cfg_enable !== 1'b1) return;
    foreach (releases[k])
      if (releases[k].due <= core_cycle && !release_hold[releases[k].class_index]) begin
        release_t item = releases[k];
        releases.delete(k);
        if (debug) $display("%0.1f fc_release class %0d blocks %0d", $realtime, item.class_index, item.blocks);
        fc_release_valid  = 1'b1;
        fc_release_class  = 3'(item.class_index);
        fc_release_blocks = 5'(item.blocks);
        credit_model.released(item.class_index, item.blocks);
        outstanding_high[item.class_index] -= item.blocks;
        outstanding_low[item.class_index]  -= item.blocks;
        return;
      end
  endfunction

  function automatic bit fc_entry_lossy(fc_sent_t entry);
    return row_lossy(entry.row, entry.row);
  endfunction

  // FC blocks from the partner for operational VLs come out in order on
  // fc_fccl_*. Blocks sent around a reset may be lost, so one of them is
  // matched only when the next certain block does not match.
  function automatic void monitor_fccl();
    int certain = -1;
    int chosen  = -1;
    if (fc_fccl_valid !== 1'b1) return;
    fc_fccl_seen++;
    for (int k = fc_fccl_index; k < partner.fc_sent.size(); k++) begin
      fc_sent_t entry = partner.fc_sent[k];
      bit       same  = entry.vl == int'(fc_fccl_vl) && entry.fccl == int'(fc_fccl);
      if (entry.vl >= data_vls(vl_count_code)) continue;
      if (!fc_entry_lossy(entry)) begin
        certain = k;
        if (same) chosen = k;
        break;
      end
      if (same) chosen = k;
    end
    if (chosen < 0) begin
      if (certain >= 0)
        board.fail($sformatf("fc_fccl VL%0d %0d, expected VL%0d %0d", fc_fccl_vl, fc_fccl,
                             partner.fc_sent[certain].vl, partner.fc_sent[certain].fccl));
      else board.fail($sformatf("fc_fccl VL%0d %0d without an FC block", fc_fccl_vl, fc_fccl));

      if (debug)
        for (int k = (fc_fccl_index > 4) ? fc_fccl_index - 4 : 0; k < partner.fc_sent.size() && k < fc_fccl_index + 6; k++)
          $display("  fc_sent %0d: VL%0d %0d row %0d lossy %0d%s", k, partner.fc_sent[k].vl, partner.fc_sent[k].fccl,
                   partner.fc_sent[k].row, fc_entry_lossy(partner.fc_sent[k]), k == fc_fccl_index ? " <- next" : "");

      // carry on from the block it matches, if any
      for (int k = fc_fccl_index; k < partner.fc_sent.size(); k++)
        if (partner.fc_sent[k].vl == int'(fc_fccl_vl) && partner.fc_sent[k].fccl == int'(fc_fccl)) begin
          fc_fccl_index = k + 1;
          break;
        end
      return;
    end
    fc_fccl_index           = chosen + 1;
    north_fccl[fc_fccl_vl]  = int'(fc_fccl);
    north_known[fc_fccl_vl] = 1'b1;
  endfunction

  function automatic void check_fccl_backlog();
    longint row_now = partner.encoder.rows_popped;
    for (int k = fc_fccl_index; k < partner.fc_sent.size(); k++) begin
      fc_sent_t entry = partner.fc_sent[k];
      if (entry.row > row_now - 40) return;
      if (entry.vl >= data_vls(vl_count_code) || fc_entry_lossy(entry)) continue;
      board.fail($sformatf("FC block VL%0d FCCL %0d of row %0d never reached fc_fccl", entry.vl, entry.fccl, entry.row));
      fc_fccl_index = k + 1;
      return;
    end
  endfunction

  // NORTH SIDE: ONE CYCLE
  typedef struct {
    longint cycle;
    int     vl;
    int     value;
  } fc_check_t;

  fc_check_t fc_checks [$];
  bit        credit_model_valid = 0;
  longint    credit_valid_from = 0;
  int        fc_window_before = 400;
  int        fc_window_after = 200;
  int        last_discards = 0;
  int        last_vcrc = 0;
  int        last_framing = 0;

  // A packet cut on eg by the reset is kept as sent, ended bad, to match the wire.
  function automatic void reset_north();
    if (egress_busy() && eg_building.words.size() > 0) begin
      eg_building.eg_bad   = 1'b1;
      eg_building.eop_time = $realtime;
      eg_sent.push_back(eg_building);
    end
    eg_current = null;
    eg_credits = EG_CREDITS;
    releases   = {};
    ig_open    = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      class_queue[c].clear();
      outstanding_high[c] = 0;
      outstanding_low[c]  = 0;
    end
    for (int v = 0; v < 4; v++) begin
      north_known[v] = 1'b0;
      north_fccl[v]  = 0;
      north_sent[v]  = 0;
    end
  endfunction

  // The model's FCCL of a VL held one value over the cycles given.
  function automatic bit fccl_steady(int vl, longint from_cycle, longint to_cycle);
    int value = -1;
    if (!credit_model.covers(from_cycle)) return 1'b0;
    for (longint cycle = from_cycle; cycle <= to_cycle; cycle++) begin
      longint index = cycle - credit_model.history_first_cycle;
      if (index < 0 || index >= credit_model.history[vl].size()) return 1'b0;
      if (value >= 0 && credit_model.history[vl].at(int'(index)) != value) return 1'b0;
      value = credit_model.history[vl].at(int'(index));
    end
    return 1'b1;
  endfunction

  function automatic void check_fc_values();
    while (fc_checks.size() > 0 && fc_checks[0].cycle + fc_window_after <= core_cycle) begin
      fc_check_t item = fc_checks.pop_front();
      int low;
      int high;
      longint from_cycle = item.cycle - fc_window_before;
      if (from_cycle < credit_valid_from) from_cycle = credit_valid_from;
      if (!credit_model_valid || item.cycle < credit_valid_from || !credit_model.covers(from_cycle)) continue;
      if (!credit_model.plausible(item.vl, item.value, from_cycle, item.cycle + fc_window_after, low, high))
        board.fail($sformatf("FC block VL%0d FCCL %0d seen at cycle %0d, model between %0d and %0d (mod 4096)",
                             item.vl, item.value, item.cycle, low % CREDIT_MODULUS, high % CREDIT_MODULUS));
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    track_resets();
    if (top_reset_sync != 2'b11) begin
      if (!top_in_reset) reset_north();
      if (!core_rst_n && core_cycle - core_reset_change_cycle >= 3 &&
          (ig_valid !== 1'b0 || lk_valid !== 1'b0 || eg_credit !== 1'b0 || fc_fccl_valid !== 1'b0))
        board.fail($sformatf("output active during the core reset: ig_valid %b lk_valid %b eg_credit %b fc_fccl_valid %b",
                             ig_valid, lk_valid, eg_credit, fc_fccl_valid));
      top_in_reset      = 1'b1;
      eg_valid          = 1'b0;
      fc_release_valid  = 1'b0;
      if (ig_open) ig_open = 1'b0;
    end else begin
      top_in_reset = 1'b0;
      monitor_ingress();
      monitor_fccl();
      if (eg_credit === 1'b1) begin
        eg_credits++;
        eg_credit_total++;
        if (eg_credits > EG_CREDITS) board.fail($sformatf("eg_credit returned more than %0d credits", EG_CREDITS));
      end
      drive_egress();
      drive_release();
    end
    take_abr();
    if (credit_model_valid) credit_model.record(core_cycle);
    check_fc_values();
    check_status();
  end

  // STATUS
  longint rx_reset_change_cycle = 0;
  longint tx_reset_change_cycle = 0;
  bit     aligned_expected = 0;
  bit     overflow_allowed = 0;
  bit     last_rx_rst_n = 0;
  bit     last_tx_rst_n = 0;
  bit     last_core_rst_n = 0;
  bit     last_eb_overflow = 0;

  function automatic void track_resets();
    if (rx_rst_n != last_rx_rst_n) rx_reset_change_cycle = core_cycle;
    if (tx_rst_n != last_tx_rst_n) tx_reset_change_cycle = core_cycle;
    if (core_rst_n != last_core_rst_n) core_reset_change_cycle = core_cycle;
    last_rx_rst_n   = rx_rst_n;
    last_tx_rst_n   = tx_rst_n;
    last_core_rst_n = core_rst_n;
  endfunction

  function automatic void check_status();
    // Once the chains are stitched, scan_out shows the last flip-flop of each chain, so its
    // value in the functional mode is not specified and not checked.
    if (!core_rst_n && core_cycle - core_reset_change_cycle >= 3 && core_cycle > 8 && st_rx_ready !== 1'b0)
      board.fail("st_rx_ready high during the core reset");
    if (!core_rst_n && tx_rst_n && core_cycle - core_reset_change_cycle >= 3 && core_cycle > 40 &&
        core_cycle - tx_reset_change_cycle >= 24 && st_tx_ready !== 1'b1)
      board.fail("st_tx_ready low during the core reset although the transmitter is up");

    // Control outputs and the counts are known once the core reset has acted.
    if (core_cycle > 8 && core_cycle - core_reset_change_cycle >= 3) begin
      if ($isunknown({ig_valid, lk_valid, eg_credit, fc_fccl_valid, st_aligned, st_rx_ready, st_tx_ready, st_eb_overflow}))
        board.fail($sformatf("unknown control output: ig_valid %b lk_valid %b eg_credit %b fc_fccl_valid %b st %b%b%b%b",
                             ig_valid, lk_valid, eg_credit, fc_fccl_valid, st_aligned, st_rx_ready, st_tx_ready, st_eb_overflow));
      if ($isunknown({st_discards, st_vcrc_errors, st_framing_errors}))
        board.fail($sformatf("unknown status count: discards %h vcrc %h framing %h", st_discards, st_vcrc_errors, st_framing_errors));
      if (ig_valid === 1'b1 && $isunknown({ig_sop, ig_eop, ig_data}))
        board.fail("unknown ig_sop, ig_eop or ig_data with ig_valid");
      if (fc_fccl_valid === 1'b1 && $isunknown({fc_fccl_vl, fc_fccl}))
        board.fail("unknown fc_fccl_vl or fc_fccl with fc_fccl_valid");
    end

    // rises of the sticky overflow flag, which the core reset clears
    if (core_rst_n && core_cycle - core_reset_change_cycle >= 3) begin
      if (st_eb_overflow === 1'b1 && !last_eb_overflow) eb_overflow_rises++;
      last_eb_overflow = st_eb_overflow === 1'b1;
    end else begin
      last_eb_overflow = 1'b0;
    end

    if (!core_rst_n || core_cycle - core_reset_change_cycle < 12) return;
    if (!rx_rst_n && core_cycle - rx_reset_change_cycle >= 8 && st_rx_ready !== 1'b0)
      board.fail("st_rx_ready stays high while rx_rst_n is asserted");
    if (rx_rst_n && core_cycle - rx_reset_change_cycle >= 24 && st_rx_ready !== 1'b1)
      board.fail("st_rx_ready stays low after rx_rst_n was released");
    if (!tx_rst_n && core_cycle - tx_reset_change_cycle >= 8 && st_tx_ready !== 1'b0)
      board.fail("st_tx_ready stays high while tx_rst_n is asserted");
    if (tx_rst_n && core_cycle - tx_reset_change_cycle >= 24 && st_tx_ready !== 1'b1)
      board.fail("st_tx_ready stays low after tx_rst_n was released");
    if (!rx_rst_n && core_cycle - rx_reset_change_cycle >= 8 && st_aligned !== 1'b0)
      board.fail("st_aligned stays high while rx_rst_n is asserted");
    if (relock_expected) begin
      if (relock_since == 0 && rows_delivered() > relock_row) relock_since = core_cycle;
      if (st_aligned !== 1'b1) relock_saw_drop = 1'b1;
      if (relock_since > 0 && core_cycle - relock_since > 60) begin
        if (!relock_saw_drop) board.fail("a broken ALIGN row did not drop the lock");
        if (st_aligned !== 1'b1) board.fail("the lanes did not lock again on the ALIGN row after a broken one");
        relock_expected = 1'b0;
        relock_saw_drop = 1'b0;
        relock_since    = 0;
      end
    end else if (aligned_expected && st_aligned !== 1'b1) begin
      board.fail("receive lanes lost alignment");
      aligned_expected = 1'b0;
    end
    if (!overflow_allowed && st_eb_overflow !== 1'b0) begin
      board.fail("st_eb_overflow set");
      overflow_allowed = 1'b1;
    end
    if (st_discards < last_discards || st_vcrc_errors < last_vcrc || st_framing_errors < last_framing)
      board.fail("a status counter went down without a core reset");
    last_discards = st_discards;
    last_vcrc     = st_vcrc_errors;
    last_framing  = st_framing_errors;
  endfunction

  // TRANSMIT LANES AND LINK PARTNER RECEIVER
  int               tx_blocks_sent [4] = '{default: 0};
  bit               tx_fctbs_resync [4] = '{default: 0};
  bit               tx_fctbs_counting = 1'b1;
  realtime          tx_lossy_from = 0.0;
  realtime          tx_lossy_to = 1.0e12;
  bit               tx_core_disturbance = 0;
  bit               tx_disturbed = 1'b1;
  longint           tx_align_rows_at_release = 0;
  bit               tx_release_seen = 1'b1;
  realtime          port_fc_times [$];
  realtime          port_fc_last [4] = '{default: 0};
  realtime          fc_gap_limit_ns = 600.0;
  realtime          fc_idle_gap_limit_ns = 330.0;
  int               port_fc_packets [4] = '{default: 0};
  longint           port_fc_cycle [4] = '{default: 0};
  bit               fccl_never_falls = 0;
  bit               port_fc_forbidden = 0;
  int               first_fc_value [4] = '{default: 0};
  realtime          enable_time = 0.0;
  int               port_fc_value [4] = '{default: 0};
  bit               port_fc_seen [4] = '{default: 0};
  int               tx_packets = 0;
  int               tx_end_bad = 0;
  realtime          tx_start_time [int];
  realtime          tx_end_time [int];

  function automatic bit tx_time_lossy(realtime from_time, realtime to_time);
    return to_time + 300.0 >= tx_lossy_from && from_time <= tx_lossy_to;
  endfunction

  // Packets that cross a core reset are not charged. The rest must fit the
  // blocks that were free as they started, since the port saw no FCCL higher.
  function automatic void partner_take(received_packet_t packet);
    int blocks      = blocks_for_words(packet.words.size());
    int free_before = partner_rx.finish(packet, !tx_core_disturbance, $realtime);
    if (!tx_core_disturbance && free_before >= 0 && blocks > free_before)
      board.fail($sformatf("credit overrun on VL%0d: %0d blocks into %0d free", lrh_vl(packet.words[0]), blocks,
                           free_before));
  endfunction

  function automatic int find_sent(logic [127:0] word0);
    for (int k = 0; k < eg_sent.size() && k < 64; k++)
      if (set_lrh_vl(eg_sent[k].words[0], eg_sent[k].eg_vl) === word0) return k;
    return -1;
  endfunction

  function automatic void check_tx_packet(received_packet_t packet);
    int       index;
    eg_sent_t sent;
    logic [127:0] expected [$];
    bit       expected_bad;
    string    what;
    if (packet.words.size() == 0) begin
      if (!tx_disturbed) board.fail("transmitted packet without words");
      return;
    end
    tx_packets++;
    if (packet.end_kind == END_BAD) tx_end_bad++;
    if (packet.end_kind == END_BAD && corrupted.exists(lrh_slid(packet.words[0]))) corrupted_end_bad++;
    if (tx_fctbs_counting && lrh_vl(packet.words[0]) < 4)
      tx_blocks_sent[lrh_vl(packet.words[0])] += blocks_for_words(packet.words.size());
    if (debug) $display("%0.1f tx packet VL%0d %0d words at position %0d", $realtime, lrh_vl(packet.words[0]),
                        packet.words.size(), packet.start_position);
    partner_take(packet);
    index = find_sent(packet.words[0]);
    if (debug) $display("%0.1f tx packet %032h %0d words %s, eg_sent %0d, index %0d", $realtime, packet.words[0],
                        packet.words.size(), packet.end_kind == END_GOOD ? "good" : "bad", eg_sent.size(), index);
    if (index < 0) begin
      if (!tx_disturbed) board.fail($sformatf("unexpected transmitted packet, first word %032h", packet.words[0]));
      return;
    end
    for (int k = 0; k < index; k++) begin
      eg_sent_t dropped = eg_sent.pop_front();
      if (dropped.ready && !dropped.drop && !tx_time_lossy(dropped.sop_time, dropped.eop_time))
        board.fail($sformatf("egress packet %0d was never transmitted", dropped.id));
    end
    sent = eg_sent.pop_front();
    what = $sformatf("transmitted packet %0d", sent.id);
    if (sent.drop) board.fail($sformatf("%s was marked with eg_drop", what));
    else if (!sent.ready) board.fail($sformatf("%s started on eg while st_tx_ready was 0", what));
    egress_words(sent.words, sent.eg_vl, expected);
    expected_bad = egress_end_bad(sent.words, sent.eg_bad);
    if (packet.end_kind == END_TRUNCATED || packet.words.size() != expected.size()) begin
      bit prefix = packet.words.size() <= expected.size();
      for (int w = 0; w < packet.words.size() && prefix && w < expected.size() - 1; w++) prefix = packet.words[w] === expected[w];
      if (!tx_time_lossy(sent.sop_time, sent.eop_time))
        board.fail($sformatf("%s has %0d words (%s), expected %0d", what, packet.words.size(),
                             packet.end_kind == END_TRUNCATED ? packet.cause : "ended", expected.size()));
      else begin
        board.check(prefix, $sformatf("%s, cut by a reset, is not a prefix of what was sent", what));
        board.check(packet.end_kind != END_GOOD, $sformatf("%s was cut but ended with END_GOOD", what));
        if (tx_core_disturbance)
          board.check(packet.end_kind == END_BAD, $sformatf("%s was cut by the core reset and not ended by END_BAD (%s)",
                                                             what, packet.cause));
      end
      return;
    end
    if (board.same_words(expected, packet.words, -1, what)) begin
      tx_start_time[sent.id] = packet.start_time;
      tx_end_time[sent.id]   = packet.end_time;
      if ((packet.start_time - sent.sop_time) / core_period < egress_cycles_min)
        egress_cycles_min = (packet.start_time - sent.sop_time) / core_period;
    end
    // The core reset ends an open packet with END_BAD even when all its words were out.
    if (packet.end_kind == END_BAD && tx_core_disturbance && tx_time_lossy(sent.sop_time, sent.eop_time)) expected_bad = 1'b1;
    board.check((packet.end_kind == END_BAD) == expected_bad,
                $sformatf("%s ended with %s, expected %s", what, packet.end_kind == END_BAD ? "END_BAD" : "END_GOOD",
                          expected_bad ? "END_BAD" : "END_GOOD"));
  endfunction

  function automatic void check_port_fc(fc_seen_t fc);
    int vl = fc.vl;
    if (vl >= data_vls(vl_count_code)) begin
      if (!tx_disturbed) board.fail($sformatf("FC block for VL%0d, which is not operational", vl));
      return;
    end
    if (port_fc_forbidden) board.fail($sformatf("FC block for VL%0d while the port is disabled", vl));
    if (first_fc_value[vl] < 0) begin
      first_fc_value[vl] = int'(fc.fccl);
      if (!tx_disturbed && fc.time_seen - enable_time > 150.0)
        board.fail($sformatf("first FC block for VL%0d %0.1f ns after cfg_enable rose", vl, fc.time_seen - enable_time));
    end
    port_fc_times.push_back(fc.time_seen);
    if (port_fc_times.size() > 20) void'(port_fc_times.pop_front());
    if (port_fc_times.size() == 20 && fc.time_seen - port_fc_times[0] < 19 * 8 * core_period - 8 * LANE_PERIOD)
      board.fail($sformatf("20 FC blocks within %0.1f ns", fc.time_seen - port_fc_times[0]));
    // The refresh is due 256 cycles after the last FC block of the VL. With
    // no packet on the wire the block goes at once, after the turn over the
    // VLs; with packets it may wait for a free position and then a packet.
    if (!tx_disturbed && port_fc_seen[vl]) begin
      realtime limit = (tx_packets == port_fc_packets[vl]) ? fc_idle_gap_limit_ns : fc_gap_limit_ns;
      if (fc.time_seen - port_fc_last[vl] > limit)
        board.fail($sformatf("no FC block for VL%0d for %0.1f ns", vl, fc.time_seen - port_fc_last[vl]));
    end
    port_fc_packets[vl] = tx_packets;

    // An unchanged FCCL is sent again only after 256 cycles, less the jitter
    // of the transmit path.
    if (!tx_disturbed && port_fc_seen[vl] && int'(fc.fccl) == port_fc_value[vl] &&
        credit_model_valid && fccl_steady(vl, port_fc_cycle[vl] - 40, core_cycle) &&
        core_cycle - port_fc_cycle[vl] < 240)
      board.fail($sformatf("FC block for VL%0d after %0d cycles with its FCCL unchanged", vl, core_cycle - port_fc_cycle[vl]));
    port_fc_cycle[vl] = core_cycle;
    if (debug) $display("%0.1f port FC VL%0d FCTBS %0d FCCL %0d, counted %0d", $realtime, vl, fc.fctbs, fc.fccl, tx_blocks_sent[vl] % CREDIT_MODULUS);
    // A receiver never takes back credit it has advertised.
    if (fccl_never_falls && port_fc_seen[vl] && !tx_disturbed &&
        credit_difference(int'(fc.fccl), port_fc_value[vl]) > CREDIT_MODULUS / 2)
      board.fail($sformatf("FCCL of VL%0d fell from %0d to %0d", vl, port_fc_value[vl], fc.fccl));
    port_fc_last[vl]  = fc.time_seen;
    port_fc_seen[vl]  = 1'b1;
    port_fc_value[vl] = int'(fc.fccl);
    // FC blocks left over from before a core reset carry the old count.
    if (tx_disturbed && tx_core_disturbance) begin
    end else if (tx_fctbs_resync[vl] || tx_disturbed) begin
      tx_blocks_sent[vl]  = int'(fc.fctbs);
      tx_fctbs_resync[vl] = 1'b0;
    end else if (int'(fc.fctbs) != tx_blocks_sent[vl] % CREDIT_MODULUS) begin
      board.fail($sformatf("FC block VL%0d FCTBS %0d, %0d blocks were sent before it", vl, fc.fctbs,
                           tx_blocks_sent[vl] % CREDIT_MODULUS));
    end
    partner_rx.abr[vl] = int'(fc.fctbs);
    partner.receive_fc(vl, int'(fc.fccl));
    fc_checks.push_back('{cycle: core_cycle, vl: vl, value: int'(fc.fccl)});
  endfunction

  // Rows around the resets, as the interface fixes them.
  typedef enum int {
    TX_ROWS_FREE,
    TX_ROWS_END_BAD,
    TX_ROWS_FILL,
    TX_ROWS_ALIGN
  } tx_rows_e;

  tx_rows_e tx_rows = TX_ROWS_FREE;
  bit       tx_short_reset = 0;
  int       tx_rows_cycles = 0;
  int       tx_reset_cycles = 0;

  function automatic bit row_all(block_t blocks [LANES], block_kind_e kind);
    for (int lane = 0; lane < LANES; lane++) if (block_kind(blocks[lane]) != kind) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit row_is_align(block_t blocks [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      if (block_kind(blocks[lane]) != KIND_ALIGN || align_lane(blocks[lane]) != lane) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_tx_rows(block_t blocks [LANES]);
    bit all_fill = row_all(blocks, KIND_FILL);
    tx_rows_cycles++;
    if (!tx_rst_n) tx_reset_cycles++;
    else tx_reset_cycles = 0;
    if (tx_reset_cycles > 2 && !all_fill) board.fail("tx lanes not all FILL during tx_rst_n");
    if (!all_fill && tx_rst_n)
      for (int lane = 0; lane < LANES; lane++)
        if (block_kind(blocks[lane]) == KIND_FILL) begin
          board.fail("transmitted row with FILL on some lanes only");
          break;
        end
    case (tx_rows)
      TX_ROWS_END_BAD: begin
        if (!tx_receiver.in_packet && block_kind(blocks[0]) != KIND_END_BAD) begin
          tx_rows        = TX_ROWS_FILL;
          tx_rows_cycles = 0;
        end else if (block_kind(blocks[0]) == KIND_END_BAD) begin
          board.check(block_kind(blocks[1]) == KIND_IDLE && block_kind(blocks[2]) == KIND_IDLE &&
                      block_kind(blocks[3]) == KIND_IDLE, "END_BAD row after the core reset is not END_BAD IDLE IDLE IDLE");
          tx_rows = TX_ROWS_FILL;
        end else if (tx_rows_cycles > 24) begin
          board.fail("the open packet was not ended with END_BAD after the core reset");
          tx_rows = TX_ROWS_FILL;
        end
      end
      // After a short reset the ALIGN row may come within the rows still in flight.
      TX_ROWS_FILL:
        if (tx_short_reset && row_is_align(blocks)) begin
          tx_rows        = TX_ROWS_FREE;
          tx_short_reset = 1'b0;
        end else if (!all_fill && tx_rows_cycles > 6) begin
          if (tx_short_reset) board.fail("the first row after a short core reset is not an ALIGN row");
          else board.fail("tx lanes send something other than FILL while the core is in reset");
          tx_short_reset = 1'b0;
          tx_rows        = TX_ROWS_FREE;
        end
      TX_ROWS_ALIGN:
        if (!all_fill) begin
          if (!row_is_align(blocks)) board.fail("the first row after the reset is not an ALIGN row");
          tx_rows = TX_ROWS_FREE;
        end
      default: ;
    endcase
  endfunction

  always @(negedge tx_clk) begin
    block_t blocks [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane].header  = tx_header[2 * lane +: 2];
      blocks[lane].payload = tx_block[64 * lane +: 64];
    end
    check_tx_rows(blocks);
    if (tx_rst_n && st_tx_ready === 1'b1 && $isunknown({tx_header, tx_block}))
      board.fail("unknown bits on the transmit lanes");
    tx_receiver.now = $realtime;
    tx_receiver.push(blocks);
    if (tx_disturbed && tx_receiver.align_rows > tx_align_rows_at_release && tx_rst_n && core_rst_n &&
        tx_release_seen) begin
      tx_disturbed = 1'b0;
      tx_lossy_to  = $realtime;
    end
    while (tx_receiver.packets.size() > 0 || tx_receiver.fc_blocks.size() > 0) begin
      received_packet_t packet;
      fc_seen_t         fc;
      if (tx_receiver.fc_blocks.size() == 0 ||
          (tx_receiver.packets.size() > 0 && tx_receiver.packets[0].start_position < tx_receiver.fc_blocks[0].position)) begin
        packet = tx_receiver.packets.pop_front();
        check_tx_packet(packet);
      end else begin
        fc = tx_receiver.fc_blocks.pop_front();
        check_port_fc(fc);
      end
    end
    while (tx_receiver.faults.size() > 0) begin
      string fault;
      fault = tx_receiver.faults.pop_front();
      if (!tx_disturbed) board.fail(fault);
    end
    if (!tx_disturbed && tx_receiver.rows_since_align > ALIGN_ROWS_MAX) begin
      board.fail($sformatf("%0d transmitted rows without an ALIGN row", tx_receiver.rows_since_align));
      tx_receiver.rows_since_align = 0;
    end
    if (!tx_core_disturbance && tx_receiver.in_packet)
      partner_rx.take_words(tx_receiver.current.start_position, tx_receiver.current.words, $realtime);
    partner_rx.release_due($realtime);
  end

  function automatic void start_tx_disturbance(bit core);
    tx_disturbed                 = 1'b1;
    tx_core_disturbance          = core;
    tx_lossy_from                = $realtime;
    tx_lossy_to                  = 1.0e12;
    tx_release_seen              = 1'b0;
    if (!core) tx_receiver.lose_alignment("reset");
    for (int v = 0; v < 4; v++) begin
      tx_fctbs_resync[v] = !core;
      port_fc_seen[v]    = 1'b0;
    end
  endfunction

  // The first ALIGN row after the reset ends the disturbance.
  function automatic void end_tx_reset();
    tx_align_rows_at_release = tx_receiver.align_rows;
    tx_release_seen          = 1'b1;
  endfunction

  // RUN CONTROL
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void set_lanes(real ppm [4], realtime delay [4]);
    realtime slowest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = LANE_PERIOD * (1.0 + ppm[lane] * 1.0e-6);
      lane_delay[lane]  = delay[lane];
      if (lane_period[lane] > slowest) slowest = lane_period[lane];
    end
    generator_period = slowest;
  endfunction

  function automatic void configure();
    real     ppm [4];
    realtime delay [4];
    for (int lane = 0; lane < 4; lane++) begin
      ppm[lane]        = 0.0;
      delay[lane]      = 0.0;
      lane_phase[lane] = 0.23 + 0.41 * lane;
    end
    for (int k = 0; k < FAULT_KINDS; k++) fault_allowed[k] = 1'b0;
    for (int k = 0; k < STRAY_KINDS; k++) stray_allowed[k] = 1'b0;
    case (test_name)
      // The far side's receive buffer is made large and quick, so that the
      // transmit direction never waits for it and the figure is the port's.
      "workload": begin
        vl_count_code         = 0;
        partner_buffer_blocks = 256;
        partner_release_min   = 5.0;
        partner_release_max   = 10.0;
      end
      "ppm": begin
        vl_count_code = 1;
        ppm           = '{100.0, -100.0, -37.0, 64.0};
        delay         = '{LANE_PERIOD, 0.0, 0.5 * LANE_PERIOD, 0.4 * LANE_PERIOD};
        tx_period     = LANE_PERIOD * (1.0 + 100.0e-6);
        fill_percent  = 2;

        // Rows are born 1 ps after a falling edge of lane 0, which runs at the
        // generator's rate, so lane 0 sends each row two of its edges later,
        // 5.1195 ns after its birth. The other lanes send a row after its birth
        // and sooner than that, so the skew stays below two blocks (5.12 ns) and
        // comes within 0.5 ps of that bound as lane 1 drifts past the births.
        generator_phase = lane_phase[0] + 0.001;
        // No fault shortens a packet, since the partner charges the blocks it
        // sends and check 3 would then be free to discard it for its PktLen.
        fault_percent = 20;
        fault_allowed[FAULT_PAYLOAD] = 1'b1;
        fault_allowed[FAULT_END_BAD] = 1'b1;
        fault_allowed[FAULT_CONTROL] = 1'b1;
        fault_allowed[FAULT_SYNC]    = 1'b1;
        fault_allowed[FAULT_LONG]    = 1'b1;
        max_pktlen    = 263;
      end
      // cfg_vl_count 2'd3 acts as 2'd2.
      "errors": begin
        watchdog_ns   = 150000.0;
        vl_count_code = 3;
        head_drop_percent = 3;
        max_pktlen    = 135;
        vl15_percent  = 8;
        fault_percent = 40;
        for (int k = 0; k < FAULT_KINDS; k++) fault_allowed[k] = 1'b1;
        stray_percent = 3;
        for (int k = 0; k < STRAY_KINDS; k++) stray_allowed[k] = 1'b1;
        credit_violation_percent = 3;
        ppm           = '{-20.0, 35.0, 0.0, 80.0};
        delay         = '{0.0, 0.7 * LANE_PERIOD, 0.3 * LANE_PERIOD, 0.0};
      end
      "vl15": begin
        vl_count_code = 1;
        max_pktlen    = 263;
        vl15_percent  = 15;
      end
      "fc": begin
        vl_count_code = 2;
        head_drop_percent = 3;
        fccl_never_falls = 1'b1;
        max_pktlen    = 135;
        partner_buffer_blocks = 24;
        partner_release_min   = 60.0;
        partner_release_max   = 300.0;
        release_delay_max     = 20;
        stray_percent = 2;
        stray_allowed[STRAY_FC]      = 1'b1;
        stray_allowed[STRAY_FC_PAIR] = 1'b1;
      end
      "egress": begin
        vl_count_code  = 2;
        tx_period      = LANE_PERIOD * (1.0 + 100.0e-6);
        eg_gap_percent = 15;
      end
      "enable_abr": begin
        vl_count_code = 2;
        max_pktlen    = 135;
      end
      // All four lanes share one clock until the ppm cases. Rows are born
      // half a lane period before the lanes send them, so the lanes can
      // drift apart by about 1 ns before a row moves to another edge.
      "skew": begin
        vl_count_code = 1;
        vl15_percent  = 100;
        for (int lane = 0; lane < 4; lane++) lane_phase[lane] = 0.23;
        generator_phase = 0.23 + 0.5 * LANE_PERIOD;
      end
      "reset_rx", "reset_tx", "reset_core": begin
        vl_count_code = 1;
        max_pktlen    = 263;
        vl15_percent  = 5;
        ppm           = '{40.0, -60.0, 0.0, 90.0};
        tx_period     = LANE_PERIOD * (1.0 - 100.0e-6);
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $fatal(1, "BENCH FAIL");
      end
    endcase
    set_lanes(ppm, delay);
    faults_expected = fault_percent > 0 || credit_violation_percent > 0 || stray_percent > 0;
  endfunction

  task automatic power_on();
    core_rst_n   = 1'b0;
    rx_rst_n     = 1'b0;
    tx_rst_n     = 1'b0;
    cfg_enable   = 1'b0;
    cfg_vl_count = 2'(vl_count_code);
    #(20.3);
    rx_rst_n = 1'b1;
    #(1.7);
    tx_rst_n = 1'b1;
    #(2.9);
    core_rst_n = 1'b1;
    credit_model.core_reset(core_cycle);
    wait_cycles(12);
  endtask

  task automatic enable_port();
    @(negedge core_clk);
    set_enable();
  endtask

  function automatic void set_enable();
    releases      = {};
    cfg_enable    = 1'b1;
    enable_time   = $realtime;
    port_disabled = 1'b0;
    for (int v = 0; v < 4; v++) first_fc_value[v] = -1;

    // The model's history restarts, so that the disabled cycles leave no gap in it.
    credit_model.core_reset(core_cycle);
    credit_model.enable(vl_count_code);
    credit_model_valid = 1'b1;
    credit_valid_from  = core_cycle + 1;
  endfunction

  // Packets wait until the receive lanes have held their lock for a while.
  task automatic start_partner();
    int limit  = 4000;
    int steady = 0;
    while (steady < 64 && limit > 0) begin
      wait_cycles(1);
      limit--;
      steady = (st_aligned === 1'b1) ? steady + 1 : 0;
    end
    if (limit == 0) board.fail("receive lanes never aligned");
    aligned_expected        = 1'b1;
    end_rx_disturbance();
    partner.packets_enabled = 1'b1;
  endtask

  function automatic bit idle_everywhere();
    if (traffic_budget > 0 || partner.pending_count() > 0) return 1'b0;
    foreach (ig_expected[k]) if (ig_expected[k].must_accept && !ig_expected[k].lossy) return 1'b0;
    if (ig_open || egress_busy() || releases.size() > 0) return 1'b0;
    for (int c = 0; c < CLASSES; c++) if (class_queue[c].size() > 0) return 1'b0;
    foreach (eg_sent[k])
      if (eg_sent[k].ready && !eg_sent[k].drop && !tx_time_lossy(eg_sent[k].sop_time, eg_sent[k].eop_time)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int limit_cycles);
    int waited = 0;
    while (!idle_everywhere() && waited < limit_cycles) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!idle_everywhere()) begin
      board.fail($sformatf("traffic did not drain: %0d to send, %0d expected on ig, %0d queued, %0d on eg, %0d releases",
                           traffic_budget + partner.pending_count(), ig_expected.size(),
                           class_queue[0].size() + class_queue[1].size() + class_queue[2].size() +
                           class_queue[3].size() + class_queue[4].size(), eg_sent.size(), releases.size()));
    end
  endtask

  task automatic run_traffic(int packets);
    traffic_budget += packets;
    while (traffic_budget > 0 || partner.pending_count() > 0) wait_cycles(16);
  endtask

  function automatic void resolve_remaining();
    while (ig_expected.size() > 0) resolve_dropped(ig_expected.pop_front());
  endfunction

  function automatic int saturated(int count);
    return (count > COUNT_LIMIT) ? COUNT_LIMIT : count;
  endfunction

  function automatic void check_range(int actual, int low, int high, string what);
    board.check(actual >= low && actual <= high, $sformatf("%s is %0d, expected %0d to %0d", what, actual, low, high));
  endfunction

  task automatic final_checks();
    stray_percent = 0;
    drain(40000);
    wait_cycles(1200);
    resolve_remaining();
    for (int v = 0; v < data_vls(vl_count_code); v++) begin
      int expected = credit_model.fccl(v);
      int slack    = credit_model.uncertain[v];
      board.check(port_fc_seen[v], $sformatf("no FC block for VL%0d at the end", v));
      board.check(credit_difference(port_fc_value[v], expected) <= slack,
                  $sformatf("final FCCL of VL%0d is %0d, model %0d (+%0d)", v, port_fc_value[v], expected, slack));
    end
    check_fccl_backlog();
    check_range(st_discards, saturated(discards_low), saturated(discards_high), "st_discards");
    check_range(st_vcrc_errors, saturated(vcrc_low), saturated(vcrc_high), "st_vcrc_errors");
    check_range(st_framing_errors, saturated(framing_low), saturated(framing_high), "st_framing_errors");
    board.check_value(eg_credits, EG_CREDITS, "egress credits held by the top at the end");
    board.check(st_rx_ready === 1'b1 && st_tx_ready === 1'b1 && st_aligned === 1'b1, "status not ready at the end");
    board.check(tx_receiver.max_rows_between_align <= ALIGN_ROWS_MAX,
                $sformatf("%0d rows between transmitted ALIGN rows", tx_receiver.max_rows_between_align));
    board.check(tx_packets > 0, "no packet was transmitted");
    board.check(!tx_receiver.in_packet, "a transmitted packet was never ended");
  endtask

  task automatic finish_run();
    $display("RESULT ig packets %0d (bad %0d), tx packets %0d (END_BAD %0d), eg words %0d, discards %0d (%0d for room)",
             ig_packets, ig_bad_packets, tx_packets, tx_end_bad, eg_words_total, st_discards, discards_observed);
    $display("RESULT vcrc errors %0d, framing errors %0d, fc_fccl %0d, lane skew %0.5f blocks, checks %0d",
             st_vcrc_errors, st_framing_errors, fc_fccl_seen, max_lane_skew_blocks, board.checks);
    $display("RESULT port enabled again %0d times for lost credits, %0d packets dropped at the head", restarts, head_drops);
    $display("RESULT seed %0d, %0d core cycles, %0d rows sent", seed, core_cycle, row_time.size());
    if (test_name == "ppm") begin
      $display("FIGURE eb_overflows %0d", eb_overflow_rises);
      $display("FIGURE corrupted_packets %0d", corrupted_sent);
      $display("FIGURE corrupted_end_bad %0d", corrupted_end_bad);
      $display("FIGURE lane_skew_blocks %0.2f", max_lane_skew_blocks);
    end
    if (board.errors > 0) begin
      board.summary();
      $display("BENCH FAIL %s: %0d errors", test_name, board.errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // THROUGHPUT
  // Offered time is the receive span less the rows that the partner lost
  // waiting for credits; the port keeps up when it transmits in that time.
  function automatic real port_throughput(int first_id, int last_id);
    tarn_packet first = packet_by_id[first_id];
    tarn_packet last  = packet_by_id[last_id];
    realtime    offered;
    realtime    transmitted;
    if (!tx_start_time.exists(first_id) || !tx_end_time.exists(last_id)) begin
      board.fail($sformatf("packets %0d to %0d were not all transmitted", first_id, last_id));
      return 0.0;
    end
    offered     = row_time[last.end_row] - row_time[first.start_row] -
                  (stall_rows_at_commit[last_id] - stall_rows_at_commit[first_id]) * generator_period;
    transmitted = tx_end_time[last_id] - tx_start_time[first_id];
    $display("RESULT packets %0d to %0d: offered %0.1f ns, transmitted in %0.1f ns, %0d credit stall rows",
             first_id, last_id, offered, transmitted, stall_rows_at_commit[last_id] - stall_rows_at_commit[first_id]);
    return 100.0 * offered / transmitted;
  endfunction

  // Blocks lost on the link come back when the partner's FCTBS resets ABR,
  // so the partner never waits long for credits. Should it stall all the
  // same, the port is enabled again so that the run can finish.
  task automatic run_traffic_watching_credits(int packets);
    int     committed = partner.committed.size();
    longint progress  = core_cycle;
    traffic_budget += packets;
    while (traffic_budget > 0 || partner.pending_count() > 0) begin
      wait_cycles(16);
      if (partner.committed.size() != committed) begin
        committed = partner.committed.size();
        progress  = core_cycle;
      end else if (core_cycle - progress > 3000) begin
        board.fail("the partner waited 3000 cycles for credits");
        restarts++;
        restart_port();
        progress = core_cycle;
      end
    end
  endtask

  // Packets at the length and VL limits of the configuration.
  function automatic void queue_boundary_packets();
    int mtu   = mtu_words(0, vl_count_code);
    int vls   = data_vls(vl_count_code);
    int cases [$][2];
    cases.push_back('{0, 4 * mtu - 1});          // exactly the MTU
    cases.push_back('{vls - 1, 4 * mtu});        // one word over
    cases.push_back('{0, 3});                    // one word
    cases.push_back('{vls - 1, 4});              // two words
    cases.push_back('{15, 79});                  // VL15 at its MTU
    cases.push_back('{15, 80});                  // VL15 one word over
    cases.push_back('{vls, 20});                 // first VL not operational
    cases.push_back('{14, 20});
    foreach (cases[k]) begin
      tarn_packet packet = tarn_packet::make(next_packet_id, cases[k][0], 1, 100 + k, cases[k][1], random);
      next_packet_id++;
      if (cases[k][0] >= vls && cases[k][0] != 15) packet.credit_vl = 0;
      partner.queue_packet(packet);
    end
  endfunction

  // TESTS
  task automatic test_workload();
    int  first_large;
    int  last_large;
    int  first_small;
    int  last_small;
    real large_rate;
    real small_rate;
    min_pktlen  = 263;
    max_pktlen  = 263;
    first_large = next_packet_id;
    run_traffic(60);
    last_large  = next_packet_id - 1;
    min_pktlen  = 4;
    max_pktlen  = 7;
    first_small = next_packet_id;
    run_traffic(700);
    last_small  = next_packet_id - 1;
    final_checks();
    large_rate = port_throughput(first_large + 8, last_large);
    small_rate = port_throughput(first_small + 50, last_small);
    $display("RESULT throughput %0.2f Gb/s with 1024-byte payloads, %0.2f Gb/s with two-word packets", large_rate, small_rate);
    $display("FIGURE port_ingress_cycles %0.1f", ingress_cycles_max);
    $display("FIGURE port_egress_cycles %0.1f", egress_cycles_min);
    $display("FIGURE port_gbps %0.2f", (large_rate < small_rate) ? large_rate : small_rate);
    board.check(large_rate >= 99.5 && small_rate >= 99.5, "port throughput under 99.5 Gb/s");
  endtask

  // Lanes 200 ppm apart drift through a whole block in 12.8 us, so the run
  // lasts long enough for the skew between them to reach its largest value.
  task automatic test_ppm();
    run_traffic(650);
    final_checks();
    board.check(eb_overflow_rises == 0 && st_eb_overflow === 1'b0,
                $sformatf("st_eb_overflow was set %0d times", eb_overflow_rises));
    board.check(corrupted_sent > 0, "no corrupted packet was sent");
    board.check(corrupted_end_bad == corrupted_sent,
                $sformatf("%0d of %0d corrupted packets ended with END_BAD", corrupted_end_bad, corrupted_sent));
    board.check(max_lane_skew_blocks >= 1.995, $sformatf("lane skew reached only %0.5f blocks", max_lane_skew_blocks));
    board.check(max_lane_skew_blocks <= 2.0, $sformatf("lane skew of %0.5f blocks is beyond two", max_lane_skew_blocks));
  endtask

  int vl15_boundary_pktlen [5] = '{75, 20, 55, 40, 8};

  task automatic test_vl15();
    queue_boundary_packets();
    run_traffic(80);
    drain(20000);

    // VL15 goes on while the data VL waits for credits
    release_hold[0] = 1'b1;
    vl15_percent    = 0;
    traffic_budget += 40;
    wait_cycles(2500);
    board.check(partner.pending[0].size() > 0, "the data VL never ran out of credits");
    vl15_percent    = 100;
    traffic_budget += 4;
    wait_cycles(1500);
    release_hold[0] = 1'b0;
    vl15_percent    = 0;
    run_traffic(0);
    drain(20000);

    // With no release the 10-block VL15 area takes 5 and 2 blocks, refuses 4
    // with 3 left, takes exactly 3, and then refuses 1.
    release_hold[CLASS_VL15] = 1'b1;
    foreach (vl15_boundary_pktlen[k]) begin
      partner.queue_packet(tarn_packet::make(next_packet_id, 15, 4, 500 + k, vl15_boundary_pktlen[k], random));
      next_packet_id++;
      wait_cycles(400);
    end
    release_hold[CLASS_VL15] = 1'b0;
    vl15_percent = 15;
    run_traffic(60);
  endtask

  task automatic test_fc();
    tarn_packet packet;
    run_traffic(120);

    // four FC blocks in one row, two to a word slot, each owed an fc_fccl pulse
    fc_pairs_pending = 2;
    wait_cycles(200);

    // VL0 fills its region, the partner stops on VL0 and the others go on
    release_hold[0] = 1'b1;
    traffic_budget += 80;
    wait_cycles(4000);
    board.check(partner.pending[0].size() > 0, "VL0 never ran out of credits");

    // packets beyond the credits are dropped for lack of room
    for (int k = 0; k < 2; k++) begin
      packet = tarn_packet::make(next_packet_id, 0, 3, 77, 135, random);
      next_packet_id++;
      packet.ignore_credits = 1'b1;
      packet.add_fault("credits");
      partner.pending[0].push_front(packet);
    end
    faults_expected = 1'b1;
    wait_cycles(1500);
    release_hold[0] = 1'b0;
    run_traffic(40);
    test_disable();
  endtask

  // cfg_enable falls in the middle of a packet: that packet completes, later
  // ones are discarded and counted, and the port sends no FC block. It comes
  // back with two data VLs and advertises both regions at once.
  task automatic test_disable();
    int discards_before;
    traffic_budget += 30;
    wait_cycles(200);
    wait_for_ig_open(2000);
    board.check(ig_open, "no ingress packet in flight when cfg_enable falls");
    cfg_enable         = 1'b0;
    port_disabled      = 1'b1;
    credit_model_valid = 1'b0;
    foreach (ig_expected[k]) begin
      ig_expected[k].must_accept = 1'b0;
      discards_high++;
    end
    discards_before = discards_low;
    wait_cycles(40);
    port_fc_forbidden = 1'b1;
    for (int k = 0; k < 3; k++) begin
      partner.queue_packet(tarn_packet::make(next_packet_id, 15, 5, 300 + k, 60, random));
      next_packet_id++;
    end
    wait_cycles(800);
    board.check(discards_low > discards_before, "no packet arrived while the port was disabled");
    port_fc_forbidden = 1'b0;
    restart_port(1);
    wait_cycles(200);
    for (int v = 0; v < 2; v++)
      board.check_value(first_fc_value[v], region_blocks(v, 1), $sformatf("first FCCL of VL%0d after enabling", v));
    run_traffic(40);
  endtask

  task automatic test_egress();
    int count = 0;
    partner.packets_enabled = 1'b0;
    while (count < 220) begin
      int queued = 0;
      for (int c = 0; c < CLASSES; c++) queued += class_queue[c].size();
      if (queued < 6) begin
        stored_packet stored = new();
        tarn_packet   packet;
        int           vl     = 15;
        int           pktlen = random.range(4, 79);
        int           words;
        if (!random.chance(10)) begin
          vl     = random_data_vl();
          pktlen = random.range(4, 135);
        end
        packet = tarn_packet::make(next_packet_id, random.range(0, 15), random.range(0, 15),
                                   random.range(0, 65535), pktlen, random);
        next_packet_id++;
        words  = packet.words.size();
        packet.words[words - 1] = set_word_dword(packet.words[words - 1], pktlen % 4, random.next());
        stored.id           = packet.id;
        stored.eg_vl        = vl;
        stored.class_index  = class_of_vl(vl);
        stored.sl           = lrh_sl(packet.words[0]);
        stored.length_words = words;
        stored.bad          = random.chance(10);
        foreach (packet.words[w]) stored.words.push_back(packet.words[w]);
        if (random.chance(8)) begin
          int keep = random.range(1, words - 1);
          while (stored.words.size() > keep) void'(stored.words.pop_back());
        end else if (random.chance(8)) begin
          int extra = random.range(1, 3);
          for (int k = 0; k < extra; k++) stored.words.push_back({random.next(), random.next(), random.next(), random.next()});
        end
        stored.complete = 1'b1;
        class_queue[stored.class_index].push_back(stored);
        if (debug) $display("%0.1f pushed packet %0d class %0d size now %0d", $realtime, stored.id, stored.class_index, class_queue[stored.class_index].size());
        count++;
      end
      wait_cycles(1);
    end
  endtask

  // Enough short packets with a wrong VCRC to carry the count past 8 bits.
  task automatic test_many_vcrc_errors();
    int vcrc_before;
    drain(20000);
    vcrc_before              = vcrc_low;
    vl15_percent             = 0;
    stray_percent            = 0;
    credit_violation_percent = 0;
    head_drop_percent        = 0;
    min_pktlen               = 4;
    max_pktlen               = 7;
    fault_percent            = 100;
    for (int k = 0; k < FAULT_KINDS; k++) fault_allowed[k] = k == FAULT_PAYLOAD;
    run_traffic_watching_credits(VCRC_PACKETS);
    drain(20000);
    board.check(vcrc_low - vcrc_before == VCRC_PACKETS,
                $sformatf("%0d of %0d packets were counted with a wrong VCRC", vcrc_low - vcrc_before, VCRC_PACKETS));
    check_range(st_vcrc_errors, vcrc_low, vcrc_high, "st_vcrc_errors after the short corrupted packets");
  endtask

  // Rows of data blocks between packets take the framing count to its limit and past it.
  task automatic test_framing_limit();
    int limit = 100000;
    drain(20000);
    stray_rows = (COUNT_LIMIT - framing_low) / LANES + 64;
    while (stray_rows > 0 && limit > 0) begin
      wait_cycles(64);
      limit -= 64;
    end
    wait_cycles(200);
    board.check(framing_low > COUNT_LIMIT, $sformatf("only %0d framing errors were sent", framing_low));
    board.check_value(st_framing_errors, COUNT_LIMIT, "st_framing_errors past its limit");
  endtask

  // Waits at most limit cycles for a condition sampled once a cycle.
  task automatic wait_for_ig_open(int limit);
    while (!ig_open && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
  endtask

  task automatic wait_for_tx_packet(int limit);
    while (!tx_receiver.in_packet && limit > 0) begin
      @(negedge tx_clk);
      limit--;
    end
  endtask

  function automatic longint rows_delivered();
    longint delivered = lane_rows_delivered[0];
    for (int lane = 1; lane < 4; lane++)
      if (lane_rows_delivered[lane] < delivered) delivered = lane_rows_delivered[lane];
    return delivered;
  endfunction

  // The last committed packet is still on its way through the lanes.
  function automatic bit lanes_busy();
    if (partner.committed.size() == 0) return 1'b0;
    return partner.committed[partner.committed.size() - 1].end_row >= rows_delivered();
  endfunction

  function automatic bit north_idle();
    if (ig_open || egress_busy() || (releases.size() > 0 && cfg_enable === 1'b1)) return 1'b0;
    for (int c = 0; c < CLASSES; c++) if (class_queue[c].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // After a tx reset the output's credits and the partner's count disagree
  // until the port is disabled and enabled again, and the partner restarts
  // its own counters with it.
  task automatic restart_port(int new_vl_count = -1);
    disable_port(new_vl_count);
    enable_port();
    partner.fc_enabled      = 1'b1;
    partner.packets_enabled = 1'b1;
  endtask

  // Drains the port, disables it for 300 cycles and clears what the bench
  // counts for the link, ready for the next enable.
  task automatic disable_port(int new_vl_count);
    int limit = 20000;
    partner.packets_enabled = 1'b0;
    while ((partner.encoder.rows_ready() > 1 || lanes_busy() || !north_idle()) && limit > 0) begin
      wait_cycles(4);
      limit -= 4;
    end
    wait_cycles(100);
    if (limit <= 0 || !north_idle())
      board.fail($sformatf("the VL buffer did not drain before the port was disabled (ig open %0d, egress busy %0d, %0d releases, queued %0d %0d %0d %0d %0d)",
                           ig_open, egress_busy(), releases.size(), class_queue[0].size(), class_queue[1].size(),
                           class_queue[2].size(), class_queue[3].size(), class_queue[4].size()));
    resolve_remaining();
    partner.fc_enabled = 1'b0;
    cfg_enable         = 1'b0;
    port_disabled      = 1'b1;
    credit_model_valid = 1'b0;
    wait_cycles(300);
    if (new_vl_count >= 0) change_vl_count(new_vl_count);
    fc_checks = {};
    partner.reset_credits();
    partner.forget_fc();
    for (int v = 0; v < 4; v++) begin
      north_known[v]    = 1'b0;
      north_sent[v]     = 0;
      partner_rx.abr[v] = 0;
      tx_blocks_sent[v] = 0;
      port_fc_seen[v]   = 1'b0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      outstanding_high[c] = 0;
      outstanding_low[c]  = 0;
    end
    abr_pending = {};
    abr_waiting = {};
    abr_due     = {};
  endtask

  // Taken by the port when cfg_enable rises. Packets waiting on VLs that are
  // no longer operational are sent again on operational ones.
  function automatic void change_vl_count(int code);
    vl_count_code         = code;
    cfg_vl_count          = 2'(code);
    partner.vl_count_code = code;
    for (int s = 0; s < 16; s++) sl_to_vl[s] = random_data_vl();
    for (int v = data_vls(code); v < 4; v++) begin
      traffic_budget += partner.pending[v].size();
      partner.pending[v].clear();
    end
  endfunction

  task automatic wait_for_packet_on_ig(int id, int limit);
    while (limit > 0) begin
      bit waiting = 1'b0;
      foreach (ig_expected[k]) if (ig_expected[k].packet.id == id) waiting = 1'b1;
      if (!waiting && !ig_open) return;
      wait_cycles(1);
      limit--;
    end
    board.fail($sformatf("packet %0d did not reach ig_* after the reset", id));
  endtask

  // A VL15 packet at the head of the egress, to start in the first cycle that
  // the egress may send after a reset. VL15 needs no credits.
  function automatic void queue_first_cycle_packet();
    stored_packet stored;
    tarn_packet   packet;
    packet = tarn_packet::make(next_packet_id, 15, 0, 4242, 40, random);
    next_packet_id++;
    stored              = new();
    stored.id           = packet.id;
    stored.eg_vl        = 15;
    stored.class_index  = CLASS_VL15;
    stored.length_words = packet.words.size();
    foreach (packet.words[w]) stored.words.push_back(packet.words[w]);
    stored.complete     = 1'b1;
    class_queue[CLASS_VL15].push_front(stored);
    first_cycle_ready[packet.id] = 1'b0;
  endfunction

  // One reset for each lane, released just ahead of a rising edge of that
  // lane's own clock, so every lane in turn starts its count on the first edge
  // it can.
  task automatic test_reset_rx();
    run_traffic(20);
    for (int lane = 0; lane < 4; lane++) reset_rx_once(lane);
  endtask

  task automatic wait_lanes_empty();
    int limit = 100;
    while (lane_fifo[0].size() + lane_fifo[1].size() + lane_fifo[2].size() + lane_fifo[3].size() > 0 && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(limit > 0, "the receive lanes did not send the rows queued for them");
  endtask

  task automatic reset_rx_once(int probed_lane);
    int         framing_before;
    int         held_budget;
    int         limit;
    tarn_packet packet;
    traffic_budget += 40;
    wait_cycles(100);
    wait_for_ig_open(2000);
    board.check(ig_open, $sformatf("no ingress packet in flight before rx_rst_n (lane %0d)", probed_lane));

    // assert in the middle of a packet
    #(0.31);
    start_rx_disturbance();
    partner.packets_enabled = 1'b0;
    aligned_expected        = 1'b0;
    rx_rst_n                = 1'b0;
    wait_cycles(12);
    board.check(!ig_open, "the open ingress packet was not ended at once by rx_rst_n");

    // The partner finishes its packet into the reset, then goes quiet. Its
    // last row is completed with IDLE, so that the ALIGN row after the release
    // is the first row of the stream.
    held_budget    = traffic_budget;
    traffic_budget = 0;
    limit          = 2000;
    while (partner.encoder.stream.size() > 0 && limit > 0) begin
      partner.encoder.pad_to_row();
      wait_cycles(1);
      limit--;
    end
    generator_on = 1'b0;
    wait_lanes_empty();
    for (int lane = 0; lane < 4; lane++) lane_wait_edges[lane] = LANE_CLOSED;
    wait_cycles(40);

    // The lanes must drop what comes on edges 3 to 5 after the release: ALIGN,
    // data, and ALIGN on the probed lane or data on the others. An ALIGN row
    // and a VL15 packet follow from the sixth edge. A lane that keeps a block
    // early locks out of step or counts a framing error, and one that drops
    // the sixth loses the ALIGN row, and the packet with it.
    packet = tarn_packet::make(next_packet_id, 15, 2, 4141, 40, random);
    next_packet_id++;
    partner.queue_packet(packet);
    partner.force_align     = 1'b1;
    partner.packets_enabled = 1'b1;
    framing_before          = st_framing_errors;
    @(posedge rx_clk[probed_lane]);
    #(lane_period[probed_lane] - 0.02);
    rx_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_preamble[lane]   = 3;
      lane_late_align[lane] = lane == probed_lane;
      lane_wait_edges[lane] = 2;
    end
    end_rx_disturbance();

    // The generator waits until every lane has taken the ALIGN row, so that
    // no row is left queued behind the preamble.
    generate_row();
    wait_lanes_empty();
    generator_on = 1'b1;
    start_partner();
    wait_for_packet_on_ig(packet.id, 400);
    board.check_value(st_framing_errors, framing_before,
                      $sformatf("st_framing_errors across the rx reset release (lane %0d)", probed_lane));

    // the partner's next FC blocks give back the credits lost in the reset
    traffic_budget = held_budget;
    run_traffic_watching_credits(0);
  endtask

  task automatic test_reset_tx();
    longint words_before;
    int     limit;
    run_traffic(20);
    traffic_budget += 40;
    wait_cycles(100);
    wait_for_tx_packet(2000);
    board.check(tx_receiver.in_packet, "no transmitted packet in flight before tx_rst_n");

    // assert in the middle of a transmitted packet
    #(0.29);
    start_tx_disturbance(1'b0);
    tx_rst_n     = 1'b0;
    words_before = eg_words_total;
    wait_cycles(80);
    board.check(eg_words_total > words_before, "egress stopped taking words while tx_rst_n was asserted");

    // no new packet until the transmitter is ready, then one in its first cycle
    eg_hold = 1'b1;
    limit   = 400;
    while ((egress_busy() || st_tx_ready === 1'b1) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    queue_first_cycle_packet();
    #(0.53);
    tx_rst_n = 1'b1;
    tx_rows  = TX_ROWS_ALIGN;
    end_tx_reset();
    limit = 100;
    while (st_tx_ready !== 1'b1 && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    wait_cycles(2);
    board.check(!eg_hold, "st_tx_ready did not rise after tx_rst_n");
    restart_port();
    for (int k = 0; k < TX_PULSES; k++) short_tx_reset();
    run_traffic(0);
  endtask

  // The shortest reset allowed, low over two rising edges of tx_clk, while the
  // lanes still send the tail of a packet whose last word has left eg. A packet
  // waits on eg for the first cycle of st_tx_ready after it.
  task automatic short_tx_reset();
    int limit = 4000;
    traffic_budget += 20;
    wait_cycles(200);
    eg_paused = 1'b1;
    while (!(tx_receiver.in_packet && !egress_busy()) && limit > 0) begin
      if (!tx_receiver.in_packet && !egress_busy()) eg_paused = 1'b0;
      wait_cycles(1);
      eg_paused = 1'b1;
      limit--;
    end
    board.check(limit > 0, "no packet left on the transmit lanes once eg was idle");
    @(posedge tx_clk);
    #(0.1);
    start_tx_disturbance(1'b0);
    tx_rst_n = 1'b0;
    repeat (2) @(posedge tx_clk);
    #(0.1);
    tx_rst_n = 1'b1;
    tx_rows  = TX_ROWS_ALIGN;
    end_tx_reset();

    limit = 40;
    while (st_tx_ready === 1'b1 && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(st_tx_ready === 1'b0, "st_tx_ready did not fall for a reset of two tx_clk edges");
    eg_hold = 1'b1;
    queue_first_cycle_packet();
    eg_paused = 1'b0;
    limit = 100;
    while (eg_hold && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(!eg_hold, "st_tx_ready did not rise after a reset of two tx_clk edges");
    restart_port();
  endtask

  // The other lanes stall while this one goes on, so its elastic buffer is
  // written while full. The stalled lanes then drop what they held, and the
  // deskew locks again on the next ALIGN row.
  task automatic overflow_lane(int full_lane);
    int limit = 2000;
    partner.packets_enabled = 1'b0;
    while ((lanes_busy() || ig_open) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    start_rx_disturbance();
    aligned_expected = 1'b0;
    overflow_allowed = 1'b1;
    for (int lane = 0; lane < 4; lane++) if (lane != full_lane) lane_wait_edges[lane] = LANE_CLOSED;
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == full_lane) continue;
      lane_rows_delivered[lane] += lane_fifo[lane].size();
      lane_fifo[lane].clear();
      lane_born[lane].clear();
      lane_wait_edges[lane] = 0;
    end
    for (int lane = 0; lane < 4; lane++) lane_pop_time[lane].clear();
    board.check(st_eb_overflow === 1'b1, $sformatf("st_eb_overflow not set after lane %0d was written while full", full_lane));
    partner.force_align = 1'b1;
    limit = 400;
    while (st_aligned === 1'b1 && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(limit > 0, $sformatf("the deskew kept its lock with lane %0d blocks ahead of the others", full_lane));
    limit = 400;
    while (st_aligned !== 1'b1 && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    wait_cycles(100);
    start_partner();
  endtask

  // Nothing left on eg for 200 ns, so no packet is on its way to the wire.
  function automatic bit egress_settled();
    if (!north_idle() || tx_receiver.in_packet) return 1'b0;
    foreach (eg_sent[k]) if ($realtime - eg_sent[k].eop_time < 200.0) return 1'b0;
    return 1'b1;
  endfunction

  // A core reset too short for the transmit FIFO's writer to restart, so its
  // reader takes over the writer's place in the FIFO, wherever that is. The
  // rows read before the reset are followed by FILL rows and then the ALIGN row.
  task automatic pulse_core_reset(int cycles, bit enable_after = 0);
    int limit = 2000;
    while ((tx_disturbed || tx_rows != TX_ROWS_FREE || !egress_settled()) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(limit > 0, "the transmit side did not go idle before a short core reset");
    start_tx_disturbance(1'b1);
    tx_rows        = TX_ROWS_FILL;
    tx_rows_cycles = 0;
    tx_short_reset = 1'b1;
    core_rst_n     = 1'b0;
    wait_cycles(cycles);
    credit_model.core_reset(core_cycle);
    #(0.37);
    core_rst_n = 1'b1;
    end_tx_reset();

    // cfg_enable rises in the first cycle in which the port is out of reset
    if (enable_after) begin
      while (top_reset_sync != 2'b11) wait_cycles(1);
      set_enable();
    end
    limit = 60;
    while ((tx_disturbed || tx_rows != TX_ROWS_FREE) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(limit > 0, "no ALIGN row within 60 cycles of a short core reset");
  endtask

  task automatic wait_first_fc_blocks(string when);
    int limit = 150;
    bit waiting = 1'b1;
    while (waiting && limit > 0) begin
      wait_cycles(1);
      limit--;
      waiting = 1'b0;
      for (int v = 0; v < data_vls(vl_count_code); v++) if (first_fc_value[v] < 0) waiting = 1'b1;
    end
    for (int v = 0; v < data_vls(vl_count_code); v++)
      board.check_value(first_fc_value[v], region_blocks(v, vl_count_code),
                        $sformatf("first FCCL of VL%0d, %s", v, when));
  endtask

  // Every lane overflows before the core reset, so each one's request must be
  // retired for the flag to stay clear after it.
  task automatic test_reset_core();
    longint disabled_cycle;
    overflow_lane(1);
    overflow_lane(0);
    overflow_lane(2);
    overflow_lane(3);
    run_traffic(20);
    traffic_budget += 40;
    wait_cycles(100);
    wait_for_tx_packet(2000);
    wait_for_ig_open(200);
    board.check(tx_receiver.in_packet, "no transmitted packet in flight before core_rst_n");
    board.check(st_eb_overflow === 1'b1, "st_eb_overflow did not stay set until the core reset");

    // assert with packets open on both sides
    #(0.33);
    start_rx_disturbance();
    start_tx_disturbance(1'b1);
    tx_rows                 = tx_receiver.in_packet ? TX_ROWS_END_BAD : TX_ROWS_FILL;
    tx_rows_cycles          = 0;
    partner.packets_enabled = 1'b0;
    partner.fc_enabled      = 1'b0;
    partner.reset_credits();
    partner.forget_fc();
    for (int v = 0; v < 4; v++) begin
      partner_rx.abr[v] = 0;
      tx_blocks_sent[v] = 0;
      port_fc_seen[v]   = 1'b0;
    end
    aligned_expected   = 1'b0;
    credit_model_valid = 1'b0;
    tx_fctbs_counting  = 1'b0;
    core_rst_n         = 1'b0;
    cfg_enable         = 1'b0;
    disabled_cycle     = core_cycle;
    wait_cycles(3);

    // the port forgets everything in flight, and so does the top
    ig_expected   = {};
    fc_checks     = {};
    discards_low  = 0;
    discards_high = 0;
    vcrc_low      = 0;
    vcrc_high     = 0;
    framing_low   = 0;
    framing_high  = 0;
    last_discards = 0;
    last_vcrc     = 0;
    last_framing  = 0;
    fc_fccl_index = partner.fc_sent.size();
    abr_pending   = {};
    abr_waiting   = {};
    abr_due       = {};
    credit_model.core_reset(core_cycle);
    wait_cycles(37);

    queue_first_cycle_packet();
    #(0.41);
    core_rst_n        = 1'b1;
    tx_fctbs_counting = 1'b1;
    tx_rows           = TX_ROWS_ALIGN;
    end_tx_reset();
    while (top_reset_sync != 2'b11) wait_cycles(1);
    wait_cycles(1);
    board.check(st_tx_ready === 1'b1, "st_tx_ready not 1 in the second cycle after the core reset");
    wait_cycles(2);
    board.check(st_discards === 16'd0 && st_vcrc_errors === 16'd0 && st_framing_errors === 16'd0,
                "status counters not cleared by the core reset");
    board.check(st_eb_overflow === 1'b0, "st_eb_overflow not cleared by the core reset");
    overflow_allowed = 1'b0;

    // short core resets at different points of the transmit stream
    for (int k = 0; k < CORE_PULSES - 1; k++) begin
      wait_cycles(random.range(20, 120));
      pulse_core_reset(random.range(2, 6));
    end

    // The port is enabled again in the first cycle after the last one, with
    // cfg_enable low for more than 256 cycles before, and must advertise both
    // whole regions at once.
    while (core_cycle - disabled_cycle < 300) wait_cycles(1);
    pulse_core_reset(random.range(2, 6), 1'b1);
    wait_first_fc_blocks("enabled in the first cycle out of reset");

    // Disabled once those blocks are out, for the shortest time allowed, so
    // the refresh age of each VL is just past 256 cycles when the port is
    // enabled again. Its FCCL has not changed, and it must still be sent at once.
    cfg_enable         = 1'b0;
    port_disabled      = 1'b1;
    credit_model_valid = 1'b0;
    wait_cycles(255);
    enable_port();
    wait_first_fc_blocks("enabled again after 256 cycles");
    partner.fc_enabled = 1'b1;
    start_partner();
    run_traffic(20);

    // the cleared flag is set again by the next overflow
    overflow_lane(0);
    run_traffic(20);
  endtask

  // ENABLE DURING A DISCARDED PACKET
  // cfg_enable rises while a VL0 packet arrives whose header the port saw
  // disabled. The packet is discarded, the partner restarts its FCTBS with
  // the enable, and none of the packet's blocks may reach ABR, so the first
  // FC block of every VL carries the region size.
  task automatic test_enable_abr();
    int offsets [8] = '{14, 16, 18, 20, 22, 25, 33, 47};
    int words [8]   = '{20, 9, 14, 20, 17, 12, 19, 16};
    for (int k = 0; k < 8; k++) begin
      tarn_packet packet;
      int         limit = 2000;
      disable_port((k % 2 == 0) ? 2 : 3);
      start_rx_disturbance();
      packet = tarn_packet::make(next_packet_id, 0, 0, 500 + k, 4 * words[k] - 1, random);
      next_packet_id++;
      packet.ignore_credits = 1'b1;
      partner.queue_packet(packet);
      partner.packets_enabled = 1'b1;
      while ((packet.start_row < 0 || rows_delivered() <= packet.start_row) && limit > 0) begin
        wait_cycles(1);
        limit--;
      end
      board.check(limit > 0, "the packet sent while the port was disabled never reached the lanes");
      wait_cycles(offsets[k]);
      partner.reset_credits();
      set_enable();
      wait_first_fc_blocks($sformatf("cfg_enable %0d cycles after the START of a %0d-word packet", offsets[k], words[k]));
      end_rx_disturbance();
      partner.fc_enabled = 1'b1;
    end
    run_traffic(30);
  endtask

  // LANE SKEW
  // One lane is delayed by whole blocks, and lanes 0 and 1 run at +ppm and
  // -ppm. An rx reset makes the deskew search again on ALIGN rows 16 rows
  // apart with VL15 packets between them.
  function automatic void set_skew(int blocks, real ppm, int late_lane);
    real     lane_ppm [4];
    realtime delay [4];
    for (int lane = 0; lane < 4; lane++) begin
      lane_ppm[lane] = (lane == 0) ? ppm : (lane == 1) ? -ppm : 0.0;
      delay[lane]    = (lane == late_lane) ? blocks * LANE_PERIOD : 0.0;
    end
    set_lanes(lane_ppm, delay);
  endfunction

  task automatic search_again();
    if (!rx_disturbed) start_rx_disturbance();
    aligned_expected = 1'b0;
    traffic_budget += 12;
    wait_cycles(40);
    rx_rst_n = 1'b0;

    // A lane whose delay fell would stay behind on its queue, so the rows
    // queued in the reset are dropped on every lane.
    for (int lane = 0; lane < 4; lane++) begin
      lane_rows_delivered[lane] += lane_fifo[lane].size();
      lane_fifo[lane].clear();
      lane_born[lane].clear();
      lane_pop_time[lane].clear();
    end
    wait_cycles(20);
    rx_rst_n = 1'b1;
  endtask

  task automatic refuse_skew(int blocks, real ppm);
    int aligned_cycles = 0;
    int ig_words_seen  = 0;
    set_skew(blocks, ppm, 3);
    search_again();
    repeat (2000) begin
      wait_cycles(1);
      if (st_aligned !== 1'b0) aligned_cycles++;
      if (ig_valid !== 1'b0) ig_words_seen++;
    end
    board.check(aligned_cycles == 0, $sformatf("lanes locked for %0d cycles with %0d blocks of skew at +/-%0.0f ppm",
                                               aligned_cycles, blocks, ppm));
    board.check(ig_words_seen == 0, $sformatf("%0d ingress words passed with %0d blocks of skew at +/-%0.0f ppm",
                                              ig_words_seen, blocks, ppm));
  endtask

  task automatic lock_skew(int blocks, real ppm, int late_lane, realtime stretch);
    set_skew(blocks, ppm, late_lane);
    core_stretch = stretch;
    search_again();
    start_partner();
    run_traffic(0);
    drain(4000);
  endtask

  task automatic test_skew();
    run_traffic(10);
    refuse_skew(3, 0.0);
    refuse_skew(8, 0.0);
    for (int k = 0; k < 4; k++) lock_skew(2, 0.0, k, 0.23 * (k + 1));
    refuse_skew(3, 100.0);
    lock_skew(2, 100.0, 1, 0.37);
  endtask

  // MAIN

  initial begin
    int name_hash;
    name_hash = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", core_period));
    for (int k = 0; k < test_name.len(); k++) name_hash = name_hash * 31 + test_name[k];
    random       = new(longint'(seed) * 1000003 + name_hash);
    partner      = new();
    credit_model = new();
    for (int lane = 0; lane < 4; lane++) begin
      lane_fifo[lane]     = new();
      lane_born[lane]     = new();
      lane_pop_time[lane] = new();
    end
    for (int c = 0; c < CLASSES; c++) class_queue[c] = new();
    tx_receiver  = new("tx lanes");
    board        = new(test_name);
    configure();
    partner.vl_count_code          = vl_count_code;
    partner.encoder.align_interval = (test_name.substr(0, 4) == "reset" || test_name == "skew") ? 16 : 200;
    partner.packets_enabled        = 1'b0;
    partner.cycles_per_row         = LANE_PERIOD / core_period;
    for (int s = 0; s < 16; s++) sl_to_vl[s] = random_data_vl();
    partner_rx = new(random, partner_release_min, partner_release_max);
    for (int v = 0; v < 4; v++) partner_rx.free_blocks[v] = partner_buffer_blocks;
    $display("RUN %s seed %0d core %0.3f ns, lanes %0.6f %0.6f %0.6f %0.6f ns, tx %0.6f ns, %0d data VLs",
             test_name, seed, core_period, lane_period[0], lane_period[1], lane_period[2], lane_period[3],
             tx_period, data_vls(vl_count_code));
    configured   = 1'b1;
    generator_on = 1'b1;
    power_on();
    enable_port();
    start_partner();
    case (test_name)
      "workload":   test_workload();
      "vl15":       test_vl15();
      "fc":         test_fc();
      "egress":     test_egress();
      "reset_rx":   test_reset_rx();
      "reset_tx":   test_reset_tx();
      "reset_core": test_reset_core();
      "errors": begin
        queue_boundary_packets();
        run_traffic_watching_credits(300);
        test_many_vcrc_errors();
        test_framing_limit();
      end
      "ppm":        test_ppm();
      "enable_abr": test_enable_abr();
      "skew":       test_skew();
      default:      run_traffic(250);
    endcase
    if (test_name != "workload" && test_name != "ppm") final_checks();
    foreach (first_cycle_ready[id]) begin
      if (first_cycle_ready[id])
        board.check(tx_start_time.exists(id), $sformatf("the egress packet %0d of the first cycle after a reset was not transmitted whole", id));
      else board.check(!tx_start_time.exists(id), $sformatf("the egress packet %0d of the first cycle after a reset went out although st_tx_ready was 0", id));
    end
    finish_run();
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    board.fail("watchdog expired");
    for (int v = 0; v < 4; v++)
      $display("STATE VL%0d: partner pending %0d, credits %0d (FCCL %0d, FCTBS %0d); top credits %0d", v,
               partner.pending[v].size(), partner.credits(v), partner.fccl[v], partner.fctbs[v],
               credits_left(north_fccl[v], north_sent[v]));
    $display("STATE st_aligned %b, discards %0d, vcrc %0d, framing %0d, ig expected %0d, queued words %0d",
             st_aligned, st_discards, st_vcrc_errors, st_framing_errors, ig_expected.size(), traffic_budget);
    $display("BENCH FAIL watchdog");
    $fatal(1, "BENCH FAIL");
  end

endmodule
