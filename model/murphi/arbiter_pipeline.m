-- CONSTANTS

const
  WORDS_PER_BLOCK: 2;   -- a credit block is four words in the design
  MIN_WORDS: 2;
  MTU_WORDS: 3;
  MTU_BLOCKS: 2;
  VL_COUNT: 2;
  SL_COUNT: 2;
  REGION: 3;            -- partner blocks of one VL
  CREDIT_MOD: 16;       -- 4096 in the design

  -- Proposed fixes. Setting one to false gives the pipeline as the contract writes it.
  PERMIT_IS_GRANT: true;   -- a permit takes a grant slot, two cycles from any other
  MOVE_ON_BUBBLE: true;    -- an input leaves one idle cycle before it changes its request

-- TYPES

type
  vl_t: 0..VL_COUNT-1;
  sl_t: 0..SL_COUNT-1;
  credit_t: 0..CREDIT_MOD-1;
  words_t: 0..MTU_WORDS;
  length_t: MIN_WORDS..MTU_WORDS;
  region_t: 0..REGION;
  reserve_t: 0..2*MTU_BLOCKS;
  source_t: enum { NONE, LOCAL, DOWNLINK };
  request_state_t: enum { IDLE, ASKING, BUBBLE };

-- STATE

var
  -- arbiter tables
  sl_to_vl: array [sl_t] of vl_t;
  fccl: array [vl_t] of credit_t;
  sent: array [vl_t] of credit_t;
  reserved: array [vl_t] of reserve_t;
  available: array [vl_t] of credit_t;   -- registered, one cycle behind the three above
  since_grant: 0..2;
  grant_q: boolean;                      -- registered grant to the input
  permit_out: array [vl_t] of boolean;

  -- request of the local input
  request: request_state_t;
  request_tag: boolean;                  -- flips with every new request
  request_sl: sl_t;
  request_length: length_t;
  request_words: words_t;                -- words stored, at most W_len
  request_age: 0..2;
  pending_vl: vl_t;                      -- VL and blocks reserved by the grant in flight
  pending_blocks: 0..MTU_BLOCKS;
  pending_tag: boolean;

  -- downlink packet under a permit, in the FIFO
  dn_waiting: array [vl_t] of boolean;
  dn_length: array [vl_t] of length_t;

  -- egress
  egress: source_t;
  egress_vl: vl_t;
  egress_left: words_t;
  egress_words: words_t;
  egress_reserved: 0..MTU_BLOCKS;

  -- link partner
  partner_used: array [vl_t] of region_t;
  partner_abr: array [vl_t] of credit_t;

-- FUNCTIONS

function blocks(words: words_t): 0..MTU_BLOCKS;
begin
  return (words + WORDS_PER_BLOCK - 1) / WORDS_PER_BLOCK;
end;

function wrap(value: -3*CREDIT_MOD..3*CREDIT_MOD): credit_t;
begin
  return (value + 3 * CREDIT_MOD) % CREDIT_MOD;
end;

function covers(count: credit_t; need: 0..REGION): boolean;
begin
  return wrap(count - need) <= CREDIT_MOD / 2;
end;

-- Only differences of the credit counters matter, so each VL's counters are shifted
-- together to hold the sent count at zero.
procedure normalize();
var offset: credit_t;
begin
  for v: vl_t do
    offset := sent[v];
    sent[v] := 0;
    fccl[v] := wrap(fccl[v] - offset);
    partner_abr[v] := wrap(partner_abr[v] - offset);
  endfor;
end;

-- START STATE

startstate
begin
  for s: sl_t do
    sl_to_vl[s] := s % VL_COUNT;
  endfor;
  for v: vl_t do
    fccl[v] := REGION;
    sent[v] := 0;
    reserved[v] := 0;
    available[v] := REGION;
    permit_out[v] := false;
    dn_waiting[v] := false;
    undefine dn_length[v];
    partner_used[v] := 0;
    partner_abr[v] := 0;
  endfor;
  since_grant := 2;
  grant_q := false;
  request := IDLE;
  request_tag := false;
  undefine request_sl;
  undefine request_length;
  undefine request_words;
  request_age := 0;
  undefine pending_vl;
  undefine pending_blocks;
  undefine pending_tag;
  egress := NONE;
  undefine egress_vl;
  undefine egress_left;
  undefine egress_words;
  undefine egress_reserved;
end;

-- CLOCK

