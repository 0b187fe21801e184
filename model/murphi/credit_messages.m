-- CONSTANTS

const
  WORDS_PER_BLOCK: 2;   -- a credit block is four words in the design
  MIN_WORDS: 2;
  MTU_WORDS: 3;
  MTU_BLOCKS: 2;
  VL_COUNT: 2;
  RX_REGION: 2;         -- blocks of one receive VL region
  TX_REGION: 2;         -- blocks of one VL at the output's link partner
  CREDIT_MOD: 16;       -- 4096 in the design
  SMP: 1;               -- class 1 of the output stands for VL15, outside credit flow control
  SEQ_MOD: 2;
  FIFO_WORDS: 2;        -- downlink FIFO, 8 words in the design
  LINK_SLOTS: 2;        -- messages in flight on one central link direction

  -- The two sides meet at the class queues. Each run checks one side, and the other
  -- side is replaced by its most general behaviour at the queues.
  CHECK_RECEIVE: true;
  CHECK_OUTPUT: true;

  WIRE_ERRORS: true;

  -- Proposed fixes. Setting one to false gives the protocol as the contract writes it.
  WINDOW_COMPARE: true;
  ABR_SYNC: true;
  LONG_LINK_DOWN: true;
  DROP_FLAG: true;

-- TYPES

type
  vl_t: 0..VL_COUNT-1;
  credit_t: 0..CREDIT_MOD-1;
  words_t: 0..MTU_WORDS;
  length_t: MIN_WORDS..MTU_WORDS;
  packet_blocks_t: 1..MTU_BLOCKS;
  seq_t: 0..SEQ_MOD-1;
  rx_block_t: 0..RX_REGION-1;
  rx_count_t: 0..RX_REGION;
  tx_count_t: 0..TX_REGION;
  fifo_count_t: 0..FIFO_WORDS;
  link_count_t: 0..LINK_SLOTS;
  reserve_t: 0..2*MTU_BLOCKS;

  wire_error_t: enum { CLEAN, LOST_START, INTRUDER, TRUNCATED };
  egress_t: enum { IDLE, LOCAL, DOWNLINK };
  up_kind_t: enum { CREDIT, PERMIT };
  down_kind_t: enum { WORD, LINK };

  stored_packet_t: record
    seq: seq_t;
    expected_blocks: packet_blocks_t;
    words: 1..MTU_WORDS;
  end;

  class_queue_t: record
    count: rx_count_t;
    entry: array [rx_block_t] of stored_packet_t;
  end;

  down_message_t: record
    kind: down_kind_t;
    class: vl_t;        -- WORD
    index: 0..MTU_WORDS-1;
    sop: boolean;
    eop: boolean;
    up: boolean;        -- LINK
  end;

  up_message_t: record
    kind: up_kind_t;
    class: vl_t;        -- PERMIT
  end;

  fifo_word_t: record
    class: vl_t;
    index: 0..MTU_WORDS-1;
    sop: boolean;
    eop: boolean;
  end;

-- STATE

