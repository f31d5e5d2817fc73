-- ============================================================================
-- flush_handshake.m    stamp, resolve and flush messages
-- ============================================================================

const
  TILE_STAMPS : 3;
  POOL_SLOTS  : 1;
  MAX_NEED    : 2;
  PASS_BEATS  : 2;

  -- Plan variants, all false in the shipped design
  RAISE_OVER_ACK : false;
  EXHAUST_LEVEL  : false;
  ECO_UNMASKED   : false;
  FINAL_ON_LAST  : false;
  NO_TILE_CLOSE  : false;
  STALE_COUNT    : false;

type
  tile_t  : 0..1;
  index_t : 0..TILE_STAMPS-1;
  count_t : 0..TILE_STAMPS;
  need_t  : 0..MAX_NEED;
  free_t  : 0..POOL_SLOTS;
  beat_t  : 0..PASS_BEATS-1;
  loaded_t: 0..PASS_BEATS;

  stamp_t : record
    tile  : tile_t;
    index : index_t;
    last  : boolean;
    need  : need_t;
  end;

  entry_t : record
    valid : boolean;
    stamp : stamp_t;
  end;

  pass_t : record
    valid : boolean;
    tile  : tile_t;
    index : index_t;
    last  : boolean;
    final : boolean;
  end;

  phase_t : enum { ACCUMULATE, DRAIN, FLUSH, RESOLVE };

var
  -- stamp source and link
  st_valid     : boolean;
  st_stamp     : stamp_t;
  source_tile  : tile_t;
  source_index : index_t;
  st_ready     : boolean;

  -- pipeline
  skid   : array [0..1] of entry_t;
  s1     : entry_t;
  s2     : entry_t;
  s3     : entry_t;
  s4     : pass_t;
  s5     : pass_t;
  replay : array [0..2] of entry_t;

  -- tile control
  phase       : phase_t;
  tile_closed : boolean;
  tile_done   : boolean;
  flush_req   : boolean;
  ack_seen    : boolean;
  free_slots  : free_t;
  free_count  : free_t;
  watermark   : free_t;

  -- resolve engine and output register
  engine_busy  : boolean;
  engine_early : boolean;
  engine_next  : loaded_t;
  rs_valid     : boolean;
  rs_beat      : beat_t;
  rs_last      : boolean;
  rs_early     : boolean;

  -- checker state
  tile         : tile_t;
  commit_index : count_t;
  flush_owed   : boolean;
  sink_beat    : beat_t;
  sink_early   : boolean;
  tile_ended   : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.stamp;
end;

procedure clear_pass(var p: pass_t);
begin
  undefine p;
  p.valid := false;
end;

