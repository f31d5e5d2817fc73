-- ============================================================================
-- stamp_pipeline.m    stamp pipeline, tables and forwarding
-- ============================================================================

const
  ADDRS       : 2;
  LANES       : 2;
  BANKS       : 2;
  SLOTS       : 3;
  TILE_STAMPS : 3;
  MIXED       : TILE_STAMPS + 1;
  QUIET_LIMIT : 8;

  -- Plan variants, both false in the shipped design
  READ_FROM_S0  : false;
  NO_HELD_MERGE : false;

type
  addr_t     : scalarset(ADDRS);
  lane_t     : 0..LANES-1;
  bank_t     : 0..BANKS-1;
  slot_t     : 0..SLOTS-1;
  sample_t   : 0..1;
  colour_t   : 0..MIXED;
  index_t    : 0..TILE_STAMPS-1;
  count_t    : 0..TILE_STAMPS;
  tile_t     : 0..1;

  coverage_t : enum { NONE, PARTIAL, FULL };
  op_t       : enum { IDLE, WRITE_BASE, WRITE_SLOT, NEW_SLOT };
  phase_t    : enum { ACCUMULATE, DRAIN };

  stamp_t : record
    tile  : tile_t;
    index : index_t;
    addr  : addr_t;
    cov   : array [lane_t] of coverage_t;
  end;

  pixel_t : record
    base  : colour_t;
    split : boolean;
    ptr   : slot_t;
  end;

  view_t : array [lane_t] of pixel_t;
  mask_t : array [lane_t] of boolean;

  entry_t : record
    valid  : boolean;
    stamp  : stamp_t;
    remain : mask_t;
    view   : view_t;
  end;

  write_t : record
    op   : op_t;
    slot : slot_t;
    seed : colour_t;
  end;

  writes_t : array [lane_t] of write_t;

  pass_t : record
    valid : boolean;
    stamp : stamp_t;
    final : boolean;
    lane  : writes_t;
  end;

  free_map_t : array [slot_t] of boolean;

var
  -- link and pipeline
  st_ready    : boolean;
  source_tile : tile_t;
  source_index: index_t;
  skid        : array [0..1] of entry_t;
  s1          : entry_t;
  s2          : entry_t;
  s3          : entry_t;
  s4          : pass_t;
  s5          : pass_t;
  replay      : array [0..2] of entry_t;

  -- tables
  base   : array [addr_t] of array [lane_t] of colour_t;
  split  : array [addr_t] of array [lane_t] of boolean;
  ptr    : array [addr_t] of array [lane_t] of slot_t;
  sample : array [slot_t] of array [sample_t] of colour_t;
  free   : free_map_t;

  -- tile control
  phase       : phase_t;
  tile        : tile_t;
  tile_closed : boolean;
  tile_done   : boolean;
  flush_req   : boolean;
  ack_seen    : boolean;
  watermark   : 0..SLOTS;

  -- sequential reference
  ref_split    : array [addr_t] of array [lane_t] of boolean;
  ref_ptr      : array [addr_t] of array [lane_t] of slot_t;
  ref_sample   : array [addr_t] of array [lane_t] of array [sample_t] of colour_t;
  ref_index    : count_t;
  ref_started  : boolean;
  ref_remain   : mask_t;
  watermark_up : boolean;
  tile_ended   : boolean;
  quiet        : 0..QUIET_LIMIT;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function colour(s: stamp_t): colour_t;
begin
  return s.index + 1;
end;

-- Bank 0 holds slots 0 and 1, bank 1 holds slot 2
function bank_of(s: slot_t): bank_t;
begin
  return (s < 2) ? 0 : 1;
end;

function resolve(a: colour_t; b: colour_t): colour_t;
begin
  return (a = b) ? a : MIXED;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

function covered(s: stamp_t): mask_t;
var m: mask_t;
begin
  for l: lane_t do
    m[l] := s.cov[l] != NONE;
  end;
  return m;
end;

function any_lane(m: mask_t): boolean;
begin
  return exists l: lane_t do m[l] end;
end;

function pool_full(f: free_map_t): boolean;
begin
  return forall s: slot_t do !f[s] end;
end;

