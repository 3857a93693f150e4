-- Replay protocol, message level

const
  -- a window of half the sequence space, the tight case of x20
  W: 4;
  M: 8;
  N: 10;
  DEPTH: 2;
  FAILS_MAX: 4;

  -- fault and rule switches
  LOSS: true;
  TX_RESEND: true;
  TX_REWRITES_ACK: true;
  REPEAT_TAKES_FAIL: false;
  DUP_WHEN_PRESENT: true;

type
  seq_t: 0..M-1;
  id_t: 0..N-1;
  count_t: 0..N;
  entry_t: 0..W-1;
  ack_t: -M..W;
  flit_t: record
    id: id_t;
    ack: ack_t;
  end;

var
  -- transmitter
  tx_next: count_t;
  tx_base: count_t;
  tx_ack: ack_t;
  tx_first_ack: array [seq_t] of ack_t;
  request_box: seq_t;

  -- channel
  channel: array [0..DEPTH-1] of flit_t;
  channel_count: 0..DEPTH;
  lost: boolean;

  -- receiver, E and flit numbers held as true counts and used only modulo M
  expected: count_t;
  present: array [entry_t] of boolean;
  entry: array [entry_t] of id_t;
  req: boolean;
  fails: 0..FAILS_MAX;

function seq_of(id: count_t): seq_t;
begin
  return id % M;
end;

function shifted(ack: ack_t; step: ack_t): ack_t;
begin
  if ack - step < -M then
    return -M;
  end;
  return ack - step;
end;

function any_present(): boolean;
begin
  for e: entry_t do
    if present[e] then
      return true;
    end;
  end;
  return false;
end;

procedure push(id: id_t; ack: ack_t);
begin
  channel[channel_count].id := id;
  channel[channel_count].ack := ack;
  channel_count := channel_count + 1;
end;

procedure pop();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  undefine channel[channel_count - 1];
  channel_count := channel_count - 1;
end;

procedure send_request();
begin
  -- a request that meets a full box is lost, the timer covers it
  if isundefined(request_box) then
    request_box := seq_of(expected);
  end;
end;

procedure deliver(id: id_t);
begin
  assert id = expected "delivered out of order or twice";
  expected := expected + 1;
  req := false;
end;

-- Acknowledges are held relative to last_rmt_ack, so the field difference
-- (ack - last_rmt_ack) mod M equals the held value mod M. A value far behind
-- saturates at -M, which is still seen as stale.
procedure remote_ack(ack: ack_t);
var diff: seq_t;
var newer: boolean;
begin
  diff := (ack + 2 * M) % M;
  newer := diff >= 1 & diff <= M / 2;
  assert ack >= 0 "remote acknowledge older than one already received";
  assert newer -> ack > 0 "stale remote acknowledge forwarded";
  assert ack > 0 -> newer "new remote acknowledge withheld";
  if newer then
    for i: 0..DEPTH-1 do
      if i < channel_count then
        channel[i].ack := shifted(channel[i].ack, ack);
      end;
    end;
    for s: seq_t do
      if !isundefined(tx_first_ack[s]) then
        tx_first_ack[s] := shifted(tx_first_ack[s], ack);
      end;
    end;
    tx_ack := shifted(tx_ack, ack);
  end;
end;

startstate "link start"
begin
  tx_next := 0;
  tx_base := 0;
  tx_ack := 0;
  undefine tx_first_ack;
  undefine request_box;
  undefine channel;
  channel_count := 0;
  lost := false;
  expected := 0;
  for e: entry_t do
    present[e] := false;
  end;
  undefine entry;
  req := false;
  fails := 0;
end;

-- Transmitter

rule "send new flit"
  tx_next < N & tx_next < tx_base + W & channel_count < DEPTH
==>
begin
  if !TX_REWRITES_ACK then
    tx_first_ack[seq_of(tx_next)] := tx_ack;
  end;
  push(tx_next, tx_ack);
  tx_next := tx_next + 1;
end;

rule "answer replay request"
  !isundefined(request_box) & channel_count < DEPTH
==>
var found: boolean;
begin
  found := false;
  for id: id_t do
    if id >= tx_base & id < tx_next & seq_of(id) = request_box then
      found := true;
      if TX_REWRITES_ACK then
        push(id, tx_ack);
      else
        push(id, tx_first_ack[request_box]);
      end;
    end;
  end;
  undefine request_box;
end;

rule "resend oldest on own timeout"
  TX_RESEND & tx_base < tx_next & channel_count = 0 & isundefined(request_box)
==>
begin
  if TX_REWRITES_ACK then
    push(tx_base, tx_ack);
  else
    push(tx_base, tx_first_ack[seq_of(tx_base)]);
  end;
end;

rule "acknowledge reaches transmitter"
  tx_base < expected
==>
begin
  tx_base := expected;
end;

rule "remote receiver advances"
  tx_ack < W
==>
begin
  tx_ack := tx_ack + 1;
end;

-- Channel

rule "flit lost whole"
  LOSS & channel_count > 0
==>
begin
  pop();
  lost := true;
end;

rule "request lost"
  LOSS & !isundefined(request_box)
==>
begin
  undefine request_box;
end;

rule "flit fails check"
  channel_count > 0
==>
begin
  pop();
  if fails < FAILS_MAX then
    fails := fails + 1;
  end;
end;

-- Receiver

ruleset bus_free: boolean do
  rule "flit passes check"
    channel_count > 0
  ==>
  var id: id_t;
  var d: seq_t;
  var slot: entry_t;
  begin
    id := channel[0].id;
    remote_ack(channel[0].ack);
    pop();
    d := (seq_of(id) - seq_of(expected) + M) % M;
    slot := seq_of(id) % W;

    if d < W & present[slot] & DUP_WHEN_PRESENT then
      assert entry[slot] = id "present entry holds another flit";
    elsif d = 0 then
      if bus_free then
        deliver(id);
      else
        assert !present[slot] "entry of E not free";
        assert id = expected "flit parked at E is not E";
        present[slot] := true;
        entry[slot] := id;
      end;
    elsif d < W then
      assert id > expected & id < expected + W "parked flit outside the window";
      present[slot] := true;
      entry[slot] := id;
    else
      assert id < expected | (present[slot] & entry[slot] = id) "new flit dropped as duplicate";
    end;
  end;
end;

rule "drain"
  present[seq_of(expected) % W]
==>
var slot: entry_t;
begin
  slot := seq_of(expected) % W;
  assert entry[slot] = expected "drained entry holds another flit";
  present[slot] := false;
  undefine entry[slot];
  deliver(expected);
end;

rule "raise replay request"
  !req & !present[seq_of(expected) % W] & (any_present() | fails > 0)
==>
begin
  send_request();
  req := true;
  if fails > 0 then
    fails := fails - 1;
  end;
end;

rule "request timer expires"
  req
==>
begin
  send_request();
  if REPEAT_TAKES_FAIL & fails > 0 then
    fails := fails - 1;
  end;
end;

rule "link idle"
  expected = N & tx_base = N & channel_count = 0
==>
begin
end;

-- Properties

invariant "receiver recovers every failed flit by itself"
  lost
  | channel_count > 0
  | req
  | expected = tx_next
  | present[seq_of(expected) % W]
  | any_present()
  | fails > 0;

liveness "every flit delivered"
  expected = N;

cover "failure while a request is outstanding"
  req & fails > 0;

cover "failure while the drain is active"
  fails > 0 & present[seq_of(expected) % W];

cover "two failures not yet requested"
  fails >= 2;
