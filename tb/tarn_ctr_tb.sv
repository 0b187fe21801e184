module tarn_ctr_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import tarn_model_pkg::*;
  import tarn_ctr_model_pkg::*;

  localparam realtime LANE_PERIOD = 2.56;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int      LANE_COUNT  = 4 * PORTS;
  localparam int      DESTS       = 2 * PORTS;
  localparam int      NO_DEST     = -1;

  // PPM RUN
  localparam realtime PPM_WRAP_NS     = 1000.0;
  localparam realtime PPM_LATE_MARGIN = 0.01;
  localparam real     PPM_SKEW_LOW    = 1.98;
  localparam real     PPM_SKEW_HIGH   = 2.0;

  // REGISTERS
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_HOQ_LIMIT = 12'h004;
  localparam int          REG_PORT_CFG    = 'h00;
  localparam int          REG_SL2VL       = 'h04;
  localparam int          REG_PORT_STATUS = 'h08;
  localparam int          REG_DISCARDS    = 'h0C;
  localparam int          REG_ERRORS      = 'h10;
  localparam logic [31:0] ID_VALUE        = 32'h7443_0001;

  function automatic logic [11:0] port_register(int p, int offset);
    return 12'(32'h100 + 32 * p + offset);
  endfunction

  // FAULTS ON THE RECEIVE LINKS
  localparam int FAULT_PAYLOAD = 0;
  localparam int FAULT_PKTLEN  = 1;
  localparam int FAULT_VL      = 2;
  localparam int FAULT_END_BAD = 3;
  localparam int FAULT_CONTROL = 4;
  localparam int FAULT_SHORT   = 5;
  localparam int FAULT_LONG    = 6;
  localparam int FAULT_KINDS   = 7;

  // DESIGN PORTS
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  wire  [31:0]   rx_clk;
  wire  [2047:0] rx_block;
  wire  [63:0]   rx_header;
  logic [7:0]    rx_rst_n = 8'h00;
  wire  [7:0]    tx_clk;
  logic [7:0]    tx_rst_n = 8'h00;
  logic [2047:0] tx_block;
  logic [63:0]   tx_header;
  logic [7:0]    cs_up_valid;
  logic [7:0]    cs_up_sop;
  logic [7:0]    cs_up_eop;
  logic [7:0]    cs_up_bad;
  logic [1023:0] cs_up_data;
  logic [23:0]   cs_up_class;
  logic [7:0]    cs_up_credit = 8'h00;
  logic [39:0]   cs_up_req;
  logic [39:0]   cs_up_permit = '0;
  logic [7:0]    cs_up_link_up;
  logic [7:0]    cs_up_peer_up = 8'h00;
  logic [7:0]    cs_dn_valid = 8'h00;
  logic [7:0]    cs_dn_sop = 8'h00;
  logic [7:0]    cs_dn_eop = 8'h00;
  logic [7:0]    cs_dn_bad = 8'h00;
  logic [1023:0] cs_dn_data = '0;
  logic [23:0]   cs_dn_class = '0;
  logic [7:0]    cs_dn_credit;
  logic [39:0]   cs_dn_req = '0;
  logic [39:0]   cs_dn_permit;
  logic [7:0]    cs_dn_link_up;
  logic [7:0]    cs_dn_peer_up = 8'h00;
  logic [7:0]    fe_req_valid;
  logic [127:0]  fe_req_dlid;
  logic [7:0]    fe_rsp_valid = 8'h00;
  logic [31:0]   fe_rsp_port = '0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic          ahb_hwrite = 1'b0;
  wire           ahb_hready;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [2:0]    ahb_hburst = 3'b000;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_clk = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  // A single slave, so its ready closes the bus.
  assign ahb_hready = ahb_hreadyout;

  tarn_ctr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk        (rx_clk),
    .rx_block      (rx_block),
    .rx_header     (rx_header),
    .rx_rst_n      (rx_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_block      (tx_block),
    .tx_header     (tx_header),
    .cs_up_valid   (cs_up_valid),
    .cs_up_sop     (cs_up_sop),
    .cs_up_eop     (cs_up_eop),
    .cs_up_bad     (cs_up_bad),
    .cs_up_data    (cs_up_data),
    .cs_up_class   (cs_up_class),
    .cs_up_credit  (cs_up_credit),
    .cs_up_req     (cs_up_req),
    .cs_up_permit  (cs_up_permit),
    .cs_up_link_up (cs_up_link_up),
    .cs_up_peer_up (cs_up_peer_up),
    .cs_dn_valid   (cs_dn_valid),
    .cs_dn_sop     (cs_dn_sop),
    .cs_dn_eop     (cs_dn_eop),
    .cs_dn_bad     (cs_dn_bad),
    .cs_dn_data    (cs_dn_data),
    .cs_dn_class   (cs_dn_class),
    .cs_dn_credit  (cs_dn_credit),
    .cs_dn_req     (cs_dn_req),
    .cs_dn_permit  (cs_dn_permit),
    .cs_dn_link_up (cs_dn_link_up),
    .cs_dn_peer_up (cs_dn_peer_up),
    .fe_req_valid  (fe_req_valid),
    .fe_req_dlid   (fe_req_dlid),
    .fe_rsp_valid  (fe_rsp_valid),
    .fe_rsp_port   (fe_rsp_port),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string   test_name = "workload";
  string   traffic_case = "workload";   // the traffic that inputs draw: the run's, or a phase's
  int      seed = 1;
  realtime core_period = 1.0;
  realtime watchdog_ns = 30000.0;
  int      vl_count_code [PORTS] = '{default: 0};
  realtime lane_period [LANE_COUNT] = '{default: 0};
  realtime lane_phase [LANE_COUNT] = '{default: 0};
  realtime lane_delay [LANE_COUNT] = '{default: 0};
  realtime tx_period [PORTS] = '{default: 0};
  realtime tx_phase [PORTS] = '{default: 0};
  realtime generator_period [PORTS] = '{default: 0};
  realtime generator_phase [PORTS] = '{default: 0};
  bit      scan_clock_on = '0;
  int      hoq_limit = 4096;
  int      sl_to_vl [PORTS][16] = '{default: '{default: 0}};
  int      fault_percent = 0;
  bit      fault_allowed [FAULT_KINDS] = '{default: 0};
  bit      faults_data_only = '0;
  bit      faults_keep_blocks = '0;
  int      vl15_percent = 0;
  int      partner_buffer [PORTS][4] = '{default: '{default: 0}};
  realtime partner_release_min = 10.0;
  realtime partner_release_max = 40.0;
  int      align_interval = 128;
  int      cs_forward [PORTS] = '{default: 0};
  int      dn_budget [PORTS] = '{default: 0};
  int      dn_pktlen_min = 4;
  int      dn_pktlen_max = 135;
  int      dn_vl15_percent = 0;
  int      dn_bad_percent = 0;
  int      dn_cut_percent = 0;
  int      dn_class_mask [PORTS] = '{default: 0};
  bit      contention_free = '0;
  bit      configured = '0;
  bit      generator_on = '0;

  tarn_random            random;
  tarn_link_partner      partner [PORTS];
  tarn_partner_buffer    partner_rx [PORTS];
  tarn_link_receiver     tx_receiver [PORTS];
  tarn_central_link      central [PORTS];
  tarn_forwarding_engine engine [PORTS];
  tarn_scoreboard        board;

  // CLOCKS
  initial begin
    wait (configured);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (configured);
    #(0.31);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    wait (configured);
    if (scan_clock_on) forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // RECEIVE LANES
  tarn_fifo #(block_t)  lane_fifo [LANE_COUNT];
  tarn_fifo #(realtime) lane_born [LANE_COUNT];
  tarn_fifo #(realtime) lane_sample [LANE_COUNT];
  logic [63:0]          lane_payload [LANE_COUNT] = '{default: 0};
  logic [1:0]           lane_header [LANE_COUNT] = '{default: 0};
  longint               lane_rows [LANE_COUNT] = '{default: 0};
  int                   lane_edges [LANE_COUNT] = '{default: 0};
  bit                   lane_hold [LANE_COUNT] = '{default: 0};
  bit                   lane_stopped [LANE_COUNT] = '{default: 0};
  bit                   lane_running [LANE_COUNT] = '{default: 1};
  int                   lane_fill [LANE_COUNT] = '{default: 0};
  int                   lane_insert [LANE_COUNT] = '{default: 0};
  block_t               lane_insert_block [LANE_COUNT];
  real                  max_lane_skew [PORTS] = '{default: 0};
  realtime              rx_row_time [longint];
  int                   rx_row_lanes [longint];

  function automatic longint row_key(int p, longint row);
    return (longint'(p) << 40) | row;
  endfunction

  for (genvar n = 0; n < LANE_COUNT; n++) begin : g_lane
    logic clock = 1'b0;

    assign rx_clk[n]             = clock && lane_running[n];
    assign rx_block[64 * n +: 64] = lane_payload[n];
    assign rx_header[2 * n +: 2]  = lane_header[n];

    initial begin
      wait (configured);
      #(lane_phase[n]);
      forever #(lane_period[n] / 2.0) clock = ~clock;
    end

    always @(posedge rx_clk[n]) lane_edges[n]++;

    // The block changes half a period after the edge, so the design samples it settled.
    // A lane stops and starts only while its clock is low, to avoid a short pulse.
    always @(negedge clock) begin
      lane_running[n] = !lane_stopped[n];
      if (lane_running[n]) drive_lane(n);
    end
  end

  // A row counts as read once its last lane has been sampled.
  function automatic void note_lane_row(int n, realtime sampled);
    int     p   = n / 4;
    longint key = row_key(p, lane_rows[n]);
    lane_rows[n]++;
    if (!rx_row_lanes.exists(key)) return;
    if (sampled > rx_row_time[key]) rx_row_time[key] = sampled;
    rx_row_lanes[key]++;
  endfunction

  function automatic void drive_lane(int n);
    int      p = n / 4;
    block_t  block = fill_block();
    realtime born;
    bit      ready;

    ready = lane_fifo[n].size() > 0;
    if (ready) begin
      born  = lane_born[n].front();
      ready = born + lane_delay[n] <= $realtime;
    end

    if (rx_rst_n[p] !== 1'b1) begin
      // in reset the rows pass unseen and the pins carry noise
      if (ready) begin
        lane_fifo[n].take(block);
        void'(lane_born[n].pop_front());
        note_lane_row(n, $realtime);
      end
      block.header  = 2'(random.next());
      block.payload = {random.next(), random.next()};
    end else begin
      // The lanes keep blocks from the sixth edge after the release, and the
      // row waiting in the queue comes then. The earlier edges carry ALIGN
      // blocks, which lock a lane on the wrong row if it keeps one of them.
      if (lane_hold[n] && lane_edges[n] >= 5) lane_hold[n] = 1'b0;
      if (lane_hold[n]) begin
        block = align_block(n % 4);
      end else if (lane_fill[n] > 0) begin
        block = fill_block();
        lane_fill[n]--;
      end else if (lane_insert[n] > 0) begin
        // the partner's row of this edge is lost, so the lanes stay on its row count
        if (ready) begin
          block_t lost;
          lane_fifo[n].take(lost);
          void'(lane_born[n].pop_front());
          note_lane_row(n, $realtime);
        end
        block = lane_insert_block[n];
        lane_insert[n]--;
      end else if (ready) begin
        lane_fifo[n].take(block);
        void'(lane_born[n].pop_front());
        lane_sample[n].push_back($realtime + lane_period[n] / 2.0);
        note_lane_row(n, $realtime + lane_period[n] / 2.0);
      end
    end
    lane_header[n]  = block.header;
    lane_payload[n] = block.payload;
  endfunction

  function automatic void measure_skew(int p);
    while (lane_sample[4 * p].size() > 0 && lane_sample[4 * p + 1].size() > 0 &&
           lane_sample[4 * p + 2].size() > 0 && lane_sample[4 * p + 3].size() > 0) begin
      realtime first = lane_sample[4 * p].front();
      realtime last  = first;
      for (int lane = 0; lane < 4; lane++) begin
        realtime seen = lane_sample[4 * p + lane].pop_front();
        if (seen < first) first = seen;
        if (seen > last) last = seen;
      end
      if ((last - first) / LANE_PERIOD > max_lane_skew[p]) max_lane_skew[p] = (last - first) / LANE_PERIOD;
    end
  endfunction

  // LINK PARTNERS, RECEIVE SIDE
  typedef struct {
    int route;      // 0 to 7 local output, 8 uplink, other values drop
    int dlid;       // -1: random upper bits over the route
    int vl;
    int sl;
    int pktlen;
  } traffic_choice_t;

  int      traffic_budget [PORTS] = '{default: 0};
  int      sparse_rows = 0;
  longint  generated_rows [PORTS] = '{default: 0};
  int      committed_seen [PORTS] = '{default: 0};
  int      corrupted_sent = 0;
  int      corrupted_end_bad = 0;
  longint  packet_end_row [int];
  int      next_id = 1;
  int      packet_route [int];
  bit      packet_measured [int];
  bit      rx_lossy [PORTS] = '{default: 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_partner
    initial begin
      wait (configured);
      #(generator_phase[p]);
      forever begin
        #(generator_period[p]);
        if (generator_on) generate_row(p);
        measure_skew(p);
      end
    end
  end

  function automatic void generate_row(int p);
    block_t row [LANES];
    int     committed_before = partner[p].committed.size();
    generated_rows[p]++;
    if (sparse_rows > 0 && traffic_budget[p] > 0 && partner[p].pending_count() == 0 &&
        generated_rows[p] % sparse_rows == 0) begin
      partner[p].queue_packet(make_packet(p));
      traffic_budget[p]--;
    end
    while (sparse_rows == 0 && traffic_budget[p] > 0 && partner[p].pending_count() < 4) begin
      partner[p].queue_packet(make_packet(p));
      traffic_budget[p]--;
    end
    for (int v = 0; v < 4; v++)
      partner[p].advertise[v] = partner_rx[p].fccl(v);
    partner[p].next_row(row);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fifo[4 * p + lane].push_back(row[lane]);
      lane_born[4 * p + lane].push_back($realtime);
    end

    // at most one packet a row, and it was put last
    while (committed_seen[p] < partner[p].committed.size()) begin
      note_committed(p, partner[p].committed[committed_seen[p]], partner[p].encoder.position - 1);
      committed_seen[p]++;
    end
  endfunction

  function automatic tarn_packet make_packet(int p);
    traffic_choice_t choice = pick_traffic(p);
    tarn_packet      packet;
    int              dlid = choice.dlid;
    if (dlid < 0) dlid = (random.range(0, 4095) << 4) | (choice.route & 15);
    packet = tarn_packet::make(next_id, choice.vl, choice.sl, dlid, choice.pktlen, random);
    packet_route[next_id]    = engine[p].result(dlid);
    packet_measured[next_id] = contention_free;
    next_id++;
    if (fault_percent > 0 && random.chance(fault_percent) && !(faults_data_only && choice.vl == 15))
      inject_fault(p, packet);
    return packet;
  endfunction

  // Dword 2 carries the packet id, so no fault touches it.
  function automatic void inject_fault(int p, tarn_packet packet);
    int kinds [$];
    int kind;
    int words  = packet.words.size();
    int pktlen = packet.pktlen();
    int fewest = 4 * (blocks_for_words(words) - 1) + 1;
    for (int k = 0; k < FAULT_KINDS; k++) if (fault_allowed[k]) kinds.push_back(k);
    if (kinds.size() == 0) return;
    kind = kinds[random.range(0, kinds.size() - 1)];

    // A short packet that fills fewer blocks than its PktLen asks for may be dropped by check 3.
    if (faults_keep_blocks && kind == FAULT_SHORT && fewest >= words) kind = FAULT_PAYLOAD;
    case (kind)
      FAULT_PAYLOAD: begin
        int dword     = random.range(3, pktlen);
        int bit_index = (dword == pktlen) ? random.range(16, 31) : random.range(0, 31);
        packet.flip_bit(dword / 4, 96 - 32 * (dword % 4) + bit_index);
        packet.add_fault($sformatf("payload dword %0d bit %0d", dword, bit_index));
      end
      FAULT_PKTLEN: begin
        int bit_index = random.range(80, 90);
        packet.flip_bit(0, bit_index);
        packet.add_fault($sformatf("PktLen bit %0d", bit_index - 80));
      end
      FAULT_VL: begin
        // Data VLs only move to VLs that are never operational, so the
        // partner's credits of other VLs stay right.
        int bit_index = (packet.vl() == 15) ? random.range(124, 127) : random.range(126, 127);
        packet.flip_bit(0, bit_index);
        packet.add_fault($sformatf("VL bit %0d", bit_index - 124));
      end
      FAULT_END_BAD: begin
        packet.end_bad = 1'b1;
        packet.add_fault("END_BAD");
      end
      FAULT_CONTROL: begin
        int word = random.range(1, words - 1);
        packet.cut_block = 2 * word;
        packet.cut_with  = idle_block();
        packet.add_fault($sformatf("IDLE at word %0d", word));
      end
      FAULT_SHORT: begin
        packet.send_words = random.range(faults_keep_blocks ? fewest : 1, words - 1);
        packet.add_fault($sformatf("%0d of %0d words", packet.send_words, words));
      end
      FAULT_LONG: begin
        int extra = random.range(1, 3);
        for (int k = 0; k < extra; k++)
          packet.words.push_back({random.next(), random.next(), random.next(), random.next()});
        packet.send_words = words + extra;
        packet.add_fault($sformatf("%0d extra words", extra));
      end
      default: ;
    endcase
  endfunction

  // EXPECTED DELIVERIES
  typedef struct {
    int  dlid;
    bit  must;
    int  id;
  } lookup_expect_t;

  tarn_flow                    flow_at [longint];
  tarn_flow                    flows [$];
  tarn_fifo #(tarn_flow)       rx_flows [PORTS];
  tarn_fifo #(lookup_expect_t) lookup_expected [PORTS];
  int                          next_serial [longint];
  int                          last_serial [longint];
  int                          vl15_open [PORTS] = '{default: 0};
  int                          discards_low [PORTS] = '{default: 0};
  int                          discards_high [PORTS] = '{default: 0};
  int                          drops_low [PORTS] = '{default: 0};
  int                          drops_high [PORTS] = '{default: 0};
  int                          vcrc_low [PORTS] = '{default: 0};
  int                          vcrc_high [PORTS] = '{default: 0};
  int                          framing_low [PORTS] = '{default: 0};
  int                          framing_high [PORTS] = '{default: 0};
  tarn_link_packet             downlink_packet_of [int];
  int                          downlink_port [int];
  tarn_flow                    forwarded_flow [int];

  function automatic longint flow_key(int dest, int id);
    return (longint'(dest) << 32) | longint'(id);
  endfunction

  function automatic longint stream_key(int origin, int class_index, int dest);
    return longint'(origin) * 1000 + class_index * 100 + dest;
  endfunction

  function automatic tarn_flow new_flow(int id, int origin, int class_index, int dest);
    tarn_flow flow = new();
    longint   key  = stream_key(origin, class_index, dest);
    flow.id          = id;
    flow.origin      = origin;
    flow.class_index = class_index;
    flow.dest        = dest;
    if (!next_serial.exists(key)) next_serial[key] = 0;
    flow.serial = next_serial[key];
    next_serial[key]++;
    if (dest >= 0) flow_at[flow_key(dest, id)] = flow;
    flows.push_back(flow);
    return flow;
  endfunction

  function automatic void watch_row(int p, longint row);
    longint key = row_key(p, row);
    if (rx_row_lanes.exists(key)) return;
    rx_row_lanes[key] = 0;
    rx_row_time[key]  = 0.0;
  endfunction

  function automatic void note_committed(int p, tarn_packet packet, longint end_position);
    ingress_outcome_t outcome = ingress_outcome(packet, vl_count_code[p]);
    bit               lossy   = rx_lossy[p];
    bit               faulty  = packet.faults.len() > 0;
    int               route;
    int               dest;
    tarn_flow         flow;
    lookup_expect_t   lookup;

    if (faulty) corrupted_sent++;
    packet_end_row[packet.id] = packet.end_row;
    if (packet.cut_block >= 0) begin
      framing_high[p]++;
      if (!lossy) framing_low[p]++;
    end
    if (lossy) begin
      discards_high[p]++;
      vcrc_high[p]++;
      framing_high[p] += 2;
    end else if (outcome.vcrc_error_maybe) vcrc_high[p]++;

    if (outcome.fate == FATE_NO_WORD) return;
    if (outcome.fate != FATE_ACCEPT) begin
      if (!lossy) discards_low[p]++;
      discards_high[p]++;
      return;
    end

    route = packet_route[packet.id];
    if (route < PORTS) dest = route;
    else if (route == PORTS) dest = PORTS + p;
    else dest = NO_DEST;
    flow = new_flow(packet.id, p, outcome.class_index, dest);
    for (int w = 0; w < outcome.ig_words; w++) flow.words.push_back(packet.words[w]);
    flow.bad    = outcome.bad;
    flow.faults = packet.faults;
    flow.eg_vl  = -1;
    if (route < PORTS) flow.eg_vl = (outcome.class_index == CLASS_VL15) ? 15 : sl_to_vl[route][lrh_sl(packet.words[0])];
    if (route == PORTS && cs_forward[p] >= 0) begin
      flow.forward_to    = cs_forward[p];
      flow.forward_class = outcome.class_index;
    end

    // checks 3 may still drop a packet whose PktLen asks for more room than its wire length took
    if (lossy) begin
      flow.fate        = FATE_MAY;
      flow.cut_allowed = 1'b1;
    end else if (blocks_for_words(outcome.length_words) > packet.wire_blocks()) begin
      flow.fate = FATE_MAY;
      discards_high[p]++;
    end
    if (outcome.class_index == CLASS_VL15) begin
      if (vl15_open[p] >= 2 && flow.fate == FATE_MUST) begin
        flow.fate = FATE_MAY;
        discards_high[p]++;
      end
      vl15_open[p]++;
    end
    if (dest == NO_DEST) begin
      if (flow.fate == FATE_MUST) drops_low[p]++;
      drops_high[p]++;
      flow.fate = (flow.fate == FATE_MUST) ? FATE_MUST_NOT : FATE_MAY;
    end
    adjust_fate(p, packet, flow);

    // The VCRC is checked only in packets that are stored.
    if (outcome.vcrc_error && !lossy && (flow.fate == FATE_MUST || flow.fate == FATE_MUST_NOT)) vcrc_low[p]++;

    // rows that latency and throughput read
    flow.stall_rows = partner[p].credit_stall_rows;
    if (!faulty && !lossy) begin
      longint first = end_position - 2 * packet.send_words;
      flow.measured     = packet_measured[packet.id];
      flow.rx_start_row = (first - 1) / 4;
      flow.rx_first_row = first / 4;
      flow.rx_last_row  = (end_position - 1) / 4;
      flow.rx_end_row   = end_position / 4;
      if (flow.measured) begin
        watch_row(p, flow.rx_start_row);
        watch_row(p, flow.rx_first_row);
        watch_row(p, flow.rx_last_row);
        watch_row(p, flow.rx_end_row);
      end
    end
    rx_flows[p].push_back(flow);

    lookup.dlid = lrh_dlid(packet.words[0]);
    lookup.must = !lossy && flow.fate != FATE_MAY;
    lookup.id   = packet.id;
    lookup_expected[p].push_back(lookup);
  endfunction

  // Runs with a known fate for some packets set it here.
  function automatic void adjust_fate(int p, tarn_packet packet, tarn_flow flow);
    if (test_name == "hoq" && flow.fate != FATE_MUST_NOT && hoq_blocked(p, flow)) begin
      if (flow.fate == FATE_MUST) drops_low[p]++;
      drops_high[p]++;
      flow.fate = FATE_MUST_NOT;
    end
  endfunction

  function automatic bit hoq_blocked(int p, tarn_flow flow);
    if (flow.dest == 6 && flow.class_index < CLASS_VL15 && flow.eg_vl == 1) return 1'b1;
    if (flow.dest == PORTS + 3 && flow.class_index == 1) return 1'b1;
    if (flow.dest >= PORTS && flow.class_index == CLASS_VL15 && !central[flow.dest - PORTS].up_permit_enable[CLASS_VL15])
      return 1'b1;
    return 1'b0;
  endfunction

  // DELIVERY CHECKS
  int delivered_count [DESTS] = '{default: 0};
  int delivered_from [DESTS][PORTS + PORTS] = '{default: '{default: 0}};

  function automatic void transform(tarn_flow flow, int count, ref logic [127:0] expected [$]);
    logic [127:0] part [$];
    for (int w = 0; w < count && w < flow.words.size(); w++) part.push_back(flow.words[w]);
    if (flow.dest < PORTS) egress_words(part, flow.eg_vl, expected);
    else expected = part;
  endfunction

  // ended_bad: END_BAD on a transmit port or cs_up_bad; truncated: no end at all
  function automatic void deliver(tarn_flow flow, logic [127:0] words [$], bit ended_bad,
                                  bit truncated, bit disturbed, string where);
    logic [127:0] expected [$];
    longint       key  = stream_key(flow.origin, flow.class_index, flow.dest);
    string        what = {flow.describe(), " at ", where};
    bit           expected_bad;

    if (flow.delivered) begin
      board.fail({what, " was delivered twice"});
      return;
    end
    flow.delivered = 1'b1;
    delivered_count[flow.dest]++;
    delivered_from[flow.dest][flow.origin]++;
    if (flow.origin < PORTS && flow.class_index == CLASS_VL15 && vl15_open[flow.origin] > 0) vl15_open[flow.origin]--;
    if (flow.fate == FATE_MUST_NOT) board.fail({what, " was delivered although it must be dropped"});
    if (last_serial.exists(key) && flow.serial <= last_serial[key])
      board.fail($sformatf("%s left out of order (serial %0d after %0d)", what, flow.serial, last_serial[key]));
    last_serial[key] = flow.serial;

    if (words.size() > flow.words.size()) begin
      board.fail($sformatf("%s has %0d words, expected %0d", what, words.size(), flow.words.size()));
      return;
    end
    transform(flow, words.size(), expected);
    if (words.size() < flow.words.size() || truncated) begin
      if (!flow.cut_allowed && !disturbed) begin
        board.fail($sformatf("%s has %0d of %0d words%s", what, words.size(), flow.words.size(),
                             truncated ? " and no end" : ""));
        return;
      end
      // A downlink packet cut by its link going down needs a word to carry its
      // eg_eop, so its last word on the wire may be one that was never sent.
      foreach (words[w])
          if (words[w] !== expected[w] && !(flow.words_before_cut >= 0 && w == words.size() - 1)) begin
            board.fail($sformatf("%s, cut short to %0d words (%0d sent before the cut), differs at word %0d: %032h, expected %032h",
                                 what, words.size(), flow.words_before_cut, w, words[w], expected[w]));
            return;
          end
      if (!ended_bad && !truncated && words.size() < flow.words.size())
        board.fail($sformatf("%s was cut to %0d words but ended good", what, words.size()));
      return;
    end

    // A downlink packet cut with its last word not yet sent ends on a word that was never sent,
    // so it comes out at full length, ended bad.
    if (flow.cut_allowed && flow.words_before_cut >= 0 && flow.words_before_cut < words.size() && ended_bad) begin
      foreach (words[w])
        if (words[w] !== expected[w] && w != words.size() - 1) begin
          board.fail($sformatf("%s, cut at its last word (%0d sent before the cut), differs at word %0d: %032h, expected %032h",
                               what, flow.words_before_cut, w, words[w], expected[w]));
          return;
        end
      return;
    end
    void'(board.same_words(expected, words, -1, what));
    expected_bad = flow.bad;
    if (flow.dest < PORTS) begin
      logic [127:0] stored [$] = flow.words;
      expected_bad = egress_end_bad(stored, flow.bad);
    end
    if (ended_bad != expected_bad && !(disturbed && ended_bad))
      board.fail($sformatf("%s ended %s, expected %s", what, ended_bad ? "bad" : "good", expected_bad ? "bad" : "good"));
  endfunction

  // TRANSMIT LANES AND THE PARTNERS' RECEIVE BUFFERS
  typedef struct {
    longint  position;
    realtime sampled;
  } first_word_t;

  int                       tx_blocks_sent [PORTS][4] = '{default: '{default: 0}};
  bit                       tx_fctbs_resync [PORTS][4] = '{default: '{default: 0}};
  realtime                  tx_fctbs_settle [PORTS] = '{default: 0};
  bit                       tx_disturbed [PORTS] = '{default: 0};
  bit                       tx_expect_align [PORTS] = '{default: 0};
  bit                       tx_end_bad_allowed [PORTS] = '{default: 0};
  realtime                  tx_align_deadline [PORTS] = '{default: 0};
  longint                   tx_align_rows_at_release [PORTS] = '{default: 0};
  bit                       tx_release_seen [PORTS] = '{default: 0};
  bit                       tx_open_at_core_reset [PORTS] = '{default: 0};
  bit                       tx_cut_at_core_reset [PORTS] = '{default: 0};
  longint                   tx_open_start [PORTS] = '{default: 0};
  int                       tx_reset_edges [PORTS] = '{default: 0};
  tarn_fifo #(first_word_t) tx_first [PORTS];
  longint                   tx_first_position [PORTS] = '{default: 0};
  int                       tx_packets [PORTS] = '{default: 0};
  int                       tx_end_bad [PORTS] = '{default: 0};
  int                       tx_fc_count [PORTS] = '{default: 0};
  int                       tx_fc_vl_count [PORTS][4] = '{default: '{default: 0}};
  realtime                  tx_last_end [PORTS] = '{default: 0};
  realtime                  core_reset_time = 0;

  for (genvar p = 0; p < PORTS; p++) begin : g_transmit
    logic clock = 1'b0;

    assign tx_clk[p] = clock;

    initial begin
      wait (configured);
      #(tx_phase[p]);
      forever #(tx_period[p] / 2.0) clock = ~clock;
    end

    always @(posedge clock) tx_reset_edges[p]++;

    always @(negedge clock) monitor_tx(p);
  end

  // A packet must fit the blocks that were free as it started, since the port
  // saw no FCCL higher than that.
  function automatic void partner_take(int p, received_packet_t packet);
    int blocks      = blocks_for_words(packet.words.size());
    int free_before = partner_rx[p].finish(packet, 1'b1, $realtime);
    if (free_before >= 0 && blocks > free_before && !tx_disturbed[p])
      board.fail($sformatf("port %0d overran the partner's VL%0d credits: %0d blocks into %0d free",
                           p, lrh_vl(packet.words[0]), blocks, free_before));
  endfunction

  function automatic void check_port_fc(int p, fc_seen_t fc);
    int vl = fc.vl;
    if (vl >= data_vls(vl_count_code[p])) begin
      if (!tx_disturbed[p]) board.fail($sformatf("port %0d sent an FC block for VL%0d, which is not operational", p, vl));
      return;
    end
    if (tx_fctbs_resync[p][vl] || tx_disturbed[p] || $realtime < tx_fctbs_settle[p]) begin
      tx_blocks_sent[p][vl]  = int'(fc.fctbs);
      tx_fctbs_resync[p][vl] = 1'b0;
    end else if (int'(fc.fctbs) != tx_blocks_sent[p][vl] % CREDIT_MODULUS) begin
      board.fail($sformatf("port %0d FC block VL%0d has FCTBS %0d, %0d blocks were sent", p, vl, fc.fctbs,
                           tx_blocks_sent[p][vl] % CREDIT_MODULUS));
      tx_blocks_sent[p][vl] = int'(fc.fctbs);
    end
    partner_rx[p].abr[vl] = int'(fc.fctbs);
    partner[p].receive_fc(vl, int'(fc.fccl));
    tx_fc_count[p]++;
    tx_fc_vl_count[p][vl]++;
  endfunction

  function automatic void check_tx_packet(int p, received_packet_t packet);
    tarn_flow flow;
    int       id;
    int       vl;
    if (packet.words.size() == 0) begin
      if (!tx_disturbed[p]) board.fail($sformatf("port %0d sent a packet without words", p));
      return;
    end
    tx_packets[p]++;
    if (packet.end_kind == END_BAD) tx_end_bad[p]++;
    vl = lrh_vl(packet.words[0]);
    if (vl < 4) tx_blocks_sent[p][vl] += blocks_for_words(packet.words.size());
    partner_take(p, packet);

    // Rows already in the transmit FIFO may still finish the packet for a few cycles.
    if (tx_open_at_core_reset[p] && packet.start_position == tx_open_start[p]) begin
      tx_open_at_core_reset[p] = 1'b0;
      if (tx_cut_at_core_reset[p] || packet.end_time > core_reset_time + 5.0 * tx_period[p])
        board.check(packet.end_kind == END_BAD,
                    $sformatf("the packet open on port %0d at the core reset ended %s %0.1f ns after it", p,
                              packet.end_kind == END_GOOD ? "good" : {"without END_BAD (", packet.cause, ")"},
                              packet.end_time - core_reset_time));
    end

    id = int'(packet.words[0][63:32]);
    if (!flow_at.exists(flow_key(p, id))) begin
      if (!tx_disturbed[p]) board.fail($sformatf("port %0d sent an unexpected packet, first word %032h", p, packet.words[0]));
      return;
    end
    flow = flow_at[flow_key(p, id)];
    if (flow.faults.len() > 0 && packet.end_kind == END_BAD) corrupted_end_bad++;
    flow.tx_start_time = packet.start_time;
    flow.tx_end_time   = packet.end_time;
    flow.tx_previous_end = tx_last_end[p];
    tx_last_end[p]       = packet.end_time;
    while (tx_first[p].size() > 0 && tx_first[p].front().position < packet.start_position) void'(tx_first[p].pop_front());
    if (tx_first[p].size() > 0 && tx_first[p].front().position == packet.start_position) begin
      flow.tx_first_time  = tx_first[p].front().sampled;
      flow.tx_first_known = 1'b1;
      void'(tx_first[p].pop_front());
    end
    deliver(flow, packet.words, packet.end_kind == END_BAD, packet.end_kind == END_TRUNCATED, tx_disturbed[p],
            $sformatf("port %0d", p));
  endfunction

  function automatic bit row_is(block_t blocks [LANES], block_kind_e kind);
    for (int lane = 0; lane < LANES; lane++) if (block_kind(blocks[lane]) != kind) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit row_has(block_t blocks [LANES], block_kind_e kind);
    for (int lane = 0; lane < LANES; lane++) if (block_kind(blocks[lane]) == kind) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string row_text(block_t blocks [LANES]);
    return $sformatf("%s %s %s %s", kind_name(block_kind(blocks[0])), kind_name(block_kind(blocks[1])),
                     kind_name(block_kind(blocks[2])), kind_name(block_kind(blocks[3])));
  endfunction

  function automatic void monitor_tx(int p);
    block_t blocks [LANES];
    bit     fill_row;
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane].header  = tx_header[8 * p + 2 * lane +: 2];
      blocks[lane].payload = tx_block[256 * p + 64 * lane +: 64];
    end
    fill_row = row_is(blocks, KIND_FILL);

    // Reset and restart of the transmit lanes. In a core reset the rows
    // already in the transmit FIFO may still leave for a few cycles, then
    // only the END_BAD of an open packet and FILL.
    if (!fill_row) begin
      if (tx_rst_n[p] !== 1'b1) begin
        if (tx_reset_edges[p] >= 2)
          board.fail($sformatf("port %0d transmits %s while tx_rst_n is asserted", p, row_text(blocks)));
      end else if (core_rst_n !== 1'b1) begin
        if (tx_end_bad_allowed[p] && row_has(blocks, KIND_END_BAD)) tx_end_bad_allowed[p] = 1'b0;
        else if ($realtime - core_reset_time > 4.0 * tx_period[p])
          board.fail($sformatf("port %0d transmits %s in the core reset", p, row_text(blocks)));
      end else if (tx_expect_align[p]) begin
        if (row_is(blocks, KIND_ALIGN)) tx_expect_align[p] = 1'b0;
        else if (tx_end_bad_allowed[p] && row_has(blocks, KIND_END_BAD)) tx_end_bad_allowed[p] = 1'b0;
        else begin
          board.fail($sformatf("port %0d restarted with %s, not an ALIGN row", p, row_text(blocks)));
          tx_expect_align[p] = 1'b0;
        end
      end
    end
    if (tx_expect_align[p] && $realtime > tx_align_deadline[p]) begin
      board.fail($sformatf("port %0d sent no ALIGN row after its reset", p));
      tx_expect_align[p] = 1'b0;
    end

    tx_receiver[p].now = $realtime;
    tx_receiver[p].push(blocks);
    if (tx_receiver[p].in_packet && tx_receiver[p].current.words.size() > 0 &&
        tx_receiver[p].current.start_position != tx_first_position[p]) begin
      realtime now = $realtime;
      tx_first_position[p] = tx_receiver[p].current.start_position;
      tx_first[p].push_back('{position: tx_first_position[p], sampled: now});
    end
    if (tx_disturbed[p] && tx_release_seen[p] && tx_receiver[p].align_rows > tx_align_rows_at_release[p])
      tx_disturbed[p] = 1'b0;

    while (tx_receiver[p].packets.size() > 0 || tx_receiver[p].fc_blocks.size() > 0) begin
      if (tx_receiver[p].fc_blocks.size() == 0 ||
          (tx_receiver[p].packets.size() > 0 &&
           tx_receiver[p].packets[0].start_position < tx_receiver[p].fc_blocks[0].position))
        check_tx_packet(p, tx_receiver[p].packets.pop_front());
      else check_port_fc(p, tx_receiver[p].fc_blocks.pop_front());
    end
    while (tx_receiver[p].faults.size() > 0) begin
      string fault = tx_receiver[p].faults.pop_front();
      if (!tx_disturbed[p]) board.fail(fault);
    end
    if (!tx_disturbed[p] && tx_receiver[p].rows_since_align > ALIGN_ROWS_MAX) begin
      board.fail($sformatf("port %0d sent %0d rows without an ALIGN row", p, tx_receiver[p].rows_since_align));
      tx_receiver[p].rows_since_align = 0;
    end

    if (tx_receiver[p].in_packet)
      partner_rx[p].take_words(tx_receiver[p].current.start_position, tx_receiver[p].current.words, $realtime);
    partner_rx[p].release_due($realtime);
  endfunction

  // A packet with this many words still to send cannot finish from the rows that the
  // transmit FIFO holds when the core reset comes, so the lanes must end it with END_BAD.
  localparam int TX_CUT_WORDS = 12;

  // the output of the credit phase of reset_tx
  localparam int TX_CREDIT_PORT = 6;

  function automatic int tx_words_left(int p);
    int id;
    if (!tx_receiver[p].in_packet || tx_receiver[p].current.words.size() == 0) return 0;
    id = int'(tx_receiver[p].current.words[0][63:32]);
    if (!flow_at.exists(flow_key(p, id))) return 0;
    return flow_at[flow_key(p, id)].words.size() - tx_receiver[p].current.words.size();
  endfunction

  function automatic void start_tx_disturbance(int p, bit core);
    tx_disturbed[p]         = 1'b1;
    tx_release_seen[p]      = 1'b0;
    tx_expect_align[p]      = 1'b1;
    tx_align_deadline[p]    = 1.0e12;
    tx_end_bad_allowed[p]   = core;
    if (core && tx_receiver[p].in_packet) begin
      tx_open_at_core_reset[p] = 1'b1;
      tx_open_start[p]         = tx_receiver[p].current.start_position;
      tx_cut_at_core_reset[p]  = tx_words_left(p) >= TX_CUT_WORDS;
    end
    for (int v = 0; v < 4; v++) tx_fctbs_resync[p][v] = 1'b1;
  endfunction

  // The disturbance ends with the first ALIGN row after the release. The egress still drops
  // the tail of a packet cut by the reset for a while, and its blocks count in FCTBS as they go.
  localparam realtime TX_TAIL_NS = 300.0;

  function automatic void end_tx_disturbance(int p, realtime deadline);
    tx_align_rows_at_release[p] = tx_receiver[p].align_rows;
    tx_release_seen[p]          = 1'b1;
    tx_align_deadline[p]        = $realtime + deadline;
    tx_fctbs_settle[p]          = $realtime + TX_TAIL_NS;
  endfunction

  // CORE CLOCK: FORWARDING ENGINE, CENTRAL STAGE AND RESET CHECKS
  longint core_cycle = 0;
  longint core_reset_cycle = 0;
  bit     core_in_reset = 1'b1;
  int     lookups [PORTS] = '{default: 0};
  int     uplink_words [PORTS] = '{default: 0};
  int     dn_generated [PORTS] = '{default: 0};
  int     uplink_cuts = 0;
  int     downlink_cuts = 0;

  always @(negedge core_clk) core_step();

  function automatic void core_step();
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) core_reset_cycle = core_cycle;
      core_in_reset = 1'b1;
    end else core_in_reset = 1'b0;

    if (core_in_reset && core_cycle - core_reset_cycle >= 2) check_reset_outputs();

    for (int p = 0; p < PORTS; p++) begin
      engine_step(p);
      central_step(p);
      generate_downlink(p);
    end
  endfunction

  function automatic void check_reset_outputs();
    if (cs_up_valid !== '0 || cs_up_req !== '0 || cs_up_link_up !== '0 || cs_dn_credit !== '0 ||
        cs_dn_permit !== '0 || cs_dn_link_up !== '0 || fe_req_valid !== '0)
      board.fail($sformatf("outputs active in core reset: up valid %h req %h link %h, dn credit %h permit %h link %h, fe %h",
                           cs_up_valid, cs_up_req, cs_up_link_up, cs_dn_credit, cs_dn_permit, cs_dn_link_up,
                           fe_req_valid));
  endfunction

  function automatic void engine_step(int p);
    logic       answer_valid;
    logic [3:0] answer_port;
    logic       request = fe_req_valid[p];
    logic [15:0] dlid   = fe_req_dlid[16 * p +: 16];
    if (core_in_reset) request = 1'b0;
    engine[p].step(core_cycle, request, dlid, answer_valid, answer_port);
    fe_rsp_valid[p]         = answer_valid;
    fe_rsp_port[4 * p +: 4] = answer_port;
    if (request === 1'b1) check_lookup(p, int'(dlid));
  endfunction

  // Lookups come in the order of the accepted packets.
  function automatic void check_lookup(int p, int dlid);
    lookups[p]++;
    while (lookup_expected[p].size() > 0) begin
      lookup_expect_t entry = lookup_expected[p].pop_front();
      if (entry.dlid == dlid) return;
      if (entry.must) begin
        board.fail($sformatf("port %0d looked up DLID %04h while packet %0d (DLID %04h) was next", p, dlid, entry.id, entry.dlid));
        return;
      end
    end
    if (!rx_lossy[p]) board.fail($sformatf("port %0d looked up DLID %04h without a packet", p, dlid));
  endfunction

  function automatic void central_step(int p);
    uplink_out_t   up_out;
    downlink_out_t dn_out;
    uplink_in_t    up_in;
    downlink_in_t  dn_in;

    up_out.link_up     = cs_up_link_up[p];
    up_out.valid       = cs_up_valid[p];
    up_out.sop         = cs_up_sop[p];
    up_out.eop         = cs_up_eop[p];
    up_out.bad         = cs_up_bad[p];
    up_out.class_index = cs_up_class[3 * p +: 3];
    up_out.req         = cs_up_req[5 * p +: 5];
    up_out.data        = cs_up_data[128 * p +: 128];
    dn_out.link_up     = cs_dn_link_up[p];
    dn_out.credit      = cs_dn_credit[p];
    dn_out.permit      = cs_dn_permit[5 * p +: 5];
    if (core_in_reset) begin
      up_out.link_up = 1'b0;
      dn_out.link_up = 1'b0;
    end
    if (cs_up_valid[p] === 1'b1) uplink_words[p]++;

    central[p].step(core_cycle, up_out, dn_out, up_in, dn_in);

    cs_up_credit[p]           = up_in.credit;
    cs_up_permit[5 * p +: 5]  = up_in.permit;
    cs_up_peer_up[p]          = up_in.peer_up;
    cs_dn_valid[p]            = dn_in.valid;
    cs_dn_sop[p]              = dn_in.sop;
    cs_dn_eop[p]              = dn_in.eop;
    cs_dn_bad[p]              = dn_in.bad;
    cs_dn_class[3 * p +: 3]   = dn_in.class_index;
    cs_dn_req[5 * p +: 5]     = dn_in.req;
    cs_dn_peer_up[p]          = dn_in.peer_up;
    cs_dn_data[128 * p +: 128] = dn_in.data;

    while (central[p].faults.size() > 0) board.fail(central[p].faults.pop_front());
    while (central[p].up_received.size() > 0) uplink_delivered(p, central[p].up_received.pop_front());
    while (central[p].dn_cut.size() > 0) downlink_cut(central[p].dn_cut.pop_front());
  endfunction

  function automatic void uplink_delivered(int p, tarn_link_packet packet);
    int       id = int'(packet.words[0][63:32]);
    tarn_flow flow;
    if (!flow_at.exists(flow_key(PORTS + p, id))) begin
      board.fail($sformatf("uplink %0d carried an unexpected packet, first word %032h", p, packet.words[0]));
      return;
    end
    flow = flow_at[flow_key(PORTS + p, id)];
    if (packet.cut) uplink_cuts++;
    if (packet.cut) begin
      flow.cut_allowed = 1'b1;
      if (flow.fate == FATE_MUST) flow.fate = FATE_MAY;
    end
    if (packet.class_index != flow.class_index && !packet.cut)
      board.fail($sformatf("%s came with cs_up_class %0d", flow.describe(), packet.class_index));
    deliver(flow, packet.words, packet.bad, packet.cut, 1'b0, $sformatf("uplink %0d", p));
    if (flow.forward_to >= 0 && !packet.cut) forward(flow, packet);
  endfunction

  // The central stage sends an uplink packet on down as it came.
  function automatic void forward(tarn_flow upstream, tarn_link_packet received);
    tarn_link_packet packet = new();
    tarn_flow        flow;
    int              q = upstream.forward_to;
    packet.id          = upstream.id;
    packet.class_index = upstream.forward_class;
    packet.bad         = received.bad;
    packet.sop_cycle   = -1;
    foreach (received.words[w]) packet.words.push_back(received.words[w]);
    flow = new_flow(packet.id, PORTS + q, packet.class_index, q);
    foreach (packet.words[w]) flow.words.push_back(packet.words[w]);
    flow.bad      = packet.bad;
    flow.eg_vl    = (packet.class_index == CLASS_VL15) ? 15 : packet.class_index;
    flow.faults   = upstream.faults;
    flow.measured = upstream.measured;
    upstream.forward_to = -1;
    forwarded_flow[upstream.id] = flow;
    downlink_port[packet.id]    = q;
    downlink_packet_of[packet.id] = packet;
    central[q].queue_downlink(packet);
  endfunction

  function automatic void downlink_cut(tarn_link_packet packet);
    downlink_cuts++;
    if (!flow_at.exists(flow_key(central_port_of(packet), packet.id))) return;
    begin
      tarn_flow flow = flow_at[flow_key(central_port_of(packet), packet.id)];
      flow.cut_allowed      = 1'b1;
      flow.words_before_cut = packet.sent_words;
      if (flow.fate == FATE_MUST) flow.fate = FATE_MAY;
    end
  endfunction

  function automatic int central_port_of(tarn_link_packet packet);
    return downlink_port.exists(packet.id) ? downlink_port[packet.id] : 0;
  endfunction

  // The central stage's own packets for each output.
  function automatic void generate_downlink(int q);
    tarn_link_packet packet;
    tarn_packet      made;
    tarn_flow        flow;
    int              classes [$];
    int              c;
    int              pktlen;
    int              mtu;
    if (dn_budget[q] == 0 || !generator_on) return;
    for (int k = 0; k < CLASS_VL15; k++) if (dn_class_mask[q][k] && k < data_vls(vl_count_code[q])) classes.push_back(k);
    if (classes.size() == 0 || random.chance(dn_vl15_percent)) c = CLASS_VL15;
    else c = classes[random.range(0, classes.size() - 1)];
    if (central[q].downlink_backlog() >= 4 || central[q].class_backlog(c) >= 2) return;
    mtu    = mtu_words(c, vl_count_code[q]);
    pktlen = random.range(dn_pktlen_min, dn_pktlen_max);
    if (words_for_pktlen(pktlen) > mtu) pktlen = 4 * mtu - 1;
    made = tarn_packet::make(next_id, random.range(0, 15), random.range(0, 15), random.range(0, 65535), pktlen, random);
    next_id++;
    packet             = new();
    packet.id          = made.id;
    packet.class_index = c;
    packet.bad         = random.chance(dn_bad_percent);
    packet.sop_cycle   = -1;
    foreach (made.words[w]) packet.words.push_back(made.words[w]);
    if (packet.words.size() > 2 && random.chance(dn_cut_percent))
      while (packet.words.size() > 1 && random.chance(70)) void'(packet.words.pop_back());
    queue_own_downlink(q, packet, 1'b0);
    dn_budget[q]--;
    dn_generated[q]++;
  endfunction

  function automatic void queue_own_downlink(int q, tarn_link_packet packet, bit never);
    tarn_flow flow;
    packet.never_permitted = never;
    downlink_port[packet.id] = q;
    downlink_packet_of[packet.id] = packet;
    if (!never) begin
      flow = new_flow(packet.id, PORTS + q, packet.class_index, q);
      foreach (packet.words[w]) flow.words.push_back(packet.words[w]);
      flow.bad   = packet.bad;
      flow.eg_vl = (packet.class_index == CLASS_VL15) ? 15 : packet.class_index;
    end
    central[q].queue_downlink(packet);
  endfunction

  // AHB-LITE MASTER
  typedef struct {
    int          tag;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    longint      not_before;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          cycles;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results [int];
  int           ahb_next_tag = 1;
  longint       ahb_edges = 0;
  bit           ahb_address_busy = '0;
  ahb_request_t ahb_address;
  bit           ahb_data_busy = '0;
  ahb_request_t ahb_data;
  int           ahb_data_cycles = 0;
  bit           ahb_error_seen = '0;
  bit           ahb_slow_reported = '0;
  logic         ahb_ready_seen = '0;
  logic         ahb_resp_seen = '0;
  logic [31:0]  ahb_rdata_seen = '0;
  longint       hreset_edges = 0;

  initial begin
    wait (configured);
    forever begin
      @(negedge hclk);
      ahb_ready_seen = ahb_hreadyout;
      ahb_resp_seen  = ahb_hresp;
      ahb_rdata_seen = ahb_hrdata;
      if (!hresetn && hreset_edges >= 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        board.fail($sformatf("AHB slave in reset drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      @(posedge hclk);
      ahb_edges++;
      if (!hresetn) hreset_edges++;
      else hreset_edges = 0;
      #(0.2);
      ahb_cycle();
    end
  end

  // The edge just passed ended the data phase when ready was high before it.
  function automatic void ahb_cycle();
    bit ready = ahb_ready_seen === 1'b1;
    bit resp  = ahb_resp_seen === 1'b1;
    if (ahb_ready_seen === 1'bx || ahb_resp_seen === 1'bx) begin
      if (hresetn) board.fail("AHB hreadyout or hresp unknown");
      ready = 1'b1;
    end
    if (ahb_data_busy) begin
      ahb_data_cycles++;
      if (ready) begin
        ahb_result_t result;
        if (resp && !ahb_error_seen) board.fail($sformatf("AHB ERROR at %03h without its first cycle", ahb_data.addr));
        result.data   = ahb_rdata_seen;
        result.error  = resp;
        result.cycles = ahb_data_cycles;
        ahb_results[ahb_data.tag] = result;
        ahb_data_busy = 1'b0;
      end else begin
        if (resp) ahb_error_seen = 1'b1;
        else if (ahb_error_seen) board.fail($sformatf("AHB ERROR at %03h dropped hresp in its second cycle", ahb_data.addr));
        if (ahb_data_cycles > 8 && !ahb_slow_reported) begin
          board.fail($sformatf("AHB transfer at %03h waits more than 8 cycles", ahb_data.addr));
          ahb_slow_reported = 1'b1;
        end
      end
    end
    if (!ready) return;

    if (ahb_address_busy) begin
      ahb_data_busy   = 1'b1;
      ahb_data        = ahb_address;
      ahb_data_cycles = 0;
      ahb_error_seen  = 1'b0;
      ahb_hwdata      = ahb_address.write ? ahb_address.data : random.next();
    end
    ahb_address_busy = 1'b0;
    ahb_hsel         = random.chance(50);
    ahb_htrans       = 2'b00;
    ahb_haddr        = 12'(random.next());
    ahb_hwrite       = random.chance(50);
    ahb_hsize        = 3'b010;
    if (ahb_queue.size() > 0 && ahb_queue[0].not_before <= ahb_edges) begin
      ahb_address      = ahb_queue.pop_front();
      ahb_address_busy = 1'b1;
      ahb_hsel         = 1'b1;
      ahb_htrans       = ahb_address.trans;
      ahb_haddr        = ahb_address.addr;
      ahb_hwrite       = ahb_address.write;
      ahb_hsize        = ahb_address.size;
    end
  endfunction

  function automatic int ahb_post(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010,
                                  logic [1:0] trans = 2'b10, longint not_before = 0);
    ahb_request_t request;
    request.tag        = ahb_next_tag++;
    request.write      = write;
    request.addr       = addr;
    request.data       = data;
    request.size       = size;
    request.trans      = trans;
    request.not_before = not_before;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(int tag, output ahb_result_t result);
    int limit = 200;
    while (!ahb_results.exists(tag) && limit > 0) begin
      @(posedge hclk);
      limit--;
    end
    #(0.5);
    if (!ahb_results.exists(tag)) begin
      board.fail($sformatf("AHB transfer %0d never ended", tag));
      result.error = 1'b1;
      return;
    end
    result = ahb_results[tag];
    ahb_results.delete(tag);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_result_t result;
    ahb_wait(ahb_post(1'b1, addr, data), result);
    if (result.error) board.fail($sformatf("AHB write of %08h to %03h ended with ERROR", data, addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    ahb_wait(ahb_post(1'b0, addr, 32'h0), result);
    if (result.error) board.fail($sformatf("AHB read of %03h ended with ERROR", addr));
    data = result.data;
  endtask

  task automatic ahb_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) board.fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
  endtask

  // A two-cycle ERROR that starts in the first data-phase cycle.
  task automatic ahb_expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    ahb_result_t result;
    ahb_wait(ahb_post(write, addr, 32'hDEAD_BEEF, size), result);
    if (!result.error || result.cycles != 2)
      board.fail($sformatf("%s ended %s after %0d cycles, expected a two-cycle ERROR", what,
                           result.error ? "ERROR" : "OKAY", result.cycles));
  endtask

  // PORT SETUP
  function automatic logic [31:0] sl2vl_value(int p);
    logic [31:0] value = '0;
    for (int s = 0; s < 16; s++) value[2 * s +: 2] = 2'(sl_to_vl[p][s]);
    return value;
  endfunction

  task automatic configure_registers();
    int tags [$];
    ahb_result_t result;
    if (hoq_limit != 4096) tags.push_back(ahb_post(1'b1, ADDR_HOQ_LIMIT, 32'(hoq_limit)));
    for (int p = 0; p < PORTS; p++) tags.push_back(ahb_post(1'b1, port_register(p, REG_SL2VL), sl2vl_value(p)));
    for (int p = 0; p < PORTS; p++)
      tags.push_back(ahb_post(1'b1, port_register(p, REG_PORT_CFG), {29'h0, 2'(vl_count_code[p]), 1'b1}));
    foreach (tags[k]) begin
      ahb_wait(tags[k], result);
      if (result.error) board.fail("AHB write of the port setup ended with ERROR");
    end
  endtask

  task automatic check_setup_registers();
    ahb_check(ADDR_ID, ID_VALUE, "ID");
    ahb_check(ADDR_HOQ_LIMIT, 32'(hoq_limit), "HOQ_LIMIT");
    for (int p = 0; p < PORTS; p++) begin
      ahb_check(port_register(p, REG_PORT_CFG), {29'h0, 2'(vl_count_code[p]), 1'b1}, $sformatf("PORT_CFG %0d", p));
      ahb_check(port_register(p, REG_SL2VL), sl2vl_value(p), $sformatf("SL2VL %0d", p));
    end
  endtask

  // RUN CONTROL
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void set_lanes(int p, real ppm [4], realtime delay [4]);
    realtime slowest = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[4 * p + lane] = LANE_PERIOD * (1.0 + ppm[lane] * 1.0e-6);
      lane_delay[4 * p + lane]  = delay[lane];
      if (lane_period[4 * p + lane] > slowest) slowest = lane_period[4 * p + lane];
    end
    generator_period[p] = slowest;
  endfunction

  function automatic void random_sl2vl(int p);
    for (int s = 0; s < 16; s++) sl_to_vl[p][s] = random.range(0, data_vls(vl_count_code[p]) - 1);
  endfunction

  function automatic traffic_choice_t choice(int route, int vl, int pktlen_min, int pktlen_max);
    traffic_choice_t result;
    result.route  = route;
    result.dlid   = -1;
    result.vl     = vl;
    result.sl     = random.range(0, 15);
    result.pktlen = random.range(pktlen_min, pktlen_max);
    if (vl == 15) result.pktlen = 72;
    return result;
  endfunction

  function automatic int random_data_vl(int p);
    return random.range(0, data_vls(vl_count_code[p]) - 1);
  endfunction

  function automatic int traffic_vl(int p);
    if (vl15_percent > 0 && random.chance(vl15_percent)) return 15;
    return random_data_vl(p);
  endfunction

  // TRAFFIC OF EACH RUN
  // Ports trade streams in pairs of one packet size, ports 4 and 6 through
  // the central stage, so that each partner's FC blocks load the stream it
  // sends us as ours load the stream we send it.
  int workload_route [PORTS] = '{2, 3, 0, 1, 8, 7, 8, 5};
  bit workload_large [PORTS] = '{1, 0, 1, 0, 1, 0, 1, 0};
  int vl15_burst [PORTS] = '{default: 0};
  int vl15_burst_pktlen [PORTS] = '{default: 72};
  int fixed_route [PORTS] = '{default: -1};
  int long_route [PORTS] = '{default: -1};
  traffic_choice_t queued_choice [PORTS][$];

  function automatic traffic_choice_t pick_traffic(int p);
    int vl = traffic_vl(p);
    int roll = random.range(0, 99);
    if (queued_choice[p].size() > 0) return queued_choice[p].pop_front();
    if (vl15_burst[p] > 0) begin
      traffic_choice_t result = choice(PORTS, 15, 72, 72);
      result.pktlen = vl15_burst_pktlen[p];
      vl15_burst[p]--;
      return result;
    end
    if (long_route[p] >= 0) begin
      int longest = 4 * mtu_words(0, vl_count_code[p]) - 1;
      return choice(long_route[p], random_data_vl(p), longest, longest);
    end
    if (fixed_route[p] >= 0) return choice(fixed_route[p], random_data_vl(p), 4, 71);
    case (traffic_case)
      "workload":
        return workload_large[p] ? choice(workload_route[p], 0, 263, 263) : choice(workload_route[p], 0, 4, 7);
      "ppm":
        if (roll < 65) return choice((p + 3) % PORTS, vl, 4, 263);
        else if (roll < 85) return choice(PORTS, vl, 4, 263);
        else return choice((p + 5) % PORTS, vl, 4, 135);
      "errors": begin
        if (roll < 60) return choice(random.range(0, PORTS - 1), vl, 4, 71);
        else if (roll < 90) return choice(PORTS, vl, 4, 71);
        else return choice(random.range(9, 15), vl, 4, 71);
      end
      "contention": begin
        case (p)
          0, 1:    return choice(2, 0, 135, 135);
          2:       return choice(PORTS, vl, 4, 135);
          3:       return choice(4, vl, 4, 135);
          4:       return choice(3, vl, 4, 135);
          5:       return choice(0, vl, 4, 40);
          6:       return choice(7, vl, 4, 135);
          default: return choice(6, vl, 4, 135);
        endcase
      end
      "permits": begin
        int out = (p + 2) % PORTS;
        int top = (vl_count_code[p] >= 2 || vl_count_code[out] >= 2) ? 135 : 263;
        if (roll < 50) return choice(out, vl, 4, top);
        else return choice(PORTS, vl, 4, (vl_count_code[p] >= 2) ? 135 : 263);
      end
      "lookup": begin
        traffic_choice_t result;
        if (roll < 45) result = choice(random.range(0, PORTS - 1), vl, 4, 135);
        else if (roll < 70) result = choice(PORTS, vl, 4, 135);
        else result = choice(random.range(9, 15), vl, 4, 135);
        if (p == 6 && random.chance(15)) begin
          result.dlid  = 16'h0ABC;
          result.route = engine[6].result(16'h0ABC);
        end
        return result;
      end
      // Only the heads bound for VL1 of output 6 and for uplink 3's class 1 may wait.
      // Input 2 mixes heads for VL1 of output 6 into its classes, so the head
      // behind one that timed out must still leave.
      "hoq": begin
        traffic_choice_t result;
        case (p)
          0: begin
            result = choice(roll < 50 ? 6 : 1, random_data_vl(p), 4, 135);
            if (result.route == 6) result.sl = random.range(8, 15);
          end
          1:       result = choice(3, vl, 4, 135);
          2: begin
            if (roll < 10) result = choice(6, 15, 72, 72);
            else if (roll < 25) begin
              result    = choice(6, vl, 4, 135);
              result.sl = random.range(8, 15);
            end else result = choice(5, vl, 4, 135);
          end
          3:       result = (roll < 50) ? choice(PORTS, 1, 4, 135) : choice(2, 0, 4, 135);
          4: begin
            result    = choice(roll < 50 ? 6 : PORTS, random_data_vl(p), 4, 100);
            result.sl = random.range(0, 7);
          end
          5:       result = choice(7, vl, 4, 135);
          6:       result = choice(0, vl, 4, 135);
          default: result = choice(4, vl, 4, 135);
        endcase
        return result;
      end
      "oneword":
        return choice(random.range(0, PORTS - 1), random_data_vl(p), 4, 39);
      "vl15_idle": begin
        traffic_choice_t result;
        if (p == 1) return choice(7, 0, 263, 263);
        if (random.chance(25)) begin
          result        = choice(7, 15, 72, 72);
          result.pktlen = random.range(16, 75);
          return result;
        end
        return choice(3, 0, 4, 79);
      end
      "arbiter": begin
        traffic_choice_t result;
        if (arbiter_route[p] < 0) return choice(PORTS, 0, 4, 7);
        if (arbiter_vl15_percent > 0 && random.chance(arbiter_vl15_percent)) return choice(arbiter_route[p], 15, 72, 72);
        result = choice(arbiter_route[p], 0, arbiter_pktlen_min, arbiter_pktlen_max);
        if (words_for_pktlen(result.pktlen) > mtu_words(0, vl_count_code[p])) result.pktlen = 4 * mtu_words(0, vl_count_code[p]) - 1;
        return result;
      end
      default: begin
        // reset runs
        if (roll < 70) return choice((p + 1) % PORTS, vl, 4, 135);
        else if (roll < 85) return choice(PORTS, vl, 4, 135);
        else return choice((p + 4) % PORTS, vl, 4, 135);
      end
    endcase
  endfunction

  // Every distinct clock edge costs a pass over the design's many gated
  // clocks, so the lanes and transmitters share one phase outside the ppm run.
  function automatic void configure();
    real     ppm [4];
    realtime delay [4];
    for (int p = 0; p < PORTS; p++) begin
      vl_count_code[p]   = 1;
      tx_period[p]       = LANE_PERIOD;
      tx_phase[p]        = 0.23;
      generator_phase[p] = 0.23;
      cs_forward[p]    = -1;
      dn_budget[p]     = 0;
      dn_class_mask[p] = 4'hF;
      for (int v = 0; v < 4; v++) partner_buffer[p][v] = 64;
      for (int lane = 0; lane < 4; lane++) begin
        ppm[lane]                 = 0.0;
        delay[lane]               = 0.0;
        lane_phase[4 * p + lane]  = 0.23;
      end
      set_lanes(p, ppm, delay);
    end
    for (int k = 0; k < FAULT_KINDS; k++) fault_allowed[k] = 1'b0;

    case (test_name)
      "workload": begin
        for (int p = 0; p < PORTS; p++) vl_count_code[p] = 0;
        cs_forward[4]   = 6;
        cs_forward[6]   = 4;
        // Partners send ALIGN rows as often as our framer does, so that the
        // offered stream carries no more alignment overhead than ours.
        align_interval  = 448;
        contention_free = 1'b1;

        // The partners' own buffers cover their credit loop, which with FC
        // blocks between 66-word packets is near 300 ns, so that the figure
        // measures the ports alone. They read each block 16 ns after its last
        // word, as the port does. A delay drawn per packet leaves FCCL still
        // for up to 30 ns, and the partner then skips gaps that the port fills.
        for (int p = 0; p < PORTS; p++) partner_buffer[p][0] = 128;
        partner_release_min = 16.0;
        partner_release_max = 16.0;
      end
      "ppm": begin
        // Every port has its lanes at +100, -100, +40 and -60 ppm, and the roles turn with
        // the port. The +100 ppm lane is one block late, and its edges fall PPM_LATE_MARGIN
        // before each block is due, so it samples each block almost a period later still.
        // The -100 ppm lane takes each block at once, and its edges drift onto the blocks'
        // arrival at about PPM_WRAP_NS, where the two lanes stand just under two blocks
        // apart. The ports share the four lane clocks, since each distinct edge costs a pass
        // over the design.
        for (int p = 0; p < PORTS; p++) begin
          realtime slow_period;
          realtime fast_period;
          longint  rows;
          generator_phase[p] = 0.137;
          for (int lane = 0; lane < 4; lane++) begin
            case ((lane + 4 - p % 4) % 4)
              0: begin
                ppm[lane]   = 100.0;
                delay[lane] = LANE_PERIOD;
              end
              1: begin
                ppm[lane]   = -100.0;
                delay[lane] = 0.0;
              end
              2: begin
                ppm[lane]   = 40.0;
                delay[lane] = 0.5 * LANE_PERIOD;
              end
              default: begin
                ppm[lane]   = -60.0;
                delay[lane] = 0.25 * LANE_PERIOD;
              end
            endcase
          end
          set_lanes(p, ppm, delay);
          slow_period = LANE_PERIOD * (1.0 + 100.0e-6);
          fast_period = LANE_PERIOD * (1.0 - 100.0e-6);
          rows        = longint'(PPM_WRAP_NS / slow_period);
          for (int lane = 0; lane < 4; lane++) begin
            int n = 4 * p + lane;
            case ((lane + 4 - p % 4) % 4)
              0:       lane_phase[n] = generator_phase[p] + delay[lane] - PPM_LATE_MARGIN;
              1:       lane_phase[n] = generator_phase[p] + rows * (slow_period - fast_period) + 0.0002;
              2:       lane_phase[n] = 1.45;
              default: lane_phase[n] = 2.06;
            endcase
          end
          tx_period[p] = LANE_PERIOD * (1.0 + ((p % 2 == 0) ? 100.0e-6 : -100.0e-6));
          tx_phase[p]  = 0.61;
          dn_budget[p] = 20;

          // uplink packets come back down to the next port, so that every corrupted packet
          // ends on transmit lanes
          cs_forward[p] = (p + 1) % PORTS;
        end
        vl15_percent  = 5;
        fault_percent = 15;
        fault_allowed[FAULT_PAYLOAD] = 1'b1;
        fault_allowed[FAULT_END_BAD] = 1'b1;
        fault_allowed[FAULT_SHORT]   = 1'b1;
        faults_data_only   = 1'b1;
        faults_keep_blocks = 1'b1;
      end
      "errors": begin
        for (int p = 0; p < PORTS; p++) begin
          vl_count_code[p] = 0;
          dn_budget[p]     = 10;
        end
        dn_pktlen_max   = 71;
        dn_vl15_percent = 10;
        vl15_percent    = 10;
        fault_percent   = 30;
        for (int k = 0; k < FAULT_KINDS; k++) fault_allowed[k] = 1'b1;
      end
      "contention": begin
        dn_budget[2]     = 30;
        dn_budget[5]     = 40;
        dn_class_mask[2] = 4'b0011;
        dn_class_mask[5] = 4'b0011;
        dn_pktlen_min    = 60;
        partner_buffer[5][0] = 0;
      end
      "permits": begin
        // Each partner holds one largest packet and a block more, so that a
        // reservation left unsettled stops the output for good.
        for (int p = 0; p < PORTS; p++) begin
          vl_count_code[p] = (p < 4) ? 1 : 2;
          dn_budget[p]     = 40;
          for (int v = 0; v < 4; v++) partner_buffer[p][v] = (p < 4) ? 18 : 10;
        end
        dn_pktlen_max   = 71;
        dn_vl15_percent = 10;
        dn_bad_percent  = 10;
        dn_cut_percent  = 10;
        vl15_percent    = 5;
      end
      "lookup": begin
        vl15_percent = 5;
        for (int p = 0; p < PORTS; p++) dn_budget[p] = 10;
      end
      "hoq": begin
        hoq_limit = 200;
        partner_buffer[6][1] = 0;
        for (int p = 0; p < PORTS; p++) vl_count_code[p] = 2;
      end
      // Credits are never short, and no head leaves by the timeout. Output 6 carries four
      // data VLs for the permit order, output 7 two for the downlink rates.
      "arbiter": begin
        hoq_limit = 0;
        for (int p = 0; p < PORTS; p++) begin
          vl_count_code[p] = 0;
          for (int v = 0; v < 4; v++) partner_buffer[p][v] = 1500;
        end
        vl_count_code[6]    = 2;
        vl_count_code[7]    = 1;
        partner_release_min = 10.0;
        partner_release_max = 20.0;
        watchdog_ns         = 90000.0;   // the VL15, share and one-word phases follow the arbiter's own
      end
      "reset_core", "reset_rx", "reset_tx", "reset_hclk": begin
        vl15_percent  = 5;
        scan_clock_on = test_name == "reset_hclk";
        for (int p = 0; p < PORTS; p++) dn_budget[p] = 12;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "BENCH FAIL");
      end
    endcase

    // The credit phase of reset_tx runs on one VL into a partner buffer of exactly one largest
    // packet, so that a single block missing from the output's credits stops that packet.
    if (test_name == "reset_tx") begin
      vl_count_code[TX_CREDIT_PORT]     = 0;
      partner_buffer[TX_CREDIT_PORT][0] = 17;
    end

    for (int p = 0; p < PORTS; p++) random_sl2vl(p);
    if (test_name == "hoq")
      for (int s = 0; s < 16; s++) sl_to_vl[6][s] = (s < 8) ? 0 : 1;
  endfunction

  function automatic void setup_models();
    for (int p = 0; p < PORTS; p++) begin
      partner[p]                        = new();
      partner[p].vl_count_code          = vl_count_code[p];
      partner[p].encoder.align_interval = align_interval;
      partner[p].packets_enabled        = 1'b1;
      partner[p].cycles_per_row         = LANE_PERIOD / core_period;
      partner_rx[p]                     = new(random, partner_release_min, partner_release_max);
      tx_receiver[p]                    = new($sformatf("port %0d transmit lanes", p));
      central[p]                        = new(p, random);
      engine[p]                         = new(p, random);
      rx_flows[p]                       = new();
      lookup_expected[p]                = new();
      tx_first[p]                       = new();
      tx_first_position[p]              = -1;
      tx_disturbed[p]                   = 1'b1;
      tx_release_seen[p]                = 1'b1;
      for (int v = 0; v < 4; v++) begin
        partner_rx[p].free_blocks[v] = partner_buffer[p][v];
        tx_fctbs_resync[p][v] = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_fifo[4 * p + lane]    = new();
        lane_born[4 * p + lane]    = new();
        lane_sample[4 * p + lane]  = new();
        lane_header[4 * p + lane]  = SYNC_CONTROL;
        lane_payload[4 * p + lane] = {TYPE_FILL, 56'h0};
      end
    end
  endfunction

  function automatic void configure_models();
    for (int p = 0; p < PORTS; p++) begin
      if (test_name == "workload") central[p].up_permit_percent = 100;
      if (test_name == "permits") begin
        central[p].up_prepermit_percent = 5;
        central[p].up_permit_percent    = 40;
        central[p].dn_turnaround_min    = 1;
        central[p].dn_turnaround_max    = 6;
        central[p].dn_start_delay_max   = 5;
        central[p].dn_gap_percent       = 15;
        central[p].up_credit_limit      = 6 + p;
      end
      if (test_name == "lookup") engine[p].spurious_percent = 5;
    end
    if (test_name == "lookup") engine[6].result_of_dlid[16'h0ABC] = PORTS;
    if (test_name == "hoq") central[3].up_permit_enable[1] = 1'b0;
  endfunction

  task automatic power_on();
    #(20.3);
    rx_rst_n = 8'hFF;
    #(1.7);
    tx_rst_n = 8'hFF;
    #(2.1);
    hresetn = 1'b1;
    #(1.9);
    core_rst_n = 1'b1;
    wait_cycles(16);
  endtask

  // Packets wait for credits, which come with the first FC blocks after the enable.
  task automatic start_traffic();
    generator_on = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      partner[p].force_align = 1'b1;
      end_tx_disturbance(p, 2000.0);
    end
    configure_registers();
  endtask

  function automatic bit flows_settled();
    foreach (flows[k]) if (flows[k].fate == FATE_MUST && !flows[k].delivered) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (traffic_budget[p] > 0 || partner[p].pending_count() > 0 || dn_budget[p] > 0) return 1'b0;
      if (central[p].downlink_backlog() > 0 || central[p].up_open) return 1'b0;
    end
    return flows_settled();
  endfunction

  task automatic drain(int limit_cycles);
    int waited = 0;
    while (!traffic_idle() && waited < limit_cycles) begin
      wait_cycles(32);
      waited += 32;
    end
  endtask

  task automatic run_traffic(int packets);
    for (int p = 0; p < PORTS; p++) traffic_budget[p] += packets;
    while (1) begin
      bit busy = 1'b0;
      for (int p = 0; p < PORTS; p++) if (traffic_budget[p] > 0 || partner[p].pending_count() > 0) busy = 1'b1;
      if (!busy) break;
      wait_cycles(32);
    end
  endtask

  // STATUS REGISTERS
  bit eb_overflow [PORTS] = '{default: 0};

  function automatic void check_range(int actual, int low, int high, string what);
    board.check(actual >= low && actual <= high, $sformatf("%s is %0d, expected %0d to %0d", what, actual, low, high));
  endfunction

  task automatic check_status_registers();
    logic [31:0] status;
    logic [31:0] discards;
    logic [31:0] errors;
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(port_register(p, REG_PORT_STATUS), status);
      ahb_read(port_register(p, REG_DISCARDS), discards);
      ahb_read(port_register(p, REG_ERRORS), errors);
      if (status[5:0] !== {2'b11, eb_overflow[p], 3'b111})
        board.fail($sformatf("PORT_STATUS %0d is %08h (aligned, rx, tx ready, overflow %0d, peers up expected)", p,
                             status, eb_overflow[p]));
      if (status[31:6] !== '0) board.fail($sformatf("PORT_STATUS %0d has unlisted bits %08h", p, status));
      check_range(int'(discards[15:0]), discards_low[p], discards_high[p], $sformatf("port %0d partition discards", p));
      check_range(int'(discards[31:16]), drops_low[p], drops_high[p], $sformatf("port %0d top drops", p));
      check_range(int'(errors[15:0]), vcrc_low[p], vcrc_high[p], $sformatf("port %0d VCRC errors", p));
      check_range(int'(errors[31:16]), framing_low[p], framing_high[p], $sformatf("port %0d framing errors", p));
    end
  endtask

  function automatic void clear_expected_counts();
    for (int p = 0; p < PORTS; p++) begin
      discards_low[p]  = 0;
      discards_high[p] = 0;
      drops_low[p]     = 0;
      drops_high[p]    = 0;
      vcrc_low[p]      = 0;
      vcrc_high[p]     = 0;
      framing_low[p]   = 0;
      framing_high[p]  = 0;
    end
  endfunction

  function automatic void report_backlog();
    int shown = 0;
    for (int p = 0; p < PORTS; p++)
      $display("BACKLOG port %0d: %0d packets sent, the last ending at %0.1f ns, %0d delivered from each input: %0d %0d %0d %0d %0d %0d %0d %0d",
               p, tx_packets[p], tx_last_end[p], delivered_count[p], delivered_from[p][0], delivered_from[p][1],
               delivered_from[p][2], delivered_from[p][3], delivered_from[p][4], delivered_from[p][5], delivered_from[p][6],
               delivered_from[p][7]);
    for (int p = 0; p < PORTS; p++)
      $display("BACKLOG port %0d: budget %0d, partner pending %0d, credits %0d %0d %0d %0d, stall rows %0d, downlink backlog %0d, uplink words %0d",
               p, traffic_budget[p], partner[p].pending_count(), partner[p].credits(0), partner[p].credits(1),
               partner[p].credits(2), partner[p].credits(3), partner[p].credit_stall_rows, central[p].downlink_backlog(),
               central[p].up_words_total);
    foreach (flows[k])
      if (flows[k].fate == FATE_MUST && !flows[k].delivered && shown < 12) begin
        $display("BACKLOG waiting for %s", flows[k].describe());
        shown++;
      end
  endfunction

  // FINAL CHECKS
  task automatic final_checks();
    int missing = 0;
    drain(6000);
    wait_cycles(300);
    foreach (flows[k])
      if (flows[k].fate == FATE_MUST && !flows[k].delivered) begin
        missing++;
        if (missing <= 12) board.fail({flows[k].describe(), " was never delivered"});
      end
    if (missing > 12) board.fail($sformatf("%0d packets in all were never delivered", missing));
    for (int p = 0; p < PORTS; p++) begin
      board.check(!tx_receiver[p].in_packet, $sformatf("port %0d left a packet open on its transmit lanes", p));
      board.check(!tx_disturbed[p], $sformatf("port %0d never realigned its transmit lanes", p));
      board.check(tx_receiver[p].max_rows_between_align <= ALIGN_ROWS_MAX,
                  $sformatf("port %0d sent %0d rows between ALIGN rows", p, tx_receiver[p].max_rows_between_align));
      board.check(!central[p].up_open, $sformatf("uplink %0d left a packet open", p));
    end
    check_status_registers();
  endtask

  // FIGURES
  localparam int CUT_THROUGH_BOUND = 24;

  real     worst_first_cycles = 0;
  real     worst_last_cycles = 0;
  realtime worst_first_ns = 0;
  realtime worst_last_ns = 0;
  int      latency_samples = 0;

  // Latency from pins: the rx time is the sampling edge of the last lane of
  // the block's row, the tx time the launching edge of the row. Each side's
  // crossing is taken off at its longest, so that the largest sample over
  // many packets meets the core latency from below: the rx lane register (one
  // lane period) and the write-pointer synchronizer with its phase (three core
  // cycles), then the transmit FIFO's read-pointer synchronizer with its phase
  // (three tx periods) and the output row register (one tx period).
  function automatic real core_cycles(int p, int q, realtime rx_time, realtime tx_sampled);
    realtime tx_launch = tx_sampled - tx_period[q] / 2.0;
    realtime crossing  = lane_period[4 * p] + 3.0 * core_period + 4.0 * tx_period[q];
    return (tx_launch - rx_time - crossing) / core_period;
  endfunction

  function automatic realtime row_time(int p, longint row);
    longint key = row_key(p, row);
    if (!rx_row_lanes.exists(key) || rx_row_lanes[key] < 4) return -1.0;
    return rx_row_time[key];
  endfunction

  // The first packets of a port wait for their output's first FC block, so they are left out.
  function automatic void measure_latency();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < rx_flows[p].size(); k++) begin
        tarn_flow flow = rx_flows[p].at(k);
        realtime  first_rx;
        realtime  last_rx;
        real      first;
        real      last;
        if (k < 8 || !flow.measured || !flow.delivered || flow.dest >= PORTS || !flow.tx_first_known) continue;
        first_rx = row_time(p, flow.rx_first_row);
        last_rx  = row_time(p, flow.rx_last_row);
        if (first_rx < 0.0 || last_rx < 0.0 || first_rx < flow.tx_previous_end) continue;
        first = core_cycles(p, flow.dest, first_rx, flow.tx_first_time);
        last  = core_cycles(p, flow.dest, last_rx, flow.tx_end_time);
        latency_samples++;
        if (first > worst_first_cycles) begin
          worst_first_cycles = first;
          worst_first_ns     = flow.tx_first_time - first_rx;
        end
        if (last > worst_last_cycles) begin
          worst_last_cycles = last;
          worst_last_ns     = flow.tx_end_time - last_rx;
        end
      end
  endfunction

  // Offered time is the receive span less the rows that the partner spent
  // waiting for credits, so a port that starves its partner scores lower.
  function automatic real port_rate(int p, int skip, int count);
    tarn_flow first;
    tarn_flow last;
    tarn_flow first_out;
    tarn_flow last_out;
    realtime  offered;
    realtime  sent;
    if (count < skip + 4) begin
      board.fail($sformatf("port %0d carried only %0d packets", p, count));
      return 0.0;
    end
    first     = rx_flows[p].at(skip);
    last      = rx_flows[p].at(count - 1);
    first_out = forwarded_flow.exists(first.id) ? forwarded_flow[first.id] : first;
    last_out  = forwarded_flow.exists(last.id) ? forwarded_flow[last.id] : last;
    if (!first_out.delivered || !last_out.delivered || row_time(p, first.rx_start_row) < 0.0 ||
        row_time(p, last.rx_end_row) < 0.0) begin
      board.fail($sformatf("port %0d: the packets of the window were not all seen", p));
      return 0.0;
    end
    offered = row_time(p, last.rx_end_row) - row_time(p, first.rx_start_row) -
              (last.stall_rows - first.stall_rows) * generator_period[p];
    sent    = last_out.tx_end_time - first_out.tx_start_time;
    $display("RESULT port %0d to port %0d: %0d packets, offered %0.1f ns, sent in %0.1f ns, %0d credit stall rows",
             p, last_out.dest, count - skip, offered, sent, last.stall_rows - first.stall_rows);
    return 100.0 * offered / sent;
  endfunction

  task automatic report_workload();
    real lowest = 1.0e9;
    int  cut_through;
    for (int p = 0; p < PORTS; p++) begin
      int  count = workload_large[p] ? 32 : 700;
      real rate  = port_rate(p, count / 5, count);
      if (rate < lowest) lowest = rate;
    end
    for (int p = 0; p < PORTS; p++)
      $display("RESULT port %0d sent %0d FC blocks and received %0d", p, tx_fc_count[p], partner[p].fc_sent.size());
    measure_latency();
    board.check(latency_samples >= 40, $sformatf("only %0d packets measured for latency", latency_samples));
    $display("RESULT latency over %0d packets: first block %0.1f ns pin to pin (%0.2f core cycles), last block to END %0.1f ns (%0.2f core cycles)",
             latency_samples, worst_first_ns, worst_first_cycles, worst_last_ns, worst_last_cycles);
    cut_through = $rtoi($ceil((worst_first_cycles > worst_last_cycles) ? worst_first_cycles : worst_last_cycles));
    $display("FIGURE port_gbps %0.2f", lowest);
    $display("FIGURE cut_through_cycles %0d", cut_through);
    board.check(lowest >= 99.5, $sformatf("lowest port rate %0.2f Gb/s is under 99.5", lowest));
    board.check(cut_through <= CUT_THROUGH_BOUND,
                $sformatf("cut-through latency %0d cycles is over %0d", cut_through, CUT_THROUGH_BOUND));
  endtask

  task automatic finish_run();
    int total_tx = 0;
    int total_bad = 0;
    int total_up = 0;
    int total_dn = 0;
    int total_lookups = 0;
    int total_up_words = 0;
    for (int p = 0; p < PORTS; p++) begin
      total_tx  += tx_packets[p];
      total_bad += tx_end_bad[p];
      total_up  += central[p].up_received.size() + delivered_count[PORTS + p];
      total_dn  += dn_generated[p];
      total_lookups  += lookups[p];
      total_up_words += uplink_words[p];
    end
    $display("RESULT %0d packets transmitted (%0d END_BAD), %0d on uplinks, %0d downlink packets made, %0d flows, %0d checks",
             total_tx, total_bad, total_up, total_dn, flows.size(), board.checks);
    $display("RESULT %0d lookups, %0d uplink words, %0d uplink and %0d downlink packets cut by a link going down",
             total_lookups, total_up_words, uplink_cuts, downlink_cuts);
    $display("FIGURE cycles %0d", core_cycle);
    if (board.errors > 0) begin
      board.summary();
      $display("BENCH FAIL %s: %0d errors", test_name, board.errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS
  task automatic test_workload();
    for (int p = 0; p < PORTS; p++) traffic_budget[p] = workload_large[p] ? 32 : 700;
    run_traffic(0);
    drain(5000);

    // sparse packets find their outputs idle and show the bare latency
    sparse_rows = 64;
    run_traffic(8);
    final_checks();
    report_workload();
  endtask

  task automatic test_ppm();
    logic [31:0] status [PORTS];
    int          overflow_ports = 0;
    real         widest = 0.0;
    run_traffic(30);
    final_checks();

    read_port_status(status);
    for (int p = 0; p < PORTS; p++) begin
      if (status[p][3] !== 1'b0) begin
        overflow_ports++;
        board.fail($sformatf("port %0d reports an elastic-buffer overflow", p));
      end
      $display("RESULT port %0d lane skew up to %0.4f blocks", p, max_lane_skew[p]);
      board.check(max_lane_skew[p] >= PPM_SKEW_LOW && max_lane_skew[p] <= PPM_SKEW_HIGH,
                  $sformatf("port %0d lane skew %0.4f blocks, expected %0.2f to %0.2f", p, max_lane_skew[p],
                            PPM_SKEW_LOW, PPM_SKEW_HIGH));
      if (max_lane_skew[p] > widest) widest = max_lane_skew[p];
    end
    $display("FIGURE eb_overflow_ports %0d", overflow_ports);
    $display("FIGURE corrupted_sent %0d", corrupted_sent);
    $display("FIGURE corrupted_end_bad %0d", corrupted_end_bad);
    $display("FIGURE lane_skew_blocks %0.4f", widest);
    board.check(corrupted_sent >= 20, $sformatf("only %0d corrupted packets were sent", corrupted_sent));
    board.check(corrupted_end_bad == corrupted_sent,
                $sformatf("%0d of %0d corrupted packets ended with END_BAD", corrupted_end_bad, corrupted_sent));
  endtask

  task automatic test_errors();
    run_traffic(50);

    // A full VL15 area drops: two SMPs wait for their uplink permit, two more find no room.
    // On port 7 ten single-block VL15 packets fill the area, so one starts at each block,
    // and later lookups of packets for output 3 must not change their results.
    central[2].up_permit_enable[CLASS_VL15] = 1'b0;
    central[7].up_permit_enable[CLASS_VL15] = 1'b0;
    traffic_budget[2] = 0;
    traffic_budget[7] = 0;
    wait_cycles(1500);
    fault_percent = 0;
    vl15_open[2]  = 0;
    vl15_burst[2] = 2;
    traffic_budget[2] = 2;
    vl15_open[7]  = 0;
    vl15_burst[7] = 10;
    vl15_burst_pktlen[7] = 8;
    fixed_route[7] = 3;
    traffic_budget[7] = 16;
    wait_cycles(600);
    vl15_burst[2] = 2;
    traffic_budget[2] = 2;
    wait_cycles(600);
    central[2].up_permit_enable[CLASS_VL15] = 1'b1;
    central[7].up_permit_enable[CLASS_VL15] = 1'b1;
    fixed_route[7] = -1;
    fault_percent = 30;
    for (int k = 0; k < rx_flows[2].size(); k++) begin
      tarn_flow flow = rx_flows[2].at(k);
      if (k >= rx_flows[2].size() - 2 && flow.class_index == CLASS_VL15 && flow.fate == FATE_MAY) begin
        flow.fate = FATE_MUST_NOT;
        discards_low[2]++;
      end
    end
    run_traffic(20);
  endtask

  task automatic test_contention();
    int from_0;
    int from_1;
    for (int p = 0; p < PORTS; p++) traffic_budget[p] += 40;
    while (delivered_from[2][0] + delivered_from[2][1] < 40 && core_cycle < 40000) wait_cycles(8);
    from_0 = delivered_from[2][0];
    from_1 = delivered_from[2][1];
    $display("RESULT output 2 carried %0d packets from input 0 and %0d from input 1, %0d from its downlink",
             from_0, from_1, delivered_from[2][PORTS + 2]);
    // The grants alternate with downlink permits over one pointer, so the split need not be even.
    board.check(4 * from_0 >= from_0 + from_1 && 4 * from_1 >= from_0 + from_1, "inputs 0 and 1 did not share output 2");
    run_traffic(0);

    // VL0 of output 5 has no credits, VL1 goes on through the same downlink
    board.check(central[5].dn_permits[0] == 0, "output 5 granted a VL0 permit without credits");
    board.check(delivered_from[5][PORTS + 5] > 0, "downlink 5 carried nothing while VL0 was starved");
    partner_rx[5].free_blocks[0] = 64;
    run_traffic(10);
  endtask

  task automatic test_permits();
    tarn_link_packet packet;

    // classes that an output cannot carry are never granted
    packet = new();
    packet.id          = next_id++;
    packet.class_index = 3;
    packet.words.push_back({64'h0, 32'(packet.id), 32'h0});
    packet.words.push_back('0);
    queue_own_downlink(0, packet, 1'b1);

    for (int p = 0; p < PORTS; p++) traffic_budget[p] += 30;
    wait_cycles(800);

    // a downlink peer goes down with a permit outstanding
    wait_for_downlink_permit(1, 3000);
    central[1].dn_peer_up = 1'b0;
    wait_cycles(40);
    central[1].dn_peer_up = 1'b1;

    // an uplink peer goes down in the middle of a packet. An uplink packet that waits in the read
    // engine behind the packet being read then loses its permit and is dropped (the plan, Central
    // links): the engine holds one such packet at most, and any of the uplink's packets not yet
    // delivered may be it.
    wait_for_uplink_open(2, 3000);
    for (int k = 0; k < rx_flows[2].size(); k++) begin
      tarn_flow flow = rx_flows[2].at(k);
      if (flow.dest == PORTS + 2 && !flow.delivered && flow.fate == FATE_MUST) flow.fate = FATE_MAY;
    end
    drops_high[2]++;
    central[2].up_peer_up = 1'b0;
    wait_cycles(40);
    central[2].up_peer_up = 1'b1;
    run_traffic(0);

    // TWO HEADS ON ONE PERMIT
    // Uplink 1 holds back class 0 until two packets are queued, then gives exactly one permit.
    // The second packet is picked in the cycle after the first was handed to the reader, so
    // the permit must be assigned by then, or the second packet leaves without one. The peer
    // drops the link first to clear a permit stored ahead of a request.
    drain(3000);
    central[1].up_permit_enable[0] = 1'b0;
    central[1].up_peer_up = 1'b0;
    wait_cycles(40);
    central[1].up_peer_up = 1'b1;
    wait_cycles(40);
    for (int k = 0; k < 2; k++) queued_choice[1].push_back(choice(PORTS, 0, 20, 40));
    traffic_budget[1] += 2;
    wait_cycles(300);
    central[1].up_permit_enable[0] = 1'b1;
    for (int limit = 0; limit < 100 && !central[1].up_permit_stored[0]; limit++) wait_cycles(1);
    central[1].up_permit_enable[0] = 1'b0;
    board.check(central[1].up_permit_stored[0], "uplink 1 got no class 0 permit");
    wait_cycles(200);
    central[1].up_permit_enable[0] = 1'b1;
    run_traffic(0);
  endtask

  task automatic wait_for_downlink_permit(int q, int limit);
    while (limit > 0) begin
      for (int c = 0; c < CLASSES; c++) if (central[q].dn_busy[c]) return;
      wait_cycles(1);
      limit--;
    end
    board.fail($sformatf("downlink %0d never held a permit", q));
  endtask

  task automatic wait_for_uplink_open(int p, int limit);
    while (!central[p].up_open && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(central[p].up_open, $sformatf("uplink %0d never carried a packet", p));
  endtask

  task automatic test_lookup();
    run_traffic(80);
    for (int p = 0; p < PORTS; p++) board.check(engine[p].spurious_answers > 0, "no lookup answer came without a request");

    // RESULTS OF QUEUED VL15 PACKETS
    // Input 7 queues single-block SMPs behind a VL15 head that waits for its uplink permit, and
    // then a data packet for another output. Each SMP takes its route from its descriptor when
    // it becomes the head, after the later lookups have been answered. A round fills 9 of the
    // 10 VL15 blocks, so three rounds start an SMP behind the head at every block.
    drain(3000);
    for (int round = 0; round < 3; round++) begin
      traffic_choice_t head = choice(PORTS, 15, 72, 72);
      head.pktlen = 8;
      central[7].up_permit_enable[CLASS_VL15] = 1'b0;
      queued_choice[7].push_back(head);
      for (int k = 0; k < 8; k++) begin
        traffic_choice_t behind = choice(3, 15, 72, 72);
        behind.pktlen = 8;
        queued_choice[7].push_back(behind);
      end
      queued_choice[7].push_back(choice(5, 0, 4, 40));
      traffic_budget[7] += queued_choice[7].size();
      wait_cycles(300);
      central[7].up_permit_enable[CLASS_VL15] = 1'b1;
      run_traffic(0);
      drain(3000);
    end
  endtask

  // Blocked heads that are still queued leave one timeout after another.
  task automatic wait_for_hoq_drops();
    for (int round = 0; round < 40; round++) begin
      bit done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] discards;
        if (drops_low[p] == 0) continue;
        ahb_read(port_register(p, REG_DISCARDS), discards);
        if (int'(discards[31:16]) < drops_low[p]) done = 1'b0;
      end
      if (done) return;
      wait_cycles(hoq_limit);
    end
  endtask

  // Traffic starts once every output has its first credits, so that only the blocked heads wait.
  task automatic test_hoq();
    int fc_before [PORTS][4];

    // FC refresh while FCCL stays still
    // Each operational VL is due 256 cycles after its last FC block and then waits at most
    // its turn among the four, so 640 idle cycles must carry at least two blocks of it.
    wait_cycles(100);
    fc_before = tx_fc_vl_count;
    wait_cycles(640);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < data_vls(vl_count_code[p]); v++)
        board.check(tx_fc_vl_count[p][v] - fc_before[p][v] >= 2,
                    $sformatf("port %0d sent %0d FC blocks for VL%0d in 640 cycles without traffic", p,
                              tx_fc_vl_count[p][v] - fc_before[p][v], v));
    wait_cycles(60);

    run_traffic(24);
    wait_for_hoq_drops();

    // HEAD BEHIND A TIMEOUT
    // Every input queues, in each of its classes, a head that cannot leave and then a packet
    // for an open output. The next head's timer starts when it becomes the head, so it must be
    // sent. Packets come 32 rows apart, so the heads time out one class at a time while the
    // reader is idle, which is when a stale timeout would discard the next head at once.
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      int open_route = (p + 1) % PORTS;
      central[p].up_permit_enable[CLASS_VL15] = 1'b0;
      vl15_open[p] = 0;
      for (int c = 0; c < data_vls(vl_count_code[p]); c++) begin
        traffic_choice_t blocked = choice(6, c, 20, 40);
        traffic_choice_t behind  = choice(open_route, c, 20, 40);
        blocked.sl = random.range(8, 15);
        if (open_route == 6) behind.sl = random.range(0, 7);
        queued_choice[p].push_back(blocked);
        queued_choice[p].push_back(behind);
      end

      // single-block SMPs, the head waiting for an uplink permit
      begin
        traffic_choice_t blocked = choice(PORTS, 15, 72, 72);
        traffic_choice_t behind  = choice(open_route, 15, 72, 72);
        blocked.pktlen = 8;
        behind.pktlen  = 8;
        queued_choice[p].push_back(blocked);
        queued_choice[p].push_back(behind);
      end
      traffic_budget[p] = queued_choice[p].size();
    end
    sparse_rows = 32;
    run_traffic(0);
    sparse_rows = 0;
    wait_cycles(hoq_limit);
    wait_for_hoq_drops();
    for (int p = 0; p < PORTS; p++) central[p].up_permit_enable[CLASS_VL15] = 1'b1;
  endtask

  // RESET RUNS
  task automatic wait_for_tx_packet(int p, int limit);
    while (!tx_receiver[p].in_packet && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
  endtask

  function automatic void mark_lost_to(int q);
    foreach (flows[k])
      if (flows[k].dest == q && !flows[k].delivered && flows[k].fate == FATE_MUST) begin
        flows[k].fate        = FATE_MAY;
        flows[k].cut_allowed = 1'b1;
      end
  endfunction

  function automatic bit every_wire_busy(int words = TX_CUT_WORDS);
    for (int p = 0; p < PORTS; p++) if (tx_words_left(p) < words) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit central_links_busy();
    bit up = 1'b0;
    bit down = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (central[p].up_open) up = 1'b1;
      if (central[p].dn_current != null && central[p].dn_index > 0) down = 1'b1;
    end
    return up && down;
  endfunction

  // SHORT CORE RESETS
  // Every register is read back after the reset with its reset value expected.
  task automatic check_reset_registers(string when);
    ahb_check(ADDR_HOQ_LIMIT, 32'd4096, {"HOQ_LIMIT ", when});
    for (int p = 0; p < PORTS; p++) begin
      ahb_check(port_register(p, REG_PORT_CFG), 32'h0, $sformatf("PORT_CFG %0d %s", p, when));
      ahb_check(port_register(p, REG_SL2VL), 32'h0, $sformatf("SL2VL %0d %s", p, when));
    end
  endtask

  // Pulses core_rst_n low for width ns, starting at once, and waits until the bus side serves
  // transfers again.
  task automatic pulse_core_reset(realtime width);
    core_rst_n      = 1'b0;
    core_reset_time = $realtime;
    #(width);
    core_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  // A register access that ended OKAY must not be served again after a core reset that comes
  // while the bus is idle, whatever the pulse width and the gap before it. Each case runs with
  // an odd and an even number of accesses before it, because the request toggle then stands
  // at either value.
  task automatic test_short_core_resets();
    realtime widths [5] = '{0.5, 1.0, 2.5, 4.0, 11.0};
    int      gaps [5]   = '{0, 3, 7, 15, 60};
    int      count = 0;
    logic [31:0] data;
    for (int w = 0; w < 5; w++) begin
      for (int g = 0; g < 10; g++) begin
        int errors_before = board.errors;
        if (g / 2 != w && g / 2 != (w + 2) % 5) continue;
        if (g % 2 == 1) ahb_read(ADDR_ID, data);
        ahb_write(port_register(1, REG_SL2VL), 32'h1C87_1C87);
        ahb_write(ADDR_HOQ_LIMIT, 32'h0000_1C87);
        ahb_write(port_register(1, REG_PORT_CFG), 32'h1);
        wait_cycles(gaps[g / 2]);
        #(0.3);
        pulse_core_reset(widths[w]);
        check_reset_registers($sformatf("after a core reset of %0.1f ns %0d cycles after a write", widths[w],
                                        gaps[g / 2]));
        if (board.errors != errors_before)
          $display("RESULT core reset of %0.1f ns %0d cycles after the last write left registers written",
                   widths[w], gaps[g / 2]);
        count++;
      end
    end
    $display("RESULT %0d short core resets after a write checked", count);
  endtask

  // A core reset that falls while a transfer waits on the core ends that transfer with ERROR, and
  // the write takes no effect. The transfer is posted 0.3 ns after an hclk edge, its address phase
  // ends on the second edge after that and its request leaves on the third, 11.7 ns later. The reset
  // falls from before the address phase to just after the request has left, so that the bus slave
  // sees it in each of its states.
  task automatic test_core_reset_in_wait();
    realtime delays [8] = '{0.0, 2.5, 5.0, 8.0, 10.5, 12.0, 12.5, 13.5};
    realtime widths [2] = '{1.0, 30.0};
    int      errors_ended = 0;
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 8; k++) begin
        ahb_result_t result;
        int          tag;
        bit          write = k % 2 == 0;
        if (widths[w] < 2.0 && delays[k] < 11.7) continue;
        @(posedge hclk);
        #(0.3);
        tag = ahb_post(write, port_register(3, write ? REG_PORT_CFG : REG_SL2VL), 32'h5);
        fork
          begin
            #(delays[k]);
            pulse_core_reset(widths[w]);
          end
          ahb_wait(tag, result);
        join
        if (result.error) errors_ended++;
        else if (write) board.fail($sformatf("write of PORT_CFG 3 ended OKAY with a core reset %0.1f ns after it was posted",
                                             delays[k]));
        else board.fail($sformatf("read of SL2VL 3 ended OKAY with %08h, a core reset %0.1f ns after it was posted",
                                  result.data, delays[k]));
        ahb_check(port_register(3, REG_PORT_CFG), 32'h0,
                  $sformatf("PORT_CFG 3 after a core reset of %0.1f ns %0.1f ns after the write was posted",
                            widths[w], delays[k]));
      end
    end
    $display("RESULT %0d transfers cut off by a core reset ended with ERROR", errors_ended);
  endtask

  // WRITES CAUGHT BY A CORE RESET
  // A write whose address phase is on the bus when core_rst_n falls, so that the slave takes it
  // on the next hclk edge, still sees the core up and sends its request into a core that has
  // already left a short reset. Its response must agree with what a read finds after the reset.
  // The fall comes lead ns before the edge that takes the address phase, and the spread of leads
  // moves it across the core_clk phases as well.
  task automatic test_write_at_core_reset();
    realtime widths [5] = '{0.69, 1.3, 2.6, 4.1, 6.0};
    realtime leads [7]  = '{0.7, 0.05, 0.3, 1.0, 1.4, 2.3, 3.6};
    int      ended_error = 0;
    int      ended_okay = 0;
    int      count = 0;
    for (int w = 0; w < 5; w++) begin
      for (int l = 0; l < 7; l++) begin
        for (int r = 0; r < 2; r++) begin
          ahb_result_t result;
          logic [11:0] addr = (r == 0) ? ADDR_HOQ_LIMIT : port_register(count % PORTS, REG_SL2VL);
          logic [31:0] value = (r == 0) ? 32'h7750 + 32'(count * 'h111) : 32'hA5C3_7750 ^ 32'(count);
          logic [31:0] reset_value = (r == 0) ? 32'd4096 : 32'h0;
          logic [31:0] data;
          string       what;
          int          errors_before = board.errors;
          int          tag;
          what = $sformatf("write of %08h to %03h with core_rst_n low for %0.2f ns from %0.2f ns before the address phase was taken",
                           value, addr, widths[w], leads[l]);

          @(posedge hclk);
          #(0.1);
          tag = ahb_post(1'b1, addr, value);
          fork
            begin
              #(HCLK_PERIOD - 0.1 - leads[l]);
              pulse_core_reset(widths[w]);
            end
            begin
              @(posedge hclk);
              #(0.5);
              board.check(ahb_data_busy && ahb_data.tag == tag, {what, ": address phase not taken on the edge after the fall"});
            end
            ahb_wait(tag, result);
          join

          // read back once the core is up again
          ahb_read(addr, data);
          wait_cycles(20);
          if (result.error) ended_error++;
          else ended_okay++;
          if (data !== (result.error ? reset_value : value))
            board.fail($sformatf("%s ended %s and reads %08h", what, result.error ? "ERROR" : "OKAY", data));
          if (board.errors != errors_before)
            $display("RESULT %s ended %s, reads %08h", what, result.error ? "ERROR" : "OKAY", data);
          count++;
        end
      end
    end
    $display("RESULT %0d writes caught by a core reset checked", count);
    $display("FIGURE core_reset_writes_error %0d", ended_error);
    $display("FIGURE core_reset_writes_okay %0d", ended_okay);
  endtask

  // A bus reset that falls in the cycle in which the request leaves. The write is either served
  // whole or not at all, and touches no other register.
  task automatic test_hreset_at_send();
    realtime     offsets [3] = '{0.8, 2.0, 3.3};
    ahb_result_t result;
    logic [31:0] data;
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value = 32'h0000_0A00 + 32'(k);
      int          tag;
      @(posedge hclk);
      #(0.3);
      tag = ahb_post(1'b1, ADDR_HOQ_LIMIT, value);
      wait (ahb_data_busy && ahb_data.tag == tag);
      #(offsets[k]);
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #(1.1);
      hresetn = 1'b1;
      ahb_wait(tag, result);
      repeat (2) @(posedge hclk);
      ahb_read(ADDR_HOQ_LIMIT, data);
      if (data !== value && data !== 32'd2500)
        board.fail($sformatf("HOQ_LIMIT reads %08h after a bus reset at the request of %08h", data, value));
      ahb_check(port_register(5, REG_SL2VL), sl2vl_value(5), "SL2VL 5 after a bus reset at a request");
      ahb_check(port_register(1, REG_PORT_CFG), {29'h0, 2'(vl_count_code[1]), 1'b1},
                "PORT_CFG 1 after a bus reset at a request");
      ahb_write(ADDR_HOQ_LIMIT, 32'd2500);
    end
  endtask

  task automatic test_reset_core();
    ahb_result_t result;
    longint      edges;
    int          tag;
    run_traffic(25);
    drain(3000);

    // Every output starts a packet of the largest size at about the same time, so that the
    // reset finds one open on the transmit lanes of every port. Input 7 sends up instead and
    // output 0 takes a packet from its downlink, which keeps both central links busy as well.
    for (int p = 0; p < PORTS; p++) long_route[p] = (p == PORTS - 1) ? PORTS : (p + 1) % PORTS;
    dn_pktlen_min = 4 * mtu_words(0, vl_count_code[0]) - 1;
    dn_pktlen_max = dn_pktlen_min;
    dn_budget[0]  = 1;
    for (int p = 0; p < PORTS; p++) traffic_budget[p] = 1;
    for (int limit = 0; limit < 600 && !(central_links_busy() && every_wire_busy(TX_CUT_WORDS + 8)); limit++)
      wait_cycles(1);

    // A register read is waiting on the core when the reset comes: its request has left
    // the bus clock and no answer has come back.
    tag = ahb_post(1'b0, port_register(2, REG_PORT_STATUS), 32'h0);
    while (!(ahb_data_busy && ahb_data.tag == tag)) @(posedge hclk);
    #(1.5);
    board.check(central_links_busy() && every_wire_busy(),
                "no packet open on every port's transmit lanes and on both central links before the core reset");

    core_rst_n      = 1'b0;
    core_reset_time = $realtime;
    $display("RESULT core reset asserted at %0.1f ns", core_reset_time);
    dn_pktlen_min = 4;
    dn_pktlen_max = 135;
    for (int p = 0; p < PORTS; p++) begin
      start_tx_disturbance(p, 1'b1);
      long_route[p]              = -1;
      rx_lossy[p]                = 1'b1;
      partner[p].packets_enabled = 1'b0;
      partner[p].reset_credits();
      partner[p].forget_fc();
      central[p].junk            = 1'b1;
      engine[p].junk             = 1'b1;
      lookup_expected[p].clear();
      vl15_open[p] = 0;
    end
    // everything stored in the top is lost, while the central stage keeps what it has not sent
    foreach (flows[k])
      if (!flows[k].delivered && flows[k].fate == FATE_MUST) begin
        bit kept = flows[k].origin >= PORTS && downlink_packet_of.exists(flows[k].id) &&
                   downlink_packet_of[flows[k].id].sop_cycle < 0;
        if (!kept) begin
          flows[k].fate        = FATE_MAY;
          flows[k].cut_allowed = 1'b1;
        end
      end
    clear_expected_counts();
    ahb_wait(tag, result);
    board.check(result.error, "read of PORT_STATUS waiting on the core when the core reset came ended with OKAY");

    // an access during the reset ends with ERROR at once
    wait_cycles(10);
    ahb_expect_error(1'b0, ADDR_ID, 3'b010, "read of ID during the core reset");
    ahb_expect_error(1'b1, ADDR_HOQ_LIMIT, 3'b010, "write of HOQ_LIMIT during the core reset");
    wait_cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      central[p].junk = 1'b0;
      engine[p].junk  = 1'b0;
    end
    wait_cycles(6);

    // first cycle after the reset: an AHB access is served, and central-link pulses are ignored until our link-up bits rise
    @(posedge hclk);
    #(1.3);
    edges = ahb_edges;
    core_rst_n = 1'b1;
    tag = ahb_post(1'b1, ADDR_HOQ_LIMIT, 32'd3000, 3'b010, 2'b10, edges + 4);
    @(posedge core_clk);
    @(posedge core_clk);
    #(0.1);
    for (int p = 0; p < PORTS; p++) central[p].early_pulses();
    ahb_wait(tag, result);
    board.check(!result.error, "write of HOQ_LIMIT in the first cycle after the core reset ended with ERROR");
    ahb_check(ADDR_HOQ_LIMIT, 32'd3000, "HOQ_LIMIT written in the first cycle after the core reset");
    ahb_check(port_register(0, REG_PORT_CFG), 32'h0, "PORT_CFG 0 after the core reset");
    test_short_core_resets();
    test_core_reset_in_wait();
    test_write_at_core_reset();

    for (int p = 0; p < PORTS; p++) begin
      end_tx_disturbance(p, 3000.0);
      partner[p].packets_enabled = 1'b1;
      partner[p].force_align     = 1'b1;
    end
    hoq_limit = 3000;
    configure_registers();
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) rx_lossy[p] = 1'b0;
    run_traffic(30);
    for (int p = 0; p < PORTS; p++)
      board.check(!tx_open_at_core_reset[p], $sformatf("the packet open on port %0d at the core reset never ended", p));
  endtask

  // Lane 3 runs ahead of the other three until its elastic buffer overflows.
  // The partner sends no packets meanwhile, so only IDLE, FC and ALIGN blocks
  // are lost, and its forced ALIGN rows bring the lock back.
  task automatic overflow_lane(int p, int lane);
    logic [31:0] status;
    partner[p].packets_enabled = 1'b0;
    wait_cycles(300);
    for (int k = 0; k < 4; k++) begin
      lane_insert_block[4 * p + k] = (k == lane) ? idle_block() : fill_block();
      lane_insert[4 * p + k]       = 16;
    end
    wait_cycles(60);
    ahb_read(port_register(p, REG_PORT_STATUS), status);
    board.check(status[3] === 1'b1,
                $sformatf("PORT_STATUS %0d is %08h after lane %0d ran 16 blocks ahead, expected an overflow", p, status, lane));
    eb_overflow[p] = 1'b1;

    repeat (3) begin
      partner[p].force_align = 1'b1;
      wait_cycles(60);
    end
    ahb_read(port_register(p, REG_PORT_STATUS), status);
    board.check(status[0] === 1'b1, $sformatf("port %0d did not realign after the overflow", p));
    partner[p].packets_enabled = 1'b1;
  endtask

  task automatic read_port_status(output logic [31:0] status [PORTS]);
    int          tags [PORTS];
    ahb_result_t result;
    for (int p = 0; p < PORTS; p++) tags[p] = ahb_post(1'b0, port_register(p, REG_PORT_STATUS), 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      ahb_wait(tags[p], result);
      if (result.error) board.fail($sformatf("AHB read of PORT_STATUS %0d ended with ERROR", p));
      status[p] = result.data;
    end
  endtask

  // The lane skips the rows it missed while stopped, so it comes back in step with the others.
  function automatic void restart_lane(int n);
    int other = 4 * (n / 4) + (n + 1) % 4;
    while (lane_fifo[n].size() > lane_fifo[other].size()) begin
      block_t block;
      lane_fifo[n].take(block);
      void'(lane_born[n].pop_front());
      note_lane_row(n, $realtime);
    end
    for (int lane = 0; lane < 4; lane++) lane_sample[4 * (n / 4) + lane].clear();
    lane_stopped[n] = 1'b0;
  endfunction

  // A lane whose clock stops before rx_rst_n rises stays in reset while the other three come
  // up, and its port must report neither ready nor aligned until it runs again. Each round
  // holds one lane of every port, so that four rounds take every lane once. No packets are
  // queued yet, so only IDLE, FC and ALIGN blocks are lost.
  task automatic hold_one_lane();
    logic [31:0] status [PORTS];
    for (int round = 0; round < 4; round++) begin
      rx_rst_n = 8'h00;
      wait_cycles(16);
      for (int p = 0; p < PORTS; p++) lane_stopped[4 * p + (p + round) % 4] = 1'b1;
      wait_cycles(4);
      rx_rst_n = 8'hFF;
      wait_cycles(40);
      read_port_status(status);
      for (int p = 0; p < PORTS; p++)
        if (status[p][1:0] !== 2'b00)
          board.fail($sformatf("PORT_STATUS %0d is %08h while its lane %0d is held in reset", p, status[p],
                               (p + round) % 4));
      wait_cycles(1);
      for (int p = 0; p < PORTS; p++) restart_lane(4 * p + (p + round) % 4);
    end

    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) partner[p].force_align = 1'b1;
    wait_cycles(80);
    read_port_status(status);
    for (int p = 0; p < PORTS; p++)
      if (status[p][1:0] !== 2'b11)
        board.fail($sformatf("PORT_STATUS %0d is %08h once all its lanes run again, expected ready and aligned", p,
                             status[p]));
  endtask

  // A packet whose last row passed every lane this many rows before rx_rst_n fell has left
  // the elastic buffers, so the reset must not touch it.
  localparam int RX_SETTLED_ROWS = 6;

  function automatic void mark_lost_rx(int p);
    longint rows_in = lane_rows[4 * p];
    for (int lane = 1; lane < 4; lane++) if (lane_rows[4 * p + lane] < rows_in) rows_in = lane_rows[4 * p + lane];
    for (int k = 0; k < rx_flows[p].size(); k++) begin
      tarn_flow flow = rx_flows[p].at(k);
      if (flow.delivered || flow.fate != FATE_MUST) continue;
      if (packet_end_row.exists(flow.id) && packet_end_row[flow.id] + RX_SETTLED_ROWS <= rows_in) continue;
      flow.fate        = FATE_MAY;
      flow.cut_allowed = 1'b1;
    end
  endfunction

  // One receive reset alone, asserted in the middle of a largest packet on the lanes.
  task automatic reset_rx_alone(int p, int hold_cycles, bit check_others);
    int          others [PORTS];
    int          limit = 4000;
    int          longest = 4 * mtu_words(0, vl_count_code[p]) - 1;
    logic [31:0] status;
    queued_choice[p].push_back(choice((p + 1) % PORTS, random_data_vl(p), longest, longest));
    traffic_budget[p]++;
    while ((partner[p].committed.size() == 0 || lane_rows[4 * p] + 3 > partner[p].committed[$].end_row ||
            lane_rows[4 * p] <= partner[p].committed[$].start_row + 4) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(limit > 0, $sformatf("no packet on the receive lanes of port %0d before rx_rst_n", p));
    for (int q = 0; q < PORTS; q++) others[q] = delivered_count[q];
    #(0.29);
    rx_rst_n[p]                = 1'b0;
    rx_lossy[p]                = 1'b1;
    partner[p].packets_enabled = 1'b0;
    mark_lost_rx(p);

    // the open packet is cut by the loss of lane alignment
    framing_low[p]++;
    framing_high[p]++;
    for (int k = 0; k < lookup_expected[p].size(); k++) lookup_expected[p].items[k].must = 1'b0;
    wait_cycles(hold_cycles);
    ahb_read(port_register(p, REG_PORT_STATUS), status);
    if (status[1:0] !== 2'b00) board.fail($sformatf("PORT_STATUS %0d is %08h while rx_rst_n is asserted", p, status));

    // Release off the lane edges. The ALIGN row is sampled on the first edge
    // whose block the lanes keep, and the next one comes only 128 rows later.
    #(0.43);
    for (int lane = 0; lane < 4; lane++) begin
      int n = 4 * p + lane;
      while (lane_fifo[n].size() > 0) begin
        block_t block;
        lane_fifo[n].take(block);
        void'(lane_born[n].pop_front());
        note_lane_row(n, $realtime);
      end
      lane_edges[n] = 0;
      lane_hold[n]  = 1'b1;
    end
    rx_rst_n[p]                = 1'b1;
    partner[p].force_align     = 1'b1;
    partner[p].packets_enabled = 1'b1;
    rx_lossy[p]                = 1'b0;
    generate_row(p);
    wait_cycles(40);
    if (check_others)
      for (int q = 0; q < PORTS; q++)
        if (q != p && q != (p + 1) % PORTS)
          board.check(delivered_count[q] > others[q], $sformatf("port %0d stopped while rx_rst_n[%0d] was asserted", q, p));
  endtask

  task automatic test_reset_rx();
    hold_one_lane();
    run_traffic(25);
    for (int q = 0; q < PORTS; q++) traffic_budget[q] += 40;
    wait_cycles(200);
    overflow_lane(0, 3);

    // each port's receive reset alone, port 0's long enough to see the others go on
    reset_rx_alone(0, 150, 1'b1);
    for (int p = 1; p < PORTS; p++) reset_rx_alone(p, 30, 1'b0);
    run_traffic(30);
  endtask

  // One transmit reset alone, asserted in the middle of a packet on that port. A packet for the
  // port that its partner started before the release may have been granted during the reset and
  // dropped. One started later reaches the output after st_tx_ready has risen, so it must be sent.
  task automatic reset_tx_alone(int q, int hold_cycles);
    logic [31:0] status;
    wait_for_tx_packet(q, 3000);
    board.check(tx_receiver[q].in_packet, $sformatf("no packet on port %0d before tx_rst_n", q));
    #(0.29);
    tx_reset_edges[q] = 0;
    tx_rst_n[q]       = 1'b0;
    start_tx_disturbance(q, 1'b0);
    tx_receiver[q].lose_alignment("tx_rst_n");
    mark_lost_to(q);
    wait_cycles(hold_cycles);
    ahb_read(port_register(q, REG_PORT_STATUS), status);
    if (status[2] !== 1'b0) board.fail($sformatf("PORT_STATUS %0d is %08h while tx_rst_n is asserted", q, status));

    #(0.53);
    tx_rst_n[q] = 1'b1;
    end_tx_disturbance(q, 40.0 * LANE_PERIOD);
    mark_lost_to(q);
  endtask

  task automatic test_reset_tx();
    int q = 3;
    int others [DESTS];
    int from_2;
    run_traffic(25);
    for (int d = 0; d < PORTS; d++) traffic_budget[d] += 60;

    // whole FILL rows on the receive lanes of the same port, which the lanes drop
    repeat (4) begin
      for (int lane = 0; lane < 4; lane++) lane_fill[4 * q + lane] = 1;
      wait_cycles(50);
    end

    // The input that also feeds the port in reset keeps going to its other outputs.
    // Port 3 is held long enough for that to show.
    wait_for_tx_packet(q, 3000);
    for (int d = 0; d < DESTS; d++) others[d] = delivered_count[d];
    from_2 = delivered_from[(2 + 4) % PORTS][2] + delivered_from[PORTS + 2][2];
    reset_tx_alone(q, 400);
    board.check(delivered_from[(2 + 4) % PORTS][2] + delivered_from[PORTS + 2][2] > from_2,
                "input 2 stopped while tx_rst_n of its output was asserted");
    for (int d = 0; d < PORTS; d++)
      if (d != q) board.check(delivered_count[d] > others[d], $sformatf("port %0d stopped while tx_rst_n[%0d] was asserted", d, q));

    // every other port's transmit reset alone
    for (int p = 0; p < PORTS; p++) if (p != q) reset_tx_alone(p, 20);

    // SHORT TRANSMIT RESETS
    // Every port at once, between packets, where the framing keeps writing IDLE rows, and no
    // row written around the reset may leave ahead of the ALIGN row. Each reset holds exactly
    // two tx_clk edges. With fewer edges the reader can come back before it has seen the
    // writer drop, and rows from before the reset then still leave, so the run keeps to two.
    // The transmit clocks share one phase here, and the rounds fall on different phases of
    // core_clk.
    run_traffic(0);
    drain(3000);
    for (int round = 0; round < 6; round++) begin
      wait_cycles(40 + 3 * round);
      @(posedge tx_clk[0]);
      #(LANE_PERIOD - 0.3);
      for (int p = 0; p < PORTS; p++) begin
        tx_reset_edges[p] = 0;
        tx_rst_n[p]       = 1'b0;
        start_tx_disturbance(p, 1'b0);
        tx_receiver[p].lose_alignment("tx_rst_n");
      end
      #(LANE_PERIOD + 0.6);
      tx_rst_n = '1;
      for (int p = 0; p < PORTS; p++) end_tx_disturbance(p, 40.0 * LANE_PERIOD);
    end
    wait_cycles(60);
    run_traffic(30);
    reset_tx_credits(TX_CREDIT_PORT);
  endtask

  // CREDITS ACROSS SHORT TRANSMIT RESETS
  function automatic bit tx_from_downlink(int q);
    int id;
    if (!tx_receiver[q].in_packet || tx_receiver[q].current.words.size() == 0) return 1'b0;
    id = int'(tx_receiver[q].current.words[0][63:32]);
    return flow_at.exists(flow_key(q, id)) && flow_at[flow_key(q, id)].origin >= PORTS;
  endfunction

  // Far enough into a packet that its first words were sent, with enough left that its tail
  // has not yet passed the egress.
  task automatic cut_tx_packet(int q, bit downlink, realtime width);
    int    limit  = 3000;
    string source = downlink ? "downlink" : "local";
    while (!(tx_receiver[q].in_packet && tx_receiver[q].current.words.size() >= 4 && tx_words_left(q) >= 28 &&
             tx_from_downlink(q) == downlink) && limit > 0) begin
      wait_cycles(1);
      limit--;
    end
    board.check(limit > 0, $sformatf("no %s packet in the middle of port %0d's wire", source, q));
    #(0.29);
    tx_reset_edges[q] = 0;
    tx_rst_n[q]       = 1'b0;
    start_tx_disturbance(q, 1'b0);
    tx_receiver[q].lose_alignment("tx_rst_n");
    mark_lost_to(q);
    #(width);
    tx_rst_n[q] = 1'b1;
    end_tx_disturbance(q, 40.0 * LANE_PERIOD);
    mark_lost_to(q);
  endtask

  function automatic int delivered_since(int q, int first_id);
    int count = 0;
    foreach (flows[k])
      if (flows[k].dest == q && flows[k].id >= first_id && flows[k].delivered) count++;
    return count;
  endfunction

  // Seven inputs and the downlink send 40 to 66 words to one output, whose transmitter is reset
  // three times in the middle of a packet, for two tx_clk periods up to 25 ns. Packets caught by
  // a reset may be lost. Afterwards an input and the downlink send it a largest packet each, which
  // fits only when the output again holds every block that its partner has free. No head timeout
  // is set, so a packet short of credits waits for good.
  task automatic reset_tx_credits(int q);
    int       first_id;
    int       left;
    int       limit;
    realtime  widths [3] = '{2.0 * LANE_PERIOD + 0.1, 12.0, 25.0};
    hoq_limit = 0;
    ahb_write(ADDR_HOQ_LIMIT, 32'h0);
    dn_pktlen_min = 159;
    dn_pktlen_max = 263;
    dn_budget[q] += 3;
    for (int p = 0; p < PORTS; p++)
      if (p != q) begin
        queued_choice[p].push_back(choice(q, 0, 159, 263));
        traffic_budget[p]++;
      end
    for (int k = 0; k < 3; k++) cut_tx_packet(q, k == 1, widths[k]);

    wait_cycles(100);
    first_id = next_id;
    queued_choice[(q + 1) % PORTS].push_back(choice(q, 0, 263, 263));
    traffic_budget[(q + 1) % PORTS]++;
    dn_pktlen_min = 263;
    dn_budget[q]++;
    limit = 5000;
    do begin
      wait_cycles(50);
      limit -= 50;
      left = 2 - delivered_since(q, first_id);
    end while (left > 0 && limit > 0);
    if (left > 0)
      board.fail($sformatf("port %0d: %0d of the 2 largest packets sent after its transmit resets never left, so its output holds fewer credits than the %0d blocks free at its partner",
                           q, left, partner_buffer[q][0]));
  endtask

  task automatic test_reset_hclk();
    ahb_result_t result;
    longint      edges;
    int          tag;
    run_traffic(20);
    for (int p = 0; p < PORTS; p++) traffic_budget[p] += 40;

    // registers
    ahb_check(ADDR_ID, ID_VALUE, "ID");
    ahb_check(12'h008, 32'h0, "unlisted address 008");
    ahb_check(12'h11C, 32'h0, "unlisted address 11C");
    ahb_check(12'hFFC, 32'h0, "unlisted address FFC");
    ahb_write(12'h008, 32'h1234_5678);
    ahb_check(12'h008, 32'h0, "unlisted address 008 after a write");
    ahb_write(ADDR_ID, 32'h0);
    ahb_check(ADDR_ID, ID_VALUE, "ID after a write");
    ahb_expect_error(1'b0, ADDR_ID, 3'b000, "byte read of ID");
    ahb_expect_error(1'b1, ADDR_HOQ_LIMIT, 3'b001, "halfword write of HOQ_LIMIT");
    ahb_expect_error(1'b0, 12'h006, 3'b010, "read at an unaligned address");
    ahb_check(ADDR_HOQ_LIMIT, 32'd4096, "HOQ_LIMIT after refused writes");

    // idle and busy transfers end at once
    begin
      int idle_tag = ahb_post(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b00);
      int busy_tag = ahb_post(1'b1, ADDR_HOQ_LIMIT, 32'h0, 3'b010, 2'b01);
      ahb_wait(idle_tag, result);
      board.check(!result.error && result.cycles == 1, "IDLE transfer not a zero-wait OKAY");
      ahb_wait(busy_tag, result);
      board.check(!result.error && result.cycles == 1, "BUSY transfer not a zero-wait OKAY");
    end

    // a write and a read of one register back to back
    begin
      int write_tag = ahb_post(1'b1, ADDR_HOQ_LIMIT, 32'hFFFF_1770);
      int read_tag  = ahb_post(1'b0, ADDR_HOQ_LIMIT, 32'h0);
      ahb_wait(write_tag, result);
      board.check(!result.error, "pipelined write of HOQ_LIMIT ended with ERROR");
      ahb_wait(read_tag, result);
      board.check(!result.error && result.data == 32'h0000_1770,
                  $sformatf("read of HOQ_LIMIT right after its write gave %08h", result.data));
    end

    // hresetn in the middle of a transfer and of traffic, before the transfer's request has
    // left for the core
    tag = ahb_post(1'b0, port_register(1, REG_DISCARDS), 32'h0);
    @(posedge hclk);
    @(posedge hclk);
    #(1.1);
    hresetn = 1'b0;
    ahb_wait(tag, result);
    wait_cycles(20);
    tag = ahb_post(1'b1, port_register(5, REG_SL2VL), ~sl2vl_value(5));
    ahb_wait(tag, result);
    wait_cycles(30);

    // first cycle after the slave leaves reset
    @(posedge hclk);
    #(1.7);
    edges   = ahb_edges;
    hresetn = 1'b1;
    tag = ahb_post(1'b1, ADDR_HOQ_LIMIT, 32'd3000, 3'b010, 2'b10, edges + 2);
    ahb_wait(tag, result);
    board.check(!result.error, "write in the first cycle after hresetn ended with ERROR");
    ahb_check(port_register(5, REG_SL2VL), sl2vl_value(5), "SL2VL 5 written while hresetn was asserted");
    ahb_check(ADDR_HOQ_LIMIT, 32'd3000, "HOQ_LIMIT written in the first cycle after hresetn");

    // A write cut off after its request has left is still done in the core. This bus reset
    // holds over a single edge, and a read of another register follows in the first cycle
    // after it, which must neither fail nor take the cut-off write's address.
    tag = ahb_post(1'b1, ADDR_HOQ_LIMIT, 32'd2500);
    repeat (3) @(posedge hclk);
    #(1.1);
    hresetn = 1'b0;
    @(posedge hclk);
    #(1.7);
    edges   = ahb_edges;
    hresetn = 1'b1;
    begin
      int          read_tag = ahb_post(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b10, edges + 2);
      ahb_result_t read_result;
      ahb_wait(tag, result);
      ahb_wait(read_tag, read_result);
      board.check(!read_result.error && read_result.data == ID_VALUE,
                  $sformatf("read of ID in the first cycle after a short hresetn gave %08h%s", read_result.data,
                            read_result.error ? " with ERROR" : ""));
    end
    ahb_check(ADDR_HOQ_LIMIT, 32'd2500, "HOQ_LIMIT written by a transfer that hresetn cut off");
    test_hreset_at_send();
    run_traffic(20);
  endtask

  // ARBITER RUN
  int      arbiter_route [PORTS] = '{default: -1};
  int      arbiter_pktlen_min = 7;
  int      arbiter_pktlen_max = 7;
  int      arbiter_vl15_percent = 0;
  bit      arbiter_feed_on [PORTS] = '{default: 0};
  int      arbiter_feed_classes [PORTS] = '{default: 0};
  int      arbiter_feed_pktlen_min [PORTS] = '{default: 7};
  int      arbiter_feed_pktlen_max [PORTS] = '{default: 7};
  longint  tx_gap_blocks [PORTS] = '{default: 0};
  longint  tx_all_blocks [PORTS] = '{default: 0};

  // The central stage keeps three packets of each fed class waiting, so its requests never drop.
  function automatic void arbiter_feed(int q);
    for (int c = 0; c < CLASS_VL15; c++) begin
      if (!arbiter_feed_classes[q][c]) continue;
      while (central[q].class_backlog(c) < 3) begin
        tarn_packet      made;
        tarn_link_packet packet;
        int pktlen = random.range(arbiter_feed_pktlen_min[q], arbiter_feed_pktlen_max[q]);
        made = tarn_packet::make(next_id, random.range(0, 15), random.range(0, 15), random.range(0, 65535), pktlen, random);
        next_id++;
        packet             = new();
        packet.id          = made.id;
        packet.class_index = c;
        packet.sop_cycle   = -1;
        foreach (made.words[w]) packet.words.push_back(made.words[w]);
        queue_own_downlink(q, packet, 1'b0);
        dn_generated[q]++;
      end
    end
  endfunction

  always @(negedge core_clk)
    for (int q = 0; q < PORTS; q++) if (arbiter_feed_on[q] && generator_on) arbiter_feed(q);

  // IDLE and FILL blocks on the transmit lanes are gaps, except the IDLE that completes the
  // slot of an FC block and those that end the row before an ALIGN row.
  for (genvar p = 0; p < PORTS; p++) begin : g_slots
    int held_gaps = 0;
    bit after_fc = 1'b0;

    always @(negedge tx_clk[p]) begin
      block_t      blocks [LANES];
      block_kind_e kind;
      int          gaps;
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane].header  = tx_header[8 * p + 2 * lane +: 2];
        blocks[lane].payload = tx_block[256 * p + 64 * lane +: 64];
      end
      if (!row_is(blocks, KIND_ALIGN)) tx_gap_blocks[p] += held_gaps;
      gaps = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        kind = block_kind(blocks[lane]);
        if (kind inside {KIND_IDLE, KIND_FILL} && !(kind == KIND_IDLE && after_fc)) gaps++;
        after_fc = kind == KIND_FC;
      end
      held_gaps = gaps;
      tx_all_blocks[p] += LANES;
    end
  end

  typedef struct {
    realtime time_seen;
    int      packets;
    longint  gaps;
    longint  blocks;
    int      from [PORTS + PORTS];
    int      permits [CLASSES];
  } arbiter_mark_t;

  function automatic arbiter_mark_t arbiter_mark(int q);
    arbiter_mark_t mark;
    mark.time_seen = $realtime;
    mark.packets   = tx_packets[q];
    mark.gaps      = tx_gap_blocks[q];
    mark.blocks    = tx_all_blocks[q];
    for (int i = 0; i < PORTS + PORTS; i++) mark.from[i] = delivered_from[q][i];
    for (int c = 0; c < CLASSES; c++) mark.permits[c] = central[q].dn_permits[c];
    return mark;
  endfunction

  // Share of line rate taken by packets of a fixed length, each W + 1 slots of 1.28 ns.
  function automatic real packet_rate(arbiter_mark_t first, arbiter_mark_t last, int words);
    return 100.0 * (last.packets - first.packets) * (words + 1) * (LANE_PERIOD / 2.0) / (last.time_seen - first.time_seen);
  endfunction

  function automatic real busy_share(arbiter_mark_t first, arbiter_mark_t last);
    return 100.0 - 100.0 * (last.gaps - first.gaps) / real'(last.blocks - first.blocks);
  endfunction

  function automatic void arbiter_fail(string text);
    board.fail(text);
    $display("BENCH FAIL arbiter: %s", text);
  endfunction

  task automatic arbiter_wait_delivered(int q, int count, int limit);
    while (tx_packets[q] < count && limit > 0) begin
      wait_cycles(8);
      limit -= 8;
    end
  endtask

  // Every input sends back-to-back 2-word packets to one output, and a round of the round
  // robin serves each busy input once. Decisions are three cycles apart at least, and a winner
  // whose request is in its third or low cycle delays the decision by one cycle at most, so
  // the bound is one 2-word packet (3.84 cycles on the wire) every four cycles.
  localparam real ARBITER_LOCAL_RATE = 100.0 * 3.84 / 4.0;

  task automatic arbiter_local(int q, int inputs [$], string what);
    arbiter_mark_t start;
    arbiter_mark_t first;
    arbiter_mark_t last;
    int            fewest = 1 << 30;
    int            most = 0;
    int            budget = 14 + 180 / inputs.size();
    real           rate;
    start = arbiter_mark(q);
    foreach (inputs[k]) begin
      arbiter_route[inputs[k]] = q;
      traffic_budget[inputs[k]] += budget;
    end
    arbiter_wait_delivered(q, tx_packets[q] + 6 * inputs.size(), 4000);
    first = arbiter_mark(q);
    wait_cycles(500);
    last = arbiter_mark(q);
    foreach (inputs[k]) begin
      int served = last.from[inputs[k]] - first.from[inputs[k]];
      if (last.from[inputs[k]] - start.from[inputs[k]] > budget - 3)
        arbiter_fail($sformatf("input %0d ran out of packets before output %0d was measured", inputs[k], q));
      if (served < fewest) fewest = served;
      if (served > most) most = served;
    end
    rate = packet_rate(first, last, 2);
    $display("arbiter rate 2-word %0d inputs %0.1f %%", inputs.size(), rate);
    $display("arbiter %s: output %0d served each input %0d to %0d times in %0d packets", what, q, fewest, most,
             last.packets - first.packets);
    if (most - fewest > 2)
      arbiter_fail($sformatf("%s: output %0d served its busy inputs %0d to %0d times, not once a round", what, q,
                             fewest, most));
    if (rate < ARBITER_LOCAL_RATE)
      arbiter_fail($sformatf("%s: 2-word packets from %0d inputs fill %0.1f %% of output %0d, under %0.1f %%", what,
                             inputs.size(), rate, q, ARBITER_LOCAL_RATE));
    foreach (inputs[k]) traffic_budget[inputs[k]] = 0;
  endtask

  // One class of 2-word packets is held up by its permit loop, 1.28 (W + 1) / (W + 8) of
  // line rate at most, and two classes overlap two loops.
  localparam real ARBITER_ONE_CLASS_RATE = 100.0 * 1.28 * 3.0 / 10.0;
  localparam real ARBITER_TWO_CLASS_RATE = 2.0 * ARBITER_ONE_CLASS_RATE;

  task automatic arbiter_downlink_rate(int q, int classes, string what, real bound);
    arbiter_mark_t first;
    arbiter_mark_t last;
    real           rate;
    arbiter_feed_classes[q]    = classes;
    arbiter_feed_pktlen_min[q] = 7;
    arbiter_feed_pktlen_max[q] = 7;
    arbiter_feed_on[q]         = 1'b1;
    wait_cycles(100);
    first = arbiter_mark(q);
    wait_cycles(500);
    last = arbiter_mark(q);
    arbiter_feed_on[q] = 1'b0;
    rate = packet_rate(first, last, 2);
    $display("arbiter downlink rate 2-word %s %0.1f %%", what, rate);
    if (rate < bound)
      arbiter_fail($sformatf("downlink %0d carries 2-word packets of %s at %0.1f %% of line rate, under %0.1f %%", q, what,
                             rate, bound));
    wait_cycles(100);
  endtask

  task automatic test_arbiter();
    int            inputs [$];
    arbiter_mark_t first;
    arbiter_mark_t last;
    arbiter_mark_t first_long;
    arbiter_mark_t last_long;
    int            total;
    real           share;

    // the downlinks start at once, beside the local phases
    arbiter_feed_classes[6]    = 4'b1111;
    arbiter_feed_on[6]         = 1'b1;
    arbiter_feed_classes[7]    = 4'b0001;
    arbiter_feed_pktlen_min[7] = 4 * 30 - 1;
    arbiter_feed_pktlen_max[7] = 4 * 66 - 1;
    arbiter_feed_on[7]         = 1'b1;

    // 1A and 1B: seven inputs to one output, then four to another. Port 7 receives nothing,
    // so that no waiting FC block fills a gap on its transmit lanes.
    inputs = '{0, 1, 2, 3, 4, 5, 6};
    arbiter_local(2, inputs, "seven inputs");
    first      = arbiter_mark(6);
    first_long = arbiter_mark(7);
    inputs = '{0, 1, 3, 4};
    arbiter_local(5, inputs, "four inputs");
    last      = arbiter_mark(6);
    last_long = arbiter_mark(7);

    // 2: every requesting class gets permits
    arbiter_feed_on[6] = 1'b0;
    total = 0;
    for (int c = 0; c < CLASS_VL15; c++) total += last.permits[c] - first.permits[c];
    $display("arbiter permits of output 6 by class: %0d %0d %0d %0d", last.permits[0] - first.permits[0],
             last.permits[1] - first.permits[1], last.permits[2] - first.permits[2], last.permits[3] - first.permits[3]);
    for (int c = 0; c < CLASS_VL15; c++) begin
      share = 100.0 * (last.permits[c] - first.permits[c]) / ((total > 0) ? total : 1);
      if (share < 20.0) arbiter_fail($sformatf("class %0d got %0.1f %% of the permits of output 6", c, share));
    end

    // 3A: one class of long packets leaves no slot empty
    arbiter_feed_on[7] = 1'b0;
    share = busy_share(first_long, last_long);
    $display("arbiter downlink rate 30 to 66 words 1 class %0.2f %% (%0d packets)", share,
             last_long.packets - first_long.packets);
    if (share < 99.5)
      arbiter_fail($sformatf("downlink 7 with one class of long packets leaves %0.2f %% of its slots empty",
                             100.0 - share));
    wait_cycles(300);

    // 3B: short packets, one class and then two
    arbiter_downlink_rate(7, 4'b0001, "1 class", ARBITER_ONE_CLASS_RATE);
    arbiter_downlink_rate(7, 4'b0011, "2 classes", ARBITER_TWO_CLASS_RATE);

    // 1C: VL15 heads among data packets of every length, and every packet must leave
    arbiter_vl15_percent = 20;
    arbiter_pktlen_min   = 7;
    arbiter_pktlen_max   = 263;
    for (int p = 0; p < PORTS; p++) if (p != 3) begin
      arbiter_route[p] = 3;
      traffic_budget[p] += 6;
    end
    run_traffic(0);
    drain(3000);
    if (!flows_settled()) arbiter_fail("packets to output 3 were never sent, the output hung");

    // 4: a VL15 packet refused at a busy output holds up neither its input's data packets nor,
    // for long, itself
    traffic_case        = "vl15_idle";
    partner_release_min = 5.0;
    partner_release_max = 20.0;
    contention_free     = 1'b1;
    test_vl15_idle();

    // 6 to 8: partners free their blocks within 3 ns, so credits never run short
    traffic_case        = "arbiter";
    contention_free     = 1'b0;
    partner_release_min = 1.0;
    partner_release_max = 3.0;
    arbiter_vl15_percent = 0;

    // 6: VL15 packets of two inputs that wait at a busy output leave ahead of the data packet
    // that one of them sends behind its VL15 packet
    test_vl15_order();

    // 7: an input that sends VL15 packets to a busy output and reads long packets towards
    // another output keeps neither output waiting
    test_vl15_stream();

    // 8: 10-word packets from two to eight inputs to one output, and 2-word packets for the
    // figure
    for (int n = 2; n <= 8; n++) begin
      inputs = '{};
      for (int k = 0; k < n; k++) inputs.push_back((k + 5) % PORTS);
      arbiter_share(4, inputs, 10);
    end
    inputs = '{0, 1, 2, 3, 5};
    arbiter_share(4, inputs, 2);

    // 5: one-word packets. Partners free their blocks within a few ns, so credits never run
    // short, and 40 % of the packets are cut short on the wire, which makes most 2- and 3-word
    // packets one word long.
    contention_free            = 1'b0;
    traffic_case               = "oneword";
    partner_release_min        = 1.0;
    partner_release_max        = 3.0;
    fault_percent              = 40;
    fault_allowed[FAULT_SHORT] = 1'b1;
    test_oneword();
  endtask

  // BUSY OUTPUT
  // An output that its inputs keep busy loses only an empty core cycle at each change of input,
  // which its egress buffer absorbs, since a word takes 1.0 ns in the core and 1.28 ns on the
  // wire. The bound on its share of slots that carry packets, FC blocks or ALIGN rows leaves as
  // many empty slots as FC blocks (one slot per 40 core cycles at most, 3.2 %) and ALIGN rows
  // (one row in 512, 0.2 %) take.
  localparam real ARBITER_BUSY_SHARE = 100.0 - 100.0 * (LANE_PERIOD / 2.0) / 40.0 - 100.0 / 512.0;

  // Inputs send back-to-back packets of one length to output q; the share of its slots is
  // measured over 1,500 ns once every input has had packets out.
  task automatic arbiter_share(int q, int inputs [$], int words);
    arbiter_mark_t start;
    arbiter_mark_t first;
    arbiter_mark_t last;
    int            per_ns = (words + 1) * 128 / 100;
    int            budget = 12 + 1500 / (per_ns > 0 ? per_ns : 1) / inputs.size() + 1500 / (words + 1) / inputs.size();
    real           share;
    arbiter_pktlen_min = 4 * words - 1;
    arbiter_pktlen_max = 4 * words - 1;
    start = arbiter_mark(q);
    foreach (inputs[k]) begin
      arbiter_route[inputs[k]] = q;
      traffic_budget[inputs[k]] += budget;
    end
    arbiter_wait_delivered(q, tx_packets[q] + 4 * inputs.size(), 4000);
    first = arbiter_mark(q);
    wait_cycles(1500);
    last = arbiter_mark(q);
    foreach (inputs[k])
      if (last.from[inputs[k]] - start.from[inputs[k]] > budget - 3)
        arbiter_fail($sformatf("input %0d ran out of %0d-word packets before output %0d was measured", inputs[k],
                               words, q));
    share = busy_share(first, last);
    $display("arbiter share %0d-word %0d inputs %0.2f %% (%0d packets, %0d empty blocks)", words, inputs.size(), share,
             last.packets - first.packets, last.gaps - first.gaps);
    $display("FIGURE share_%0dword_%0dinputs %0.2f", words, inputs.size(), share);
    if (share < ARBITER_BUSY_SHARE)
      arbiter_fail($sformatf("%0d-word packets from %0d inputs fill %0.2f %% of the slots of output %0d, under %0.2f %%",
                             words, inputs.size(), share, q, ARBITER_BUSY_SHARE));
    foreach (inputs[k]) begin
      traffic_budget[inputs[k]] = 0;
      arbiter_route[inputs[k]]  = -1;
    end
    drain(2000);
  endtask

  function automatic traffic_choice_t vl15_choice(int q);
    traffic_choice_t result = choice(q, 15, 72, 72);
    result.pktlen = random.range(16, 75);   // 5 to 19 words
    return result;
  endfunction

  function automatic void arbiter_stream_on(int p, int q, int words);
    arbiter_pktlen_min = 4 * words - 1;
    arbiter_pktlen_max = 4 * words - 1;
    arbiter_route[p]   = q;
    traffic_budget[p]  = 100000;
  endfunction

  function automatic void arbiter_stream_off(int p);
    traffic_budget[p] = 0;
    arbiter_route[p]  = -1;
  endfunction

  // VL15 ORDER
  // Input 3 streams 66-word packets to output 4. In each of 30 rounds, input 5 sends a VL15
  // packet and right behind it a data packet of 2 to 20 words, and input 0 a VL15 packet, all
  // to output 4, with the two VL15 packets' STARTs together at our pins. Output 4 serves VL15
  // first, so input 5's data packet, which comes after both VL15 packets, leaves after both.
  localparam int VL15_ORDER_ROUNDS = 30;

  task automatic test_vl15_order();
    int first0 = rx_flows[0].size();
    int first5 = rx_flows[5].size();
    int ahead = 0;
    int rounds = 0;
    int limit;
    arbiter_stream_on(3, 4, 66);
    wait_cycles(300);
    for (int r = 0; r < VL15_ORDER_ROUNDS; r++) begin
      traffic_choice_t data = choice(4, 0, 4, 79);
      queued_choice[5].push_back(vl15_choice(4));
      queued_choice[5].push_back(data);
      queued_choice[0].push_back(vl15_choice(4));
      traffic_budget[5] += 2;
      traffic_budget[0] += 1;
      for (limit = 0; limit < 3000; limit += 8) begin
        if (rx_flows[0].size() >= first0 + r + 1 && rx_flows[5].size() >= first5 + 2 * r + 2 &&
            rx_flows[0].at(first0 + r).delivered && rx_flows[5].at(first5 + 2 * r).delivered &&
            rx_flows[5].at(first5 + 2 * r + 1).delivered)
          break;
        wait_cycles(8);
      end
      wait_cycles(random.range(0, 60));
    end
    arbiter_stream_off(3);
    for (int r = 0; r < VL15_ORDER_ROUNDS; r++) begin
      tarn_flow v0;
      tarn_flow v5;
      tarn_flow d5;
      if (rx_flows[0].size() < first0 + r + 1 || rx_flows[5].size() < first5 + 2 * r + 2) break;
      v0 = rx_flows[0].at(first0 + r);
      v5 = rx_flows[5].at(first5 + 2 * r);
      d5 = rx_flows[5].at(first5 + 2 * r + 1);
      if (!(v0.delivered && v5.delivered && d5.delivered)) break;
      rounds++;
      if (d5.tx_start_time < v0.tx_start_time || d5.tx_start_time < v5.tx_start_time) begin
        ahead++;
        if (ahead <= 3)
          $display("vl15 order round %0d: input 5's data packet left output 4 at %0.1f ns, its VL15 packet at %0.1f, input 0's at %0.1f",
                   r, d5.tx_start_time, v5.tx_start_time, v0.tx_start_time);
      end
    end
    $display("RESULT vl15 order: %0d of %0d rounds with a data packet ahead of a waiting VL15 packet", ahead, rounds);
    $display("FIGURE vl15_order_data_ahead %0d", ahead);
    if (rounds < VL15_ORDER_ROUNDS)
      arbiter_fail($sformatf("vl15 order: only %0d of %0d rounds left output 4", rounds, VL15_ORDER_ROUNDS));
    if (ahead > 0)
      arbiter_fail($sformatf("vl15 order: in %0d of %0d rounds input 5's data packet left output 4 ahead of a VL15 packet that came before it",
                             ahead, rounds));
    drain(2000);
  endtask

  // VL15 STREAM
  // Input 3 streams 66-word packets to output 4. Input 0 sends, 40 times, a VL15 packet to
  // output 4 and then two 66-word data packets to output 1, back to back. Each VL15 packet served
  // at output 4 brings two changes of input, each of one empty core cycle, so output 4 may leave
  // at most one slot (two blocks) empty for each: 4 empty blocks a VL15 packet. A VL15 packet
  // that comes while two of input 0's VL15 packets wait may be discarded on arrival, and only
  // those that must leave are waited for.
  localparam int VL15_STREAM_ROUNDS = 40;

  task automatic test_vl15_stream();
    arbiter_mark_t first;
    arbiter_mark_t last;
    int            first0 = rx_flows[0].size();
    int            vl15_must = 0;
    int            vl15_left = 0;
    int            vl15_waiting = 0;
    int            limit;
    longint        gaps;
    real           share;
    arbiter_stream_on(3, 4, 66);
    wait_cycles(300);
    for (int r = 0; r < VL15_STREAM_ROUNDS; r++) begin
      queued_choice[0].push_back(vl15_choice(4));
      queued_choice[0].push_back(choice(1, 0, 263, 263));
      queued_choice[0].push_back(choice(1, 0, 263, 263));
    end
    first = arbiter_mark(4);
    traffic_budget[0] = 3 * VL15_STREAM_ROUNDS;
    for (limit = 0; limit < 20000; limit += 32) begin
      bit open = 1'b0;
      if (rx_flows[0].size() < first0 + 3 * VL15_STREAM_ROUNDS) open = 1'b1;
      else
        for (int k = first0; k < rx_flows[0].size(); k++)
          if (rx_flows[0].at(k).fate == FATE_MUST && !rx_flows[0].at(k).delivered) open = 1'b1;
      if (!open) break;
      wait_cycles(32);
    end
    last = arbiter_mark(4);
    arbiter_stream_off(3);
    for (int k = first0; k < rx_flows[0].size(); k++) begin
      tarn_flow flow = rx_flows[0].at(k);
      if (flow.class_index != CLASS_VL15) continue;
      if (flow.delivered) vl15_left++;
      if (flow.fate == FATE_MUST) begin
        vl15_must++;
        if (!flow.delivered) vl15_waiting++;
      end
    end
    gaps  = last.gaps - first.gaps;
    share = busy_share(first, last);
    $display("RESULT vl15 stream: output 4 %0.2f %% of its slots busy over %0.1f ns (%0d packets, %0d empty blocks), %0d of %0d VL15 packets left, %0d that must leave still wait",
             share, last.time_seen - first.time_seen, last.packets - first.packets, gaps, vl15_left,
             VL15_STREAM_ROUNDS, vl15_waiting);
    $display("FIGURE vl15_stream_share %0.2f", share);
    $display("FIGURE vl15_stream_empty_blocks %0d", gaps);
    if (vl15_waiting > 0)
      arbiter_fail($sformatf("vl15 stream: %0d of input 0's %0d VL15 packets that must leave never left output 4",
                             vl15_waiting, vl15_must));
    if (gaps > 4 * vl15_left)
      arbiter_fail($sformatf("vl15 stream: output 4 left %0d blocks empty while it served %0d VL15 packets, over %0d",
                             gaps, vl15_left, 4 * vl15_left));
    if (share < ARBITER_BUSY_SHARE)
      arbiter_fail($sformatf("vl15 stream: output 4 kept %0.2f %% of its slots busy, under %0.2f %%", share,
                             ARBITER_BUSY_SHARE));
    drain(2000);
  endtask

  // PACED INPUTS
  // A paced input gets its next packet once the ones before it have had their wire slots
  // (W + 1 of 1.28 ns) divided by the load, and a gap drawn in core cycles.
  real     pace_load [PORTS] = '{default: 1.0};
  int      pace_gap_min [PORTS] = '{default: 0};
  int      pace_gap_max [PORTS] = '{default: 0};
  int      pace_left [PORTS] = '{default: 0};
  int      pace_seen [PORTS] = '{default: 0};
  realtime pace_due [PORTS] = '{default: 0};

  function automatic void pace_start(int p, int packets, real load, int gap_min, int gap_max);
    pace_load[p]    = load;
    pace_gap_min[p] = gap_min;
    pace_gap_max[p] = gap_max;
    pace_seen[p]    = partner[p].committed.size();
    pace_due[p]     = $realtime;
    pace_left[p]    = packets;
  endfunction

  function automatic void pace_step(int p);
    while (pace_seen[p] < partner[p].committed.size()) begin
      tarn_packet packet = partner[p].committed[pace_seen[p]];
      pace_seen[p]++;
      pace_due[p] += (packet.send_words + 1) * (LANE_PERIOD / 2.0) / pace_load[p] +
                     random.range(pace_gap_min[p], pace_gap_max[p]) * core_period;
    end
    if (traffic_budget[p] == 0 && partner[p].pending_count() == 0 && $realtime >= pace_due[p]) begin
      traffic_budget[p] = 1;
      pace_left[p]--;
    end
  endfunction

  always @(negedge core_clk)
    for (int p = 0; p < PORTS; p++) if (pace_left[p] > 0 && generator_on) pace_step(p);

  function automatic bit pacing_done(int p);
    return pace_left[p] == 0 && traffic_budget[p] == 0 && partner[p].pending_count() == 0;
  endfunction

  function automatic int flows_waiting();
    int waiting = 0;
    foreach (flows[k]) if (flows[k].fate == FATE_MUST && !flows[k].delivered) waiting++;
    return waiting;
  endfunction

  // ONE-WORD PHASE OF THE ARBITER RUN
  // Every input sends to every output at 90 % of line rate. A group that stops leaves its
  // partners without credits, so the run waits a bounded time rather than for every packet.
  localparam int      ONEWORD_PACKETS = 300;
  localparam realtime ONEWORD_LIMIT_NS = 6000.0;

  task automatic test_oneword();
    realtime deadline;
    int      waiting;
    int      forwarded = 0;
    int      unsent = 0;
    bit      done;
    for (int p = 0; p < PORTS; p++) forwarded -= delivered_count[p];
    for (int p = 0; p < PORTS; p++) pace_start(p, ONEWORD_PACKETS, 0.9, 0, 0);
    deadline = $realtime + ONEWORD_LIMIT_NS;
    do begin
      wait_cycles(32);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!pacing_done(p)) done = 1'b0;
    end while (!done && $realtime < deadline);
    while (flows_waiting() > 0 && $realtime < deadline + 1000.0) wait_cycles(32);

    waiting = flows_waiting();
    for (int p = 0; p < PORTS; p++) forwarded += delivered_count[p];
    for (int p = 0; p < PORTS; p++) unsent += pace_left[p];
    $display("RESULT %0d packets forwarded, %0d must still leave, %0d input packets not yet offered", forwarded, waiting,
             unsent);
    $display("FIGURE oneword_forwarded %0d", forwarded);
    board.check(waiting == 0, $sformatf("%0d packets still wait for their outputs, the group stopped", waiting));
    if (waiting > 0) begin
      report_backlog();
      for (int p = 0; p < PORTS; p++) begin
        pace_left[p]      = 0;
        traffic_budget[p] = 0;
      end
    end
  endtask

  // VL15 PHASE OF THE ARBITER RUN
  // Input 1 streams 66-word packets to output 7. Input 3 sends data packets to output 3, which
  // nothing else uses, and one packet in four is a VL15 packet of 5 to 19 words for output 7.
  localparam int VL15_IDLE_PACKETS = 150;

  // Bound on START-to-START latency of input 3's data packets, in ns. Without contention a
  // packet takes the 24-cycle cut-through bound plus the receive crossing (lane register and
  // write-pointer synchronizer, 2.56 + 3 ns) and the transmit crossing (read-pointer
  // synchronizer and row register, 4 x 2.56 ns), 39.8 ns. While output 7 holds a claim for
  // input 3, a data packet goes to input 3's reader only if the reader ends it within the words
  // that output 7 still takes, with two in hand, so it may wait for fewer than its own 20 words
  // and two more, and an empty cycle, 29.2 ns. Input 3 reads its VL15 packets first and holds
  // two at most (a third is discarded on arrival), so two may be read ahead of it at output 7's
  // line rate, each in its 20 slots of 1.28 ns, 51.2 ns. The rest is margin for a START row on
  // each side and a decision or two of the arbiters.
  localparam realtime VL15_IDLE_LATENCY_BOUND = 39.8 + 29.2 + 51.2 + 13.4;

  // Bound on START-to-START latency of input 3's VL15 packets, in ns. Output 7 serves VL15
  // first, so a VL15 packet waits for the rest of the packet being read there and for the next
  // one, which input 1 may have been granted already, 2 x 67 slots of 1.28 ns. Input 3 may
  // still be reading one packet of up to 20 words, 21 slots. The base and margin are as above.
  // VL15 packets of one input leave in order, so a packet that came while the one ahead of it
  // still waited is timed from that packet's START at output 7, when it became the head.
  localparam realtime VL15_IDLE_VL15_BOUND = 39.8 + 171.5 + 26.9 + 11.8;

  task automatic test_vl15_idle();
    tarn_flow flow;
    tarn_flow first;
    tarn_flow last;
    realtime  worst = 0.0;
    realtime  latency;
    realtime  offered;
    realtime  sent;
    int       worst_id = 0;
    realtime  vl15_worst = 0.0;
    realtime  vl15_from;
    realtime  vl15_ahead = 0.0;   // START at output 7 of input 3's last VL15 packet that left
    int       vl15_worst_id = 0;
    int       data_made = 0;
    int       data_measured = 0;
    int       vl15_made = 0;
    int       vl15_left = 0;
    int       vl15_waiting = 0;
    int       limit;
    int       first_flow = rx_flows[3].size();   // input 3's flows of earlier phases are not judged

    // input 1 keeps output 7 busy before input 3 starts
    traffic_budget[1] = 1000;
    wait_cycles(400);
    pace_start(3, VL15_IDLE_PACKETS, 1.0, 5, 40);
    for (limit = 0; limit < 20000 && !pacing_done(3); limit += 32) wait_cycles(32);
    board.check(pacing_done(3), $sformatf("input 3 sent %0d of its %0d packets", VL15_IDLE_PACKETS - pace_left[3],
                                          VL15_IDLE_PACKETS));
    for (limit = 0; limit < 3000; limit += 32) begin
      bit open = 1'b0;
      for (int k = first_flow; k < rx_flows[3].size(); k++)
        if (rx_flows[3].at(k).fate == FATE_MUST && !rx_flows[3].at(k).delivered) open = 1'b1;
      if (!open) break;
      wait_cycles(32);
    end
    traffic_budget[1] = 0;

    for (int k = first_flow; k < rx_flows[3].size(); k++) begin
      flow = rx_flows[3].at(k);
      if (flow.class_index == CLASS_VL15) begin
        vl15_made++;
        if (flow.delivered) vl15_left++;
        else if (flow.fate == FATE_MUST) vl15_waiting++;
        if (flow.delivered && row_time(3, flow.rx_start_row) >= 0.0) begin
          vl15_from = row_time(3, flow.rx_start_row);
          if (vl15_ahead > vl15_from) vl15_from = vl15_ahead;
          latency = flow.tx_start_time - vl15_from;
          if (latency > vl15_worst) begin
            vl15_worst    = latency;
            vl15_worst_id = flow.id;
          end
        end
        if (flow.delivered) vl15_ahead = flow.tx_start_time;
        continue;
      end
      data_made++;
      if (!flow.delivered || row_time(3, flow.rx_start_row) < 0.0) continue;
      latency = flow.tx_start_time - row_time(3, flow.rx_start_row);
      data_measured++;
      if (latency > worst) begin
        worst    = latency;
        worst_id = flow.id;
      end
      if (first == null) first = flow;
      last = flow;
    end
    $display("RESULT input 3: %0d data packets, %0d measured, worst latency %0.1f ns (packet %0d)", data_made,
             data_measured, worst, worst_id);
    $display("RESULT input 3: %0d VL15 packets, %0d left, worst latency %0.1f ns (packet %0d)", vl15_made, vl15_left,
             vl15_worst, vl15_worst_id);
    $display("FIGURE vl15_idle_worst_latency_ns %0.1f", worst);
    $display("FIGURE vl15_idle_vl15_left %0d", vl15_left);
    $display("FIGURE vl15_idle_vl15_worst_latency_ns %0.1f", vl15_worst);
    board.check(data_measured == data_made, $sformatf("%0d of input 3's %0d data packets were not measured",
                                                      data_made - data_measured, data_made));
    board.check(worst <= VL15_IDLE_LATENCY_BOUND,
                $sformatf("input 3's data packet %0d to output 3 took %0.1f ns START to START, over %0.1f", worst_id,
                          worst, VL15_IDLE_LATENCY_BOUND));
    board.check(vl15_waiting == 0, $sformatf("%0d of input 3's %0d VL15 packets never left", vl15_waiting, vl15_made));
    board.check(vl15_worst <= VL15_IDLE_VL15_BOUND,
                $sformatf("input 3's VL15 packet %0d to output 7 took %0.1f ns START to START, over %0.1f (%0d of %0d VL15 packets left)",
                          vl15_worst_id, vl15_worst, VL15_IDLE_VL15_BOUND, vl15_left, vl15_made));
    board.check(vl15_made >= VL15_IDLE_PACKETS / 8, $sformatf("input 3 sent only %0d VL15 packets", vl15_made));

    // The data packets keep their rate when they leave within the span in which they came
    // plus the latency bound.
    if (first == null || last == first) begin
      board.fail("input 3 delivered too few data packets to measure their rate");
      return;
    end
    offered = row_time(3, last.rx_end_row) - row_time(3, first.rx_start_row) -
              (last.stall_rows - first.stall_rows) * generator_period[3];
    sent    = last.tx_end_time - first.tx_start_time;
    $display("RESULT input 3 data packets: offered over %0.1f ns, sent over %0.1f ns, %0d credit stall rows", offered,
             sent, last.stall_rows - first.stall_rows);
    $display("FIGURE vl15_idle_data_rate %0.2f", 100.0 * offered / sent);
    board.check(sent <= offered + VL15_IDLE_LATENCY_BOUND,
                $sformatf("input 3's data packets came over %0.1f ns and left over %0.1f ns, %0.2f %% of their rate",
                          offered, sent, 100.0 * offered / sent));
  endtask

  // MAIN
  initial begin
    automatic int name_hash = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    traffic_case = test_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int k = 0; k < test_name.len(); k++) name_hash = name_hash * 31 + test_name[k];
    random = new(longint'(seed) * 1000003 + name_hash);
    board  = new(test_name);
    configure();
    setup_models();
    configure_models();
    $display("RUN %s seed %0d core %0.3f ns", test_name, seed, core_period);
    configured = 1'b1;
    power_on();
    start_traffic();
    if (test_name == "lookup") check_setup_registers();
    case (test_name)
      "workload":   test_workload();
      "ppm":        test_ppm();
      "errors":     test_errors();
      "contention": test_contention();
      "permits":    test_permits();
      "lookup":     test_lookup();
      "hoq":        test_hoq();
      "reset_core": test_reset_core();
      "reset_rx":   test_reset_rx();
      "reset_tx":   test_reset_tx();
      "reset_hclk": test_reset_hclk();
      "arbiter":    test_arbiter();
      default:      ;
    endcase
    if (test_name != "workload" && test_name != "ppm") final_checks();
    finish_run();
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    board.fail("watchdog expired");
    report_backlog();
    $display("BENCH FAIL watchdog");
    $fatal(1, "BENCH FAIL");
  end

endmodule
