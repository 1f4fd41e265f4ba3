-- Replay and ack pipeline model

-- Sizes. One partition with the link up and an abstract link partner that
-- sees this port's flits without delay. The clock rule is one lclk cycle, and
-- the rules before it make the environment's choices for that cycle. Flits
-- are 8 beats and a marker takes one beat. Sequence numbers are modulo 4, the
-- smallest modulus at which a receiver tells a replayed duplicate from a flit
-- after a gap, and the replay buffer holds 2 flits, indexed by sequence
-- number modulo 2, so a third flit reuses the first one's entry. The receive
-- side has 3 VC slots for 2 VCs, which the partner counts as one reserved
-- slot each and a pool of one. The crossbar offers 3 flits and the partner
-- sends 2, enough for the replay buffer to wrap and for two flits on one VC.
-- A run has at most one flit corrupted or lost, in either direction. Markers
-- are sent before replays only, and the partner's markers arrive as one-cycle
-- gaps before any flit. Stage M is the header mux of the transmit path, and
-- stage C is the first CRC stage of the receive path.

const
  BEATS: 8;
  MARKER: 8;
  SEQ_MOD: 4;
  WINDOW: 2;
  REPLAY_FLITS: 2;
  NUM_VC: 2;
  VC_SLOTS: 3;
  CREDIT_MOD: 4;
  XB_FLITS: 3;
  PARTNER_FLITS: 2;
  FAULTS: 1;

  -- Cycle counts. RX_PIN_TO_C is capture and deskew (2) and the crossing
  -- FIFO in its slow phase (5). A VC slot is freed 11 cycles after its grant.
  CRC_DELAY: 2;
  RX_PIN_TO_C: 7;
  OUT_DELAY: 2;
  ACK_LOOP: 23;
  READ_CYCLES: 11;

type
  seq_t: 0..SEQ_MOD-1;
  pos_t: 0..MARKER;
  vc_t: scalarset(NUM_VC);
  slot_t: 0..VC_SLOTS-1;
  credit_t: 0..CREDIT_MOD-1;
  xb_id_t: 0..XB_FLITS;
  partner_id_t: 0..PARTNER_FLITS;
  plan_t: enum { OFFER, REPLAY, IDLE_SLOT };
  kind_t: enum { IDLE, NEW, REPLAYED };
  fate_t: enum { GOOD, BAD, LOST };
  slot_state_t: enum { FREE, FILL, QUEUED, READ };
  loop_t: 0..ACK_LOOP;

  replay_entry_t: record
    valid: boolean;
    seq: seq_t;
    id: xb_id_t;
    ack_written: seq_t;
  end;

  rx_flit_t: record
    data: boolean;
    seq: seq_t;
    vc: vc_t;
    bad: boolean;
    ack: seq_t;
    replay_req: boolean;
    id: partner_id_t;
    written: boolean;
    slot: slot_t;
    after_bad: boolean;
  end;