-- Lanes left are all partial on unsplit pixels and no slot is free.
function exhausted(s: stamp_t; remain: mask_t; v: view_t; f: free_map_t): boolean;
begin
  return any_lane(remain)
       & (forall l: lane_t do remain[l] -> (s.cov[l] = PARTIAL & !v[l].split) end)
       & pool_full(f);
end;

-- One pass of the allocation policy: full lanes, then lanes writing an owned
-- slot in lane order, then lanes needing a new slot in lane order, each
-- searching upward from bank lane mod BANKS for a bank not yet taken.
procedure plan_pass(s: stamp_t; remain: mask_t; v: view_t; f: free_map_t;
                    var w: writes_t);
var
  taken : array [bank_t] of boolean;
  b     : bank_t;
  found : boolean;
begin
  for k: bank_t do
    taken[k] := false;
  end;
  for l: lane_t do
    undefine w[l];
    w[l].op := IDLE;
    if remain[l] & s.cov[l] = FULL then
      w[l].op := WRITE_BASE;
    end;
  end;
  for l: lane_t do
    if remain[l] & s.cov[l] = PARTIAL & v[l].split then
      b := bank_of(v[l].ptr);
      if !taken[b] then
        taken[b]    := true;
        w[l].op     := WRITE_SLOT;
        w[l].slot   := v[l].ptr;
      end;
    end;
  end;
  for l: lane_t do
    if remain[l] & s.cov[l] = PARTIAL & !v[l].split then
      found := false;
      for j: 0..BANKS-1 do
        b := (l + j) % BANKS;
        if !found & !taken[b] then
          for t: slot_t do
            if !found & bank_of(t) = b & f[t] then
              found     := true;
              taken[b]  := true;
              w[l].op   := NEW_SLOT;
              w[l].slot := t;
              w[l].seed := v[l].base;
            end;
          end;
        end;
      end;
    end;
  end;
end;

function touches(a: addr_t; p: pass_t): boolean;
begin
  return p.valid & p.stamp.addr = a & exists l: lane_t do p.lane[l].op != IDLE end;
end;

-- Commits of a pass as seen by a later stamp of the same address
procedure overlay(var v: view_t; a: addr_t; p: pass_t);
begin
  if p.valid & p.stamp.addr = a then
    for l: lane_t do
      switch p.lane[l].op
      case WRITE_BASE:
        v[l].base  := colour(p.stamp);
        v[l].split := false;
        undefine v[l].ptr;
      case NEW_SLOT:
        v[l].split := true;
        v[l].ptr   := p.lane[l].slot;
        undefine v[l].base;
      else
      end;
    end;
  end;
end;

function read_tables(a: addr_t): view_t;
var v: view_t;
begin
  for l: lane_t do
    undefine v[l];
    v[l].split := split[a][l];
    if split[a][l] then
      v[l].ptr := ptr[a][l];
    else
      v[l].base := base[a][l];
    end;
  end;
  return v;
end;

function ref_view(a: addr_t): view_t;
var v: view_t;
begin
  for l: lane_t do
    undefine v[l];
    v[l].split := ref_split[a][l];
    if ref_split[a][l] then
      v[l].ptr := ref_ptr[a][l];
    else
      v[l].base := ref_sample[a][l][0];
    end;
  end;
  return v;
end;

function ref_free(): free_map_t;
var f: free_map_t;
begin
  for t: slot_t do
    f[t] := true;
  end;
  for a: addr_t do
    for l: lane_t do
      if ref_split[a][l] then
        f[ref_ptr[a][l]] := false;
      end;
    end;
  end;
  return f;
end;

function owners(t: slot_t): 0..ADDRS*LANES;
var n: 0..ADDRS*LANES;
begin
  n := 0;
  for a: addr_t do
    for l: lane_t do
      if split[a][l] & ptr[a][l] = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function visible(a: addr_t; l: lane_t; k: sample_t): colour_t;
begin
  if split[a][l] then
    return sample[ptr[a][l]][k];
  else
    return base[a][l];
  end;
end;

procedure compare_reference();
begin
  for a: addr_t do
    for l: lane_t do
      assert split[a][l] = ref_split[a][l] "split flag differs from the sequential reference";
      if split[a][l] then
        assert ptr[a][l] = ref_ptr[a][l] "slot differs from the sequential reference";
      end;
      for k: sample_t do
        assert visible(a, l, k) = ref_sample[a][l][k] "colour differs from the sequential reference";
      end;
    end;
  end;