var
  -- link partner sending to the input port
  a_fctbs: array [vl_t] of credit_t;
  a_fccl: array [vl_t] of credit_t;
  a_has_fc: array [vl_t] of boolean;
  a_open: boolean;
  a_length: length_t;         -- W_len from PktLen
  a_wire_words: words_t;
  a_sent_words: words_t;
  a_error: wire_error_t;

  -- input port ingress and VL buffer
  rx_open: boolean;
  rx_vl: vl_t;
  rx_length: length_t;
  rx_words: words_t;
  rx_accepted: boolean;
  rx_clean: boolean;
  abr: array [vl_t] of credit_t;
  free: array [vl_t] of rx_count_t;
  block_used: array [vl_t] of array [rx_block_t] of boolean;
  write_block: array [vl_t] of rx_block_t;
  read_block: array [vl_t] of rx_block_t;
  queue: array [vl_t] of class_queue_t;
  arrival_seq: array [vl_t] of seq_t;
  phantom: array [vl_t] of boolean;    -- ABR holds blocks of a packet whose VL field was hit
  region_hit: array [vl_t] of boolean; -- such a packet may still hold blocks or credits
  error_pending: boolean;              -- one wire error between FC blocks from the partner

  -- output arbiter
  tx_ready: boolean;
  sent: array [vl_t] of credit_t;
  reserved: array [vl_t] of reserve_t;
  permit_out: array [vl_t] of boolean;
  permit_used: array [vl_t] of boolean;
  permit_drop: array [vl_t] of boolean;
  egress: egress_t;
  egress_vl: vl_t;
  egress_words: words_t;
  egress_seq: seq_t;
  egress_reserved: 0..MTU_BLOCKS;
  egress_drop: boolean;
  local_stored: words_t;

  -- downlink, output side
  dn_peer_up: boolean;
  dn_credits_owed: fifo_count_t;
  fifo_count: fifo_count_t;
  fifo: array [0..FIFO_WORDS-1] of fifo_word_t;

  -- central link channels
  down_count: link_count_t;
  down_link: array [0..LINK_SLOTS-1] of down_message_t;
  up_count: link_count_t;
  up_link: array [0..LINK_SLOTS-1] of up_message_t;

  -- central stage
  cs_up: boolean;
  cs_waiting: array [vl_t] of boolean;
  cs_length: array [vl_t] of length_t;
  cs_permit: array [vl_t] of boolean;
  cs_credits: fifo_count_t;
  cs_open: boolean;
  cs_class: vl_t;
  cs_words: words_t;
  cs_total: length_t;

  -- link partner of the output
  b_used: array [vl_t] of tx_count_t;
  b_abr: array [vl_t] of credit_t;
  b_expect_local: array [vl_t] of seq_t;

-- FUNCTIONS

function blocks(words: words_t): 0..MTU_BLOCKS;
begin
  return (words + WORDS_PER_BLOCK - 1) / WORDS_PER_BLOCK;
end;

function wrap(value: -3*CREDIT_MOD..3*CREDIT_MOD): credit_t;
begin
  return (value + 3 * CREDIT_MOD) % CREDIT_MOD;
end;

-- The contract compares (FCCL - FCTBS) mod 4096 >= b. The window form counts a
-- negative difference as no credit, as InfiniBand does.
function partner_limit(vl: vl_t): credit_t;
begin
  return wrap(b_abr[vl] + TX_REGION - b_used[vl]);
end;

function has_credit(limit: credit_t; used: credit_t; need: 0..2*MTU_BLOCKS): boolean;
begin
  if WINDOW_COMPARE then
    return wrap(limit - used - need) <= CREDIT_MOD / 2;
  else
    return wrap(limit - used) >= need;
  endif;
end;

function blocks_in_use(vl: vl_t): rx_count_t;
var count: rx_count_t;
begin
  count := 0;
  for b: rx_block_t do
    if block_used[vl][b] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Only differences of the credit counters matter, so each VL's counters are shifted
-- together to hold ABR and the sent count at zero. This removes the free-running offset
-- from the state.
procedure normalize();
var offset: credit_t;
begin
  for v: vl_t do
    offset := abr[v];
    abr[v] := 0;
    a_fctbs[v] := wrap(a_fctbs[v] - offset);
    a_fccl[v] := wrap(a_fccl[v] - offset);
    offset := sent[v];
    sent[v] := 0;
    b_abr[v] := wrap(b_abr[v] - offset);
  endfor;
end;

procedure push_up(kind: up_kind_t; class: vl_t);
begin
  assert up_count < LINK_SLOTS "up link full";
  up_link[up_count].kind := kind;
  if kind = PERMIT then
    up_link[up_count].class := class;
  endif;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: 0..LINK_SLOTS-2 do
    up_link[i] := up_link[i+1];
  endfor;
  undefine up_link[LINK_SLOTS-1];
  up_count := up_count - 1;
