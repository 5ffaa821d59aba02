-- Miss and fill messages between the banks, the fill arbiter and L2

const
  BANKS: 2;
  ENTRIES: 2;
  MISS_BUFFER: 1;
  FILL_CREDITS: 1;
  SKID: 2;
  TILES: 2;

  -- 0 is the design as specified. The others put back a fault that an
  -- earlier version of the plan had, so each check can be seen to fail.
  FAULT: 0;

type
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  tile_t: 0..TILES-1;
  beat_index_t: 0..1;

  id_t: record
    bank: bank_t;
    entry: entry_t;
  end;

  beat_t: record
    id: id_t;
    index: beat_index_t;
    tile: tile_t;
    stray: boolean;
  end;

  -- Queued waits for a miss credit, Sent is anywhere between the bank and L2
  entry_state_t: enum { Free, Queued, Sent, Half, Full };

  entry_rec: record
    state: entry_state_t;
    tile: tile_t;
  end;

  fill_buffer_t: record
    count: 0..FILL_CREDITS;
    beat: array [0..FILL_CREDITS-1] of beat_t;
  end;

  miss_rec: record
    entry: entry_t;
    tile: tile_t;
  end;

  miss_buffer_t: record
    count: 0..MISS_BUFFER;
    slot: array [0..MISS_BUFFER-1] of miss_rec;
  end;

  l2_rec: record
    live: boolean;
    tile: tile_t;
    next: beat_index_t;
  end;

var
  -- banks
  entries: array [bank_t] of array [entry_t] of entry_rec;
  miss_credits: array [bank_t] of 0..MISS_BUFFER;
  fill_buffers: array [bank_t] of fill_buffer_t;
  ports_open: boolean;

  -- east edge
  miss_buffers: array [bank_t] of miss_buffer_t;
  request_valid: boolean;
  request: id_t;
  request_tile: tile_t;
  round_robin: bank_t;
  skid: array [0..SKID-1] of beat_t;
  skid_count: 0..SKID;
  fill_ready: boolean;
  fill_credits: array [bank_t] of 0..FILL_CREDITS;
  fill_credit_returns: array [bank_t] of 0..FILL_CREDITS;

  -- L2
  outstanding: array [bank_t] of array [entry_t] of l2_rec;
  fill_valid: boolean;
  fill_beat: beat_t;

  -- environment budget
  resets_left: 0..1;
  stray_pending: boolean;

-- helpers

