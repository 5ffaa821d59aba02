-- One bank's hit pipeline, cycle by cycle, on one set of two ways

const
  CREDITS: 3;
  ENTRIES: 2;
  TILES: 3;
  WORDS: 2;
  REFUSALS: 2;
  PREFETCH_THIS_SET: false;
  PREFETCH_OTHER_SET: true;

  -- 0 is the design as specified. The others put back a fault that an
  -- earlier version of the plan had, so each check can be seen to fail.
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  way_t: 0..1;
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  distance_t: 0..1;
  slot_t: 0..CREDITS-1;
  count_t: 0..CREDITS;

  demand_t: record
    tile: tile_t;
    refusals: 0..REFUSALS;
  end;

  prefetch_t: record
    foreign: boolean;
    tile: tile_t;
  end;

  op_kind_t: enum { Idle, Demand, Prefetch, FillingMark, ValidMark, ReuseWrite };

  op_t: record
    kind: op_kind_t;
    demand: demand_t;
    prefetch: prefetch_t;
    entry: entry_t;
    way: way_t;
    word: array [way_t] of distance_t;
    stale: boolean;
  end;

  cause_t: enum { WaitFill, WaitVictim, WaitEntry, Retry };

  replay_t: record
    demand: demand_t;
    cause: cause_t;
    entry: entry_t;
    eligible: boolean;
  end;

  -- Alloc waits for its filling mark, Wait for L2, Fill is being written,
  -- Done waits for its valid mark, Mark has its valid mark in B1 or B2
  entry_state_t: enum { Free, Alloc, Wait, Fill, Done, Mark };

  entry_rec: record
    state: entry_state_t;
    foreign: boolean;
    tile: tile_t;
    way: way_t;
    distance: distance_t;
  end;

  tag_state_t: enum { Invalid, Filling, Valid };

  tag_rec: record
    state: tag_state_t;
    tile: tile_t;
  end;

  -- stale records that an allocation wrote the set after the word was read
  pending_rec: record
    valid: boolean;
    way: way_t;
    word: array [way_t] of distance_t;
    stale: boolean;
  end;

var
  demand_queue: array [slot_t] of demand_t;
  demand_count: count_t;
  replay_queue: array [slot_t] of replay_t;
  replay_count: count_t;
  prefetch_slot: prefetch_t;
  prefetch_valid: boolean;

  b1: op_t;
  b2: op_t;
  b3: op_t;

  tags: array [way_t] of tag_rec;
  data: array [way_t] of array [word_t] of tile_t;
  reuse: array [way_t] of distance_t;
  pending: pending_rec;
  entries: array [entry_t] of entry_rec;
  writer_busy: boolean;
  writer_entry: entry_t;
  writer_word: word_t;

-- demands in flight

function in_flight(): 0..8;
var n: 0..8;
begin
  n := demand_count + replay_count;
  if b1.kind = Demand then n := n + 1; end;
  if b2.kind = Demand then n := n + 1; end;
  if b3.kind = Demand then n := n + 1; end;
  return n;
end;

-- A way is pinned while a demand anywhere in the bank targets its tile.
-- A miss that was refused a victim ignores the demand queue.
function pinned(w: way_t; skip_queue: boolean): boolean;
var t: tile_t;
begin
  if tags[w].state != Valid then return false; end;
  t := tags[w].tile;
  if !skip_queue then
    for i: slot_t do
      if i < demand_count & demand_queue[i].tile = t then return true; end;
    end;
  end;
  for i: slot_t do
    if i < replay_count & replay_queue[i].demand.tile = t then return true; end;
  end;
  if b1.kind = Demand & b1.demand.tile = t then return true; end;
  if b2.kind = Demand & b2.demand.tile = t then return true; end;
  if b3.kind = Demand & b3.demand.tile = t then return true; end;
  return false;
end;

-- The miss entries are bypassed into B2: a way with a live entry is filling
-- whatever the tag SRAM still holds, so same-set tag writes never stall.
function refilling(w: way_t): boolean;
begin
  if FAULT != 9 then
    for e: entry_t do
      if entries[e].state != Free & !entries[e].foreign & entries[e].way = w then
        return true;
      end;
    end;
  end;
  return tags[w].state = Filling;
end;

function filling_entry(t: tile_t): 0..ENTRIES;
begin
  if FAULT != 9 then
    for e: entry_t do
      if entries[e].state != Free & !entries[e].foreign & entries[e].tile = t then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function hit_way(t: tile_t): 0..2;
begin
  for w: way_t do
    if tags[w].state = Valid & tags[w].tile = t & !refilling(w) then return w; end;
  end;
  return 2;
end;