-- One rule is one core_clk cycle. Its parameters are the inputs of that cycle: the
-- input's next request, the central stage's request bits and a downlink packet reaching
-- the FIFO head. Every register reads the values of the cycle start.
ruleset new_sl: sl_t; new_length: length_t; short: boolean; change: boolean;
        dn_request: 0..3; dn_arrive: boolean do
  rule "core_clk"
    (short -> new_length > MIN_WORDS)
  ==>
  var
    next_reserved: array [vl_t] of reserve_t;
    next_sent: array [vl_t] of credit_t;
    granted: boolean;
    started: boolean;
    local_start: boolean;
    slot_used: boolean;
    vl: vl_t;
  begin
    for v: vl_t do
      next_reserved[v] := reserved[v];
      next_sent[v] := sent[v];
    endfor;
    slot_used := false;

    -- EGRESS AND SETTLE
    if egress != NONE then
      egress_left := egress_left - 1;
      if egress_left = 0 then
        assert partner_used[egress_vl] + blocks(egress_words) <= REGION "partner overrun";
        partner_used[egress_vl] := partner_used[egress_vl] + blocks(egress_words);
        partner_abr[egress_vl] := wrap(partner_abr[egress_vl] + blocks(egress_words));
        next_reserved[egress_vl] := next_reserved[egress_vl] - egress_reserved;
        next_sent[egress_vl] := wrap(next_sent[egress_vl] + blocks(egress_words));
        if egress = DOWNLINK then
          permit_out[egress_vl] := false;
        endif;
        egress := NONE;
        undefine egress_vl;
        undefine egress_left;
        undefine egress_words;
        undefine egress_reserved;
      endif;
    endif;

    -- INPUT TAKES THE REGISTERED GRANT
    -- The grant answers the request that the arbiter saw a cycle earlier, and the
    -- input sends the packet of the request it holds now.
    local_start := false;
    if grant_q then
      assert request != IDLE "grant with no request";
      assert egress = NONE "grant while the egress is busy";
      assert request_tag = pending_tag "grant taken by a later request";
      assert blocks(request_words) <= pending_blocks "packet larger than its reservation";
      egress := LOCAL;
      egress_vl := pending_vl;
      egress_words := request_words;
      egress_left := request_words;
      egress_reserved := pending_blocks;
      request := IDLE;
      undefine request_sl;
      undefine request_length;
      undefine request_words;
      request_age := 0;
      local_start := true;
    endif;

    -- DOWNLINK START
    -- A permitted packet needs no credit check. It takes the egress only in a grant slot.
    started := false;
    if !local_start & egress = NONE & since_grant = 2 then
      for c: vl_t do
        if !started & dn_waiting[c] then
          egress := DOWNLINK;
          egress_vl := c;
          egress_words := dn_length[c];
          egress_left := dn_length[c];
          egress_reserved := MTU_BLOCKS;
          dn_waiting[c] := false;
          undefine dn_length[c];
          started := true;
        endif;
      endfor;
    endif;
    slot_used := started;

    -- LOCAL GRANT
    granted := false;
    if request = ASKING & !grant_q & !slot_used & since_grant = 2 & (egress = NONE | egress_left <= 1) then
      vl := sl_to_vl[request_sl];
      if covers(available[vl], blocks(request_length)) then
        granted := true;
        pending_vl := vl;
        pending_blocks := blocks(request_length);
        pending_tag := request_tag;
        next_reserved[vl] := next_reserved[vl] + blocks(request_length);
        slot_used := true;
      endif;
    endif;

    -- PERMITS
    for c: vl_t do
      if dn_request / (c + 1) % 2 = 1 & !permit_out[c]
         & !(PERMIT_IS_GRANT & (slot_used | since_grant < 2))
         & covers(available[c], MTU_BLOCKS) then
        permit_out[c] := true;
        next_reserved[c] := next_reserved[c] + MTU_BLOCKS;
        if PERMIT_IS_GRANT then
          slot_used := true;
        endif;
      endif;
    endfor;

    -- DOWNLINK PACKET REACHES THE FIFO HEAD
    if dn_arrive then
      for c: vl_t do
        if permit_out[c] & !dn_waiting[c] & !(egress = DOWNLINK & egress_vl = c) then
          dn_waiting[c] := true;
          dn_length[c] := new_length;
        endif;
      endfor;
    endif;

    -- REQUEST OF THE LOCAL INPUT
    -- The input cannot see this cycle's grant decision, only grant_q.
    if request = IDLE & !local_start then
      request := ASKING;
      request_tag := !request_tag;
      request_sl := new_sl;
      request_length := new_length;
      request_words := new_length;
      if short then
        request_words := new_length - 1;
      endif;
      request_age := 0;
    elsif request = ASKING & change & request_age = 2 then
      if MOVE_ON_BUBBLE then
        request := BUBBLE;
      else
        request_tag := !request_tag;
        request_sl := new_sl;
        request_length := new_length;
        request_words := new_length;
        if short then
          request_words := new_length - 1;
        endif;
        request_age := 0;
      endif;
    elsif request = BUBBLE & !local_start then
      request := IDLE;
      undefine request_sl;
      undefine request_length;
      undefine request_words;
      request_age := 0;
    elsif request = ASKING & request_age < 2 then
      request_age := request_age + 1;
    endif;

    -- REGISTERS
    -- The registered count takes the table values of the cycle start.
    for v: vl_t do
      available[v] := wrap(fccl[v] - sent[v] - reserved[v]);
      reserved[v] := next_reserved[v];
      sent[v] := next_sent[v];
    endfor;
    grant_q := granted;
    if !granted then
      undefine pending_vl;
      undefine pending_blocks;
      undefine pending_tag;
    endif;
    if granted | started | PERMIT_IS_GRANT & slot_used then
      since_grant := 1;
    elsif since_grant < 2 then
      since_grant := since_grant + 1;
    endif;
    normalize();
  end;
endruleset;

-- ENVIRONMENT

ruleset v: vl_t do
  rule "FC block from partner"
    fccl[v] != wrap(partner_abr[v] + REGION - partner_used[v])
  ==>
  begin
    fccl[v] := wrap(partner_abr[v] + REGION - partner_used[v]);
  end;

  rule "partner frees a block"
    partner_used[v] > 0
  ==>
  begin
    partner_used[v] := partner_used[v] - 1;
  end;
endruleset;

-- The SL-to-VL map is rewritten while traffic runs.
rule "SL2VL write"
  true
==>
begin
  sl_to_vl[SL_COUNT-1] := (sl_to_vl[SL_COUNT-1] + 1) % VL_COUNT;
end;

-- PROPERTIES

invariant "reservations bounded"
  forall v: vl_t do
    reserved[v] <= 2 * MTU_BLOCKS
  endforall;

invariant "partner holds its blocks"
  forall v: vl_t do
    partner_used[v] <= REGION
  endforall;

invariant "grants two cycles apart"
  grant_q -> since_grant = 1;

liveness "every VL regains its full credit"
  forall v: vl_t do
    reserved[v] = 0 & partner_used[v] = 0 & covers(wrap(fccl[v] - sent[v]), REGION)
  endforall;