end;

procedure skid_push(s: stamp_t);
var e: entry_t;
begin
  undefine e;
  e.valid  := true;
  e.stamp  := s;
  e.remain := covered(s);
  if skid[0].valid then
    assert !skid[1].valid "input buffer overrun";
    skid[1] := e;
  else
    skid[0] := e;
  end;
end;

-- ----------------------------------------------------------------------------
-- Commit of one pass, with the sequential reference
-- ----------------------------------------------------------------------------

procedure commit_pass(p: pass_t);
var
  a     : addr_t;
  rw    : writes_t;
  rv    : view_t;
  rem   : mask_t;
  c     : colour_t;
begin
  a := p.stamp.addr;
  c := colour(p.stamp);
  assert p.stamp.tile = tile "stamp of the next tile entered the tile";

  -- reference pass of the oldest stamp
  if !ref_started then
    assert p.stamp.index = ref_index "stamp lost, duplicated or out of order";
    ref_started := true;
    ref_remain  := covered(p.stamp);
  else
    assert p.stamp.index = ref_index "pass of another stamp before the oldest completed";
  end;
  rv := ref_view(a);
  assert !exhausted(p.stamp, ref_remain, rv, ref_free()) "pass committed while the reference is exhausted";
  plan_pass(p.stamp, ref_remain, rv, ref_free(), rw);

  for l: lane_t do
    assert p.lane[l].op = rw[l].op "lanes of the pass differ from the sequential reference";
    if rw[l].op = NEW_SLOT then
      assert p.lane[l].slot = rw[l].slot "slot differs from the sequential reference";
    end;
  end;

  -- tables
  for l: lane_t do
    switch p.lane[l].op
    case WRITE_BASE:
      if split[a][l] then
        undefine sample[ptr[a][l]];
        undefine ptr[a][l];
      end;
      base[a][l]  := c;
      split[a][l] := false;
    case WRITE_SLOT:
      assert split[a][l] & ptr[a][l] = p.lane[l].slot "masked write to a slot the pixel does not own";
      sample[p.lane[l].slot][0] := c;
    case NEW_SLOT:
      assert !split[a][l] "split pixel took a second slot";
      assert owners(p.lane[l].slot) = 0 "slot owned by two pixels";
      sample[p.lane[l].slot][0] := c;
      sample[p.lane[l].slot][1] := p.lane[l].seed;
      split[a][l] := true;
      ptr[a][l]   := p.lane[l].slot;
      undefine base[a][l];
    else
    end;
  end;

  -- reference tables
  for l: lane_t do
    switch rw[l].op
    case WRITE_BASE:
      ref_split[a][l]     := false;
      undefine ref_ptr[a][l];
      ref_sample[a][l][0] := c;
      ref_sample[a][l][1] := c;
      ref_remain[l]       := false;
    case WRITE_SLOT:
      ref_sample[a][l][0] := c;
      ref_remain[l]       := false;
    case NEW_SLOT:
      ref_split[a][l]     := true;
      ref_ptr[a][l]       := rw[l].slot;
      ref_sample[a][l][0] := c;
      ref_remain[l]       := false;
    else
    end;
  end;

  compare_reference();

  if any_lane(ref_remain) then
    assert !p.final "stamp completed with lanes left in the reference";
  else
    assert p.final "stamp still in S3 after its last lane";
    ref_started := false;
    undefine ref_remain;
    ref_index := ref_index + 1;
    if p.stamp.index = TILE_STAMPS - 1 then
      tile_done := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Early-flush pass and final pass, each taken as one step
-- ----------------------------------------------------------------------------

procedure early_flush();
var rem: mask_t;
begin
  -- On exhaustion the reference must agree that only new-slot lanes remain
  if !watermark_up then
    assert s3.valid "early flush with no waiting stamp";
    if ref_started then
      rem := ref_remain;
    else
      rem := covered(s3.stamp);
    end;
    assert exhausted(s3.stamp, rem, ref_view(s3.stamp.addr), ref_free())
      "early flush while the reference could still apply a lane";
  end;

  for a: addr_t do
    for l: lane_t do
      if split[a][l] then
        base[a][l] := resolve(sample[ptr[a][l]][0], sample[ptr[a][l]][1]);
        split[a][l] := false;
        undefine ptr[a][l];
      end;
      if ref_split[a][l] then
        ref_sample[a][l][0] := resolve(ref_sample[a][l][0], ref_sample[a][l][1]);
        ref_sample[a][l][1] := ref_sample[a][l][0];
        ref_split[a][l] := false;
        undefine ref_ptr[a][l];
      end;
    end;
  end;
  for t: slot_t do
    undefine sample[t];
    free[t] := true;
  end;
  compare_reference();
  watermark_up := false;
