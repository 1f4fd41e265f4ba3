-- Link protocol message model

-- Sizes. At most 2 flits are held, the smallest go-back-N window that
-- replays more than one flit. Sequence numbers are modulo 4, the smallest
-- modulus at which a receiver tells a replayed duplicate (E-2 or E-1) from a
-- flit after a gap (E+1). Two VCs share a partner buffer of one reserved slot
-- each and a pool of one, so a second flit on either VC takes the pool and
-- the other VC then waits for its reserved slot only. Each channel holds
-- two flits, enough for a stale init to sit behind or ahead of a newer flit.
-- Port 0's crossbar offers three flits and port 1's none. Both ports run the
-- whole protocol, and the reverse channel carries acks, credits and replay
-- requests in idle and init headers. One start state has the link up after
-- two flits, so the three flits wrap the sequence numbers. The other has both
-- ports just out of reset. A run has at most one lost or corrupted flit and
-- at most one restart from outside, in any state. Restarts caused by a
-- received init are not limited.

const
  SEQ_MOD: 4;
  WINDOW: 2;
  NUM_VC: 2;
  POOL: 1;
  VC_DEPTH: 2;
  CREDIT_MOD: 3;
  CHANNEL_DEPTH: 2;
  FLITS: 3;
  FAULTS: 1;
  RESTARTS: 1;

type
  port_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  vc_t: scalarset(NUM_VC);
  credit_t: 0..CREDIT_MOD-1;
  id_t: 0..FLITS-1;
  id_count_t: 0..FLITS;
  kind_t: enum { IDLE, DATA, INIT };
  link_t: enum { START, UP };

  -- what became of each flit that a crossbar offered
  fate_t: enum { UNSENT, TAKEN, COUNTED, DELIVERED, FORWARDED, DROPPED };

  flit_t: record
    kind: kind_t;
    init_ack: boolean;
    seq: seq_t;
    ack: seq_t;
    replay_req: boolean;
    credit: array [vc_t] of credit_t;
    id: id_t;
    old: boolean;
    stale: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    flits: array [0..CHANNEL_DEPTH-1] of flit_t;
  end;

  port_state_t: record
    link: link_t;
    quiet: boolean;
    got_init: boolean;
    next_seq: seq_t;
    last_ack: seq_t;
    send_seq: seq_t;
    replay_buffer: array [seq_t] of id_t;
    acted_req: boolean;
    last_credit: array [vc_t] of credit_t;
    held: array [vc_t] of 0..VC_DEPTH;
    pool_free: 0..POOL;
    expected: seq_t;
    replay_req: boolean;
    waiting: boolean;
    freed: array [vc_t] of credit_t;
  end;

var
  port: array [port_t] of port_state_t;
  channel: array [port_t] of channel_t;
  fate: array [port_t] of array [id_t] of fate_t;
  flit_vc: array [port_t] of array [id_t] of vc_t;
  next_id: array [port_t] of id_count_t;
  announcing: array [port_t] of boolean;
  faults: 0..FAULTS;
  restarts: 0..RESTARTS;
  unanswered_faults: -1..FAULTS;
  idle_corrupted: boolean;

-- Helpers

function offered(p: port_t): id_count_t;
begin
  return p = 0 ? FLITS : 0;
end;

function partner(p: port_t): port_t;
begin
  return 1 - p;
end;