end;

procedure pop_down();
begin
  for i: 0..LINK_SLOTS-2 do
    down_link[i] := down_link[i+1];
  endfor;
  undefine down_link[LINK_SLOTS-1];
  down_count := down_count - 1;
end;

procedure push_link_bit(up: boolean);
begin
  assert down_count < LINK_SLOTS "down link full";
  undefine down_link[down_count];
  down_link[down_count].kind := LINK;
  down_link[down_count].up := up;
  down_count := down_count + 1;
end;

-- partner of the output takes a packet
procedure deliver(vl: vl_t; words: words_t; seq: seq_t; local: boolean);
begin
  if vl != SMP then
    assert b_used[vl] + blocks(words) <= TX_REGION "output partner overrun";
    b_used[vl] := b_used[vl] + blocks(words);
    b_abr[vl] := wrap(b_abr[vl] + blocks(words));
  endif;
  if local then
    assert seq = b_expect_local[vl] "local packets out of order";
    b_expect_local[vl] := (seq + 1) % SEQ_MOD;
  endif;
end;

procedure settle(vl: vl_t; reservation: 0..MTU_BLOCKS; words: words_t);
begin
  assert reserved[vl] >= reservation "reservation settled twice";
  reserved[vl] := reserved[vl] - reservation;
  if vl != SMP then
    sent[vl] := wrap(sent[vl] + blocks(words));
  endif;
end;

-- releases the head packet of a class queue and its blocks
procedure release_head(vl: vl_t; delivered: boolean);
var count: 0..MTU_BLOCKS;
begin
  if !delivered then
    assert queue[vl].entry[0].seq = b_expect_local[vl] "local packets out of order";
    b_expect_local[vl] := (b_expect_local[vl] + 1) % SEQ_MOD;
  endif;
  count := blocks(queue[vl].entry[0].words);
  for k: 1..MTU_BLOCKS do
    if k <= count then
      assert block_used[vl][read_block[vl]] "released block not in use";
      block_used[vl][read_block[vl]] := false;
      read_block[vl] := (read_block[vl] + 1) % RX_REGION;
    endif;
  endfor;
  free[vl] := free[vl] + count;
  for i: 0..RX_REGION-2 do
    queue[vl].entry[i] := queue[vl].entry[i+1];
  endfor;
  undefine queue[vl].entry[RX_REGION-1];
  queue[vl].count := queue[vl].count - 1;
end;

procedure close_egress();
begin
  egress := IDLE;
  undefine egress_vl;
  undefine egress_words;
  undefine egress_seq;
  undefine egress_reserved;
  undefine egress_drop;
  undefine local_stored;
end;

-- START STATE

startstate
begin
  for v: vl_t do
    a_fctbs[v] := 0;
    a_fccl[v] := 0;
    a_has_fc[v] := false;
    abr[v] := 0;
    free[v] := RX_REGION;
    for b: rx_block_t do
      block_used[v][b] := false;
    endfor;
    write_block[v] := 0;
    read_block[v] := 0;
    queue[v].count := 0;
    undefine queue[v].entry;
    sent[v] := 0;
    reserved[v] := 0;
    permit_out[v] := false;
    permit_used[v] := false;
    permit_drop[v] := false;
    cs_waiting[v] := false;
    undefine cs_length[v];
    cs_permit[v] := false;
    b_used[v] := 0;
    b_abr[v] := 0;
    b_expect_local[v] := 0;
    arrival_seq[v] := 0;
    phantom[v] := false;
  endfor;

  error_pending := false;
  a_open := false;
  undefine a_length;
  undefine a_wire_words;
  undefine a_sent_words;
  undefine a_error;

  rx_open := false;
  undefine rx_vl;
  undefine rx_length;
  undefine rx_words;
  undefine rx_accepted;
  undefine rx_clean;

  tx_ready := true;
  egress := IDLE;
  undefine egress_vl;
  undefine egress_words;
  undefine egress_seq;
  undefine egress_reserved;
  undefine egress_drop;
  undefine local_stored;

  dn_peer_up := false;
  dn_credits_owed := 0;
  fifo_count := 0;
  undefine fifo;
  down_count := 0;
  undefine down_link;
  up_count := 0;
  undefine up_link;

  cs_up := false;
  cs_credits := 0;
  cs_open := false;
  undefine cs_class;
  undefine cs_words;
  undefine cs_total;
