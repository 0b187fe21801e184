package tarn_ctr_model_pkg;
  import tarn_model_pkg::*;

  localparam int PORTS              = 8;
  localparam int DOWNLINK_CREDITS   = 8;
  localparam int UPLINK_CREDITS_MAX = 15;

  // A pin that changed at one end may still be seen at the other for this many cycles.
  localparam int LINK_LAG = 4;

  // The request bit may stay high for this many cycles after a permit is stored.
  localparam int REQUEST_LAG = 3;

  // A stored permit must be used within this many cycles while its request stays high.
  localparam int REQUEST_STORED_LIMIT = 12;

  // Earliest next downlink permit of a class, in cycles after the last word of its packet.
  localparam int PERMIT_AFTER_EOP = 2;

  // PINS OF ONE CENTRAL LINK
  typedef struct packed {
    logic         link_up;
    logic         valid;
    logic         sop;
    logic         eop;
    logic         bad;
    logic [2:0]   class_index;
    logic [4:0]   req;
    logic [127:0] data;
  } uplink_out_t;

  typedef struct packed {
    logic       credit;
    logic [4:0] permit;
    logic       peer_up;
  } uplink_in_t;

  typedef struct packed {
    logic       link_up;
    logic       credit;
    logic [4:0] permit;
  } downlink_out_t;

  typedef struct packed {
    logic         valid;
    logic         sop;
    logic         eop;
    logic         bad;
    logic [2:0]   class_index;
    logic [4:0]   req;
    logic         peer_up;
    logic [127:0] data;
  } downlink_in_t;

  class tarn_link_packet;
    int           id = 0;
    int           class_index = 0;
    logic [127:0] words[$];
    bit           bad = '0;
    bit           cut = '0;
    int           sent_words = 0;
    bit           never_permitted = '0;  // class that the output must not grant
    longint       start_cycle = 0;
    longint       sop_cycle = 0;
    longint       eop_cycle = 0;
  endclass

  // CENTRAL STAGE, ONE LINK EACH WAY
  // Uplink: receives words against its own word credits and sends a permit
  // per class only when asked (or early, when told to). Downlink: asks per
  // class for the packets it holds, sends one packet per permit against the
  // output's word credits, and checks the output's side of both protocols.
  class tarn_central_link;
    int         port = 0;
    string      name;
    tarn_random random;
    longint     cycle = 0;
    string      faults[$];
    bit         junk = '0;                    // drive noise while our core is in reset

    // UPLINK RECEIVER
    bit              up_peer_up = 1'b1;
    bit              up_link = '0;
    longint          up_link_change = -100;
    int              up_credit_limit = 12;
    int              up_credit_delay_min = 1;
    int              up_credit_delay_max = 3;
    int              up_credit_start_delay = 2;
    longint          up_credit_start = 0;
    int              up_credits_given = 0;
    int              up_words = 0;
    int              up_credits_owed = 0;
    int              up_credits_deferred = 0;
    bit              up_slow_start = '0;       // one credit at link-up, the rest after the first word
    bit              up_early_now = '0;
    longint          up_credit_due[$];
    bit              up_permit_enable[CLASSES] = '{default: 0};
    bit              up_permit_stored[CLASSES] = '{default: 0};
    longint          up_permit_cycle[CLASSES] = '{default: 0};
    int              up_permit_percent = 60;
    int              up_prepermit_percent = 0;
    int              up_request_stored[CLASSES] = '{default: 0};
    bit              up_open = '0;
    tarn_link_packet up_current;
    tarn_link_packet up_received[$];
    longint          up_words_total = 0;

    // DOWNLINK SENDER
    bit              dn_peer_up = 1'b1;
    bit              dn_link = '0;
    longint          dn_link_change = -100;
    int              dn_turnaround_min = 3;
    int              dn_turnaround_max = 3;
    int              dn_start_delay_max = 0;
    int              dn_gap_percent = 0;
    longint          dn_credit_usable[$];
    int              dn_credit_pulses = 0;
    int              dn_words_sent = 0;
    tarn_fifo #(tarn_link_packet) dn_waiting[CLASSES];
    tarn_fifo #(tarn_link_packet) dn_permitted[CLASSES];
    bit              dn_busy[CLASSES] = '{default: 0};
    longint          dn_pass_cycle[CLASSES] = '{default: 0};
    int              dn_turn = 0;
    tarn_link_packet dn_current;
    int              dn_index = 0;
    tarn_link_packet dn_sent[$];
    tarn_link_packet dn_cut[$];
    int              dn_permits[CLASSES] = '{default: 0};

    function new(int port, tarn_random random);
      this.port   = port;
      this.name   = $sformatf("central link %0d", port);
      this.random = random;
      for (int c = 0; c < CLASSES; c++) begin
        up_permit_enable[c] = 1'b1;
        dn_pass_cycle[c]    = -1000;
        dn_waiting[c]       = new();
        dn_permitted[c]     = new();
      end
    endfunction

    function void fault(string text);
      faults.push_back($sformatf("%s: %s", name, text));
    endfunction

    function void queue_downlink(tarn_link_packet packet);
      dn_waiting[packet.class_index].push_back(packet);
    endfunction

    function int downlink_backlog();
      int total = (dn_current != null) ? 1 : 0;
      for (int c = 0; c < CLASSES; c++) begin
        for (int k = 0; k < dn_waiting[c].size(); k++) if (!dn_waiting[c].at(k).never_permitted) total++;
        total += dn_permitted[c].size();
      end
      return total;
    endfunction

    function int class_backlog(int c);
      int total = dn_waiting[c].size() + dn_permitted[c].size();
      if (dn_current != null && dn_current.class_index == c) total++;
      return total;
    endfunction

    // A credit and a permit of every class while our link-up bit is still
    // low, which the output must ignore. The link then starts on one credit
    // and a single permit, so that a pulse the port kept shows up as a word
    // or a packet beyond them.
    function void early_pulses();
      up_early_now  = 1'b1;
      up_slow_start = 1'b1;
    endfunction

    function void step(longint now, uplink_out_t up_out, downlink_out_t dn_out,
                       output uplink_in_t up_in, output downlink_in_t dn_in);
      cycle = now;
      up_in = '0;
      dn_in = '0;
      uplink_step(up_out, up_in);
      downlink_step(dn_out, dn_in);
    endfunction

    // UPLINK
    function void uplink_step(uplink_out_t pins, inout uplink_in_t drive);
      bit link = pins.link_up === 1'b1 && up_peer_up;

      if (link && !up_link) begin
        up_credits_given    = 0;
        up_words            = 0;
        up_credit_due       = {};
        up_credits_owed     = up_slow_start ? 1 : up_credit_limit;
        up_credits_deferred = up_credit_limit - up_credits_owed;
        up_credit_start     = cycle + up_credit_start_delay;
        up_slow_start       = 1'b0;
        up_link_change      = cycle;
        for (int c = 0; c < CLASSES; c++) begin
          up_permit_stored[c]  = 1'b0;
          up_request_stored[c] = 0;
        end
      end else if (!link && up_link) begin
        if (up_open) begin
          up_current.cut       = 1'b1;
          up_current.bad       = 1'b1;
          up_current.eop_cycle = cycle;
          up_received.push_back(up_current);
          up_open = 1'b0;
        end
        for (int c = 0; c < CLASSES; c++) up_permit_stored[c] = 1'b0;
        up_credits_owed = 0;
        up_credit_due   = {};
        up_link_change  = cycle;
      end
      up_link = link;

      if (pins.valid === 1'b1) begin
        if (up_link) receive_uplink_word(pins);
        else if (cycle - up_link_change > LINK_LAG) fault("uplink word while the link is down");
      end

      // requests while a permit is stored
      for (int c = 0; c < CLASSES; c++)
        if (up_link && pins.req[c] === 1'b1 && up_permit_stored[c] && cycle - up_permit_cycle[c] > REQUEST_LAG) begin
          up_request_stored[c]++;
          if (up_request_stored[c] == REQUEST_STORED_LIMIT)
            fault($sformatf("cs_up_req of class %0d stays high while a permit for it is stored", c));
        end

      // word credits
      if (up_early_now) drive.credit = 1'b1;
      else if (up_link) begin
        if (up_credits_owed > 0 && cycle >= up_credit_start) begin
          drive.credit = 1'b1;
          up_credits_owed--;
          up_credits_given++;
        end else if (up_credit_due.size() > 0 && up_credit_due[0] <= cycle) begin
          void'(up_credit_due.pop_front());
          drive.credit = 1'b1;
          up_credits_given++;
        end
      end else if (junk && random.chance(30)) drive.credit = 1'b1;

      // permits, never while one is stored
      for (int c = 0; c < CLASSES; c++) begin
        bit wanted = pins.req[c] === 1'b1 || (up_prepermit_percent > 0 && random.chance(up_prepermit_percent));
        if (up_link && up_permit_enable[c] && !up_permit_stored[c] && wanted && random.chance(up_permit_percent)) begin
          drive.permit[c]     = 1'b1;
          up_permit_stored[c] = 1'b1;
          up_permit_cycle[c]  = cycle;
        end else if (!up_link && (up_early_now || (junk && random.chance(20)))) drive.permit[c] = 1'b1;
      end
      up_early_now  = 1'b0;
      drive.peer_up = up_peer_up;
    endfunction

    function void receive_uplink_word(uplink_out_t pins);
      longint due;
      up_words++;
      up_words_total++;
      if (up_words > up_credits_given)
        fault($sformatf("uplink word without a credit (%0d words, %0d credits)", up_words, up_credits_given));
      due = cycle + random.range(up_credit_delay_min, up_credit_delay_max);
      if (up_credit_due.size() > 0 && due < up_credit_due[$]) due = up_credit_due[$];
      up_credit_due.push_back(due);
      up_credits_owed     += up_credits_deferred;
      up_credits_deferred  = 0;

      if (pins.sop === 1'b1) begin
        int c = int'(pins.class_index);
        if (up_open) begin
          fault("uplink sop inside an open packet");
          up_current.cut = 1'b1;
          up_current.bad = 1'b1;
          up_received.push_back(up_current);
        end
        if (c >= CLASSES) begin
          fault($sformatf("cs_up_class %0d", c));
          c = 0;
        end else if (!up_permit_stored[c]) fault($sformatf("uplink packet of class %0d without a permit", c));
        up_permit_stored[c]  = 1'b0;
        up_request_stored[c] = 0;
        up_current             = new();
        up_current.class_index = c;
        up_current.sop_cycle   = cycle;
        up_open                = 1'b1;
      end else if (!up_open) begin
        fault("uplink word outside a packet");
        return;
      end

      up_current.words.push_back(pins.data);
      if (pins.eop === 1'b1) begin
        up_current.bad       = pins.bad;
        up_current.eop_cycle = cycle;
        up_received.push_back(up_current);
        up_open = 1'b0;
      end
    endfunction

    // DOWNLINK
    function void downlink_step(downlink_out_t pins, inout downlink_in_t drive);
      bit link = pins.link_up === 1'b1 && dn_peer_up;

      if (link && !dn_link) begin
        dn_credit_pulses = 0;
        dn_words_sent    = 0;
        dn_credit_usable = {};
        dn_link_change   = cycle;
      end else if (!link && dn_link) begin
        if (dn_current != null) begin
          dn_current.cut = 1'b1;
          dn_cut.push_back(dn_current);
          dn_current = null;
        end
        for (int c = 0; c < CLASSES; c++) begin
          while (dn_permitted[c].size() > 0) begin
            tarn_link_packet packet = dn_permitted[c].at(dn_permitted[c].size() - 1);
            dn_permitted[c].remove(dn_permitted[c].size() - 1);
            dn_waiting[c].push_front(packet);
          end
          dn_busy[c] = 1'b0;
        end
        dn_credit_usable = {};
        dn_link_change   = cycle;
      end
      dn_link = link;

      if (pins.credit === 1'b1) begin
        if (dn_link) begin
          longint usable = cycle + random.range(dn_turnaround_min, dn_turnaround_max);
          dn_credit_pulses++;
          if (dn_credit_pulses - dn_words_sent > DOWNLINK_CREDITS)
            fault($sformatf("%0d downlink credits outstanding", dn_credit_pulses - dn_words_sent));
          if (dn_credit_usable.size() > 0 && usable < dn_credit_usable[$]) usable = dn_credit_usable[$];
          dn_credit_usable.push_back(usable);
        end else if (cycle - dn_link_change > LINK_LAG) fault("downlink credit while the link is down");
      end

      for (int c = 0; c < CLASSES; c++)
        if (pins.permit[c] === 1'b1) begin
          if (dn_link) take_permit(c);
          else if (cycle - dn_link_change > LINK_LAG) fault($sformatf("downlink permit for class %0d while the link is down", c));
        end

      drive.peer_up     = dn_peer_up;
      drive.data        = {random.next(), random.next(), random.next(), random.next()};
      drive.sop         = random.next() % 2;
      drive.eop         = random.next() % 2;
      drive.bad         = random.next() % 2;
      drive.class_index = 3'(random.next());
      for (int c = 0; c < CLASSES; c++) drive.req[c] = dn_waiting[c].size() > 0;
      if (dn_link) send_downlink_word(drive);
      else if (junk && random.chance(30)) drive.valid = 1'b1;
    endfunction

    function void take_permit(int c);
      tarn_link_packet packet;
      if (dn_busy[c]) fault($sformatf("second downlink permit for class %0d before its packet passed", c));
      else if (cycle < dn_pass_cycle[c] + PERMIT_AFTER_EOP)
        fault($sformatf("downlink permit for class %0d %0d cycles after the last word of the previous packet",
                        c, cycle - dn_pass_cycle[c]));
      if (dn_waiting[c].size() == 0) begin
        fault($sformatf("downlink permit for class %0d without a request", c));
        return;
      end
      packet = dn_waiting[c].pop_front();
      if (packet.never_permitted) fault($sformatf("downlink permit for class %0d, which the output cannot carry", c));
      packet.start_cycle = cycle + 1 + random.range(0, dn_start_delay_max);
      dn_permitted[c].push_back(packet);
      dn_busy[c] = 1'b1;
      dn_permits[c]++;
    endfunction

    function void send_downlink_word(inout downlink_in_t drive);
      tarn_link_packet packet;
      int              last;
      if (dn_current == null) begin
        for (int k = 0; k < CLASSES; k++) begin
          int c = (dn_turn + k) % CLASSES;
          if (dn_permitted[c].size() > 0 && dn_permitted[c].front().start_cycle <= cycle) begin
            dn_current = dn_permitted[c].pop_front();
            dn_index   = 0;
            dn_turn    = (c + 1) % CLASSES;
            break;
          end
        end
      end
      if (dn_current == null) return;
      if (dn_credit_usable.size() == 0 || dn_credit_usable[0] > cycle) return;
      if (dn_gap_percent > 0 && random.chance(dn_gap_percent)) return;

      void'(dn_credit_usable.pop_front());
      packet       = dn_current;
      last         = packet.words.size() - 1;
      drive.valid  = 1'b1;
      drive.data   = packet.words[dn_index];
      drive.sop    = dn_index == 0;
      drive.eop    = dn_index == last;
      if (drive.sop) begin
        drive.class_index = 3'(packet.class_index);
        packet.sop_cycle  = cycle;
      end
      if (drive.eop) drive.bad = packet.bad;
      dn_words_sent++;
      dn_index++;
      packet.sent_words = dn_index;
      if (dn_index > last) begin
        packet.eop_cycle                  = cycle;
        dn_pass_cycle[packet.class_index] = cycle;
        dn_busy[packet.class_index]       = 1'b0;
        dn_sent.push_back(packet);
        dn_current = null;
      end
    endfunction
  endclass

  // FORWARDING ENGINE, ONE PORT
  // Answers each request exactly four cycles later from its table; a DLID
  // without an entry gives its own low four bits.
  class tarn_forwarding_engine;
    int         port = 0;
    tarn_random random;
    int         result_of_dlid[int];
    longint     due[$];
    int         answer[$];
    longint     last_request = -100;
    int         spurious_percent = 0;
    int         spurious_answers = 0;
    bit         junk = '0;

    function new(int port, tarn_random random);
      this.port   = port;
      this.random = random;
    endfunction

    function int result(int dlid);
      if (result_of_dlid.exists(dlid)) return result_of_dlid[dlid];
      return dlid % 16;
    endfunction

    function void step(longint now, logic request, logic [15:0] dlid, output logic answer_valid, output logic [3:0] answer_port);
      answer_valid = 1'b0;
      answer_port  = 4'(random.next());
      if (due.size() > 0 && due[0] == now) begin
        answer_valid = 1'b1;
        answer_port  = 4'(answer.pop_front());
        void'(due.pop_front());
      end
      if (request === 1'b1) begin
        due.push_back(now + 4);
        answer.push_back(result(int'(dlid)));
        last_request = now;
      end

      // An answer with nothing outstanding must be ignored.
      if (!answer_valid && due.size() == 0 && now - last_request > 5 && spurious_percent > 0 &&
          random.chance(spurious_percent)) begin
        answer_valid = 1'b1;
        spurious_answers++;
      end
      if (junk && random.chance(30)) answer_valid = 1'b1;
    endfunction
  endclass

  // EXPECTED DELIVERIES
  typedef enum int {
    FATE_MUST,
    FATE_MAY,
    FATE_MUST_NOT
  } delivery_e;

  // Destinations 0 to 7 are transmit ports, 8 + p is uplink p. Origins 0 to
  // 7 are receive ports, 8 + q is downlink q.
  class tarn_flow;
    int           id = 0;
    int           origin = 0;
    int           class_index = 0;
    int           dest = 0;
    int           serial = 0;
    int           eg_vl = 0;              // VL on the wire, -1 on the uplink
    logic [127:0] words[$];           // words as the top stores them
    bit           bad = '0;
    delivery_e    fate = FATE_MUST;
    bit           cut_allowed = '0;        // may arrive shortened and ended bad
    int           words_before_cut = -1;
    bit           delivered = '0;
    string        faults;
    int           forward_to = -1;    // downlink that the central stage sends it on
    int           forward_class = 0;
    bit           measured = '0;           // counts for latency and throughput
    longint       rx_start_row = -1;
    longint       rx_first_row = -1;
    longint       rx_last_row = -1;
    longint       rx_end_row = -1;
    longint       stall_rows = 0;
    realtime      tx_start_time = 0;
    realtime      tx_first_time = 0;
    realtime      tx_end_time = 0;
    bit           tx_first_known = '0;
    realtime      tx_previous_end = 0;    // END of the packet before it on its output

    function string describe();
      string from = (origin < PORTS) ? "port" : "downlink";
      string to   = (dest < PORTS) ? "port" : "uplink";
      string text = $sformatf("packet %0d from %s %0d class %0d to %s %0d", id, from, origin % PORTS, class_index, to,
                              dest % PORTS);
      if (faults.len() > 0) text = {text, " (", faults, ")"};
      return text;
    endfunction
  endclass

endpackage