-- invalid way first, then the larger distance, ties to way 0
function victim(skip_queue: boolean): 0..2;
var
  best: 0..2;
  allowed: boolean;
begin
  best := 2;
  for w: way_t do
    allowed := !pinned(w, skip_queue) & (FAULT = 1 | !refilling(w));
    if allowed & tags[w].state = Invalid & best = 2 then best := w; end;
  end;
  if best = 2 then
    for w: way_t do
      allowed := !pinned(w, skip_queue) & (FAULT = 1 | !refilling(w));
      if allowed then
        if best = 2 then
          best := w;
        elsif reuse[w] > reuse[best] then
          best := w;
        end;
      end;
    end;
  end;
  return best;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = Free then return e; end;
  end;
  return ENTRIES;
end;

procedure pick_bookkeeping(var picked: boolean);
begin
  for x: entry_t do
    if !picked & entries[x].state = Alloc then
      b1.kind := FillingMark;
      b1.entry := x;
      picked := true;
    end;
  end;
  for x: entry_t do
    if !picked & entries[x].state = Done then
      b1.kind := ValidMark;
      b1.entry := x;
      picked := true;
    end;
  end;
end;

function set_blocked(): boolean;
begin
  if FAULT = 6 then return false; end;
  for i: slot_t do
    if i < replay_count & replay_queue[i].demand.refusals > 0 then return true; end;
  end;
  return (b1.kind = Demand & b1.demand.refusals > 0) | (b2.kind = Demand & b2.demand.refusals > 0);
end;

function demand_pending(t: tile_t): boolean;
begin
  for i: slot_t do
    if i < demand_count & demand_queue[i].tile = t then return true; end;
    if i < replay_count & replay_queue[i].demand.tile = t then return true; end;
  end;
  return (b1.kind = Demand & b1.demand.tile = t) | (b3.kind = Demand & b3.demand.tile = t);
end;

procedure clear_op(var op: op_t);
begin
  op.kind := Idle;
  undefine op.demand;
  undefine op.prefetch;
  undefine op.entry;
  undefine op.way;
  undefine op.word;
  undefine op.stale;
end;

procedure push_replay(d: demand_t; cause: cause_t; e: 0..ENTRIES);
begin
  assert replay_count < CREDITS "replay queue overflow";
  replay_queue[replay_count].demand := d;
  replay_queue[replay_count].cause := cause;
  if cause = WaitFill then
    replay_queue[replay_count].entry := e;
  else
    undefine replay_queue[replay_count].entry;
  end;
  replay_queue[replay_count].eligible := false;
  replay_count := replay_count + 1;
end;

procedure wake_victim();
begin
  for i: slot_t do
    if i < replay_count & replay_queue[i].cause = WaitVictim then
      replay_queue[i].eligible := true;
    end;
  end;
end;

procedure allocate(e: entry_t; t: tile_t; w: way_t; d: distance_t; foreign: boolean);
begin
  entries[e].state := Alloc;
  entries[e].foreign := foreign;
  entries[e].tile := t;
  entries[e].way := w;
  entries[e].distance := d;
end;

-- a demand in B2

procedure demand_b2(d: demand_t; fill_way: 0..2; var next: op_t);
var
  e: 0..ENTRIES;
  w: 0..2;
  fresh: demand_t;
begin
  fresh := d;
  fresh.refusals := 0;
  e := filling_entry(d.tile);
  w := hit_way(d.tile);
  if e < ENTRIES then
    push_replay(fresh, WaitFill, e);
  elsif w < 2 & w = fill_way then
    -- the fill word has the way's port, so the read goes round again
    fresh.refusals := d.refusals;
    push_replay(fresh, Retry, ENTRIES);
    replay_queue[replay_count - 1].eligible := true;
  elsif w < 2 then
    assert data[w][0] = d.tile & data[w][1] = d.tile "hit returned data of another tile";
    next.kind := Demand;
    next.demand := fresh;
    pending.valid := true;
    pending.way := w;
    pending.word := reuse;
    pending.word[w] := 0;
    pending.stale := false;
  else
    w := victim(d.refusals > 0);
    e := free_entry();
    if w = 2 then
      assert d.refusals < REFUSALS "demand refused a victim without bound";
      fresh.refusals := d.refusals + 1;
      push_replay(fresh, WaitVictim, ENTRIES);

      -- Queued demands to this set are now held out of B1 and never leave
      -- B3. If only their pins stood in the way, waiting for a wake would
      -- deadlock, so the retry, which ignores them, is eligible at once.
      if victim(true) < 2 & FAULT != 8 & FAULT != 3 then
        replay_queue[replay_count - 1].eligible := true;
      end;
    elsif e = ENTRIES then
      fresh.refusals := d.refusals;
      push_replay(fresh, WaitEntry, ENTRIES);
    else
      allocate(e, d.tile, w, 0, false);
      push_replay(fresh, WaitFill, e);
    end;
  end;