end;

procedure final_pass();
begin
  assert !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid "stamps in flight at the final pass";
  assert ref_index = TILE_STAMPS & !ref_started "final pass before every stamp of the tile completed";
  for a: addr_t do
    for l: lane_t do
      base[a][l]  := 0;
      split[a][l] := false;
      undefine ptr[a][l];
      ref_split[a][l] := false;
      undefine ref_ptr[a][l];
      ref_sample[a][l][0] := 0;
      ref_sample[a][l][1] := 0;
    end;
  end;
  for t: slot_t do
    undefine sample[t];
    free[t] := true;
  end;
  ref_index   := 0;
  tile        := 1 - tile;
  tile_closed := false;
  tile_done   := false;
  tile_ended  := true;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(offer: boolean; addr: addr_t; cov0: coverage_t; cov1: coverage_t;
                     ts_flush_ack: boolean);
var
  take       : boolean;
  accepted   : boolean;
  count      : 0..2;
  hold       : boolean;
  stalled    : boolean;
  issue      : boolean;
  final      : boolean;
  pass       : pass_t;
  remain     : mask_t;
  view       : view_t;
  read_s2    : view_t;
  read_s1    : view_t;
  s2_moves   : boolean;
  s1_moves   : boolean;
  s1_loads   : boolean;
  from_skid  : boolean;
  pop        : boolean;
  raise      : boolean;
  drained    : boolean;
  ready_next : boolean;
  progress   : boolean;
  committing : pass_t;
  incoming   : entry_t;
  stamp      : stamp_t;
  queue      : array [0..2] of entry_t;
  n          : 0..3;
  free_count : 0..SLOTS;
  free_before: free_map_t;