var
  -- transmit sequencer
  tx_pos: pos_t;
  tx_kind: kind_t;
  tx_seq: seq_t;
  next_plan: plan_t;
  next_marker: boolean;
  next_fresh: boolean;
  restart_pending: boolean;
  next_seq: seq_t;
  last_ack: seq_t;
  send_seq: seq_t;
  acted_req: boolean;
  replay_buffer: array [0..REPLAY_FLITS-1] of replay_entry_t;
  xb_taken: xb_id_t;

  -- receive pipeline
  rx_pos: pos_t;
  rx_cur: rx_flit_t;
  rx_pending: rx_flit_t;
  rx_pending_count: 0..CRC_DELAY;
  expected: seq_t;
  replay_req: boolean;
  waiting: boolean;
  slot_state: array [slot_t] of slot_state_t;
  slot_vc: array [slot_t] of vc_t;
  queue: array [vc_t] of array [0..1] of slot_t;
  queue_count: array [vc_t] of 0..2;
  read_slot: slot_t;
  read_count: 0..READ_CYCLES;
  freed: array [vc_t] of credit_t;
  accepted: partner_id_t;

  -- ack loop of the oldest and newest flits not yet acknowledged on the pins
  loop_seq: array [0..1] of seq_t;
  loop_age: array [0..1] of loop_t;
  loop_count: 0..2;

  -- link partner transmitter
  partner_next_seq: seq_t;
  partner_ack: seq_t;
  partner_send_seq: seq_t;
  partner_acted_req: boolean;
  partner_held: array [vc_t] of 0..2;
  partner_pool_free: 0..1;
  partner_freed: array [vc_t] of credit_t;
  partner_buffer: array [seq_t] of record vc: vc_t; id: partner_id_t; end;
  partner_taken: partner_id_t;

  -- link partner receiver
  partner_expected: seq_t;
  partner_replay_req: boolean;
  partner_waiting: boolean;
  partner_accepted: xb_id_t;

  faults: 0..FAULTS;
  unanswered_faults: -1..FAULTS;

  -- choices of the environment for the current cycle
  tx_chosen: boolean;
  xb_flit: boolean;
  tx_fate: fate_t;
  partner_timeout: boolean;
  rx_chosen: boolean;
  rx_gap: boolean;
  partner_new: boolean;
  partner_vc: vc_t;
  rx_bad: boolean;
  forged: boolean;
  forged_vc: vc_t;
  local_chosen: boolean;
  rx_timeout: boolean;
  granted: boolean;
  grant_vc: vc_t;

-- Helpers