end;

-- RECEIVE LINK

-- The receive side is checked on VL0 alone. A packet whose VL field is hit is lost to
-- its own VL (LOST_START) and arrives uncounted on another (INTRUDER).
ruleset length: length_t; fault: wire_error_t do
  rule "partner starts packet"
    CHECK_RECEIVE &
    !a_open & (fault = INTRUDER | a_has_fc[0] & has_credit(a_fccl[0], a_fctbs[0], blocks(length)))
    & (fault = CLEAN | WIRE_ERRORS & !error_pending)
  ==>
  begin
    a_open := true;
    a_length := length;
    a_wire_words := length;
    if fault = TRUNCATED then
      a_wire_words := length - 1;
    endif;
    a_sent_words := 0;
    a_error := fault;
    if fault != CLEAN then
      error_pending := true;
    endif;
    if fault != INTRUDER then
      a_fctbs[0] := wrap(a_fctbs[0] + blocks(length));
    endif;
    normalize();
  end;
endruleset;

rule "wire word"
  CHECK_RECEIVE &
  a_open
==>
var start_block: boolean;
begin
  -- first word and the parser checks
  if a_sent_words = 0 & a_error != LOST_START then
    rx_open := true;
    rx_vl := 0;
    rx_length := a_length;
    rx_words := 0;
    rx_clean := a_error = CLEAN;
    rx_accepted := blocks(a_length) <= free[0];
    assert rx_accepted | !rx_clean | region_hit[0] "packet sent within credits was discarded";
  endif;

  -- store as words arrive
  if rx_open then
    start_block := rx_words % WORDS_PER_BLOCK = 0;
    if rx_accepted & start_block & rx_words < rx_length then
      assert free[rx_vl] > 0 "block allocated with no free block";
      assert !block_used[rx_vl][write_block[rx_vl]] "block used twice";
      block_used[rx_vl][write_block[rx_vl]] := true;
      write_block[rx_vl] := (write_block[rx_vl] + 1) % RX_REGION;
      free[rx_vl] := free[rx_vl] - 1;
    endif;
    rx_words := rx_words + 1;
  endif;
  a_sent_words := a_sent_words + 1;

  -- end of packet
  if a_sent_words = a_wire_words then
    if rx_open then
      abr[rx_vl] := wrap(abr[rx_vl] + blocks(rx_words));
      if a_error = INTRUDER then
        phantom[rx_vl] := true;
        region_hit[rx_vl] := true;
      endif;
      if rx_accepted then
        queue[rx_vl].entry[queue[rx_vl].count].seq := arrival_seq[rx_vl];
        arrival_seq[rx_vl] := (arrival_seq[rx_vl] + 1) % SEQ_MOD;
        queue[rx_vl].entry[queue[rx_vl].count].expected_blocks := blocks(rx_length);
        queue[rx_vl].entry[queue[rx_vl].count].words := rx_words;
        queue[rx_vl].count := queue[rx_vl].count + 1;
      endif;
    endif;
    a_open := false;
    undefine a_length;
    undefine a_wire_words;
    undefine a_sent_words;
    undefine a_error;
    rx_open := false;
    undefine rx_vl;
    undefine rx_length;
    undefine rx_words;
    undefine rx_accepted;
    undefine rx_clean;
  endif;
  normalize();
end;