begin
  take        := offer & st_ready;
  accepted    := ts_flush_ack & flush_req;
  free_before := free;
  count       := (skid[0].valid ? 1 : 0) + (skid[1].valid ? 1 : 0);
  drained    := !s4.valid & !s5.valid;
  committing := s5;
  tile_ended := false;
  progress   := take | s5.valid;

  -- S3 pass
  hold    := phase != ACCUMULATE | ack_seen;
  stalled := s3.valid & exhausted(s3.stamp, s3.remain, s3.view, free);
  issue   := !hold & s3.valid & !stalled;
  clear_pass(pass);
  final := false;
  if issue then
    pass.valid := true;
    pass.stamp := s3.stamp;
    plan_pass(s3.stamp, s3.remain, s3.view, free, pass.lane);
    remain := s3.remain;
    for l: lane_t do
      if pass.lane[l].op != IDLE then
        remain[l] := false;
      end;
    end;
    final      := !any_lane(remain);
    pass.final := final;
    cover !final "stamp takes another pass";
    cover !final & exists l: lane_t do pass.lane[l].op = WRITE_BASE & s3.view[l].split end
      "pass frees a slot while a lane waits";
    cover exists l: lane_t do pass.lane[l].op = NEW_SLOT & owners(pass.lane[l].slot) > 0 end
      "grant of a slot whose free has not committed";
  end;

  -- S2 view: held register, then S5, S4 and S3, youngest last
  if s2.valid then
    cover touches(s2.stamp.addr, s5) "forward from S5";
    cover touches(s2.stamp.addr, s4) "forward from S4";
    cover touches(s2.stamp.addr, pass) "forward from S3";
    view := s2.view;
    overlay(view, s2.stamp.addr, s5);
    overlay(view, s2.stamp.addr, s4);
    overlay(view, s2.stamp.addr, pass);
  end;

  s2_moves  := !hold & s2.valid & (!s3.valid | final);
  s1_moves  := !hold & s1.valid & (!s2.valid | s2_moves);
  from_skid := !replay[0].valid & count > 0 & !tile_closed;
  s1_loads  := !hold & (!s1.valid | s1_moves) & (replay[0].valid | from_skid);
  pop       := s1_loads & from_skid;

  -- st_ready from registered state only, so one more stamp can follow st_last
  ready_next := count + (st_ready ? 1 : 0) - (pop ? 1 : 0) <= 1
                & !(exists i: 0..1 do skid[i].valid & skid[i].stamp.index = TILE_STAMPS - 1 end)
                & !tile_closed;

  -- Macro reads at this edge return the word before this edge's write
  if s1_moves then
    if READ_FROM_S0 then
      read_s2 := s1.view;
    else
      read_s2 := read_tables(s1.stamp.addr);
    end;
  end;
  if s1_loads then
    if replay[0].valid then
      incoming := replay[0];
    else
      incoming := skid[0];
    end;
    if READ_FROM_S0 then
      read_s1 := read_tables(incoming.stamp.addr);
    end;
  end;

  -- S5 commit
  if s5.valid then
    assert phase = ACCUMULATE | phase = DRAIN "commit during a resolve pass";
    commit_pass(s5);
  end;

  -- allocator maps: grants taken now, frees grantable from the next cycle
  if issue then
    for l: lane_t do
      if pass.lane[l].op = NEW_SLOT then
        assert free[pass.lane[l].slot] "grant of a slot that is not free";
        free[pass.lane[l].slot] := false;
      end;
      if pass.lane[l].op = WRITE_BASE & s3.view[l].split then
        assert !free[s3.view[l].ptr] "free of a slot that is already free";
        free[s3.view[l].ptr] := true;
      end;
    end;
  end;

  -- pipeline registers, downstream first
  -- The S2 register takes the commit of every edge at which it holds
  cover s2.valid & !s2_moves & !hold & touches(s2.stamp.addr, committing) "held stamp merges a commit";
  if s2.valid & !s2_moves & !NO_HELD_MERGE then
    overlay(s2.view, s2.stamp.addr, committing);
  end;
  s5 := s4;
  s4 := pass;
  if issue then
    s3.remain := remain;
    if final then
      clear_entry(s3);
    end;
  end;
  if s2_moves then
    s3      := s2;
    s3.view := view;
    clear_entry(s2);
  end;
  -- and the read data with the commit of the read edge when it loads
  if s1_moves then
    cover touches(s1.stamp.addr, committing) "commit at the read edge";
    s2      := s1;
    s2.view := read_s2;
    overlay(s2.view, s1.stamp.addr, committing);
    clear_entry(s1);
  end;
  if s1_loads then
    if replay[0].valid then
      replay[0] := replay[1];
      replay[1] := replay[2];
      clear_entry(replay[2]);
    else
      assert incoming.stamp.tile = tile "stamp of the next tile left the input buffer";
      if incoming.stamp.index = TILE_STAMPS - 1 then
        tile_closed := true;
      end;
      skid[0] := skid[1];
      clear_entry(skid[1]);
    end;
    s1 := incoming;
    undefine s1.view;
    if READ_FROM_S0 then
      s1.view := read_s1;
    end;
  end;
  cover take & source_tile != tile "next tile stamp taken behind st_last";
  cover phase = ACCUMULATE & tile_done & flush_req "request open at the tile end";
  cover !hold & stalled "pool exhausted";
  if take then
    undefine stamp;
    stamp.tile   := source_tile;
    stamp.index  := source_index;
    stamp.addr   := addr;
    stamp.cov[0] := cov0;
    stamp.cov[1] := cov1;
    skid_push(stamp);
    if source_index = TILE_STAMPS - 1 then
      source_tile  := 1 - source_tile;
      source_index := 0;
    else
      source_index := source_index + 1;
    end;
  end;

  -- tile control
  free_count := 0;
  for t: slot_t do
    if free_before[t] then
      free_count := free_count + 1;
    end;
  end;
  raise := !hold & stalled;
  if !hold & free_count < watermark then
    raise := true;
    watermark_up := true;
  end;
  switch phase
  case ACCUMULATE:
    if ack_seen then
      phase := DRAIN;
    elsif tile_done & !flush_req then
      final_pass();
      progress := true;
    end;
  case DRAIN:
    if drained then
      cover s3.valid & s2.valid "early flush with S2 and S3 held";
      cover s3.valid & ref_started "early flush of a partly applied stamp";
      early_flush();
      progress := true;
      -- S3, S2 and S1 replay oldest first.  The replayed stamps are back in
      -- S1 to S3 before any of them can make a pass, so no replay is left over.
      for i: 0..2 do
        assert !replay[i].valid "early flush while a replay is under way";
      end;
      queue[0] := s3;
      queue[1] := s2;
      queue[2] := s1;
      n := 0;
      for i: 0..2 do
        if queue[i].valid then
          replay[n] := queue[i];
          undefine replay[n].view;
          n := n + 1;
        end;
      end;
      clear_entry(s1);
      clear_entry(s2);
      clear_entry(s3);
      phase := ACCUMULATE;
    end;
  end;

  -- Deadlock: with a source that offers whenever st_ready is high and a
  -- scheduler that acknowledges at once, something must progress within
  -- QUIET_LIMIT edges.  Only a bounded number of stamps, passes and flushes
  -- fit in one tile, so the tile then ends.
  if progress | !((st_ready -> offer) & (flush_req -> ts_flush_ack)) then
    quiet := 0;
  else
    assert quiet < QUIET_LIMIT "no progress with a cooperating source and scheduler";
    quiet := quiet + 1;
  end;

  flush_req := !accepted & (raise | flush_req);
  ack_seen  := accepted;
  st_ready  := ready_next;