function seq_add(s: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (s + n) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function held_count(): seq_t;
begin
  return seq_diff(next_seq, seq_add(last_ack, 1));
end;

function partner_held_count(): seq_t;
begin
  return seq_diff(partner_next_seq, seq_add(partner_ack, 1));
end;

function occupancy(v: vc_t): 0..VC_SLOTS;
var n: 0..VC_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_state[s] != FREE & slot_vc[s] = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function budgets_spent(): boolean;
begin
  return faults = FAULTS;
end;

-- Transmit side

-- cycle before the next slot's first beat reaches stage M
function at_decision(): boolean;
begin
  return (tx_pos = BEATS - 1 & !next_marker) | tx_pos = MARKER;
end;

-- The replay buffer is single-port: a read for stage M is issued one cycle
-- ahead, and a write happens in the cycle that a new beat is in stage M.
function ram_write(): boolean;
begin
  return tx_kind = NEW & tx_pos < BEATS;
end;

function ram_read(): boolean;
begin
  return (tx_kind = REPLAYED & tx_pos < BEATS - 1)
    | (at_decision() & next_plan = REPLAY);
end;

procedure partner_takes_header(ack: seq_t; req: boolean; credit: array [vc_t] of credit_t);
var advance: seq_t;
var returned: credit_t;
begin
  -- acknowledgement
  advance := seq_diff(ack, partner_ack);
  assert advance <= partner_held_count() "partner got an ack outside its window";
  partner_ack := ack;
  if seq_diff(partner_send_seq, seq_add(partner_ack, 1)) > partner_held_count() then
    partner_send_seq := seq_add(partner_ack, 1);
  end;

  -- credits
  for v: vc_t do
    returned := (credit[v] + CREDIT_MOD - partner_freed[v]) % CREDIT_MOD;
    assert returned <= partner_held[v] "credit returned for a slot the partner does not hold";
    for k := 1 to 2 do
      if k <= returned then
        if partner_held[v] = 2 then
          partner_pool_free := 1;
        end;
        partner_held[v] := partner_held[v] - 1;
      end;
    end;
    partner_freed[v] := credit[v];
  end;

  -- replay request
  if req != partner_acted_req then
    partner_acted_req := req;
    partner_send_seq := seq_add(partner_ack, 1);
  end;
end;

procedure count_request();
begin
  if unanswered_faults >= 0 then
    unanswered_faults := unanswered_faults - 1;
  end;
end;

procedure partner_detect_loss();
begin
  if !partner_waiting then
    partner_replay_req := !partner_replay_req;
    partner_waiting := true;
    count_request();
  end;
end;

-- First beat of a transmit slot in stage M: header fields, then delivery to
-- the partner, which sees the flit without delay.
procedure send_header(fate: fate_t);
var ack: seq_t;
var credit: array [vc_t] of credit_t;
var id: xb_id_t;
begin
  ack := seq_add(expected, SEQ_MOD - 1);
  for v: vc_t do
    credit[v] := freed[v];
  end;

  -- acks reach the pins OUT_DELAY cycles after stage M
  for i := 0 to 1 do
    if i < loop_count & seq_diff(ack, loop_seq[i]) < SEQ_MOD / 2 then
      assert loop_age[i] + OUT_DELAY <= ACK_LOOP "ack loop longer than 23 cycles";
    end;
  end;
  if loop_count = 2 & seq_diff(ack, loop_seq[1]) < SEQ_MOD / 2 then
    loop_count := 0;
  elsif loop_count = 2 & seq_diff(ack, loop_seq[0]) < SEQ_MOD / 2 then
    loop_seq[0] := loop_seq[1];
    loop_age[0] := loop_age[1];
    loop_count := 1;
  elsif loop_count = 1 & seq_diff(ack, loop_seq[0]) < SEQ_MOD / 2 then
    loop_count := 0;
  end;
  if loop_count < 2 then
    undefine loop_seq[1];
    undefine loop_age[1];
  end;
  if loop_count = 0 then
    undefine loop_seq[0];
    undefine loop_age[0];
  end;

  if tx_kind = REPLAYED then
    cover "replayed flit sent with a newer ack than stored"
      replay_buffer[tx_seq % REPLAY_FLITS].ack_written != ack;
  end;

  if fate = GOOD then
    partner_takes_header(ack, replay_req, credit);
    if tx_kind = IDLE then
      if tx_seq = partner_expected then
        partner_waiting := false;
      else
        partner_detect_loss();
      end;
    elsif tx_seq = partner_expected then
      id := replay_buffer[tx_seq % REPLAY_FLITS].id;
      assert id = partner_accepted "flit reached the partner out of order";
      partner_accepted := partner_accepted + 1;
      partner_expected := seq_add(partner_expected, 1);
      partner_waiting := false;
    elsif seq_diff(partner_expected, tx_seq) > WINDOW then
      partner_detect_loss();
    end;
  elsif fate = BAD then
    partner_detect_loss();
  end;
end;

-- Start the slot planned as next_plan in stage M
procedure start_slot(xb_flit: boolean; fate: fate_t);
var index: 0..REPLAY_FLITS-1;
begin
  tx_pos := 0;
  if next_plan = OFFER & xb_flit then
    index := next_seq % REPLAY_FLITS;
    assert !replay_buffer[index].valid "replay buffer entry overwritten while held";
    assert held_count() < WINDOW "more flits held than the window";
    replay_buffer[index].valid := true;
    replay_buffer[index].seq := next_seq;
    replay_buffer[index].id := xb_taken;
    replay_buffer[index].ack_written := seq_add(expected, SEQ_MOD - 1);
    xb_taken := xb_taken + 1;
    tx_kind := NEW;
    tx_seq := next_seq;
    next_seq := seq_add(next_seq, 1);
    send_seq := next_seq;
  elsif next_plan = REPLAY then
    if next_fresh then
      send_seq := seq_add(last_ack, 1);
    end;
    if send_seq != next_seq then
      assert replay_buffer[send_seq % REPLAY_FLITS].valid
        & replay_buffer[send_seq % REPLAY_FLITS].seq = send_seq
        "replayed entry not held";
      tx_kind := REPLAYED;
      tx_seq := send_seq;
      send_seq := seq_add(send_seq, 1);
    else
      tx_kind := IDLE;
      tx_seq := next_seq;
    end;
  else
    tx_kind := IDLE;
    tx_seq := next_seq;
  end;
  send_header(fate);
end;

-- Plan the slot after the one that starts next cycle. A crossbar slot is
-- offered with xb_tx_ready, 8 cycles before its first beat is on xb_tx.
procedure plan_slot(var plan: plan_t; var marker: boolean; var fresh: boolean);
var committed: 0..WINDOW+1;
begin
  committed := held_count();
  if next_plan = OFFER then
    committed := committed + 1;
  end;
  fresh := false;
  marker := false;
  if restart_pending then
    plan := REPLAY;
    fresh := true;
    marker := true;
    restart_pending := false;
  elsif send_seq != next_seq | (next_plan = REPLAY & next_fresh) then
    plan := REPLAY;
  elsif committed < WINDOW then
    plan := OFFER;
  else
    plan := IDLE_SLOT;
  end;
end;

-- Receive side

procedure detect_loss();
begin
  if !waiting then
    replay_req := !replay_req;
    waiting := true;
    count_request();
  end;
end;

procedure release(s: slot_t);
begin
  slot_state[s] := FREE;
  undefine slot_vc[s];
end;

-- CRC result, sequence check and ack register, at the end of the cycle two
-- cycles after the last beat was in stage C
procedure resolve(f: rx_flit_t);
var advance: seq_t;
begin
  -- a younger flit written on the assumption that this one passes is
  -- rejected with it, so its slot is freed now
  if f.written & !(!f.bad & f.data & f.seq = expected)
     & rx_pos != MARKER & rx_cur.written then
    cover "younger flit cancelled" true;
    release(rx_cur.slot);
    rx_cur.written := false;
    undefine rx_cur.slot;
  end;

  if f.bad then
    if f.written then
      release(f.slot);
    end;
    detect_loss();
    return;
  end;

  -- acknowledgement and replay request for the transmit side
  advance := seq_diff(f.ack, last_ack);
  assert advance <= held_count() "acknowledgement outside the window";
  for k := 1 to WINDOW do
    if k <= advance then
      replay_buffer[seq_add(last_ack, k) % REPLAY_FLITS].valid := false;
      undefine replay_buffer[seq_add(last_ack, k) % REPLAY_FLITS].seq;
      undefine replay_buffer[seq_add(last_ack, k) % REPLAY_FLITS].id;
      undefine replay_buffer[seq_add(last_ack, k) % REPLAY_FLITS].ack_written;
    end;
  end;
  if seq_diff(send_seq, seq_add(last_ack, 1)) < advance then
    send_seq := seq_add(f.ack, 1);
  end;
  last_ack := f.ack;
  if f.replay_req != acted_req then
    acted_req := f.replay_req;
    restart_pending := true;
    if next_plan != OFFER then
      next_plan := REPLAY;
      next_marker := true;
      next_fresh := true;
      restart_pending := false;
    end;
  end;

  -- sequence check
  if f.data & f.seq = expected then
    if f.written then
      assert f.id = accepted "partner flit accepted out of order";
      accepted := accepted + 1;
      slot_state[f.slot] := QUEUED;
      queue[f.vc][queue_count[f.vc]] := f.slot;
      queue_count[f.vc] := queue_count[f.vc] + 1;
      expected := seq_add(expected, 1);
      waiting := false;
      loop_seq[loop_count] := f.seq;
      loop_age[loop_count] := RX_PIN_TO_C + CRC_DELAY + 1;
      loop_count := loop_count + 1;
    else
      assert f.after_bad "good in-sequence flit not written";
      cover "good flit lost to a corrupted header ahead of it" true;
      detect_loss();
    end;
  else
    if f.written then
      release(f.slot);
    end;

    -- a data flit with seq E-2 or E-1 is a duplicate from a replay, and an idle
    -- flit with seq E shows that nothing is missing
    if f.data & seq_diff(expected, f.seq) <= WINDOW then
      cover "replayed duplicate dropped" true;
    elsif !f.data & f.seq = expected then
      if waiting then
        cover "wait ended by an idle flit" true;
      end;
      waiting := false;
    else
      detect_loss();
    end;
  end;
end;

-- Header of a partner flit in stage C. The sequence check is not done yet,
-- so a data flit is written when its number follows the flit ahead of it.
procedure take_rx_header(forge: boolean; forge_vc: vc_t; var f: rx_flit_t);
var speculative: seq_t;
begin
  f.written := false;
  f.after_bad := rx_pending_count > 0 & rx_pending.bad;
  speculative := expected;
  if rx_pending_count > 0 & rx_pending.written then
    speculative := seq_add(expected, 1);
  end;

  -- a corrupted header can look like the next flit on any VC
  if f.bad & forge then
    f.data := true;
    f.seq := speculative;
    f.vc := forge_vc;
  end;

  if !f.data then
    return;
  end;
  if f.seq != speculative then
    return;
  end;
  for s: slot_t do
    if !f.written & slot_state[s] = FREE then
      f.slot := s;
      f.written := true;
    end;
  end;
  if f.written then
    if occupancy(f.vc) > 0 then
      cover "second flit on one VC" true;
    end;
    slot_state[f.slot] := FILL;
    slot_vc[f.slot] := f.vc;
  else
    assert f.bad | rx_pending_count > 0 & rx_pending.bad & rx_pending.written
      "credited flit found no slot";
  end;
end;

-- Partner flit that starts in stage C. The partner replays when it has to,
-- and otherwise sends a new flit on VC choice or an idle flit.
procedure partner_flit(send_new: boolean; choice: vc_t; bad: boolean; var f: rx_flit_t);
begin
  undefine f;
  f.bad := bad;
  f.ack := seq_add(partner_expected, SEQ_MOD - 1);
  f.replay_req := partner_replay_req;
  if partner_send_seq != partner_next_seq then
    f.data := true;
    f.seq := partner_send_seq;
    f.vc := partner_buffer[partner_send_seq].vc;
    f.id := partner_buffer[partner_send_seq].id;
    partner_send_seq := seq_add(partner_send_seq, 1);
  elsif send_new then
    -- take a reserved or pool credit
    if partner_held[choice] > 0 then
      partner_pool_free := 0;
    end;
    partner_held[choice] := partner_held[choice] + 1;
    partner_buffer[partner_next_seq].vc := choice;
    partner_buffer[partner_next_seq].id := partner_taken;
    partner_taken := partner_taken + 1;
    f.data := true;
    f.seq := partner_next_seq;
    f.vc := choice;
    f.id := partner_buffer[partner_next_seq].id;
    partner_next_seq := seq_add(partner_next_seq, 1);
    partner_send_seq := partner_next_seq;
  else
    f.data := false;
    f.seq := partner_next_seq;
  end;
  if bad then
    faults := faults + 1;
    unanswered_faults := unanswered_faults + 1;
  end;
end;

function partner_can_send(send_new: boolean; choice: vc_t): boolean;
begin
  return !send_new
    | partner_send_seq = partner_next_seq & partner_taken < PARTNER_FLITS
      & partner_held_count() < WINDOW
      & (partner_held[choice] = 0 | partner_pool_free = 1);
end;

procedure clear_choices();
begin
  tx_chosen := false;
  undefine xb_flit;
  undefine tx_fate;
  undefine partner_timeout;
  rx_chosen := false;
  undefine rx_gap;
  undefine partner_new;
  undefine partner_vc;
  undefine rx_bad;
  undefine forged;
  undefine forged_vc;
  local_chosen := false;
  undefine rx_timeout;
  undefine granted;
  undefine grant_vc;
end;

function rx_boundary(): boolean;
begin
  return rx_pos = BEATS - 1 | rx_pos = MARKER;
end;

function local_choice_needed(): boolean;
begin
  return rx_boundary()
    & (waiting | read_count = 0 & exists v: vc_t do queue_count[v] > 0 end);
end;

-- Start state: link up, everything empty

startstate
begin
  tx_pos := 0;
  tx_kind := IDLE;
  tx_seq := 0;
  next_plan := IDLE_SLOT;
  next_marker := false;
  next_fresh := false;
  restart_pending := false;
  next_seq := 0;
  last_ack := SEQ_MOD - 1;
  send_seq := 0;
  acted_req := false;
  undefine replay_buffer;
  for i := 0 to REPLAY_FLITS - 1 do
    replay_buffer[i].valid := false;
  end;
  xb_taken := 0;

  rx_pos := 0;
  undefine rx_pending;
  rx_pending_count := 0;
  expected := 0;
  replay_req := false;
  waiting := false;
  undefine slot_vc;
  for s: slot_t do
    slot_state[s] := FREE;
  end;
  undefine queue;
  for v: vc_t do
    queue_count[v] := 0;
    freed[v] := 0;
  end;
  undefine read_slot;
  read_count := 0;
  accepted := 0;
  undefine loop_seq;
  undefine loop_age;
  loop_count := 0;

  partner_next_seq := 0;
  partner_ack := SEQ_MOD - 1;
  partner_send_seq := 0;
  partner_acted_req := false;
  for v: vc_t do
    partner_held[v] := 0;
    partner_freed[v] := 0;
  end;
  partner_pool_free := 1;
  undefine partner_buffer;
  partner_taken := 0;
  partner_expected := 0;
  partner_replay_req := false;
  partner_waiting := false;
  partner_accepted := 0;
  faults := 0;
  unanswered_faults := 0;
  clear_choices();

  -- the first partner flit is an idle flit already in stage C
  undefine rx_cur;
  rx_cur.data := false;
  rx_cur.seq := 0;
  rx_cur.bad := false;
  rx_cur.ack := SEQ_MOD - 1;
  rx_cur.replay_req := false;
  rx_cur.written := false;
  rx_cur.after_bad := false;
end;

-- Choices of the environment, made in this order before each cycle

-- A re-request timer is longer than the replay loop, so it expires only
-- once the previous request has been served.
ruleset xb: boolean; fate: fate_t; timeout: boolean do
  rule "transmit slot boundary"
    at_decision() & !tx_chosen
    & (!xb | next_plan = OFFER & xb_taken < XB_FLITS)
    & (fate = GOOD | faults < FAULTS)
    & (!timeout | partner_waiting & acted_req = partner_replay_req
       & send_seq = next_seq & !restart_pending & next_plan != REPLAY)
  ==>
  begin
    tx_chosen := true;
    xb_flit := xb;
    tx_fate := fate;
    partner_timeout := timeout;
  end;
end;

ruleset gap: boolean; send_new: boolean; choice: vc_t; bad: boolean;
        forge: boolean; forge_vc: vc_t do
  rule "partner flit boundary"
    rx_boundary() & !rx_chosen & (tx_chosen | !at_decision())
    & (!gap | rx_pos = BEATS - 1)
    & (!gap | !send_new & !bad)
    & partner_can_send(send_new, choice)
    & (!bad | faults < FAULTS & (!at_decision() | tx_fate = GOOD))
    & (bad | !forge)
  ==>
  begin
    rx_chosen := true;
    rx_gap := gap;
    partner_new := send_new;
    if send_new then
      partner_vc := choice;
    end;
    rx_bad := bad;
    forged := forge;
    if forge then
      forged_vc := forge_vc;
    end;
  end;
end;

ruleset timeout: boolean; grant: boolean; vc: vc_t do
  rule "receive side events"
    local_choice_needed() & rx_chosen & !local_chosen
    & (!timeout | waiting & partner_acted_req = replay_req
       & partner_send_seq = partner_next_seq)
    & (!grant | read_count = 0 & queue_count[vc] > 0)
  ==>
  begin
    local_chosen := true;
    rx_timeout := timeout;
    granted := grant;
    if grant then
      grant_vc := vc;
    end;
  end;
end;

-- One lclk cycle

rule "clock"
  (tx_chosen | !at_decision())
  & (rx_chosen | !rx_boundary())
  & (local_chosen | !local_choice_needed())
==>
var plan: plan_t;
var marker: boolean;
var fresh: boolean;
var slot: slot_t;
var v: vc_t;
begin
  -- transmit sequencer and replay buffer port
  assert !(ram_write() & ram_read()) "replay buffer read and written in one cycle";
  if at_decision() then
    if tx_fate != GOOD then
      faults := faults + 1;
      unanswered_faults := unanswered_faults + 1;
    end;
    if partner_timeout then
      partner_replay_req := !partner_replay_req;
    end;
    plan_slot(plan, marker, fresh);
    start_slot(xb_flit, tx_fate);
    next_plan := plan;
    next_marker := marker;
    next_fresh := fresh;
  elsif tx_pos = BEATS - 1 then
    tx_pos := MARKER;
  else
    tx_pos := tx_pos + 1;
  end;

  -- age the ack loops still waiting for a header
  for i := 0 to 1 do
    if i < loop_count then
      assert loop_age[i] + 1 + OUT_DELAY <= ACK_LOOP "ack loop longer than 23 cycles";
      loop_age[i] := loop_age[i] + 1;
    end;
  end;

  -- VC buffer read toward the crossbar
  if read_count > 0 then
    read_count := read_count - 1;
    if read_count = 0 then
      v := slot_vc[read_slot];
      release(read_slot);
      undefine read_slot;
      freed[v] := (freed[v] + 1) % CREDIT_MOD;
    end;
  end;
  if local_chosen then
    if granted then
      slot := queue[grant_vc][0];
      slot_state[slot] := READ;
      read_slot := slot;
      read_count := READ_CYCLES;
      if queue_count[grant_vc] = 2 then
        queue[grant_vc][0] := queue[grant_vc][1];
      else
        undefine queue[grant_vc][0];
      end;
      undefine queue[grant_vc][1];
      queue_count[grant_vc] := queue_count[grant_vc] - 1;
    end;
    if rx_timeout then
      replay_req := !replay_req;
    end;
  end;

  -- receive pipeline
  if rx_pending_count > 0 then
    rx_pending_count := rx_pending_count - 1;
    if rx_pending_count = 0 then
      resolve(rx_pending);
      undefine rx_pending;
    end;
  end;
  if rx_pos = BEATS - 1 then
    rx_pending := rx_cur;
    rx_pending_count := CRC_DELAY;
    if rx_gap then
      rx_pos := MARKER;
      undefine rx_cur;
    else
      rx_pos := 0;
      partner_flit(partner_new, partner_vc, rx_bad, rx_cur);
      take_rx_header(forged, forged_vc, rx_cur);
    end;
  elsif rx_pos = MARKER then
    rx_pos := 0;
    partner_flit(partner_new, partner_vc, rx_bad, rx_cur);
    take_rx_header(forged, forged_vc, rx_cur);
  else
    rx_pos := rx_pos + 1;
  end;

  clear_choices();
end;

-- Let no more faults happen, so that progress can be checked
rule "faults stop"
  !budgets_spent() & !tx_chosen & !rx_chosen
==>
begin
  faults := FAULTS;
end;

-- Properties

invariant "replay buffer holds exactly the unacknowledged flits"
  forall i: 0..REPLAY_FLITS-1 do
    replay_buffer[i].valid
    = (held_count() > 0
       & (seq_add(last_ack, 1) % REPLAY_FLITS = i
          | held_count() > 1 & seq_add(last_ack, 2) % REPLAY_FLITS = i))
  end;

function committed(v: vc_t): 0..VC_SLOTS;
var n: 0..VC_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if (slot_state[s] = QUEUED | slot_state[s] = READ) & slot_vc[s] = v then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "partner holds a credit for every committed slot"
  forall v: vc_t do
    committed(v) <= partner_held[v]
  end;

function partner_pool_taken(): 0..NUM_VC;
var n: 0..NUM_VC;
begin
  n := 0;
  for v: vc_t do
    if partner_held[v] = 2 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Requests from the re-request timers are not counted, since they stand for
-- a lost request or replay.
invariant "one replay request per fault"
  unanswered_faults >= 0;

invariant "partner pool count matches its VC counts"
  partner_pool_free + partner_pool_taken() = 1;

liveness "every flit sent and acknowledged once faults stop"
  !budgets_spent()
  | xb_taken = XB_FLITS & held_count() = 0 & send_seq = next_seq
    & partner_taken = PARTNER_FLITS & accepted = PARTNER_FLITS
    & partner_held_count() = 0 & !waiting & !partner_waiting
    & forall s: slot_t do slot_state[s] = FREE end
    & forall v: vc_t do partner_held[v] = 0 end;