ruleset v: 0..0 do
  rule "FC block to partner"
    CHECK_RECEIVE &
    true
  ==>
  begin
    a_fccl[v] := wrap(abr[v] + free[v]);
    a_has_fc[v] := true;
    if !phantom[v] & free[v] = RX_REGION & !rx_open then
      region_hit[v] := false;
    endif;
    normalize();
  end;

  -- FC blocks travel between packets, so they are in order with the packets
  rule "FC block from partner"
    CHECK_RECEIVE &
    ABR_SYNC & !a_open
  ==>
  begin
    abr[v] := a_fctbs[v];
    phantom[v] := false;
    error_pending := false;
    normalize();
  end;
endruleset;

-- INPUT TO OUTPUT

ruleset v: vl_t do
  rule "local grant"
    CHECK_OUTPUT &
    egress = IDLE & queue[v].count > 0
    & (!tx_ready | has_credit(partner_limit(v), wrap(sent[v] + reserved[v]), queue[v].entry[0].expected_blocks))
  ==>
  begin
    egress := LOCAL;
    egress_vl := v;
    egress_seq := queue[v].entry[0].seq;
    local_stored := queue[v].entry[0].words;
    egress_words := 0;
    if tx_ready | !DROP_FLAG then
      egress_reserved := queue[v].entry[0].expected_blocks;
      egress_drop := false;
    else
      egress_reserved := 0;
      egress_drop := true;
    endif;
    reserved[v] := reserved[v] + egress_reserved;
  end;

  rule "head-of-queue timeout"
    queue[v].count > 0 & !(egress = LOCAL & egress_vl = v)
  ==>
  begin
    release_head(v, false);
  end;
endruleset;

ruleset v: 0..0; length: length_t; words: 1..MTU_WORDS do
  rule "local packet stored"
    !CHECK_RECEIVE &
    words <= length & blocks(length) <= free[v]
  ==>
  begin
    for k: 1..MTU_BLOCKS do
      if k <= blocks(words) then
        assert !block_used[v][write_block[v]] "block used twice";
        block_used[v][write_block[v]] := true;
        write_block[v] := (write_block[v] + 1) % RX_REGION;
        free[v] := free[v] - 1;
      endif;
    endfor;
    queue[v].entry[queue[v].count].seq := arrival_seq[v];
    queue[v].entry[queue[v].count].expected_blocks := blocks(length);
    queue[v].entry[queue[v].count].words := words;
    queue[v].count := queue[v].count + 1;
    arrival_seq[v] := (arrival_seq[v] + 1) % SEQ_MOD;
  end;
endruleset;

rule "local packet ends"
  CHECK_OUTPUT &
  egress = LOCAL
==>
var drop: boolean;
begin
  if DROP_FLAG then
    drop := egress_drop;
  else
    drop := !tx_ready;
  endif;
  if !(DROP_FLAG & egress_drop) then
    settle(egress_vl, egress_reserved, local_stored);
  endif;
  if !drop then
    deliver(egress_vl, local_stored, egress_seq, true);
  endif;
  release_head(egress_vl, !drop);
  close_egress();
  normalize();
end;

rule "transmitter reset toggles"
  CHECK_OUTPUT &
  true
==>
begin
  tx_ready := !tx_ready;
end;

-- OUTPUT PARTNER

ruleset v: 0..0 do
  rule "partner frees a block"
    CHECK_OUTPUT &
    b_used[v] > 0
  ==>
  begin
    b_used[v] := b_used[v] - 1;
  end;
endruleset;

-- DOWNLINK, OUTPUT SIDE

ruleset c: vl_t do
  rule "send permit"
    CHECK_OUTPUT &
    dn_peer_up & cs_up & cs_waiting[c] & !permit_out[c] & up_count < LINK_SLOTS
    & (c = SMP | !tx_ready | has_credit(partner_limit(c), wrap(sent[c] + reserved[c]), MTU_BLOCKS))
  ==>
  begin
    permit_out[c] := true;
    permit_used[c] := false;
    permit_drop[c] := !tx_ready & DROP_FLAG;
    if !permit_drop[c] & c != SMP then
      reserved[c] := reserved[c] + MTU_BLOCKS;
    endif;
    push_up(PERMIT, c);
  end;
