package tarn_model_pkg;

  // BLOCK CODE

  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  localparam logic [7:0] TYPE_IDLE     = 8'h1E;
  localparam logic [7:0] TYPE_FILL     = 8'h2D;
  localparam logic [7:0] TYPE_ALIGN    = 8'h4B;
  localparam logic [7:0] TYPE_START    = 8'h78;
  localparam logic [7:0] TYPE_END_GOOD = 8'h87;
  localparam logic [7:0] TYPE_END_BAD  = 8'h99;
  localparam logic [7:0] TYPE_FC       = 8'hB4;

  localparam int LANES          = 4;
  localparam int ALIGN_ROWS_MAX = 512;

  typedef struct packed {
    logic [1:0]  header;
    logic [63:0] payload;
  } block_t;

  typedef enum int {
    KIND_DATA,
    KIND_IDLE,
    KIND_FILL,
    KIND_ALIGN,
    KIND_START,
    KIND_END_GOOD,
    KIND_END_BAD,
    KIND_FC,
    KIND_ERROR
  } block_kind_e;

  // Unknown header or type bits decode as an error block.
  function automatic block_kind_e block_kind(block_t block);
    if (block.header === SYNC_DATA) return KIND_DATA;
    if (block.header !== SYNC_CONTROL) return KIND_ERROR;
    case (block.payload[63:56])
      TYPE_IDLE:     return KIND_IDLE;
      TYPE_FILL:     return KIND_FILL;
      TYPE_ALIGN:    return KIND_ALIGN;
      TYPE_START:    return KIND_START;
      TYPE_END_GOOD: return KIND_END_GOOD;
      TYPE_END_BAD:  return KIND_END_BAD;
      TYPE_FC:       return KIND_FC;
      default:       return KIND_ERROR;
    endcase
  endfunction

  function automatic block_t control_block(logic [7:0] type_byte, logic [55:0] rest = '0);
    block_t block;
    block.header  = SYNC_CONTROL;
    block.payload = {type_byte, rest};
    return block;
  endfunction

  function automatic block_t data_block(logic [63:0] payload);
    block_t block;
    block.header  = SYNC_DATA;
    block.payload = payload;
    return block;
  endfunction

  function automatic block_t idle_block();
    return control_block(TYPE_IDLE);
  endfunction

  function automatic block_t fill_block();
    return control_block(TYPE_FILL);
  endfunction

  function automatic block_t align_block(int lane);
    logic [7:0] lane_number = lane[7:0];
    return control_block(TYPE_ALIGN, {lane_number, 48'h0});
  endfunction

  function automatic block_t fc_block(int vl, logic [11:0] fctbs, logic [11:0] fccl);
    logic [3:0] vl_field = vl[3:0];
    return control_block(TYPE_FC, {vl_field, fctbs, fccl, 28'h0});
  endfunction

  function automatic int align_lane(block_t block);
    return int'(block.payload[55:48]);
  endfunction

  function automatic int fc_vl(block_t block);
    return int'(block.payload[55:52]);
  endfunction

  function automatic logic [11:0] fc_fctbs(block_t block);
    return block.payload[51:40];
  endfunction

  function automatic logic [11:0] fc_fccl(block_t block);
    return block.payload[39:28];
  endfunction

  function automatic string kind_name(block_kind_e kind);
    case (kind)
      KIND_DATA:     return "DATA";
      KIND_IDLE:     return "IDLE";
      KIND_FILL:     return "FILL";
      KIND_ALIGN:    return "ALIGN";
      KIND_START:    return "START";
      KIND_END_GOOD: return "END_GOOD";
      KIND_END_BAD:  return "END_BAD";
      KIND_FC:       return "FC";
      default:       return "ERROR";
    endcase
  endfunction

  // QUEUES

  // Arrays of queues are kept as arrays of these, because Verilator 5.046
  // misplaces push_back on an unpacked array of queues indexed by a variable.
  // It also calls a function that returns more than 64 bits from a
  // conditional assignment whether or not the condition holds, so a
  // conditional pop must go through take(). The same version takes
  // (handle == null) && x as true for any handle, so null tests in this
  // package and the benches stand alone in their own bit or condition.
  class tarn_fifo #(type T = int);
    T items[$];

    function void push_back(T item);
      items.push_back(item);
    endfunction

    function void push_front(T item);
      items.push_front(item);
    endfunction

    function T pop_front();
      return items.pop_front();
    endfunction

    function void take(output T item);
      item = items.pop_front();
    endfunction

    function T front();
      return items[0];
    endfunction

    function T at(int index);
      return items[index];
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items = {};
    endfunction
  endclass

  // CLASSES, REGIONS AND SIZES

  localparam int CLASS_VL15       = 4;
  localparam int CLASSES          = 5;
  localparam int DATA_AREA_BLOCKS = 54;
  localparam int VL15_AREA_BLOCKS = 10;
  localparam int VL15_MTU_WORDS   = 20;
  localparam int CREDIT_MODULUS   = 4096;

  // cfg_vl_count code to the number of operational data VLs
  function automatic int data_vls(int vl_count_code);
    case (vl_count_code)
      0:       return 1;
      1:       return 2;
      default: return 4;
    endcase
  endfunction

  function automatic bit vl_operational(int vl, int vl_count_code);
    if (vl == 15) return 1'b1;
    return vl >= 0 && vl < data_vls(vl_count_code);
  endfunction

  function automatic int class_of_vl(int vl);
    return (vl == 15) ? CLASS_VL15 : vl;
  endfunction

  function automatic int mtu_words(int class_index, int vl_count_code);
    if (class_index == CLASS_VL15) return VL15_MTU_WORDS;
    return (data_vls(vl_count_code) <= 2) ? 66 : 34;
  endfunction

  function automatic int region_blocks(int class_index, int vl_count_code);
    if (class_index == CLASS_VL15) return VL15_AREA_BLOCKS;
    return DATA_AREA_BLOCKS / data_vls(vl_count_code);
  endfunction

  function automatic int words_for_pktlen(int pktlen);
    return (pktlen + 1 + 3) / 4;
  endfunction

  function automatic int blocks_for_words(int words);
    return (words + 3) / 4;
  endfunction

  function automatic int credit_difference(int high, int low);
    return ((high - low) % CREDIT_MODULUS + CREDIT_MODULUS) % CREDIT_MODULUS;
  endfunction

  // Credits left under a limit, read as InfiniBand reads them: a difference
  // above half the modulus is a limit behind the count, so no credit.
  function automatic int credits_left(int limit, int count);
    int difference = credit_difference(limit, count);
    return (difference > CREDIT_MODULUS / 2) ? 0 : difference;
  endfunction

  // LOCAL ROUTE HEADER

  function automatic int lrh_vl(logic [127:0] word);
    return int'(word[127:124]);
  endfunction

  function automatic int lrh_sl(logic [127:0] word);
    return int'(word[119:116]);
  endfunction

  function automatic int lrh_dlid(logic [127:0] word);
    return int'(word[111:96]);
  endfunction

  function automatic int lrh_pktlen(logic [127:0] word);
    return int'(word[90:80]);
  endfunction

  function automatic int lrh_slid(logic [127:0] word);
    return int'(word[79:64]);
  endfunction

  function automatic logic [63:0] lrh_build(int vl, int sl, int dlid, int pktlen, int slid);
    logic [63:0] lrh;
    lrh          = '0;
    lrh[63:60]   = vl[3:0];
    lrh[59:56]   = 4'h0;             // LVer
    lrh[55:52]   = sl[3:0];
    lrh[49:48]   = 2'b10;            // LNH, IBA local
    lrh[47:32]   = dlid[15:0];
    lrh[26:16]   = pktlen[10:0];
    lrh[15:0]    = slid[15:0];
    return lrh;
  endfunction

  function automatic logic [127:0] set_lrh_vl(logic [127:0] word, int vl);
    word[127:124] = vl[3:0];
    return word;
  endfunction

  // VARIANT CRC

  function automatic logic [31:0] word_dword(logic [127:0] word, int index);
    return word[127 - 32 * index -: 32];
  endfunction

  function automatic logic [127:0] set_word_dword(logic [127:0] word, int index, logic [31:0] dword);
    word[127 - 32 * index -: 32] = dword;
    return word;
  endfunction

  function automatic logic [15:0] vcrc_bit(logic [15:0] crc, logic data_bit);
    logic feedback = crc[15] ^ data_bit;
    crc = {crc[14:0], 1'b0};
    if (feedback) crc = crc ^ 16'h100B;
    return crc;
  endfunction

  // CRC over the first dword_count dwords, MSB of the first byte first
  function automatic logic [15:0] vcrc_of_words(const ref logic [127:0] words[$], input int dword_count);
    logic [15:0] crc = 16'hFFFF;
    for (int d = 0; d < dword_count; d++) begin
      logic [31:0] dword;
      if (d / 4 >= words.size()) break;
      dword = word_dword(words[d / 4], d % 4);
      for (int b = 31; b >= 0; b--) crc = vcrc_bit(crc, dword[b]);
    end
    return crc;
  endfunction

  // VCRC field of a packet held at exactly its LRH length
  function automatic logic [15:0] vcrc_field(const ref logic [127:0] words[$]);
    int pktlen = lrh_pktlen(words[0]);
    int last   = words_for_pktlen(pktlen) - 1;
    logic [31:0] dword = word_dword(words[last], pktlen % 4);
    return dword[31:16];
  endfunction

  function automatic bit vcrc_good(const ref logic [127:0] words[$]);
    int pktlen = lrh_pktlen(words[0]);
    if (words.size() != words_for_pktlen(pktlen)) return 1'b0;
    return vcrc_field(words) == vcrc_of_words(words, pktlen);
  endfunction

  // Write the VCRC dword of a packet that has exactly its LRH length.
  function automatic void vcrc_seal(ref logic [127:0] words[$]);
    int pktlen = lrh_pktlen(words[0]);
    int last   = words_for_pktlen(pktlen) - 1;
    logic [15:0] crc = vcrc_of_words(words, pktlen);
    words[last] = set_word_dword(words[last], pktlen % 4, {crc, 16'h0000});
  endfunction

  // RANDOM NUMBERS

  // xorshift64*, so that both simulators draw the same traffic from one seed
  class tarn_random;
    local logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // inclusive bounds
    function int range(int low, int high);
      logic [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // PACKETS

  // A packet as its sender puts it on the wire, with the faults it carries.
  class tarn_packet;
    int           id = 0;
    int           credit_vl = 0;      // VL the sender charges, -1 for none
    logic [127:0] words[$];       // words in order, VCRC included
    int           send_words = 0;     // words sent before the end delimiter
    bit           end_bad = 0;
    int           cut_block = -1; // data block replaced by cut_with, then no more
    block_t       cut_with = '0;
    bit           ignore_credits = 0;
    string        faults;
    longint       start_row = -1;
    longint       end_row   = -1;
    longint       start_position = -1;

    // Dword 2 carries the id, so every packet starts with a word of its own.
    static function tarn_packet make(int id, int vl, int sl, int dlid, int pktlen, tarn_random random);
      tarn_packet   packet = new();
      logic [31:0]  dwords[$];
      logic [63:0]  lrh = lrh_build(vl, sl, dlid, pktlen, id);
      int           total;
      packet.id        = id;
      packet.credit_vl = (vl == 15) ? -1 : vl;
      dwords.push_back(lrh[63:32]);
      dwords.push_back(lrh[31:0]);
      dwords.push_back(32'(id));
      while (dwords.size() < pktlen) dwords.push_back(random.next());
      dwords.push_back(32'h0);
      total = words_for_pktlen(pktlen) * 4;
      while (dwords.size() < total) dwords.push_back(32'h0);
      for (int w = 0; w < total / 4; w++)
        packet.words.push_back({dwords[4 * w], dwords[4 * w + 1], dwords[4 * w + 2], dwords[4 * w + 3]});
      vcrc_seal(packet.words);
      packet.send_words = packet.words.size();
      return packet;
    endfunction

    function int vl();
      return lrh_vl(words[0]);
    endfunction

    function int pktlen();
      return lrh_pktlen(words[0]);
    endfunction

    function int length_words();
      return words_for_pktlen(pktlen());
    endfunction

    // Complete words that reach the receiver: a cut keeps the words before it.
    function int received_words();
      if (cut_block >= 0) return cut_block / 2;
      return send_words;
    endfunction

    function int wire_blocks();
      return blocks_for_words(send_words);
    endfunction

    function void add_fault(string text);
      faults = (faults.len() == 0) ? text : {faults, ",", text};
    endfunction

    function void flip_bit(int word_index, int bit_index);
      words[word_index][bit_index] = ~words[word_index][bit_index];
    endfunction
  endclass

  // INGRESS EXPECTATION

  typedef enum int {
    FATE_ACCEPT,
    FATE_DISCARD_VL,
    FATE_DISCARD_LENGTH,
    FATE_NO_WORD
  } fate_e;

  typedef struct {
    fate_e fate;
    int    class_index;
    int    length_words;     // W_len from PktLen
    int    ig_words;         // words expected on ig_data
    bit    bad;
    bit    vcrc_error;       // a wrong VCRC that must be counted
    bit    vcrc_error_maybe; // a wrong VCRC that may be counted
    int    abr_vl;           // data VL whose ABR grows, -1 for none
    int    abr_blocks;
  } ingress_outcome_t;

  // Checks 1 and 2 and the verdict. Check 3 needs the region's free space,
  // which only the bench knows, so an accepted outcome may still be dropped.
  function automatic ingress_outcome_t ingress_outcome(tarn_packet packet, int vl_count_code);
    ingress_outcome_t outcome;
    int received = packet.received_words();
    bit clean    = packet.cut_block < 0 && !packet.end_bad;
    int vl;
    int pktlen;

    outcome.fate             = FATE_ACCEPT;
    outcome.class_index      = -1;
    outcome.length_words     = 0;
    outcome.ig_words         = 0;
    outcome.bad              = 1'b0;
    outcome.vcrc_error       = 1'b0;
    outcome.vcrc_error_maybe = 1'b0;
    outcome.abr_vl           = -1;
    outcome.abr_blocks       = 0;

    if (received == 0) begin
      outcome.fate = FATE_NO_WORD;
      return outcome;
    end

    vl     = packet.vl();
    pktlen = packet.pktlen();
    outcome.length_words = words_for_pktlen(pktlen);
    if (!vl_operational(vl, vl_count_code)) begin
      outcome.fate = FATE_DISCARD_VL;
      return outcome;
    end

    outcome.class_index = class_of_vl(vl);
    if (vl != 15) begin
      outcome.abr_vl     = vl;
      outcome.abr_blocks = blocks_for_words(received);
    end
    if (outcome.length_words < 2 || outcome.length_words > mtu_words(outcome.class_index, vl_count_code)) begin
      outcome.fate = FATE_DISCARD_LENGTH;
      return outcome;
    end

    outcome.ig_words = (received < outcome.length_words) ? received : outcome.length_words;
    if (received >= outcome.length_words) begin
      logic [127:0] head[$];
      for (int w = 0; w < outcome.length_words; w++) head.push_back(packet.words[w]);
      if (!vcrc_good(head)) begin
        outcome.vcrc_error_maybe = 1'b1;
        outcome.vcrc_error       = clean && received == outcome.length_words;
      end
    end
    outcome.bad = !clean || received != outcome.length_words || outcome.vcrc_error_maybe;
    return outcome;
  endfunction

  // EGRESS EXPECTATION

  // The words a transmitter must send for an egress packet: the new VL in the
  // LRH and, at the LRH length, a fresh VCRC with zero dwords behind it.
  function automatic void egress_words(const ref logic [127:0] eg_words[$], input int eg_vl,
                                       ref logic [127:0] wire_words[$]);
    int pktlen;
    wire_words = {};
    foreach (eg_words[w]) wire_words.push_back(eg_words[w]);
    if (wire_words.size() == 0) return;
    wire_words[0] = set_lrh_vl(wire_words[0], eg_vl);
    pktlen = lrh_pktlen(wire_words[0]);
    if (wire_words.size() != words_for_pktlen(pktlen)) return;
    for (int d = pktlen % 4 + 1; d < 4; d++)
      wire_words[wire_words.size() - 1] = set_word_dword(wire_words[wire_words.size() - 1], d, 32'h0);
    vcrc_seal(wire_words);
  endfunction

  function automatic bit egress_end_bad(const ref logic [127:0] eg_words[$], input bit eg_bad);
    if (eg_bad) return 1'b1;
    return eg_words.size() != words_for_pktlen(lrh_pktlen(eg_words[0]));
  endfunction

  // BLOCK ENCODER

  // Builds one link's block stream. Position p goes to lane p mod 4 in row p / 4.
  class tarn_block_encoder;
    block_t stream[$];
    longint position = 0;          // stream position of the next block
    longint rows_popped = 0;
    longint last_align_row = -1;
    longint last_end_position = -2;
    int     align_interval = 256;

    function void put(block_t block);
      stream.push_back(block);
      position++;
    endfunction

    function void put_idle();
      put(idle_block());
    endfunction

    function void put_fc(int vl, logic [11:0] fctbs, logic [11:0] fccl);
      put(fc_block(vl, fctbs, fccl));
    endfunction

    function void pad_to_row();
      while (position % 4 != 0) put_idle();
    endfunction

    function void put_align_row();
      pad_to_row();
      for (int lane = 0; lane < LANES; lane++) put(align_block(lane));
      last_align_row = position / 4 - 1;
    endfunction

    function longint row_of_next_block();
      return position / 4;
    endfunction

    // Asks for an ALIGN row before something of extra_rows would pass the interval.
    function bit align_due(int extra_rows);
      return last_align_row < 0 || row_of_next_block() + extra_rows - last_align_row >= align_interval;
    endfunction

    function void put_packet(tarn_packet packet);
      int data_blocks = 2 * packet.send_words;
      if (position % 2 == 0) put_idle();
      packet.start_row      = row_of_next_block();
      packet.start_position = position;
      put(control_block(TYPE_START));
      for (int b = 0; b < data_blocks; b++) begin
        logic [127:0] word = (b / 2 < packet.words.size()) ? packet.words[b / 2] : 128'h0;
        if (b == packet.cut_block) begin
          put(packet.cut_with);
          packet.end_row = row_of_next_block();
          return;
        end
        put(data_block((b % 2 == 0) ? word[127:64] : word[63:0]));
      end
      last_end_position = position;
      put(control_block(packet.end_bad ? TYPE_END_BAD : TYPE_END_GOOD));
      packet.end_row = row_of_next_block();
    endfunction

    function int rows_ready();
      return stream.size() / 4;
    endfunction

    function void pop_row(output block_t row[LANES]);
      for (int lane = 0; lane < LANES; lane++) row[lane] = stream.pop_front();
      rows_popped++;
    endfunction
  endclass

  // LINK PARTNER TRANSMITTER

  typedef struct {
    int     vl;
    int     fccl;
    int     fctbs;
    longint row;
  } fc_sent_t;

  // Sends packets under per-VL credits: FCCL from the receiver's FC blocks
  // against its own FCTBS. VL15 and packets marked ignore_credits go without.
  // Its FC blocks follow the port's rule in its own core cycles. A VL whose
  // FCCL changed, or that was last sent fc_refresh_cycles ago, is chosen
  // fc_spacing_cycles after the last FC block went. The block takes the next
  // free position, and between back-to-back packets it goes ahead of the next
  // START once it has waited fc_wait_cycles.
  class tarn_link_partner;
    tarn_block_encoder encoder = new();
    int         vl_count_code = 0;
    bit         credit_known[4] = '{default: 0};
    int         fccl[4] = '{default: 0};
    int         fctbs[4] = '{default: 0};
    tarn_fifo #(tarn_packet) pending[CLASSES];
    tarn_packet committed[$];      // packets put on the wire, in order
    fc_sent_t   fc_sent[$];        // FC blocks put on the wire
    int         advertise[4] = '{default: 0};      // FCCL that this partner's receiver offers
    real        cycles_per_row = 2.56;
    real        fc_spacing_cycles = 8.0;
    real        fc_wait_cycles = 32.0;
    real        fc_refresh_cycles = 256.0;
    int         fc_waiting_vl = -1;
    real        fc_waiting_since = 0.0;          // cycle at which it was chosen
    real        last_fc_cycle = -1.0e6;
    int         last_sent_value[4] = '{default: 0};
    real        last_sent_cycle[4] = '{default: 0.0};
    bit         force_align = 0;
    int         fc_turn = 0;
    int         next_class = 0;
    bit         packets_enabled = 1'b1;
    bit         fc_enabled = 1'b1;
    longint     credit_stall_rows = 0;
    longint     idle_rows = 0;

    function new();
      foreach (pending[c]) pending[c] = new();
      reset_credits();
      forget_fc();
    endfunction

    function void reset_credits();
      for (int v = 0; v < 4; v++) begin
        credit_known[v] = 1'b0;
        fccl[v]         = 0;
        fctbs[v]        = 0;
      end
    endfunction

    function void forget_fc();
      for (int v = 0; v < 4; v++) begin
        last_sent_value[v] = -1;
        last_sent_cycle[v] = -1.0e6;
      end
      fc_waiting_vl = -1;
    endfunction

    function void receive_fc(int vl, int value);
      if (vl < 0 || vl > 3) return;
      credit_known[vl] = 1'b1;
      fccl[vl]         = value;
    endfunction

    function int credits(int vl);
      if (!credit_known[vl]) return 0;
      return credits_left(fccl[vl], fctbs[vl]);
    endfunction

    function void queue_packet(tarn_packet packet);
      int class_index = (packet.credit_vl < 0) ? CLASS_VL15 : packet.credit_vl;
      pending[class_index].push_back(packet);
    endfunction

    function int pending_count();
      int total = 0;
      for (int c = 0; c < CLASSES; c++) total += pending[c].size();
      return total;
    endfunction

    function bit may_send(tarn_packet packet);
      if (packet.ignore_credits || packet.credit_vl < 0) return 1'b1;
      return credits(packet.credit_vl) >= packet.wire_blocks();
    endfunction

    // VL15 first, then the data classes in turn.
    function tarn_packet choose();
      if (pending[CLASS_VL15].size() > 0) return pending[CLASS_VL15].pop_front();
      for (int k = 0; k < 4; k++) begin
        int c = (next_class + k) % 4;
        if (pending[c].size() > 0 && may_send(pending[c].front())) begin
          next_class = (c + 1) % 4;
          return pending[c].pop_front();
        end
      end
      return null;
    endfunction

    // core cycle at which a stream position leaves
    function real cycle_of(longint position);
      return position * cycles_per_row / LANES;
    endfunction

    function void put_fc(int vl, int value);
      longint row = encoder.row_of_next_block();
      last_fc_cycle = cycle_of(encoder.position);
      encoder.put_fc(vl, 12'(fctbs[vl % 4]), 12'(value));
      fc_sent.push_back('{vl: vl, fccl: value % CREDIT_MODULUS, fctbs: fctbs[vl % 4], row: row});
    endfunction

    // Runs once a row, as the row leaves, and picks the VL of the next FC
    // block, which then waits for a position. The block counts as chosen no
    // earlier than the spacing allows, which may fall inside the row.
    function void choose_fc();
      real row_cycle = cycle_of(LANES * encoder.rows_popped);
      real earliest  = last_fc_cycle + fc_spacing_cycles;
      int  count     = data_vls(vl_count_code);
      if (!fc_enabled || fc_waiting_vl >= 0 || earliest >= row_cycle + cycles_per_row) return;
      if (earliest < row_cycle) earliest = row_cycle;
      for (int k = 0; k < count; k++) begin
        int v = (fc_turn + k) % count;
        if (advertise[v] != last_sent_value[v] || earliest - last_sent_cycle[v] >= fc_refresh_cycles) begin
          fc_waiting_vl    = v;
          fc_waiting_since = earliest;
          fc_turn          = (v + 1) % count;
          return;
        end
      end
    endfunction

    // Two FC blocks in one word slot, for the VL in turn and the next one.
    function void put_fc_pair();
      int count = data_vls(vl_count_code);
      int first = fc_turn % count;
      int second = (first + 1) % count;
      if (encoder.position % 2 == 1) encoder.put_idle();
      put_fc(first, advertise[first]);
      put_fc(second, advertise[second]);
      last_sent_value[first]  = advertise[first];
      last_sent_value[second] = advertise[second];
    endfunction

    function void send_waiting_fc();
      int v = fc_waiting_vl;
      last_sent_cycle[v] = cycle_of(encoder.position);
      put_fc(v, advertise[v]);
      last_sent_value[v] = advertise[v];
      fc_waiting_vl      = -1;
    endfunction

    // A waiting FC block that has been chosen by the next position.
    function bit fc_ready();
      return fc_waiting_vl >= 0 && cycle_of(encoder.position) >= fc_waiting_since;
    endfunction

    // Puts the next packet, with the waiting FC block ahead of it where the
    // rule lets it go. Right behind an END the block costs a slot, so it goes
    // there only after its wait. At an even position it takes the IDLE that
    // would come before the START, and an ALIGN row brings IDLE padding, so
    // in both cases it goes at once.
    function void put_packet_and_fc(tarn_packet packet);
      int rows         = (2 * packet.send_words + 4) / 4 + 1;
      bit align        = encoder.align_due(rows);
      bit back_to_back = encoder.position == encoder.last_end_position + 1;
      if (fc_ready()) begin
        if (align || (!back_to_back && encoder.position % 2 == 0) ||
            cycle_of(encoder.position) - fc_waiting_since >= fc_wait_cycles)
          send_waiting_fc();
      end
      if (align) encoder.put_align_row();
      encoder.put_packet(packet);
      if (packet.credit_vl >= 0)
        fctbs[packet.credit_vl] = (fctbs[packet.credit_vl] + packet.wire_blocks()) % CREDIT_MODULUS;
      committed.push_back(packet);
    endfunction

    // Fills the encoder until one row is ready, then returns it.
    function void next_row(output block_t row[LANES]);
      choose_fc();
      while (encoder.rows_ready() == 0) begin
        tarn_packet packet;
        if (force_align) begin
          encoder.put_align_row();
          force_align = 1'b0;
        end
        packet = null;
        if (packets_enabled) packet = choose();
        if (packet != null) put_packet_and_fc(packet);
        else begin
          if (packets_enabled && pending_count() > 0) credit_stall_rows++;
          else idle_rows++;
          if (fc_waiting_vl >= 0) begin
            longint row_end = LANES * (encoder.rows_popped + 1);
            while (!fc_ready() && encoder.position < row_end) encoder.put_idle();
            if (fc_ready()) send_waiting_fc();
          end
          if (encoder.rows_ready() == 0) begin
            if (encoder.align_due(1)) encoder.put_align_row();
            else begin
              encoder.put_idle();
              encoder.pad_to_row();
            end
          end
        end
      end
      encoder.pop_row(row);
    endfunction
  endclass

  // LINK RECEIVER

  typedef enum int {
    END_GOOD,
    END_BAD,
    END_TRUNCATED
  } end_kind_e;

  typedef struct {
    logic [127:0] words[$];
    end_kind_e    end_kind;
    string        cause;       // what truncated it
    longint       start_position;
    realtime      start_time;
    realtime      end_time;
  } received_packet_t;

  typedef struct {
    int          vl;
    logic [11:0] fctbs;
    logic [11:0] fccl;
    longint      position;
    realtime     time_seen;
  } fc_seen_t;

  // Drops FILL per lane, deskews on ALIGN rows, then frames the stream.
  class tarn_link_receiver;
    string            name;
    tarn_fifo #(block_t) lane_queue[LANES];
    bit               aligned = 0;
    longint           position = 0;          // since the last alignment
    longint           rows = 0;              // stream rows since alignment
    longint           rows_since_align = 0;
    longint           max_rows_between_align = 0;
    longint           align_rows = 0;
    longint           alignments = 0;
    bit               in_packet = 0;
    logic [63:0]      half_word = '0;
    received_packet_t current;
    received_packet_t packets[$];
    fc_seen_t         fc_blocks[$];
    string            faults[$];
    realtime          now = 0.0;
    int               skew_limit = 16;

    function new(string name);
      this.name = name;
      foreach (lane_queue[lane]) lane_queue[lane] = new();
    endfunction

    function void fault(string text);
      faults.push_back($sformatf("%s: %s", name, text));
    endfunction

    function void lose_alignment(string cause);
      if (in_packet) finish(END_TRUNCATED, cause);
      aligned = 1'b0;
      for (int lane = 0; lane < LANES; lane++) lane_queue[lane].clear();
    endfunction

    // One clock of all four lanes.
    function void push(block_t blocks[LANES]);
      for (int lane = 0; lane < LANES; lane++)
        if (block_kind(blocks[lane]) != KIND_FILL) lane_queue[lane].push_back(blocks[lane]);
      if (!aligned) search_alignment();
      while (aligned && rows_waiting()) take_row();
    endfunction

    function bit rows_waiting();
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() == 0) return 1'b0;
      return 1'b1;
    endfunction

    function bit is_align_for(block_t block, int lane);
      return block_kind(block) == KIND_ALIGN && align_lane(block) == lane;
    endfunction

    // Each lane drops blocks until its own ALIGN is at its head.
    function void search_alignment();
      bit all_heads = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() > 0 && !is_align_for(lane_queue[lane].front(), lane))
          void'(lane_queue[lane].pop_front());
        if (lane_queue[lane].size() == 0) all_heads = 1'b0;
      end
      if (!all_heads) return;
      aligned          = 1'b1;
      alignments++;
      position         = 0;
      rows             = 0;
      rows_since_align = 0;
    endfunction

    function void take_row();
      block_t row[LANES];
      int     align_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        row[lane] = lane_queue[lane].pop_front();
        if (block_kind(row[lane]) == KIND_ALIGN) align_count++;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() > skew_limit) begin
          fault($sformatf("lane %0d runs %0d blocks ahead", lane, lane_queue[lane].size()));
          lose_alignment("lane skew");
          return;
        end
      rows++;
      if (align_count > 0) begin
        for (int lane = 0; lane < LANES; lane++)
          if (!is_align_for(row[lane], lane)) begin
            fault($sformatf("broken ALIGN row (lane %0d %s)", lane, kind_name(block_kind(row[lane]))));
            lose_alignment("broken ALIGN row");
            return;
          end
        if (in_packet) begin
          fault("ALIGN row inside a packet");
          finish(END_TRUNCATED, "ALIGN row");
        end
        if (rows_since_align > max_rows_between_align) max_rows_between_align = rows_since_align;
        rows_since_align = 0;
        align_rows++;
        position += LANES;
        return;
      end
      rows_since_align++;
      for (int lane = 0; lane < LANES; lane++) begin
        take_block(row[lane]);
        position++;
      end
    endfunction

    function void finish(end_kind_e kind, string cause);
      current.end_kind = kind;
      current.cause    = cause;
      current.end_time = now;
      packets.push_back(current);
      in_packet = 1'b0;
    endfunction

    function void take_block(block_t block);
      block_kind_e kind = block_kind(block);
      bit          odd  = position % 2 == 1;
      if (in_packet) begin
        if (kind == KIND_DATA) begin
          if (!odd) half_word = block.payload;
          else current.words.push_back({half_word, block.payload});
          return;
        end
        if ((kind == KIND_END_GOOD || kind == KIND_END_BAD) && !odd) begin
          finish(kind == KIND_END_GOOD ? END_GOOD : END_BAD, "");
          return;
        end
        finish(END_TRUNCATED, $sformatf("%s at position %0d", kind_name(kind), position));
      end
      case (kind)
        KIND_IDLE: ;
        KIND_FC:
          fc_blocks.push_back('{vl: fc_vl(block), fctbs: fc_fctbs(block), fccl: fc_fccl(block),
                                position: position, time_seen: now});
        KIND_START:
          if (odd) begin
            in_packet              = 1'b1;
            current.words          = {};
            current.start_position = position;
            current.start_time     = now;
            current.cause          = "";
          end else fault($sformatf("START at even position %0d", position));
        default: fault($sformatf("%s outside a packet at position %0d", kind_name(kind), position));
      endcase
    endfunction
  endclass

  // LINK PARTNER RECEIVE BUFFER

  typedef struct {
    realtime due;
    int      vl;
  } block_release_t;

  // The partner's buffer for what we transmit, kept as the port keeps its
  // own. A block is taken at its first word and freed a read delay after its
  // last word, so FCCL moves block by block. Each packet draws its delay, and
  // blocks are freed in the order they were taken.
  class tarn_partner_buffer;
    int      abr[4] = '{default: 0};
    int      free_blocks[4] = '{default: 0};
    realtime delay_min = 10.0;
    realtime delay_max = 40.0;
    tarn_random random;
    tarn_fifo #(block_release_t) releases = new();
    realtime last_due = 0.0;
    longint  open_start = -1;           // start position of the packet being taken
    int      open_vl = -1;
    int      open_words = 0;
    int      open_free = 0;             // free blocks of its VL before its first word
    realtime open_delay = 0.0;

    function new(tarn_random random, realtime delay_min, realtime delay_max);
      this.random    = random;
      this.delay_min = delay_min;
      this.delay_max = delay_max;
    endfunction

    function int fccl(int vl);
      return (abr[vl] + free_blocks[vl]) % CREDIT_MODULUS;
    endfunction

    function void free_later(int vl, realtime now);
      realtime due = now + open_delay;
      if (due < last_due) due = last_due;
      last_due = due;
      releases.push_back('{due: due, vl: vl});
    endfunction

    // Takes the words of the packet at start_position that came since the last call.
    function void take_words(longint start_position, const ref logic [127:0] words[$], input realtime now);
      if (start_position != open_start) begin
        open_start = start_position;
        open_vl    = -1;
        open_words = 0;
        open_delay = delay_min + (delay_max - delay_min) * random.range(0, 1000) / 1000.0;
      end
      for (int w = open_words; w < words.size(); w++) begin
        if (w == 0) begin
          open_vl = lrh_vl(words[0]);
          if (open_vl < 4) open_free = free_blocks[open_vl];
        end
        if (open_vl > 3) continue;
        if (w % 4 == 0) begin
          free_blocks[open_vl]--;
          abr[open_vl]++;
        end
        if (w % 4 == 3) free_later(open_vl, now);
      end
      open_words = words.size();
    endfunction

    // Ends a packet, its remaining words taken only when take_rest is set.
    // Returns the blocks free on its VL before its first word, or -1 for a
    // packet that took none.
    function int finish(received_packet_t packet, bit take_rest, realtime now);
      int free_before;
      if (take_rest) take_words(packet.start_position, packet.words, now);
      free_before = -1;
      if (packet.start_position == open_start && open_vl >= 0 && open_vl < 4 && open_words > 0) begin
        if (open_words % 4 != 0) free_later(open_vl, now);
        free_before = open_free;
      end
      open_start = -1;
      return free_before;
    endfunction

    function void release_due(realtime now);
      while (releases.size() > 0 && releases.front().due <= now) begin
        block_release_t entry = releases.pop_front();
        free_blocks[entry.vl]++;
      end
    endfunction
  endclass

  // SCOREBOARD

  // Failures are grouped by their text with the numbers taken out, and the
  // first few of each kind are shown.
  class tarn_scoreboard;
    string name;
    int    errors = 0;
    int    checks = 0;
    int    shown_per_kind = 3;
    int    kind_count [string] = '{default: 0};
    string kind_example [string];

    function new(string name);
      this.name = name;
    endfunction

    // Words that hold a digit (numbers, hex data) become '#'.
    static function string kind_of(string text);
      string kind = "";
      string token = "";
      bit    has_digit = 1'b0;
      for (int k = 0; k <= text.len(); k++) begin
        byte character = (k < text.len()) ? text[k] : 8'h20;
        bit  word_part = (character >= "0" && character <= "9") || (character >= "a" && character <= "z") ||
                         (character >= "A" && character <= "Z") || character == "_";
        if (word_part) begin
          token = {token, string'(character)};
          if (character >= "0" && character <= "9") has_digit = 1'b1;
        end else begin
          kind      = {kind, has_digit ? "#" : token};
          if (k < text.len()) kind = {kind, string'(character)};
          token     = "";
          has_digit = 1'b0;
        end
      end
      return kind;
    endfunction

    function void fail(string text);
      string kind = kind_of(text);
      errors++;
      if (!kind_count.exists(kind)) begin
        kind_count[kind]   = 0;
        kind_example[kind] = text;
      end
      kind_count[kind]++;
      if (kind_count[kind] <= shown_per_kind) $display("%0.1f ns ERROR %s: %s", $realtime, name, text);
    endfunction

    function void summary();
      foreach (kind_count[kind])
        $display("SUMMARY %s: %0d x %s", name, kind_count[kind], kind_example[kind]);
    endfunction

    function void check(bit condition, string text);
      checks++;
      if (!condition) fail(text);
    endfunction

    function void check_value(int actual, int expected, string what);
      checks++;
      if (actual != expected) fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    endfunction

    // Compares word lists; skip_dword >= 0 leaves out that dword of the last word.
    function bit same_words(const ref logic [127:0] expected[$], const ref logic [127:0] actual[$],
                            input int skip_dword, input string what);
      checks++;
      if (expected.size() != actual.size()) begin
        fail($sformatf("%s has %0d words, expected %0d", what, actual.size(), expected.size()));
        return 1'b0;
      end
      foreach (expected[w]) begin
        logic [127:0] e = expected[w];
        logic [127:0] a = actual[w];
        if (skip_dword >= 0 && w == expected.size() - 1) begin
          e = set_word_dword(e, skip_dword, 32'h0);
          a = set_word_dword(a, skip_dword, 32'h0);
        end
        if (a !== e) begin
          fail($sformatf("%s word %0d is %032h, expected %032h", what, w, a, e));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  // PORT CREDIT MODEL

  // FCCL that the port must advertise, ABR plus free blocks of the region,
  // kept unwrapped with one history entry a cycle so that an FC block can be
  // matched against the values of the cycles around its snapshot. ABR counts
  // blocks as they arrive and takes the partner's FCTBS from its FC blocks.
  class tarn_port_credit_model;
    int     vl_count_code = 0;
    int     abr[4] = '{default: 0};
    int     free_blocks[CLASSES] = '{default: 0};
    int     uncertain[4] = '{default: 0};        // ABR blocks that lost packets may have added
    tarn_fifo #(int) history[4];
    longint history_first_cycle = 0;
    int     history_length = 1024;

    function new();
      foreach (history[v]) history[v] = new();
    endfunction

    function void core_reset(longint cycle);
      for (int v = 0; v < 4; v++) begin
        abr[v]       = 0;
        uncertain[v] = 0;
        history[v].clear();
      end
      history_first_cycle = cycle + 1;
    endfunction

    // cfg_enable rising sets the regions and clears ABR
    function void enable(int vl_count_code);
      this.vl_count_code = vl_count_code;
      for (int c = 0; c < CLASSES; c++) free_blocks[c] = region_blocks(c, vl_count_code);
      for (int v = 0; v < 4; v++) begin
        abr[v]       = 0;
        uncertain[v] = 0;
      end
    endfunction

    function int value(int vl);
      return abr[vl] + free_blocks[vl];
    endfunction

    function int fccl(int vl);
      return value(vl) % CREDIT_MODULUS;
    endfunction

    function void blocks_arrived(int vl, int blocks);
      if (vl >= 0 && vl < 4) abr[vl] += blocks;
    endfunction

    // An FC block from the partner sets ABR to its FCTBS, which settles
    // whatever lost blocks had left uncertain.
    function void partner_fctbs(int vl, int fctbs);
      int step;
      if (vl < 0 || vl > 3) return;
      step = credit_difference(fctbs, abr[vl] % CREDIT_MODULUS);
      if (step > CREDIT_MODULUS / 2) step -= CREDIT_MODULUS;
      abr[vl]      += step;
      uncertain[vl] = 0;
    endfunction

    function void packet_lost(int vl, int blocks);
      if (vl >= 0 && vl < 4) uncertain[vl] += blocks;
    endfunction

    function void block_written(int class_index);
      if (class_index >= 0 && class_index < CLASSES) free_blocks[class_index]--;
    endfunction

    function void released(int class_index, int blocks);
      if (class_index >= 0 && class_index < CLASSES) free_blocks[class_index] += blocks;
    endfunction

    // once a cycle, after that cycle's changes
    function void record(longint cycle);
      if (history[0].size() == 0) history_first_cycle = cycle;
      for (int v = 0; v < 4; v++) begin
        history[v].push_back(value(v));
        if (history[v].size() > history_length) void'(history[v].pop_front());
      end
      if (history[0].size() == history_length) history_first_cycle = cycle - history_length + 1;
    endfunction

    function bit covers(longint from_cycle);
      return history[0].size() > 0 && from_cycle >= history_first_cycle;
    endfunction

    // An observed FCCL must lie between the lowest and highest model value of
    // the window, the highest raised by what lost packets may have added.
    function bit plausible(int vl, int observed, longint from_cycle, longint to_cycle,
                           output int low, output int high);
      bit any = 1'b0;
      int unwrapped;
      low  = 0;
      high = 0;
      for (int k = 0; k < history[vl].size(); k++) begin
        longint cycle = history_first_cycle + k;
        int     entry = history[vl].at(k);
        if (cycle < from_cycle || cycle > to_cycle) continue;
        if (!any || entry < low) low = entry;
        if (!any || entry > high) high = entry;
        any = 1'b1;
      end
      if (!any) return 1'b1;
      high += uncertain[vl];
      unwrapped = high - credit_difference(high, observed);
      return unwrapped >= low;
    endfunction
  endclass

endpackage