function beats_in_flight(b: bank_t; e: entry_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if fill_valid & fill_beat.id.bank = b & fill_beat.id.entry = e & !fill_beat.stray then
    n := n + 1;
  end;
  for i: 0..SKID-1 do
    if i < skid_count & skid[i].id.bank = b & skid[i].id.entry = e & !skid[i].stray then
      n := n + 1;
    end;
  end;
  for i: 0..FILL_CREDITS-1 do
    if i < fill_buffers[b].count & fill_buffers[b].beat[i].id.entry = e
       & !fill_buffers[b].beat[i].stray then
      n := n + 1;
    end;
  end;
  return n;
end;

function stray_in_flight(): boolean;
begin
  if fill_valid & fill_beat.stray then return true; end;
  for i: 0..SKID-1 do
    if i < skid_count & skid[i].stray then return true; end;
  end;
  for b: bank_t do
    for i: 0..FILL_CREDITS-1 do
      if i < fill_buffers[b].count & fill_buffers[b].beat[i].stray then return true; end;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  for b: bank_t do
    for e: entry_t do
      if entries[b][e].state != Free then return false; end;
    end;
  end;
  return ports_open & !fill_valid & skid_count = 0 & !request_valid;
end;

procedure clear_unit(l2_drops: boolean);
begin
  for b: bank_t do
    for e: entry_t do
      entries[b][e].state := Free;
      undefine entries[b][e].tile;
      if l2_drops then
        outstanding[b][e].live := false;
        undefine outstanding[b][e].tile;
        undefine outstanding[b][e].next;
      end;
    end;
    miss_credits[b] := MISS_BUFFER;
    fill_buffers[b].count := 0;
    undefine fill_buffers[b].beat;
    miss_buffers[b].count := 0;
    undefine miss_buffers[b].slot;
    fill_credits[b] := FILL_CREDITS;
    fill_credit_returns[b] := 0;
  end;
  request_valid := false;
  undefine request;
  undefine request_tile;
  round_robin := 0;
  skid_count := 0;
  undefine skid;
  fill_valid := false;
  undefine fill_beat;
end;

startstate "power on"
begin
  clear_unit(true);
  fill_ready := true;
  ports_open := true;
  resets_left := 1;
  stray_pending := false;
end;

-- bank allocates a miss entry

ruleset b: bank_t; e: entry_t; t: tile_t do
  rule "allocate"
    ports_open & entries[b][e].state = Free
  ==>
  begin
    assert beats_in_flight(b, e) = 0 & !outstanding[b][e].live
      "miss ID reused while its beats can still come";
    entries[b][e].state := Queued;
    entries[b][e].tile := t;
  end;
end;

-- bank sends its miss request against a credit

ruleset b: bank_t; e: entry_t do
  rule "send miss"
    entries[b][e].state = Queued & miss_credits[b] > 0
  ==>
  var n: 0..MISS_BUFFER;
  begin
    n := miss_buffers[b].count;
    assert n < MISS_BUFFER "miss buffer overflow";
    miss_buffers[b].slot[n].entry := e;
    miss_buffers[b].slot[n].tile := entries[b][e].tile;
    miss_buffers[b].count := n + 1;
    miss_credits[b] := miss_credits[b] - 1;
    entries[b][e].state := Sent;
  end;
end;

-- fill arbiter takes miss buffers round-robin onto the L2 request port

ruleset b: bank_t do
  rule "arbitrate miss"
    !request_valid & miss_buffers[b].count > 0
    & forall k: bank_t do
        (k != b & miss_buffers[k].count > 0)
        -> ((b + BANKS - round_robin) % BANKS <= (k + BANKS - round_robin) % BANKS)
      end
  ==>
  begin
    request_valid := true;
    request.bank := b;
    request.entry := miss_buffers[b].slot[0].entry;
    request_tile := miss_buffers[b].slot[0].tile;
    for i: 0..MISS_BUFFER-1 do
      if i + 1 < MISS_BUFFER then
        miss_buffers[b].slot[i] := miss_buffers[b].slot[i+1];
      end;
    end;
    miss_buffers[b].count := miss_buffers[b].count - 1;
    undefine miss_buffers[b].slot[miss_buffers[b].count];
    assert miss_credits[b] < MISS_BUFFER "miss credit overflow";
    miss_credits[b] := miss_credits[b] + 1;
    round_robin := (b + 1) % BANKS;
  end;
end;

rule "L2 takes request"
  request_valid
==>
begin
  assert !outstanding[request.bank][request.entry].live "L2 request for a live ID";
  outstanding[request.bank][request.entry].live := true;
  outstanding[request.bank][request.entry].tile := request_tile;
  outstanding[request.bank][request.entry].next := 0;
  request_valid := false;
  undefine request;
  undefine request_tile;
end;

-- L2 presents beats, in order within a tile and in any order between tiles

ruleset b: bank_t; e: entry_t do
  rule "L2 presents beat"
    !fill_valid & outstanding[b][e].live
  ==>
  begin
    fill_valid := true;
    fill_beat.id.bank := b;
    fill_beat.id.entry := e;
    fill_beat.index := outstanding[b][e].next;
    fill_beat.tile := outstanding[b][e].tile;
    fill_beat.stray := false;
    if outstanding[b][e].next = 1 then
      outstanding[b][e].live := false;
      undefine outstanding[b][e].tile;
      undefine outstanding[b][e].next;
    else
      outstanding[b][e].next := 1;
    end;
  end;
end;

-- A beat left over from before a core reset. The unit drops it only while
-- its ID has no live entry, so L2 must deliver it before the ports reopen.
ruleset b: bank_t; e: entry_t; i: beat_index_t do
  rule "L2 presents stray beat"
    !fill_valid & stray_pending & !outstanding[b][e].live
    & (FAULT = 1 | !ports_open)
  ==>
  begin
    fill_valid := true;
    fill_beat.id.bank := b;
    fill_beat.id.entry := e;
    fill_beat.index := i;
    undefine fill_beat.tile;
    fill_beat.stray := true;
    stray_pending := false;
  end;
end;

-- east edge, one core_clk cycle of the skid and the fill bus

rule "east edge cycle"
  true
==>
var
  head_leaves: boolean;
  head_bank: bank_t;
  n: 0..FILL_CREDITS;
  count_before: 0..SKID;
begin
  count_before := skid_count;

  -- head of the skid goes west against a fill credit
  head_leaves := false;
  if skid_count > 0 then
    head_bank := skid[0].id.bank;
    if fill_credits[head_bank] > 0 then
      head_leaves := true;
      fill_credits[head_bank] := fill_credits[head_bank] - 1;
      n := fill_buffers[head_bank].count;
      assert n < FILL_CREDITS "fill buffer overflow";
      fill_buffers[head_bank].beat[n] := skid[0];
      fill_buffers[head_bank].count := n + 1;
      for i: 0..SKID-2 do
        skid[i] := skid[i+1];
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    end;
  end;

  -- L2 fill port transfer against the registered ready
  if fill_valid & fill_ready then
    assert skid_count < SKID "fill beat lost, skid full";
    skid[skid_count] := fill_beat;
    skid_count := skid_count + 1;
    fill_valid := false;
    undefine fill_beat;
  end;

  -- next ready
  if FAULT = 2 then
    fill_ready := count_before < SKID;
  else
    fill_ready := skid_count < SKID;
  end;
end;

ruleset b: bank_t do
  rule "fill credit arrives"
    fill_credit_returns[b] > 0
  ==>
  begin
    fill_credit_returns[b] := fill_credit_returns[b] - 1;
    assert fill_credits[b] < FILL_CREDITS "fill credit overflow";
    fill_credits[b] := fill_credits[b] + 1;
  end;
end;

-- bank writes or drops the beat at the head of its fill buffer

ruleset b: bank_t do
  rule "write beat"
    fill_buffers[b].count > 0
  ==>
  var
    beat: beat_t;
    e: entry_t;
  begin
    beat := fill_buffers[b].beat[0];
    e := beat.id.entry;
    for i: 0..FILL_CREDITS-1 do
      if i + 1 < FILL_CREDITS then
        fill_buffers[b].beat[i] := fill_buffers[b].beat[i+1];
      end;
    end;
    fill_buffers[b].count := fill_buffers[b].count - 1;
    undefine fill_buffers[b].beat[fill_buffers[b].count];
    fill_credit_returns[b] := fill_credit_returns[b] + 1;

    switch entries[b][e].state
    case Free:
      assert beat.stray "beat for a free ID that L2 never had";
    case Sent:
      assert !beat.stray "stray beat written into a live entry";
      assert beat.index = 0 "beat 1 before beat 0";
      assert beat.tile = entries[b][e].tile "beat of another tile written";
      entries[b][e].state := Half;
    case Half:
      assert !beat.stray "stray beat written into a live entry";
      assert beat.index = 1 "beat 0 twice";
      assert beat.tile = entries[b][e].tile "beat of another tile written";
      entries[b][e].state := Full;
    else
      error "beat for an entry that expects none";
    end;
  end;
end;

-- valid mark passes B2, the entry is freed

ruleset b: bank_t; e: entry_t do
  rule "valid mark"
    entries[b][e].state = Full
  ==>
  begin
    entries[b][e].state := Free;
    undefine entries[b][e].tile;
  end;
end;

-- core reset cancels every transaction, L2 drops its outstanding work

ruleset with_stray: boolean do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    clear_unit(FAULT != 3);
    fill_ready := false;
    ports_open := false;
    resets_left := resets_left - 1;
    stray_pending := with_stray;
  end;
end;

rule "l2_fill_ready rises after reset"
  !ports_open & !fill_ready & skid_count = 0
==>
begin
  fill_ready := true;
end;

-- The tag sweep takes at least 64 cycles, while a beat reaches its bank in a
-- few because every fill credit is free after the reset. We take that margin
-- as a guard here.
rule "sweep done, ports reopen"
  !ports_open & fill_ready & (FAULT = 1 | !stray_pending) & !stray_in_flight()
==>
begin
  ports_open := true;
end;

-- checks

invariant "skid within bounds"
  skid_count <= SKID;

invariant "every beat in flight has a live entry or is stray"
  forall b: bank_t do forall e: entry_t do
    beats_in_flight(b, e) > 0 -> (entries[b][e].state = Sent | entries[b][e].state = Half)
  end end;

invariant "stray beat only while its ID is free"
  forall b: bank_t do forall e: entry_t do
    (entries[b][e].state != Free) ->
      !((fill_valid & fill_beat.stray & fill_beat.id.bank = b & fill_beat.id.entry = e)
        | exists i: 0..SKID-1 do
            i < skid_count & skid[i].stray & skid[i].id.bank = b & skid[i].id.entry = e
          end)
  end end;

invariant "fill credits conserved"
  forall b: bank_t do
    fill_credits[b] + fill_credit_returns[b] + fill_buffers[b].count = FILL_CREDITS
  end;

invariant "miss credits conserved"
  forall b: bank_t do
    miss_credits[b] + miss_buffers[b].count = MISS_BUFFER
  end;

liveness "every miss answered"
  quiet();