endruleset;

rule "send credit pulse"
  CHECK_OUTPUT &
  dn_peer_up & dn_credits_owed > 0 & up_count < LINK_SLOTS
==>
begin
  dn_credits_owed := dn_credits_owed - 1;
  push_up(CREDIT, 0);
end;

rule "downlink message arrives"
  CHECK_OUTPUT &
  down_count > 0
==>
var message: down_message_t;
begin
  message := down_link[0];
  pop_down();

  if message.kind = WORD then
    if dn_peer_up then
      assert fifo_count < FIFO_WORDS "downlink word without a credit";
      if message.sop then
        assert permit_out[message.class] & !permit_used[message.class] "packet without a permit";
        permit_used[message.class] := true;
      endif;
      fifo[fifo_count].class := message.class;
      fifo[fifo_count].index := message.index;
      fifo[fifo_count].sop := message.sop;
      fifo[fifo_count].eop := message.eop;
      fifo_count := fifo_count + 1;
    endif;

  elsif message.up then
    assert !dn_peer_up "link-up bit rose twice";
    dn_peer_up := true;
    dn_credits_owed := FIFO_WORDS;

  else
    -- peer down: flush, end an open packet as bad, drop permits and their reservations
    dn_peer_up := false;
    dn_credits_owed := 0;
    fifo_count := 0;
    undefine fifo;
    if egress = DOWNLINK then
      permit_out[egress_vl] := false;
      if !egress_drop then
        settle(egress_vl, egress_reserved, egress_words + 1);
      endif;
      if !(egress_drop | !DROP_FLAG & !tx_ready) then
        deliver(egress_vl, egress_words + 1, 0, false);
      endif;
      close_egress();
      normalize();
    endif;
    for c: vl_t do
      if permit_out[c] then
        if !permit_drop[c] & c != SMP then
          reserved[c] := reserved[c] - MTU_BLOCKS;
        endif;
        permit_out[c] := false;
      endif;
      permit_used[c] := false;
      permit_drop[c] := false;
    endfor;
  endif;
end;

rule "downlink word to egress"
  CHECK_OUTPUT &
  fifo_count > 0 & (egress = DOWNLINK | egress = IDLE)
==>
var word: fifo_word_t;
begin
  word := fifo[0];
  for i: 0..FIFO_WORDS-2 do
    fifo[i] := fifo[i+1];
  endfor;
  undefine fifo[FIFO_WORDS-1];
  fifo_count := fifo_count - 1;
  dn_credits_owed := dn_credits_owed + 1;

  if egress = IDLE then
    assert word.sop "downlink word outside a packet";
    egress := DOWNLINK;
    egress_vl := word.class;
    egress_words := 0;
    egress_drop := permit_drop[word.class];
    if egress_drop | word.class = SMP then
      egress_reserved := 0;
    else
      egress_reserved := MTU_BLOCKS;
    endif;
  else
    assert !word.sop & word.class = egress_vl
      & word.index = egress_words "downlink words of two packets mixed";
  endif;
  egress_words := egress_words + 1;

  if word.eop then
    if !egress_drop then
      settle(egress_vl, egress_reserved, egress_words);
    endif;
    if !(egress_drop | !DROP_FLAG & !tx_ready) then
      deliver(egress_vl, egress_words, 0, false);
    endif;
    permit_out[egress_vl] := false;
    permit_used[egress_vl] := false;
    permit_drop[egress_vl] := false;
    close_egress();
  endif;
  normalize();
end;

-- CENTRAL STAGE

ruleset c: vl_t; length: length_t do
  rule "central stage queues packet"
    CHECK_OUTPUT &
    cs_up & !cs_waiting[c]
  ==>
  begin
    cs_waiting[c] := true;
    cs_length[c] := length;
  end;