function seq_add(s: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (s + n) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function held_count(p: port_t): seq_t;
begin
  return seq_diff(port[p].next_seq, seq_add(port[p].last_ack, 1));
end;

function replaying(p: port_t): boolean;
begin
  return port[p].send_seq != port[p].next_seq;
end;

function received(f: fate_t): boolean;
begin
  return f = DELIVERED | f = FORWARDED | f = DROPPED;
end;

-- flits of p in its partner's buffer of VC v
function occupancy(p: port_t; v: vc_t): 0..FLITS;
var n: 0..FLITS;
begin
  n := 0;
  for i: id_t do
    if fate[p][i] = DELIVERED & flit_vc[p][i] = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function pool_used(p: port_t): 0..FLITS;
var n: 0..FLITS;
begin
  n := 0;
  for v: vc_t do
    if occupancy(p, v) > 1 then
      n := n + occupancy(p, v) - 1;
    end;
  end;
  return n;
end;

function pool_granted(p: port_t): 0..FLITS;
var n: 0..FLITS;
begin
  n := 0;
  for v: vc_t do
    if port[p].held[v] > 1 then
      n := n + port[p].held[v] - 1;
    end;
  end;
  return n;
end;

function has_stale(p: port_t): boolean;
begin
  return exists i: 0..CHANNEL_DEPTH-1 do
    i < channel[p].count & channel[p].flits[i].stale
  end;
end;

function budgets_spent(): boolean;
begin
  return faults = FAULTS & restarts = RESTARTS;
end;

-- Channels

-- A flit is stale for the receiving port when it was sent before the first
-- flit of that port's latest link start had arrived or been lost. Flits on
-- the channel when that port restarts are stale too.
procedure push(p: port_t; f: flit_t);
begin
  assert channel[p].count < CHANNEL_DEPTH "channel overflow";
  channel[p].flits[channel[p].count] := f;
  channel[p].flits[channel[p].count].old := false;
  channel[p].flits[channel[p].count].stale := announcing[partner(p)];
  channel[p].count := channel[p].count + 1;
end;

procedure pop(p: port_t);
begin
  if !channel[p].flits[0].old then
    announcing[p] := false;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel[p].count then
      channel[p].flits[i] := channel[p].flits[i + 1];
    end;
  end;
  channel[p].count := channel[p].count - 1;
  undefine channel[p].flits[channel[p].count];
end;

-- Link start

procedure enter_start(p: port_t);
var q: port_t;
begin
  q := partner(p);

  -- count held and buffered flits as lost
  for i: id_t do
    if fate[p][i] = TAKEN then
      cover "held flit counted lost" true;
      fate[p][i] := COUNTED;
    end;
    if fate[q][i] = DELIVERED then
      fate[q][i] := DROPPED;
    end;
  end;

  -- mark flits already on either channel
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[p].count then
      channel[p].flits[i].old := true;
    end;
    if i < channel[q].count then
      channel[q].flits[i].stale := true;
    end;
  end;

  announcing[p] := true;
  port[p].link := START;
  port[p].quiet := true;
  port[p].got_init := false;
  port[p].next_seq := 0;
  port[p].last_ack := SEQ_MOD - 1;
  port[p].send_seq := 0;
  undefine port[p].replay_buffer;
  port[p].acted_req := false;
  for v: vc_t do
    port[p].last_credit[v] := 0;
    port[p].held[v] := 0;
    port[p].freed[v] := 0;
  end;
  port[p].pool_free := POOL;
  port[p].expected := 0;
  port[p].replay_req := false;
  port[p].waiting := false;
end;

-- Transmitter side of a received header

procedure take_ack(p: port_t; a: seq_t);
var advance: seq_t;
var behind: seq_t;
begin
  advance := seq_diff(a, port[p].last_ack);
  assert advance <= held_count(p) "acknowledgement outside the window";
  behind := seq_diff(port[p].send_seq, seq_add(port[p].last_ack, 1));

  -- free acknowledged replay slots
  for k := 1 to WINDOW do
    if k <= advance then
      assert received(fate[p][port[p].replay_buffer[seq_add(port[p].last_ack, k)]])
        "acknowledged flit never received";
      undefine port[p].replay_buffer[seq_add(port[p].last_ack, k)];
    end;
  end;
  port[p].last_ack := a;

  -- skip replayed flits that are now acknowledged
  if behind < advance then
    cover "replay overtaken by an acknowledgement" true;
    port[p].send_seq := seq_add(a, 1);
  end;
end;

procedure take_credit(p: port_t; credit: array [vc_t] of credit_t);
var returned: credit_t;
begin
  for v: vc_t do
    returned := (credit[v] + CREDIT_MOD - port[p].last_credit[v]) % CREDIT_MOD;
    assert returned <= port[p].held[v] "credit returned for a slot not held";
    for k := 1 to VC_DEPTH do
      if k <= returned then
        if port[p].held[v] >= 2 then
          assert port[p].pool_free < POOL "pool count above the pool";
          port[p].pool_free := port[p].pool_free + 1;
        end;
        port[p].held[v] := port[p].held[v] - 1;
      end;
    end;
    port[p].last_credit[v] := credit[v];
  end;
end;

-- Receiver side

procedure detect_loss(p: port_t);
begin
  if !port[p].waiting then
    port[p].replay_req := !port[p].replay_req;
    port[p].waiting := true;
    if unanswered_faults >= 0 then
      unanswered_faults := unanswered_faults - 1;
    end;
  end;
end;

procedure accept(p: port_t; f: flit_t);
var q: port_t;
var v: vc_t;
begin
  q := partner(p);
  v := flit_vc[q][f.id];

  -- data and order
  assert !received(fate[q][f.id]) "flit delivered twice";
  for i: id_t do
    if i < f.id then
      assert fate[q][i] != TAKEN "flit skipped without being counted";
    end;
    if i > f.id then
      assert !received(fate[q][i]) "flit delivered out of order";
    end;
  end;
  if fate[q][f.id] = COUNTED then
    cover "flit counted lost and still delivered" true;
  end;
  if f.seq = 0 & f.id > 0 then
    cover "sequence number wrapped" true;
  end;

  -- slot ownership
  assert occupancy(q, v) < VC_DEPTH "VC buffer overflow";
  if occupancy(q, v) >= 1 then
    cover "pool slot used" true;
    assert pool_used(q) < POOL "pool overflow";
  end;

  fate[q][f.id] := DELIVERED;
  port[p].expected := seq_add(port[p].expected, 1);
  port[p].waiting := false;
end;

procedure receive_up(p: port_t; f: flit_t);
begin
  if f.kind = INIT then
    if !f.init_ack then
      cover "restart seen from the partner" true;
      enter_start(p);
    end;
  else
    take_ack(p, f.ack);
    take_credit(p, f.credit);
    if f.replay_req != port[p].acted_req then
      if replaying(p) then
        cover "replay request during a replay" true;
      end;
      port[p].acted_req := f.replay_req;
      port[p].send_seq := seq_add(port[p].last_ack, 1);
    end;
    -- a data flit with seq E-2 or E-1 is a duplicate from a replay, and an idle
    -- flit with seq E shows that nothing is missing
    if f.kind = DATA & f.seq = port[p].expected then
      accept(p, f);
    elsif f.kind = DATA & seq_diff(port[p].expected, f.seq) <= WINDOW then
      cover "replayed duplicate dropped" true;
      if idle_corrupted then
        cover "duplicate dropped after a corrupted idle flit" true;
      end;
    elsif f.kind = IDLE & f.seq = port[p].expected then
      if port[p].waiting then
        cover "wait ended by an idle flit" true;
      end;
      port[p].waiting := false;
    else
      detect_loss(p);
    end;
  end;
end;

-- A port in start acts on init flits only, until an init has arrived. The
-- first good idle or data flit after that brings it up and is then taken as
-- in up. Everything that arrives in the quiet time is discarded.
procedure receive_good(p: port_t; f: flit_t);
begin
  if port[p].quiet then
    if f.stale & f.kind = INIT & f.init_ack then
      cover "stale init discarded in the quiet time" true;
    end;
  elsif port[p].link = UP then
    receive_up(p, f);
  elsif f.kind = INIT then
    if f.init_ack then
      port[p].link := UP;
    else
      port[p].got_init := true;
    end;
  elsif port[p].got_init then
    port[p].link := UP;
    receive_up(p, f);
  end;
end;

procedure write_header(p: port_t; var f: flit_t);
begin
  f.ack := seq_add(port[p].expected, SEQ_MOD - 1);
  f.replay_req := port[p].replay_req;
  for v: vc_t do
    f.credit[v] := port[p].freed[v];
  end;
end;

-- Start states

procedure clear_ghosts();
begin
  undefine flit_vc;
  for p: port_t do
    channel[p].count := 0;
    undefine channel[p].flits;
    next_id[p] := 0;
    for i: id_t do
      fate[p][i] := UNSENT;
    end;
  end;
  faults := 0;
  restarts := 0;
  unanswered_faults := 0;
  idle_corrupted := false;
end;

startstate "both ports out of reset"
begin
  undefine port;
  undefine channel;
  clear_ghosts();
  for p: port_t do
    enter_start(p);
  end;
end;

startstate "link up after two flits"
begin
  undefine port;
  undefine channel;
  clear_ghosts();
  for p: port_t do
    enter_start(p);
    announcing[p] := false;
    port[p].link := UP;
    port[p].quiet := false;
    port[p].got_init := true;
    port[p].next_seq := 2;
    port[p].last_ack := 1;
    port[p].send_seq := 2;
    port[p].expected := 2;
  end;
end;

-- Rules

ruleset p: port_t do

  rule "send init"
    port[p].link = START & channel[p].count < CHANNEL_DEPTH
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := INIT;
    f.init_ack := port[p].got_init;
    push(p, f);
  end;

  -- Send an idle into an empty channel only, because an idle repeats the
  -- header state and a second one in flight adds states but no behavior
  -- that a data flit or a later idle does not cover.
  rule "send idle"
    port[p].link = UP & !replaying(p) & channel[p].count = 0
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := IDLE;
    f.seq := port[p].next_seq;
    write_header(p, f);
    push(p, f);
  end;

  rule "send replayed flit"
    port[p].link = UP & replaying(p) & channel[p].count < CHANNEL_DEPTH
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := DATA;
    f.seq := port[p].send_seq;
    f.id := port[p].replay_buffer[port[p].send_seq];
    write_header(p, f);
    push(p, f);
    port[p].send_seq := seq_add(port[p].send_seq, 1);
  end;

  ruleset v: vc_t do

    rule "take and send a new flit"
      port[p].link = UP & !replaying(p) & channel[p].count < CHANNEL_DEPTH
      & held_count(p) < WINDOW & next_id[p] < offered(p)
      & (port[p].held[v] = 0 | port[p].pool_free > 0)
    ==>
    var f: flit_t;
    begin
      -- take a reserved or a pool credit
      if port[p].held[v] > 0 then
        port[p].pool_free := port[p].pool_free - 1;
      end;
      port[p].held[v] := port[p].held[v] + 1;

      flit_vc[p][next_id[p]] := v;
      fate[p][next_id[p]] := TAKEN;
      port[p].replay_buffer[port[p].next_seq] := next_id[p];

      undefine f;
      f.kind := DATA;
      f.seq := port[p].next_seq;
      f.id := next_id[p];
      write_header(p, f);
      push(p, f);

      next_id[p] := next_id[p] + 1;
      port[p].next_seq := seq_add(port[p].next_seq, 1);
      port[p].send_seq := port[p].next_seq;
    end;

    rule "forward from the VC buffer"
      exists i: id_t do
        fate[partner(p)][i] = DELIVERED & flit_vc[partner(p)][i] = v
      end
    ==>
    var q: port_t;
    var done: boolean;
    begin
      q := partner(p);
      done := false;
      for i: id_t do
        if !done & fate[q][i] = DELIVERED & flit_vc[q][i] = v then
          fate[q][i] := FORWARDED;
          done := true;
        end;
      end;
      port[p].freed[v] := (port[p].freed[v] + 1) % CREDIT_MOD;
    end;

  end;

  rule "receive a good flit"
    channel[partner(p)].count > 0
  ==>
  var f: flit_t;
  begin
    f := channel[partner(p)].flits[0];
    pop(partner(p));
    receive_good(p, f);
  end;

  rule "receive a bad flit"
    faults < FAULTS & channel[partner(p)].count > 0
  ==>
  begin
    faults := faults + 1;
    unanswered_faults := unanswered_faults + 1;
    if channel[partner(p)].flits[0].kind = IDLE then
      idle_corrupted := true;
    end;
    pop(partner(p));
    if port[p].link = UP & !port[p].quiet then
      detect_loss(p);
    end;
  end;

  rule "lose a flit"
    faults < FAULTS & channel[partner(p)].count > 0
  ==>
  begin
    faults := faults + 1;
    unanswered_faults := unanswered_faults + 1;
    pop(partner(p));
  end;

  -- The re-request timer is longer than the replay loop, so it expires
  -- only when nothing is on the way to the waiting receiver.
  rule "re-request timeout"
    port[p].link = UP & port[p].waiting & channel[partner(p)].count = 0
  ==>
  begin
    port[p].replay_req := !port[p].replay_req;
  end;

  -- The quiet time outlasts a round trip, so it ends only after a flit of
  -- this link start has reached the partner and every stale flit has arrived.
  rule "quiet time ends"
    port[p].quiet & !announcing[p] & !has_stale(partner(p))
  ==>
  begin
    port[p].quiet := false;
  end;

  rule "restart"
    restarts < RESTARTS
  ==>
  begin
    restarts := restarts + 1;
    enter_start(p);
  end;

end;

-- Let no more faults or restarts happen, so that progress can be checked
rule "faults stop"
  !budgets_spent()
==>
begin
  faults := FAULTS;
  restarts := RESTARTS;
end;

-- Properties

invariant "pool count matches the VC counts"
  forall p: port_t do
    port[p].pool_free + pool_granted(p) = POOL
  end;

-- Requests from the re-request timer are not counted, since they stand for
-- a lost request or replay.
invariant "one replay request per fault"
  unanswered_faults >= 0;

invariant "allocator covers the partner's buffer"
  forall p: port_t do
    (port[p].link = UP & port[partner(p)].link = UP)
    -> forall v: vc_t do occupancy(p, v) <= port[p].held[v] end
  end;

liveness "every flit forwarded or counted once faults stop"
  !budgets_spent() | forall p: port_t do
    port[p].link = UP & !port[p].waiting
    & next_id[p] = offered(p) & held_count(p) = 0
    & port[p].pool_free = POOL
    & (forall v: vc_t do port[p].held[v] = 0 end)
    & (forall i: id_t do
         i >= offered(p) | fate[p][i] = FORWARDED | fate[p][i] = COUNTED
         | fate[p][i] = DROPPED
       end)
  end;
