-- Stage K and drain pipeline, one x20 port

const
  -- two banks of four entries, the tight case of x20
  W: 8;
  M: 16;
  N: 17;
  FAILS_MAX: 8;

  -- rule switches
  ONE_UPDATE_POINT: true;
  BYPASS_SEES_DRAIN: true;
  HOLD_WRITE: true;

type
  seq_t: 0..M-1;
  id_t: 0..N-1;
  count_t: 0..N;
  entry_t: 0..W-1;
  bank_t: 0..1;
  source_t: enum { FROM_BANK0, FROM_BANK1, FROM_BYPASS };
  access_t: record
    slot: entry_t;
    id: id_t;
  end;
  beat_t: record
    source: source_t;
    id: id_t;
  end;

var
  -- transmitter
  tx_next: count_t;
  tx_base: count_t;
  request_box: seq_t;
  k_last: boolean;

  -- port state
  expected: count_t;
  present: array [entry_t] of boolean;
  req: boolean;
  fails: 0..FAILS_MAX;
  bus_busy: boolean;

  -- stage D
  drain_read: access_t;
  park_write: access_t;
  bypass_load: id_t;
  holding: access_t;
  d_beat: beat_t;

  -- window banks, the data is the flit number
  mem: array [entry_t] of id_t;
  stored: array [entry_t] of boolean;
  rd_out: array [bank_t] of id_t;

  -- bypass register and message bus
  bypass_reg: id_t;
  m1_beat: beat_t;
  m2_beat: beat_t;
  bus_first: id_t;
  bus_second: id_t;
  bus_count: count_t;

function seq_of(id: count_t): seq_t;
begin
  return id % M;
end;

function slot_of(id: count_t): entry_t;
begin
  return id % M % W;
end;

function bank_of(slot: entry_t): bank_t;
begin
  return slot / (W / 2);
end;

function bank_source(bank: bank_t): source_t;
begin
  if bank = 0 then
    return FROM_BANK0;
  end;
  return FROM_BANK1;
end;

function beat_data(beat: beat_t): id_t;
begin
  if beat.source = FROM_BYPASS then
    return bypass_reg;
  elsif beat.source = FROM_BANK0 then
    return rd_out[0];
  end;
  return rd_out[1];
end;

startstate "core reset"
begin
  tx_next := 0;
  tx_base := 0;
  undefine request_box;
  k_last := false;
  expected := 0;
  for e: entry_t do
    present[e] := false;
    stored[e] := false;
  end;
  req := false;
  fails := 0;
  bus_busy := false;
  undefine drain_read;
  undefine park_write;
  undefine bypass_load;
  undefine holding;
  undefine d_beat;
  undefine mem;
  undefine rd_out;
  undefine bypass_reg;
  undefine m1_beat;
  undefine m2_beat;
  undefine bus_first;
  undefine bus_second;
  bus_count := 0;
end;

-- One core cycle. The input is the flit in stage K: 0 none, 1 a new flit,
-- 2 the answer to the pending replay request. Every register below takes
-- its next value from the values before the edge.
ruleset input: 0..2; passes: boolean; timer: boolean; ack_back: boolean do
rule "core cycle"
  (input = 0 | !k_last)
  & (input != 1 | (tx_next < N & tx_next < tx_base + W))
  & (input != 2 | !isundefined(request_box))
  & (!timer | req)
  & (!ack_back | tx_base < expected)