function skid_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if skid[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function skid_has_last(): boolean;
begin
  for i: 0..1 do
    if skid[i].valid & skid[i].stamp.last then
      return true;
    end;
  end;
  return false;
end;

procedure start_engine(early: boolean);
begin
  assert !engine_busy "resolve pass started while one is running";
  engine_busy  := true;
  engine_early := early;
  engine_next  := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(offer: boolean; last: boolean; need: need_t;
                     rs_ready: boolean; ts_flush_ack: boolean);
var
  take       : boolean;
  count      : 0..2;
  hold       : boolean;
  exhausted  : boolean;
  issue      : boolean;
  grant      : boolean;
  final      : boolean;
  s2_moves   : boolean;
  s1_moves   : boolean;
  s1_loads   : boolean;
  from_skid  : boolean;
  pop        : boolean;
  raise      : boolean;
  accepted   : boolean;
  taken      : boolean;
  pass_done  : boolean;
  drained    : boolean;
  ready_next : boolean;
  pass       : pass_t;
  incoming   : entry_t;
  held       : array [0..2] of entry_t;
  n          : 0..3;
begin
  take      := st_valid & st_ready;
  accepted  := ts_flush_ack & flush_req;
  count     := skid_count();
  taken     := rs_valid & rs_ready;
  pass_done := taken & rs_last;
  drained   := !s4.valid & !s5.valid;
  tile_ended := false;

  -- resolve sink
  if taken then
    assert rs_beat = sink_beat "resolve beat out of order";
    assert rs_last = (rs_beat = PASS_BEATS - 1) "rs_last on the wrong beat";
    if rs_beat = 0 then
      sink_early := rs_early;
      if rs_early then
        assert flush_owed "early-flush pass without an acknowledged request";
        flush_owed := false;
      else
        assert !flush_owed "final pass ahead of an acknowledged request";
      end;
    else
      assert rs_early = sink_early "rs_early changed within a pass";
    end;
    if rs_last then
      sink_beat := 0;
      undefine sink_early;
    else
      sink_beat := rs_beat + 1;
    end;
  end;

  -- tile scheduler
  cover ts_flush_ack & !flush_req & s3.valid & s3.stamp.need > 0 & free_slots = 0
    "stray acknowledge in the exhaustion cycle";
  cover ts_flush_ack & (phase = FLUSH | phase = RESOLVE) "stray acknowledge during a pass";
  cover accepted & s5.valid & s5.final & s5.last "acknowledge as the st_last stamp completes";
  cover phase = ACCUMULATE & tile_done & flush_req "request open at the tile end";
  cover take & st_stamp.tile != tile "next tile stamp taken behind st_last";
  cover rs_valid & !rs_ready "resolve backpressure";
  if accepted then
    assert phase = ACCUMULATE & !ack_seen "acknowledge in a state that does not expect it";
    assert !flush_owed "second acknowledge before the early-flush pass";
    flush_owed := true;
  end;

  -- S5 commit
  if s5.valid then
    assert phase = ACCUMULATE | phase = DRAIN "commit during a resolve pass";
    if s5.final then
      assert s5.tile = tile "stamp of the next tile entered the tile";
      assert s5.index = commit_index "stamp lost, duplicated or out of order";
      commit_index := commit_index + 1;
      if s5.last then
        tile_done := true;
      end;
    end;
  end;

  -- S3 pass
  hold := phase != ACCUMULATE | ack_seen;
  if EXHAUST_LEVEL then
    exhausted := s3.valid & s3.stamp.need > 0 & free_slots = 0;
  else
    exhausted := !hold & s3.valid & s3.stamp.need > 0 & free_slots = 0;
  end;
  issue := !hold & s3.valid & !exhausted;
  grant := issue & s3.stamp.need > 0;
  final := issue & (s3.stamp.need = 0 | (grant & s3.stamp.need = 1));
  if issue then
    pass.valid := true;
    pass.tile  := s3.stamp.tile;
    pass.index := s3.stamp.index;
    pass.last  := s3.stamp.last;
    pass.final := final;
  else
    clear_pass(pass);
  end;

  s2_moves := !hold & s2.valid & (!s3.valid | final);
  s1_moves := !hold & s1.valid & (!s2.valid | s2_moves);
  from_skid := !replay[0].valid & count > 0 & (NO_TILE_CLOSE | !tile_closed);
  s1_loads := !hold & (!s1.valid | s1_moves) & (replay[0].valid | from_skid);
  pop := s1_loads & from_skid;

  -- request flop, with the running count of the watermark revision
  raise := exhausted;
  if watermark > 0 & free_count < watermark then
    if ECO_UNMASKED then
      raise := true;
    elsif phase = ACCUMULATE & !ack_seen then
      raise := true;
    end;
    if raise & !exhausted then
      assert free_slots < watermark "watermark request with the pool above the watermark";
    end;
  end;
  ready_next := count + (st_ready ? 1 : 0) - (pop ? 1 : 0) <= 1;
  if !NO_TILE_CLOSE then
    ready_next := ready_next & !skid_has_last() & !tile_closed;
  end;

  -- pipeline, downstream first
  s5 := s4;
  s4 := pass;
  if grant then
    free_slots := free_slots - 1;
    free_count := free_count - 1;
    s3.stamp.need := s3.stamp.need - 1;
  end;
  if final then
    clear_entry(s3);
  end;
  if s2_moves then
    s3 := s2;
    if s1_moves then
      s2 := s1;
    else
      clear_entry(s2);
    end;
  elsif s1_moves then
    s2 := s1;
  end;
  if s1_loads then
    if replay[0].valid then
      incoming := replay[0];
      replay[0] := replay[1];
      replay[1] := replay[2];
      clear_entry(replay[2]);
    else
      incoming := skid[0];
      assert incoming.stamp.tile = tile "stamp of the next tile left the input buffer";
      if incoming.stamp.last then
        tile_closed := true;
      end;
    end;
    s1 := incoming;
  elsif s1_moves then
    clear_entry(s1);
  end;
  if pop then
    skid[0] := skid[1];
    clear_entry(skid[1]);
  end;
  if take then
    if skid[0].valid then
      assert !skid[1].valid "input buffer overrun";
      skid[1].valid := true;
      skid[1].stamp := st_stamp;
    else
      skid[0].valid := true;
      skid[0].stamp := st_stamp;
    end;
  end;

  -- resolve output register, enabled by rs_ready directly
  if !rs_valid | rs_ready then
    if engine_busy & engine_next < PASS_BEATS then
      rs_valid := true;
      rs_beat  := engine_next;
      rs_last  := engine_next = PASS_BEATS - 1;
      rs_early := engine_early;
      engine_next := engine_next + 1;
    else
      rs_valid := false;
      undefine rs_beat;
      undefine rs_last;
      undefine rs_early;
    end;
  end;
  if pass_done then
    engine_busy := false;
    undefine engine_early;
    undefine engine_next;
  end;

  -- tile control
  switch phase
  case ACCUMULATE:
    if ack_seen & !(FINAL_ON_LAST & tile_done) then
      phase := DRAIN;
    elsif tile_done & (FINAL_ON_LAST | !flush_req) then
      assert !flush_owed "final pass ahead of an acknowledged request";
      phase := RESOLVE;
      start_engine(false);
    end;
  case DRAIN:
    if drained then
      phase := FLUSH;
      start_engine(true);
    end;
  case FLUSH:
    if pass_done then
      -- replay S1 to S3 oldest first
      for i: 0..2 do
        assert !replay[i].valid "replay queue still busy at a flush";
      end;
      held[0] := s3;
      held[1] := s2;
      held[2] := s1;
      n := 0;
      for i: 0..2 do
        if held[i].valid then
          replay[n] := held[i];
          n := n + 1;
        end;
      end;
      cover n = 3 "replay of three stamps";
      cover tile_done "early-flush pass ahead of the final pass";
      clear_entry(s1);
      clear_entry(s2);
      clear_entry(s3);
      free_slots := POOL_SLOTS;
      if !STALE_COUNT then
        free_count := POOL_SLOTS;
      end;
      phase := ACCUMULATE;
    end;
  case RESOLVE:
    if pass_done then
      assert !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid "stamps in flight at the tile end";
      free_slots   := POOL_SLOTS;
      free_count   := POOL_SLOTS;
      tile         := 1 - tile;
      commit_index := 0;
      tile_closed  := false;
      tile_done    := false;
      tile_ended   := true;
      phase        := ACCUMULATE;
    end;
  end;

  -- An accepted acknowledge wins over a raise at the same edge, since the
  -- exhausted stamp is still waiting and would hold the request high.
  if RAISE_OVER_ACK then
    flush_req := raise | (flush_req & !ts_flush_ack);
  else
    flush_req := !accepted & (raise | flush_req);
  end;
  ack_seen  := accepted;
  st_ready  := ready_next;

  -- stamp source holds its offer until it is taken
  if take then
    st_valid := false;
    undefine st_stamp;
  end;
  if offer then
    st_valid := true;
    st_stamp.tile  := source_tile;
    st_stamp.index := source_index;
    st_stamp.last  := last;
    st_stamp.need  := need;
    if last then
      source_tile  := 1 - source_tile;
      source_index := 0;
    else
      source_index := source_index + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset and environment
-- ----------------------------------------------------------------------------

ruleset mark: free_t do
  startstate "reset"
  begin
    undefine st_stamp;
    st_valid     := false;
    source_tile  := 0;
    source_index := 0;
    st_ready     := true;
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
    phase       := ACCUMULATE;
    tile_closed := false;
    tile_done   := false;
    flush_req   := false;
    ack_seen    := false;
    free_slots  := POOL_SLOTS;
    free_count  := POOL_SLOTS;
    watermark   := mark;
    engine_busy := false;
    undefine engine_early;
    undefine engine_next;
    rs_valid    := false;
    undefine rs_beat;
    undefine rs_last;
    undefine rs_early;
    tile         := 0;
    commit_index := 0;
    flush_owed   := false;
    sink_beat    := 0;
    undefine sink_early;
    tile_ended   := false;
  end;
end;

-- The source offers a new stamp only when it holds none, and the payload
-- choices are tied off otherwise so that no edge is explored twice.
ruleset offer: boolean; last: boolean; need: need_t;
        rs_ready: boolean; ts_flush_ack: boolean do
  rule "clock edge"
    (offer -> ((!st_valid | st_ready) & (source_index = TILE_STAMPS - 1 -> last)))
    & (!offer -> (!last & need = 0))
  ==>
  begin
    clock_edge(offer, last, need, rs_ready, ts_flush_ack);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "request low during a resolve pass"
  (phase = FLUSH | phase = RESOLVE) -> !flush_req;

invariant "stages hold the current tile"
  (s1.valid -> s1.stamp.tile = tile) &
  (s2.valid -> s2.stamp.tile = tile) &
  (s3.valid -> s3.stamp.tile = tile) &
  forall i: 0..2 do replay[i].valid -> replay[i].stamp.tile = tile end;

invariant "input buffer holds at most one stamp of the next tile"
  forall i: 0..1 do
    (skid[i].valid & skid[i].stamp.tile != tile) ->
      (tile_closed | skid_has_last())
  end;

liveness "tile ends" tile_ended;