end;

-- ----------------------------------------------------------------------------
-- Reset and environment
-- ----------------------------------------------------------------------------

ruleset mark: 0..SLOTS do
startstate "reset"
begin
  watermark    := mark;
  st_ready     := true;
  source_tile  := 0;
  source_index := 0;
  for i: 0..1 do
    clear_entry(skid[i]);
  end;
  clear_entry(s1);
  clear_entry(s2);
  clear_entry(s3);
  clear_pass(s4);
  clear_pass(s5);
  for i: 0..2 do
    clear_entry(replay[i]);
  end;
  for a: addr_t do
    for l: lane_t do
      base[a][l]  := 0;
      split[a][l] := false;
      undefine ptr[a][l];
      ref_split[a][l] := false;
      undefine ref_ptr[a][l];
      ref_sample[a][l][0] := 0;
      ref_sample[a][l][1] := 0;
    end;
  end;
  for t: slot_t do
    undefine sample[t];
    free[t] := true;
  end;
  phase        := ACCUMULATE;
  tile         := 0;
  tile_closed  := false;
  tile_done    := false;
  flush_req    := false;
  ack_seen     := false;
  ref_index    := 0;
  ref_started  := false;
  undefine ref_remain;
  watermark_up := false;
  tile_ended   := false;
  quiet        := 0;
end;
end;

-- A stamp is chosen when it is taken, since the block sees nothing of it
-- before.  Choices that make no difference are tied off.  A stamp of the next
-- tile taken behind st_last covers lane 0 fully, which keeps the tile end
-- from multiplying the states by every payload.
ruleset offer: boolean; addr: addr_t; cov0: coverage_t; cov1: coverage_t;
        ts_flush_ack: boolean do
  rule "clock edge"
    (offer -> st_ready)
    & (!offer -> (cov0 = NONE & cov1 = NONE))
    & (offer & source_tile != tile -> (cov0 = FULL & cov1 = NONE))
    & (ts_flush_ack -> flush_req)
  ==>
  begin
    clock_edge(offer, addr, cov0, cov1, ts_flush_ack);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "split pixel without a slot"
  forall a: addr_t do forall l: lane_t do
    split[a][l] -> !isundefined(ptr[a][l])
  end end;

invariant "slot owned by two pixels"
  forall t: slot_t do owners(t) <= 1 end;

-- Once every issued pass has committed, the maps match the owners.
invariant "slot leaked or free while owned"
  (!s4.valid & !s5.valid) ->
    forall t: slot_t do free[t] = (owners(t) = 0) end;

invariant "stages hold the current tile"
  (s1.valid -> s1.stamp.tile = tile) &
  (s2.valid -> s2.stamp.tile = tile) &
  (s3.valid -> s3.stamp.tile = tile) &
  forall i: 0..2 do replay[i].valid -> replay[i].stamp.tile = tile end;

cover "tile ends" tile_ended;