end;

-- a prefetch in B2

procedure prefetch_b2(p: prefetch_t);
var
  e: 0..ENTRIES;
  w: 0..2;
begin
  e := free_entry();
  if p.foreign then
    if e < ENTRIES then
      allocate(e, p.tile, 0, 1, true);
    end;
  elsif filling_entry(p.tile) < ENTRIES then
    -- dropped
  elsif hit_way(p.tile) < 2 then
    w := hit_way(p.tile);
    pending.valid := true;
    pending.way := w;
    pending.word := reuse;
    pending.word[w] := 1;
    pending.stale := false;
  else
    w := victim(FAULT = 4);
    if w < 2 & e < ENTRIES then
      if tags[w].state = Valid then
        assert !demand_pending(tags[w].tile) "prefetch evicted a tile with a demand pending";
      end;
      allocate(e, p.tile, w, 1, false);
    end;
  end;
end;

startstate "reset"
begin
  undefine demand_queue;
  demand_count := 0;
  undefine replay_queue;
  replay_count := 0;
  undefine prefetch_slot;
  prefetch_valid := false;
  clear_op(b1);
  clear_op(b2);
  clear_op(b3);
  for w: way_t do
    tags[w].state := Invalid;
    undefine tags[w].tile;
    reuse[w] := 0;
  end;
  undefine data;
  pending.valid := false;
  undefine pending.way;
  undefine pending.word;
  undefine pending.stale;
  for e: entry_t do
    entries[e].state := Free;
    undefine entries[e].foreign;
    undefine entries[e].tile;
    undefine entries[e].way;
    undefine entries[e].distance;
  end;
  writer_busy := false;
  undefine writer_entry;
  undefine writer_word;
end;

-- One core_clk cycle. The parameters are the bank's inputs in this cycle: a
-- new demand (TILES for none), a prefetch (kind 0 none, 1 this set, 2 the
-- other set), and L2 delivering the fill of an entry (ENTRIES for none).
ruleset
  arrive: 0..TILES;
  prefetch_kind: 0..2;
  prefetch_tile: tile_t;
  deliver: 0..ENTRIES