==>
var k_valid: boolean;
var k_id: id_t;
var slot: entry_t;
var e_slot: entry_t;
var drain: boolean;
var bypass: boolean;
var park: boolean;
var judge_e: count_t;
var judge_present: array [entry_t] of boolean;
var d: seq_t;
var next_expected: count_t;
var next_present: array [entry_t] of boolean;
var read_bank: 0..2;
var write_now: boolean;
var next_rd_out: array [bank_t] of id_t;
var next_mem: array [entry_t] of id_t;
var next_stored: array [entry_t] of boolean;
var next_holding: access_t;
var raise: boolean;
var any: boolean;
var new_first: id_t;
var new_second: id_t;
begin
  -- pick the flit in stage K
  k_valid := false;
  if input = 1 then
    k_valid := true;
    k_id := tx_next;
  elsif input = 2 then
    for id: id_t do
      if id >= tx_base & id < tx_next & seq_of(id) = request_box then
        k_valid := true;
        k_id := id;
      end;
    end;
  end;

  -- message bus flops
  undefine new_first;
  undefine new_second;
  if !isundefined(m1_beat.id) then
    new_first := beat_data(m1_beat);
    assert new_first = m1_beat.id "wrong data in the first bus cycle";
    assert new_first = bus_count "flit out of order on the bus";
  end;
  if !isundefined(m2_beat.id) then
    new_second := beat_data(m2_beat);
    assert new_second = m2_beat.id "wrong data in the second bus cycle";
  end;

  -- window banks, a drain read goes before a park write
  next_rd_out := rd_out;
  next_mem := mem;
  next_stored := stored;
  undefine next_holding;
  read_bank := 2;
  if !isundefined(drain_read.id) then
    read_bank := bank_of(drain_read.slot);
    assert next_stored[drain_read.slot] "drain read before the park write";
    assert mem[drain_read.slot] = drain_read.id "drain read returns another flit";
    next_rd_out[read_bank] := mem[drain_read.slot];
    next_stored[drain_read.slot] := false;
    undefine next_mem[drain_read.slot];
  end;
  if !isundefined(holding.id) then
    assert read_bank != bank_of(holding.slot) "held write meets a read";
    assert !next_stored[holding.slot] "held write overwrites a parked flit";
    next_mem[holding.slot] := holding.id;
    next_stored[holding.slot] := true;
  end;
  if !isundefined(park_write.id) then
    write_now := read_bank != bank_of(park_write.slot);
    if !isundefined(holding.id) then
      assert bank_of(holding.slot) != bank_of(park_write.slot) "two writes on one bank";
    end;
    if write_now | !HOLD_WRITE then
      assert write_now "park write meets a read on one bank";
      assert !next_stored[park_write.slot] "park write overwrites a parked flit";
      next_mem[park_write.slot] := park_write.id;
      next_stored[park_write.slot] := true;
    else
      next_holding := park_write;
    end;
  end;

  -- drain decision on the registered state
  e_slot := slot_of(expected);
  drain := present[e_slot] & !bus_busy;
  next_expected := expected;
  next_present := present;
  if drain then
    next_present[e_slot] := false;
    next_expected := expected + 1;
  end;

  -- stage K verdict after the drain
  bypass := false;
  park := false;
  if ONE_UPDATE_POINT then
    judge_e := next_expected;
    judge_present := next_present;
  else
    judge_e := expected;
    judge_present := present;
  end;
  if k_valid & passes then
    d := (seq_of(k_id) + M - seq_of(judge_e)) % M;
    slot := slot_of(k_id);
    if d < W & judge_present[slot] then
      assert k_id < bus_count + W "duplicate of a flit not yet parked";
    elsif d = 0 then
      if !bus_busy & (!drain | !BYPASS_SEES_DRAIN) then
        bypass := true;
      else
        park := true;
      end;
    elsif d < W then
      park := true;
    end;
    if (bypass | park) & !ONE_UPDATE_POINT then
      next_expected := expected;
      next_present := present;
    end;
    if bypass | park then
      assert k_id >= judge_e & k_id < judge_e + W "accepted flit outside the window";
      assert !next_present[slot] "park over a present entry";
      next_present[slot] := true;
    end;
    if bypass then
      assert k_id = next_expected "bypass out of order";
      next_present[slot] := false;
      next_expected := next_expected + 1;
    end;
  end;

  -- replay request on the registered state
  any := false;
  for e: entry_t do
    if present[e] then
      any := true;
    end;
  end;
  raise := !req & !present[e_slot] & (any | fails > 0);
  if (raise | timer) & isundefined(request_box) then
    request_box := seq_of(expected);
  elsif input = 2 then
    undefine request_box;
  end;
  if raise & fails > 0 then
    fails := fails - 1;
  end;
  if k_valid & !passes & fails < FAILS_MAX then
    fails := fails + 1;
  end;
  if next_expected != expected then
    req := false;
  elsif raise then
    req := true;
  end;

  -- bus reservation
  assert !(drain & bypass) "two commits in one cycle";
  assert !((drain | bypass) & bus_busy) "bus cycle taken twice";

  -- stage D and M registers
  if !isundefined(bypass_load) then
    bypass_reg := bypass_load;
  end;
  if bypass then
    bypass_load := k_id;
  else
    undefine bypass_load;
  end;
  if drain then
    drain_read.slot := e_slot;
    drain_read.id := expected;
  else
    undefine drain_read;
  end;
  if park then
    park_write.slot := slot_of(k_id);
    park_write.id := k_id;
  else
    undefine park_write;
  end;
  m2_beat := m1_beat;
  m1_beat := d_beat;
  if drain then
    d_beat.source := bank_source(bank_of(e_slot));
    d_beat.id := expected;
  elsif bypass then
    d_beat.source := FROM_BYPASS;
    d_beat.id := k_id;
  else
    undefine d_beat;
  end;
  if isundefined(m1_beat.id) | m1_beat.source != FROM_BYPASS then
    if isundefined(m2_beat.id) | m2_beat.source != FROM_BYPASS then
      if isundefined(bypass_load) then
        undefine bypass_reg;
      end;
    end;
  end;
  holding := next_holding;
  mem := next_mem;
  stored := next_stored;
  rd_out := next_rd_out;
  for b: bank_t do
    if (isundefined(m1_beat.id) | m1_beat.source != bank_source(b))
       & (isundefined(m2_beat.id) | m2_beat.source != bank_source(b)) then
      undefine rd_out[b];
    end;
  end;
  undefine bus_first;
  undefine bus_second;
  if !isundefined(new_first) then
    bus_first := new_first;
    bus_count := bus_count + 1;
  end;
  if !isundefined(new_second) then
    bus_second := new_second;
  end;

  -- state update and transmitter
  expected := next_expected;
  present := next_present;
  bus_busy := drain | bypass;
  k_last := k_valid;
  if input = 1 then
    tx_next := tx_next + 1;
  end;
  if ack_back then
    tx_base := expected;
  end;
end;
end;

-- Properties

invariant "every failed flit is requested"
  req
  | k_last
  | expected = tx_next
  | present[slot_of(expected)]
  | fails > 0
  | !isundefined(request_box)
  | exists e: entry_t do present[e] endexists;

liveness "every flit on the bus"
  bus_count = N;

cover "drain commit and park at E in one cycle"
  !isundefined(drain_read.id) & !isundefined(park_write.id)
  & park_write.id = drain_read.id + 1;

cover "park write held behind a drain read"
  !isundefined(holding.id);

cover "failure while the drain is active"
  fails > 0 & present[slot_of(expected)];

cover "bypass"
  !isundefined(bypass_load);