endruleset;

rule "up message arrives"
  CHECK_OUTPUT &
  up_count > 0
==>
var message: up_message_t;
begin
  message := up_link[0];
  pop_up();
  if cs_up then
    if message.kind = CREDIT then
      assert cs_credits < FIFO_WORDS "credit beyond the downlink FIFO";
      cs_credits := cs_credits + 1;
    else
      assert cs_waiting[message.class] & !cs_permit[message.class] "permit not asked for";
      cs_permit[message.class] := true;
    endif;
  endif;
end;

ruleset c: vl_t do
  rule "central stage starts packet"
    CHECK_OUTPUT &
    cs_up & !cs_open & cs_waiting[c] & cs_permit[c] & cs_credits > 0 & down_count < LINK_SLOTS
  ==>
  begin
    cs_open := true;
    cs_class := c;
    cs_total := cs_length[c];
    cs_words := 1;
    cs_permit[c] := false;
    cs_waiting[c] := false;
    undefine cs_length[c];
    cs_credits := cs_credits - 1;
    undefine down_link[down_count];
    down_link[down_count].kind := WORD;
    down_link[down_count].class := c;
    down_link[down_count].index := 0;
    down_link[down_count].sop := true;
    down_link[down_count].eop := false;
    down_count := down_count + 1;
  end;
endruleset;

rule "central stage sends word"
  CHECK_OUTPUT &
  cs_up & cs_open & cs_credits > 0 & down_count < LINK_SLOTS
==>
begin
  cs_credits := cs_credits - 1;
  undefine down_link[down_count];
  down_link[down_count].kind := WORD;
  down_link[down_count].class := cs_class;
  down_link[down_count].index := cs_words;
  down_link[down_count].sop := false;
  down_link[down_count].eop := cs_words + 1 = cs_total;
  down_count := down_count + 1;
  cs_words := cs_words + 1;
  if cs_words = cs_total then
    cs_open := false;
    undefine cs_class;
    undefine cs_words;
    undefine cs_total;
  endif;
end;

rule "central stage goes down"
  CHECK_OUTPUT &
  cs_up & down_count < LINK_SLOTS
==>
begin
  cs_up := false;
  cs_credits := 0;
  for c: vl_t do
    cs_waiting[c] := false;
    undefine cs_length[c];
    cs_permit[c] := false;
  endfor;
  if cs_open then
  endif;
  cs_open := false;
  undefine cs_class;
  undefine cs_words;
  undefine cs_total;
  push_link_bit(false);
end;

-- With LONG_LINK_DOWN the central stage stays down for at least one round trip of the
-- link, so nothing sent before the drop is still in flight when it comes back.
rule "central stage comes up"
  CHECK_OUTPUT &
  !cs_up & down_count < LINK_SLOTS
  & (!LONG_LINK_DOWN | up_count = 0 & down_count = 0 & !dn_peer_up)
==>
begin
  cs_up := true;
  push_link_bit(true);
end;

-- PROPERTIES

invariant "blocks in use match the free count"
  forall v: vl_t do
    blocks_in_use(v) + free[v] = RX_REGION
  endforall;

invariant "output reservations bounded"
  forall v: vl_t do
    reserved[v] <= 2 * MTU_BLOCKS
  endforall;

liveness "partner of the input regains full credit"
  !CHECK_RECEIVE | !a_open & !rx_open & queue[0].count = 0 & free[0] = RX_REGION
  & has_credit(a_fccl[0], a_fctbs[0], RX_REGION) & a_has_fc[0];

liveness "output regains full credit"
  !CHECK_OUTPUT | egress = IDLE & reserved[0] = 0 & b_used[0] = 0
  & has_credit(partner_limit(0), sent[0], TX_REGION);

liveness "central stage regains every downlink credit"
  !CHECK_OUTPUT | cs_up & dn_peer_up & cs_credits = FIFO_WORDS;