do
  rule "cycle"
    (arrive < TILES -> in_flight() < CREDITS)
    & (prefetch_kind != 0 -> !prefetch_valid)
    & (prefetch_kind = 1 -> PREFETCH_THIS_SET)
    & (prefetch_kind = 2 -> PREFETCH_OTHER_SET)
    & (prefetch_kind = 0 -> prefetch_tile = 0)
    & (prefetch_kind = 2 -> prefetch_tile = 0)
    & (deliver < ENTRIES -> !writer_busy & entries[deliver].state = Wait)
  ==>
  var
    fill_way: 0..2;
    next: op_t;
    e: entry_t;
    w: way_t;
    picked: boolean;
    d: demand_t;
  begin
    -- fill word written this cycle
    fill_way := 2;
    if writer_busy then
      fill_way := entries[writer_entry].way;
    end;

    -- B2, which still sees the pin of the demand in B3
    clear_op(next);
    switch b2.kind
    case Demand:
      demand_b2(b2.demand, fill_way, next);
    case Prefetch:
      prefetch_b2(b2.prefetch);
    case ValidMark:
      e := b2.entry;
      for i: slot_t do
        if i < replay_count then
          if replay_queue[i].cause = WaitFill & replay_queue[i].entry = e then
            replay_queue[i].eligible := true;
          end;
          if replay_queue[i].cause = WaitVictim & !entries[e].foreign & FAULT != 3 then
            replay_queue[i].eligible := true;
          end;
        end;
      end;
      entries[e].state := Free;
      undefine entries[e].foreign;
      undefine entries[e].tile;
      undefine entries[e].way;
      undefine entries[e].distance;
    else
    end;

    -- B3, the quad leaves for the return buffer. Its wake also reaches a
    -- replay entry written by B2 in this cycle.
    if b3.kind = Demand then
      if FAULT != 3 & FAULT != 10 then
        wake_victim();
      end;
    end;
    b3 := next;

    -- B1 writes take effect as the op leaves B1
    switch b1.kind
    case FillingMark:
      e := b1.entry;
      entries[e].state := Wait;
      if !entries[e].foreign then
        w := entries[e].way;
        tags[w].state := Filling;
        tags[w].tile := entries[e].tile;
        undefine data[w];
        reuse[w] := entries[e].distance;
        if FAULT = 7 then
          if pending.valid then pending.stale := true; end;
        else
          pending.valid := false;
          undefine pending.way;
          undefine pending.word;
          undefine pending.stale;
        end;
      end;
    case ValidMark:
      e := b1.entry;
      entries[e].state := Mark;
      if !entries[e].foreign then
        w := entries[e].way;
        tags[w].state := Valid;
      end;
    case ReuseWrite:
      assert !b1.stale "hit update overwrote an allocation's distance";
      reuse := b1.word;
    else
    end;
    b2 := b1;
    clear_op(b1);

    -- B1 arbiter: bookkeeping, replay, new demand, prefetch, idle-slot update
    picked := false;
    if FAULT != 2 then
      pick_bookkeeping(picked);
    end;
    for i: slot_t do
      if !picked & i < replay_count then
        if replay_queue[i].eligible
           | (replay_queue[i].cause = WaitEntry & FAULT != 5 & free_entry() < ENTRIES)
           | (FAULT = 2 & replay_queue[i].cause = WaitFill
              & entries[replay_queue[i].entry].state = Done) then
          b1.kind := Demand;
          b1.demand := replay_queue[i].demand;
          for j: slot_t do
            if j >= i & j + 1 < replay_count then
              replay_queue[j] := replay_queue[j+1];
            end;
          end;
          replay_count := replay_count - 1;
          undefine replay_queue[replay_count];
          picked := true;
        end;
      end;
    end;
    if FAULT = 2 then
      pick_bookkeeping(picked);
    end;
    if !picked & demand_count > 0 & !set_blocked() then
      b1.kind := Demand;
      b1.demand := demand_queue[0];
      for j: slot_t do
        if j + 1 < demand_count then
          demand_queue[j] := demand_queue[j+1];
        end;
      end;
      demand_count := demand_count - 1;
      undefine demand_queue[demand_count];
      picked := true;
    end;
    if !picked & prefetch_valid then
      b1.kind := Prefetch;
      b1.prefetch := prefetch_slot;
      prefetch_valid := false;
      undefine prefetch_slot;
      picked := true;
    end;
    if !picked & pending.valid then
      b1.kind := ReuseWrite;
      b1.way := pending.way;
      b1.word := pending.word;
      b1.stale := pending.stale;
      pending.valid := false;
      undefine pending.way;
      undefine pending.word;
      undefine pending.stale;
    end;

    -- fill path, the filling mark must be in the tag SRAM before the first word
    if writer_busy then
      e := writer_entry;
      if !entries[e].foreign then
        w := entries[e].way;
        assert tags[w].state = Filling & tags[w].tile = entries[e].tile
          "fill word written before the filling mark";
        data[w][writer_word] := entries[e].tile;
      end;
      if writer_word = WORDS - 1 then
        entries[e].state := Done;
        writer_busy := false;
        undefine writer_entry;
        undefine writer_word;
      else
        writer_word := writer_word + 1;
      end;
    end;
    if deliver < ENTRIES then
      entries[deliver].state := Fill;
      writer_busy := true;
      writer_entry := deliver;
      writer_word := 0;
    end;

    -- inputs
    if arrive < TILES then
      d.tile := arrive;
      d.refusals := 0;
      demand_queue[demand_count] := d;
      demand_count := demand_count + 1;
    end;
    if prefetch_kind != 0 then
      prefetch_valid := true;
      prefetch_slot.foreign := prefetch_kind = 2;
      prefetch_slot.tile := prefetch_tile;
    end;
  end;
end;

-- checks

invariant "no two fills in one way"
  forall x: entry_t do forall y: entry_t do
    (x != y & entries[x].state != Free & entries[y].state != Free
     & !entries[x].foreign & !entries[y].foreign) -> entries[x].way != entries[y].way
  end end;

function claimed(w: way_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state != Free & !entries[e].foreign & entries[e].way = w
  end;
end;

invariant "a tile is cached or filling once"
  forall x: entry_t do
    (entries[x].state != Free & !entries[x].foreign) ->
      forall y: entry_t do
        (y != x & entries[y].state != Free & !entries[y].foreign) -> entries[y].tile != entries[x].tile
      end
      & forall w: way_t do
        (w != entries[x].way & tags[w].state = Valid & !claimed(w))
          -> tags[w].tile != entries[x].tile
      end
  end;

invariant "no tile valid in both ways"
  (tags[0].state = Valid & tags[1].state = Valid & !claimed(0) & !claimed(1))
    -> tags[0].tile != tags[1].tile;

invariant "credits bound the demands in flight"
  in_flight() <= CREDITS;

liveness "every demand completes"
  in_flight() = 0;
