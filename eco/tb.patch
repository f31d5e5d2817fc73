--- a/tb/msp_ref_model.sv
+++ b/tb/msp_ref_model.sv
@@ -402,4 +402,391 @@
     end
   endfunction
 
+  // ==========================================================================
+  // One pass at a time, for the cycle model
+  // ==========================================================================
+  logic [7:0]  pass_todo;
+  bit          pass_exhausted;
+
+  // Applies the next pass of a stamp whose lanes in todo are still waiting.
+  // A grant takes its slot and a free returns its slot at the pass, so
+  // free_slots() is the count that the watermark compares.
+  function void apply_pass(logic [6:0] address, logic [31:0] coverage, logic [255:0] colour, logic [7:0] todo);
+    logic [63:0] map_after [4];
+    plan(address, coverage, todo);
+    pass_exhausted = plan_exhausted && plan_passes == 1;
+    pass_todo      = todo;
+    for (int b = 0; b < 4; b++) begin
+      map_after[b] = free_map[b];
+    end
+    for (int l = 0; l < 8; l++) begin
+      if (plan_pass[l] == 1) begin
+        pass_todo[l] = 1'b0;
+        if (plan_kind[l] == LANE_NEW) begin
+          map_after[plan_ptr[l][7:6]][plan_ptr[l][5:0]] = 1'b0;
+        end
+        if (plan_kind[l] == LANE_FULL && split_flag[address][l]) begin
+          map_after[slot_ptr[address][l][7:6]][slot_ptr[address][l][5:0]] = 1'b1;
+        end
+      end else begin
+        plan_pass[l] = 0;
+      end
+    end
+    commit(address, coverage, colour);
+    for (int b = 0; b < 4; b++) begin
+      free_map[b] = map_after[b];
+    end
+  endfunction
+
+  function void early_flush(int flush_index);
+    push_pass(1'b1, flush_index);
+    flush();
+  endfunction
+
+  function void final_pass();
+    final_unsplit = used_slots() == 0;
+    push_pass(1'b0, 0);
+    tile_index = tile_index + 1;
+    start_tile();
+  endfunction
+
+endclass
+
+// ============================================================================
+// Cycle model of the stamp stages, tile control and flush request
+// ============================================================================
+
+// A stamp in S0 to S3 with the lanes that it has still to apply
+typedef struct packed {
+  logic         valid;
+  logic [6:0]   address;
+  logic [31:0]  coverage;
+  logic [255:0] colour;
+  logic         last;
+  logic [7:0]   todo;
+  logic         passed;
+} msp_stage_t;
+
+// Applies each pass at the edge at which S3 makes it, so that an
+// acknowledge cuts the early flush between exactly the passes made before
+// it. After a CTRL write the model keeps both watermark values until the
+// crossing's bound has passed, and the request seen at the port tells which
+// one the clk domain holds.
+class msp_ref_tile;
+
+  localparam int INIT       = 0;
+  localparam int ACCUMULATE = 1;
+  localparam int STALL      = 2;
+  localparam int FLUSH      = 3;
+  localparam int RESOLVE    = 4;
+
+  msp_ref_model model;
+
+  // Stages
+  msp_stage_t   buffer [$];
+  msp_stage_t   stage1;
+  msp_stage_t   stage2;
+  msp_stage_t   stage3;
+  msp_stage_t   arriving;
+
+  // Tile control
+  int           state;
+  int           ring_left;
+  bit           tile_closed;
+  bit           last_applied;
+  int           last_commit_edge;
+  bit           final_owed;
+  int           end_delay;
+  int           end_edge;
+  bit           end_early;
+  bit           learning;
+  int           last_beat_edge;
+
+  // Request, st_ready and watermark
+  bit           request;
+  bit           request_if_taken;
+  bit           ready;
+  int           watermark;
+  bit           pending;
+  int           pending_value;
+  int           pending_first;
+  int           pending_last;
+  bit           watermark_raise;
+  int           raise_count;
+  int           multi_pass;
+  int           split_cuts;
+  string        error_text;
+
+  function new(msp_ref_model reference_model);
+    model      = reference_model;
+    watermark  = 0;
+    end_delay  = -1;
+    multi_pass = 0;
+    split_cuts = 0;
+    reset();
+  endfunction
+
+  function void reset();
+    buffer.delete();
+    stage1           = '0;
+    stage2           = '0;
+    stage3           = '0;
+    arriving         = '0;
+    state            = INIT;
+    ring_left        = 0;
+    tile_closed      = 1'b0;
+    last_applied     = 1'b0;
+    last_commit_edge = -1;
+    final_owed       = 1'b0;
+    end_edge         = -1;
+    end_early        = 1'b0;
+    learning         = 1'b0;
+    request          = 1'b0;
+    request_if_taken = 1'b0;
+    ready            = 1'b0;
+    pending          = 1'b0;
+    watermark_raise  = 1'b0;
+    raise_count      = 0;
+    error_text       = "";
+  endfunction
+
+  // INIT has ended with this watermark taken
+  function void start(int value);
+    state     = ACCUMULATE;
+    ready     = 1'b1;
+    watermark = value;
+    pending   = 1'b0;
+  endfunction
+
+  function void take(logic [6:0] address, logic [31:0] coverage, logic [255:0] colour, logic last);
+    arriving.valid    = 1'b1;
+    arriving.address  = address;
+    arriving.coverage = coverage;
+    arriving.colour   = colour;
+    arriving.last     = last;
+    arriving.todo     = 8'hFF;
+    arriving.passed   = 1'b0;
+  endfunction
+
+  // A WATERMARK value that the clk domain takes at some edge from first to last
+  function void write(int value, int first, int last);
+    pending       = 1'b1;
+    pending_value = value;
+    pending_first = first;
+    pending_last  = last;
+  endfunction
+
+  // The request shows that the pending value was already taken
+  function void adopt();
+    watermark = pending_value;
+    pending   = 1'b0;
+    request   = request_if_taken;
+  endfunction
+
+  // No edge is fixed for the end of a pass, so the first final pass gives
+  // it: st_ready rises one edge after the tile opens, with the input buffer
+  // empty. Every later pass must end as many edges after its last beat.
+  function void learn_end(int rise_edge);
+    end_delay   = rise_edge - 1 - last_beat_edge;
+    learning    = 1'b0;
+    tile_closed = 1'b0;
+    state       = ACCUMULATE;
+    ready       = 1'b1;
+    if (end_delay < 0 || buffer.size() != 0 || stage1.valid || stage2.valid || stage3.valid) begin
+      error_text = "test: the first final pass ended with stamps waiting";
+    end
+  endfunction
+
+  function bit undecided();
+    return pending && request_if_taken != request;
+  endfunction
+
+  function void cut(int flush_index);
+    if (stage3.valid && stage3.passed) begin
+      split_cuts = split_cuts + 1;
+    end
+    model.early_flush(flush_index);
+    state = FLUSH;
+    if (last_applied) begin
+      model.final_pass();
+      last_applied = 1'b0;
+      final_owed   = 1'b1;
+    end
+  endfunction
+
+  // Edge edge_index, with an acknowledge sampled at it while the request was
+  // high, and the last beat of an early-flush or final pass taken at it
+  function void clock_edge(int edge_index, bit accepted, int flush_index, bit early_end, bit final_end);
+    int  count;
+    int  entries;
+    int  state_before;
+    bit  took;
+    bit  has_last;
+    bit  closed;
+    bit  committing;
+    bit  busy;
+    bit  exhausted;
+    bit  last_pass;
+    bit  pop;
+    bit  low;
+    bit  low_alt;
+    bit  request_before;
+    bit  ended;
+
+    error_text   = "";
+    count        = model.free_slots();
+    entries      = buffer.size();
+    state_before = state;
+    took         = arriving.valid;
+    closed       = tile_closed;
+    has_last     = 1'b0;
+    foreach (buffer[i]) begin
+      has_last = has_last | buffer[i].last;
+    end
+    committing     = last_applied && edge_index == last_commit_edge;
+    busy           = stage3.valid;
+    exhausted      = 1'b0;
+    last_pass      = 1'b0;
+    pop            = 1'b0;
+    request_before = request;
+    if (early_end || final_end) begin
+      if (end_edge >= 0 || learning) begin
+        error_text = "a pass ended before the last one had";
+      end
+      if (end_delay >= 0) begin
+        end_edge  = edge_index + end_delay;
+        end_early = early_end;
+      end else if (final_end) begin
+        learning       = 1'b1;
+        last_beat_edge = edge_index;
+      end else begin
+        error_text = "test: an early-flush pass ended before the first final pass";
+      end
+    end
+    ended = end_edge == edge_index;
+    if (ended) begin
+      end_edge = -1;
+    end
+    if (pending && edge_index - 1 >= pending_last) begin
+      watermark = pending_value;
+      pending   = 1'b0;
+    end
+
+    // S3 pass
+    if (state == ACCUMULATE && stage3.valid) begin
+      model.apply_pass(stage3.address, stage3.coverage, stage3.colour, stage3.todo);
+      stage3.todo = model.pass_todo;
+      exhausted   = model.pass_exhausted;
+      last_pass   = !exhausted && model.pass_todo == 8'h00;
+      if (last_pass && stage3.last) begin
+        last_applied     = 1'b1;
+        last_commit_edge = edge_index + 2;
+      end
+      if (last_pass && stage3.passed) begin
+        multi_pass = multi_pass + 1;
+      end
+      stage3.passed = 1'b1;
+    end
+
+    // S0 to S3 move on in ACCUMULATE
+    if (state == ACCUMULATE) begin
+      bit s2_moves;
+      bit s1_moves;
+      bit s1_loads;
+      s2_moves = stage2.valid && (!busy || last_pass);
+      s1_moves = stage1.valid && (!stage2.valid || s2_moves);
+      s1_loads = (!stage1.valid || s1_moves) && entries != 0 && !tile_closed;
+      if (last_pass) begin
+        stage3 = '0;
+      end
+      if (s2_moves) begin
+        stage3 = stage2;
+        stage2 = '0;
+      end
+      if (s1_moves) begin
+        stage2 = stage1;
+        stage1 = '0;
+      end
+      if (s1_loads) begin
+        stage1 = buffer.pop_front();
+        pop    = 1'b1;
+        if (stage1.last) begin
+          tile_closed = 1'b1;
+        end
+      end
+    end
+    if (took) begin
+      if (entries - int'(pop) >= 2) begin
+        error_text = "stamp taken with both input buffer entries held";
+      end
+      buffer.push_back(arriving);
+      arriving = '0;
+    end
+
+    // Request, from the count, state and watermark of the cycle that ends here
+    low     = state_before == ACCUMULATE && !committing && count < 16 * watermark;
+    low_alt = state_before == ACCUMULATE && !committing &&
+              count < 16 * ((pending && edge_index - 1 >= pending_first) ? pending_value : watermark);
+    if (!request_before && !accepted && !exhausted && (low || low_alt)) begin
+      watermark_raise = 1'b1;
+      raise_count     = count;
+    end else if (!request_before) begin
+      watermark_raise = 1'b0;
+    end
+    request          = !accepted && (exhausted || low || request_before);
+    request_if_taken = !accepted && (exhausted || low_alt || request_before);
+
+    // Tile control
+    case (state_before)
+      ACCUMULATE: begin
+        if (accepted) begin
+          cut(flush_index);
+        end else if (exhausted) begin
+          state = STALL;
+        end else if (committing && request_before) begin
+          state = STALL;
+        end else if (committing) begin
+          model.final_pass();
+          last_applied = 1'b0;
+          state        = RESOLVE;
+        end
+      end
+      STALL: begin
+        if (accepted) begin
+          cut(flush_index);
+        end
+      end
+      FLUSH: begin
+        // Three turns of the ring leave every stamp in its own stage
+        if (ring_left > 0) begin
+          ring_left = ring_left - 1;
+          if (ring_left == 0) begin
+            state = ACCUMULATE;
+          end
+        end else if (ended && end_early) begin
+          if (final_owed) begin
+            final_owed = 1'b0;
+            state      = RESOLVE;
+          end else begin
+            ring_left = 3;
+          end
+        end
+      end
+      RESOLVE: begin
+        if (ended && !end_early) begin
+          tile_closed = 1'b0;
+          state       = ACCUMULATE;
+        end
+      end
+      default: begin
+      end
+    endcase
+    if (ended && state_before != (end_early ? FLUSH : RESOLVE)) begin
+      error_text = $sformatf("a pass ended in state %0d", state_before);
+    end
+
+    // st_ready after this edge
+    ready = entries + int'(took) - int'(pop) <= 1 && !has_last && !closed;
+  endfunction
+
 endclass
--- a/tb/msp_tb.sv
+++ b/tb/msp_tb.sv
@@ -208,6 +208,18 @@
   real          apb_done_time;
   real          presetn_rise_time;
 
+  // Watermark revision: cycle model, pclk copy of WATERMARK, pass ends seen
+  msp_ref_tile  tile_model;
+  bit           timed = 1'b0;
+  int           watermark_reg = 0;
+  int           timed_early_seen;
+  int           timed_tiles_seen;
+  int           split_address = 0;
+  int           raise_counts [$];
+  real          clk_measured;
+  int           watermark_raises = 0;
+  bit           request_barred = 1'b0;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -326,6 +338,9 @@
     pass_seen         = 1'b0;
     init_pending      = 1'b1;
     rst_rise_edge     = 32'h7FFF_0000;
+    if (timed) begin
+      timed_reset();
+    end
   endfunction
 
   // ==========================================================================
@@ -380,6 +395,10 @@
     takes_total   = takes_total + 1;
     last_progress = cycle;
 
+    if (timed) begin
+      timed_take(edge_taken);
+      return;
+    end
     model.apply_stamp(offer.address, offer.coverage, offer.colour, offer.last);
     if (model.error_text != "") begin
       fail({"model: ", model.error_text});
@@ -632,6 +651,10 @@
       hold_early = s_rs_early;
     end
 
+    if (timed) begin
+      timed_outputs(s_req, s_st_ready);
+    end
+
     // Flush request
     if (s_req === 1'b1 && !req_prev) begin
       if (exh_q.size() == 0 || req_raised) begin
@@ -704,6 +727,10 @@
       offer_active = 1'b0;
     end
 
+    if (timed) begin
+      timed_edge(next_edge);
+    end
+
     // Outputs come from registers, so new inputs between edges move none of them
     #0.01;
     if (rst_n === 1'b1 && (st_ready !== s_st_ready || rs_valid !== s_rs_valid || rs_data !== s_rs_data ||
@@ -801,6 +828,9 @@
       @(negedge pclk);
     end
     apb_done_time = $realtime;
+    if (timed && apb_req_write && apb_rsp_error === 1'b0 && apb_req_address == REG_CTRL) begin
+      watermark_written(int'(apb_req_wdata[3:0]));
+    end
     if (apb_req_write && apb_rsp_error === 1'b0 && apb_req_address == REG_CLEAR) begin
       clear_time.push_back($realtime);
       clear_value.push_back(apb_req_wdata);
@@ -1080,6 +1110,614 @@
   endtask
 
   // ==========================================================================
+  // Watermark revision
+  // ==========================================================================
+
+  // The cycle model replaces the stamp-by-stamp model only in the watermark
+  // run, so every other run checks the ECO revision exactly as the base one.
+  function automatic void timed_reset();
+    tile_model.reset();
+    timed_early_seen = 0;
+    timed_tiles_seen = 0;
+  endfunction
+
+  function automatic void timed_take(int edge_taken);
+    tile_model.take(offer.address, offer.coverage, offer.colour, offer.last);
+    tile_exhausted = 1'b1;
+    if (offer.last) begin
+      tile_done(edge_taken);
+      finals_pending    = finals_pending + 1;
+      last_st_last_edge = edge_taken;
+      one_after_used    = 1'b0;
+      final_unsplit.push_back(1'b0);
+    end
+  endfunction
+
+  // ts_flush_req and st_ready after the last edge, against the model
+  function automatic void timed_outputs(logic request, logic ready);
+    exhaust_t record;
+    if (tile_model.state == msp_ref_tile::INIT) begin
+      if (!init_pending) begin
+        tile_model.start(watermark_reg);
+      end
+      return;
+    end
+    if (tile_model.learning) begin
+      if (cycle - tile_model.last_beat_edge > 12) begin
+        fail("st_ready did not rise within 12 edges of the first final pass's last beat");
+      end
+      if (ready === 1'b1) begin
+        tile_model.learn_end(cycle);
+        if (tile_model.error_text != "") begin
+          fail({"model: ", tile_model.error_text});
+        end
+        $display("a pass ends %0d edges after its last beat is taken", tile_model.end_delay);
+      end
+    end
+    if (tile_model.undecided() && request === tile_model.request_if_taken) begin
+      tile_model.adopt();
+    end
+    if (request_barred && request !== 1'b0) begin
+      fail("ts_flush_req rose after a CTRL write that presetn abandoned");
+    end
+    if (request !== tile_model.request) begin
+      fail($sformatf("ts_flush_req %0b, expected %0b (%0d free slots, WATERMARK %0d, state %0d)", request,
+                     tile_model.request, model.free_slots(), tile_model.watermark, tile_model.state));
+    end
+    if (ready !== tile_model.ready) begin
+      fail($sformatf("st_ready %0b, expected %0b (state %0d, %0d stamps in the input buffer)", ready,
+                     tile_model.ready, tile_model.state, tile_model.buffer.size()));
+    end
+    // The request checks of the base runs pair each rise with a record
+    if (request === 1'b1 && !req_prev) begin
+      record.edge_taken  = 32'(cycle);
+      record.flush_index = 32'(acks_served + 1);
+      exh_q.push_back(record);
+      if (tile_model.watermark_raise) begin
+        raise_counts.push_back(tile_model.raise_count);
+        watermark_raises = watermark_raises + 1;
+      end
+    end
+  endfunction
+
+  // A final pass copies the clear colour as it starts, which after an early
+  // flush is at the end of that pass, not at the commit of st_last
+  function automatic void timed_edge(int edge_next);
+    bit early_end;
+    bit final_end;
+    int state_before;
+    early_end        = early_done != timed_early_seen;
+    final_end        = tile_count != timed_tiles_seen;
+    timed_early_seen = early_done;
+    timed_tiles_seen = tile_count;
+    if (tile_model.state == msp_ref_tile::INIT) begin
+      return;
+    end
+    state_before = tile_model.state;
+    tile_model.clock_edge(edge_next, ts_flush_ack === 1'b1 && tile_model.request, acks_served, early_end, final_end);
+    if (state_before != msp_ref_tile::RESOLVE && tile_model.state == msp_ref_tile::RESOLVE) begin
+      st_last_times.push_back($realtime + clk_half);
+    end
+    if (tile_model.error_text != "") begin
+      fail({"model: ", tile_model.error_text});
+    end
+    if (model.error_text != "") begin
+      fail({"model: ", model.error_text});
+    end
+  endfunction
+
+  // The clk domain takes a CTRL write that ends now within 4 pclk and 8 clk
+  // cycles, and the model holds both values until then. The clock runs on
+  // whole picoseconds, so its period is measured rather than taken from
+  // period_ns.
+  function automatic void watermark_written(int value);
+    real bound;
+    if (tile_model.pending) begin
+      fail("test: WATERMARK written while an earlier write may still be crossing");
+    end
+    bound         = 4.0 * PCLK_PERIOD + 8.0 * clk_measured;
+    watermark_reg = value;
+    tile_model.write(value, cycle + 1, cycle + 1 + int'($floor(bound / clk_measured)));
+  endfunction
+
+  task automatic write_watermark(int value);
+    apb_write(REG_CTRL, 32'(value));
+    apb_read(REG_CTRL, 32'(value & 15));
+    while (tile_model.pending) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // Stamps that split lanes 0 up to lanes - 1 of addresses that no stamp has
+  // touched since the pool was last cleared, one pass each, so each takes
+  // exactly that many slots. The other lanes are full or empty.
+  function automatic void push_splits(int stamps, int lanes);
+    for (int i = 0; i < stamps; i++) begin
+      logic [31:0] coverage;
+      coverage = 32'h0;
+      for (int l = 0; l < 8; l++) begin
+        if (l < lanes) begin
+          coverage = coverage | source.lane_cov(l, source.partial());
+        end else begin
+          coverage = coverage | source.lane_cov(l, source.range(0, 1) == 1 ? 4'hF : 4'h0);
+        end
+      end
+      source.push_stamp(7'(split_address), coverage, source.colours(), 1'b0);
+      split_address = (split_address + 1) % 128;
+    end
+  endfunction
+
+  function automatic void push_tile_end();
+    source.push_stamp(7'(split_address), 32'h0, source.colours(), 1'b1);
+    split_address = 0;
+  endfunction
+
+  // Every stamp taken so far has made its passes
+  task automatic wait_passes();
+    wait_fed();
+    wait_cycles(12);
+  endtask
+
+  task automatic wait_state(int state);
+    while (tile_model.state != state) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic expect_flushes(int expected, string what);
+    if (flush_count != expected) begin
+      fail($sformatf("test: %0d early flushes after %s, expected %0d", flush_count, what, expected));
+    end
+  endtask
+
+  // WATERMARK 0 leaves the request to exhaustion alone, even at 8 free slots
+  task automatic watermark_off();
+    int flushes;
+    flushes = flush_count;
+    write_watermark(0);
+    push_splits(62, 4);
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes, "a tile down to 8 free slots with WATERMARK 0");
+    push_splits(64, 4);
+    push_splits(1, 1);
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes + 1, "an exhausted pool with WATERMARK 0");
+  endtask
+
+  // WATERMARK 15 raises the request as the count falls to 239, once; the
+  // offsets beside CTRL leave it alone
+  task automatic watermark_top();
+    int flushes;
+    flushes = flush_count;
+    write_watermark(15);
+    apb_bad_access(1'b1, 12'h005);
+    apb_bad_access(1'b1, 12'h006);
+    apb_read(REG_CTRL, 32'h0000_000F);
+    raise_counts.delete();
+    push_splits(30, 1);
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes + 1, "30 new slots with WATERMARK 15");
+    if (raise_counts.size() != 1 || raise_counts[0] != 239) begin
+      fail("test: WATERMARK 15 did not raise the request exactly once, at 239 free slots");
+    end
+  endtask
+
+  // Every threshold: single new slots in random banks take the count down
+  // one slot at a time, and the request must rise as it reaches 16 x
+  // WATERMARK - 1, not one slot sooner or later. Random banks leave the
+  // four bank counts uneven, so each threshold meets other low bits.
+  task automatic watermark_thresholds();
+    for (int level = 1; level <= 15; level++) begin
+      int flushes;
+      flushes = flush_count;
+      write_watermark(level);
+      raise_counts.delete();
+      for (int i = 0; i <= 256 - 16 * level; i++) begin
+        int lane;
+        lane = source.range(0, 3) + 4 * (i / 128);
+        source.push_stamp(7'(i % 128), source.lane_cov(lane, source.partial()), source.colours(), 1'b0);
+      end
+      push_tile_end();
+      wait_idle();
+      expect_flushes(flushes + 1, "single slots down to one below the threshold");
+      if (raise_counts.size() != 1 || raise_counts[0] != 16 * level - 1) begin
+        fail($sformatf("test: WATERMARK %0d did not raise the request exactly once, at %0d free slots", level,
+                       16 * level - 1));
+      end
+    end
+  endtask
+
+  // A request open when the st_last stamp commits: the early flush with the
+  // tile's every lane, then the final pass, and the next tile's own clear
+  // colour, written while the early flush runs. The stamp with st_last takes
+  // the count from 64 to 63, so the request rises one edge before its
+  // commit, and is acknowledged at that commit edge, one edge after it, or
+  // after a STATUS read in STALL. In the fourth case the request rose in
+  // mid-tile and waits through the tile end. In the last two the crossing
+  // is one or two stamps earlier and the acknowledge comes one or two edges
+  // before the commit, with st_last already in S5 or S4.
+  task automatic watermark_tile_end();
+    write_watermark(4);
+    for (int variant = 0; variant < 6; variant++) begin
+      int flushes;
+      int starts;
+      flushes  = flush_count;
+      starts   = early_starts;
+      ack_auto = variant != 2 && variant != 3;
+      ack_min  = variant == 1 ? 1 : 0;
+      ack_max  = ack_min;
+      if (variant < 3) begin
+        push_splits(48, 4);
+        source.push_stamp(7'(split_address), source.lane_cov(0, 4'h6) | source.lane_cov(1, 4'hF),
+                          source.colours(), 1'b1);
+      end else if (variant == 3) begin
+        push_splits(50, 4);
+        push_splits(6, 2);
+        wait_passes();
+        check_status(STATUS_ACCUMULATE | 32'h10);
+        source.push_stamp(7'(split_address), 32'h0, source.colours(), 1'b1);
+      end else begin
+        push_splits(48, 4);
+        push_splits(1, 1);
+        push_splits(variant - 4, 0);
+        source.push_stamp(7'(split_address), source.lane_cov(1, 4'hF), source.colours(), 1'b1);
+      end
+
+      // The next tile's first stamp, on the edge after st_last, seeds the
+      // pixels that the old tile split
+      source.push_stamp(7'(split_address), source.lane_cov(0, 4'h9) | source.lane_cov(1, 4'h3), source.colours(),
+                        1'b0);
+      split_address = (split_address + 1) % 128;
+      if (variant == 2 || variant == 3) begin
+        wait_request();
+        wait_state(msp_ref_tile::STALL);
+        check_status(STATUS_STALL);
+        ack_manual = 1;
+        ack_auto   = 1'b1;
+      end
+      while (early_starts == starts) begin
+        @(negedge clk);
+      end
+      apb_write(REG_CLEAR, source.next());
+      push_splits(5, 1);
+      push_tile_end();
+      wait_idle();
+      expect_flushes(flushes + 1, "a request open at the tile end");
+    end
+    ack_min = 2;
+    ack_max = 12;
+
+    // WATERMARK raised over the count close to the commit of st_last. The
+    // stamp follows the write by 0 to 20 cycles, so for one offset the clk
+    // domain takes it one edge before the commit, and that tile has no flush.
+    for (int offset = 0; offset <= 20; offset++) begin
+      write_watermark(0);
+      push_splits(14, 4);
+      wait_passes();
+      fork
+        write_watermark(15);
+        begin
+          wait_cycles(offset);
+          push_tile_end();
+        end
+      join
+      wait_idle();
+    end
+  endtask
+
+  // One crossing gives one early flush, with the acknowledge at once or
+  // later, and stray acknowledges in the drain before the early-flush pass
+  // starts and while it runs. The sixth tile crosses again after its flush.
+  // In the last ones the stamps take two passes each, and the acknowledge
+  // comes before, between and after the passes of one stamp.
+  task automatic watermark_one_flush();
+    int delays [5] = '{0, 1, 3, 12, 40};
+    write_watermark(4);
+    for (int i = 0; i <= 5; i++) begin
+      int flushes;
+      int starts;
+      int acks;
+      flushes = flush_count;
+      starts  = early_starts;
+      acks    = acks_served;
+      ack_min = i < 5 ? delays[i] : 2;
+      ack_max = ack_min;
+      push_splits(i < 5 ? 60 : 110, 4);
+      push_tile_end();
+      while (acks_served == acks) begin
+        @(negedge clk);
+      end
+      stray_requests = 1;
+      while (early_starts == starts) begin
+        @(negedge clk);
+      end
+      stray_requests = stray_requests + 1;
+      wait_idle();
+      expect_flushes(flushes + (i < 5 ? 1 : 2), "one crossing of WATERMARK 4");
+    end
+    for (int delay = 0; delay < 7; delay++) begin
+      int flushes;
+      flushes = flush_count;
+      ack_min = delay;
+      ack_max = delay;
+      push_splits(47, 4);
+      push_splits(6, 8);
+      push_tile_end();
+      wait_idle();
+      expect_flushes(flushes + 1, "one crossing by stamps of two passes");
+    end
+    ack_min = 2;
+    ack_max = 12;
+  endtask
+
+  // WATERMARK changed in mid-tile: raised above the count, raised over a
+  // count already below it, set to 0 with the request high, and written in
+  // STALL
+  task automatic watermark_change();
+    int flushes;
+    int free;
+    flushes = flush_count;
+    write_watermark(0);
+    push_splits(26, 4);
+    wait_passes();
+    write_watermark(8);
+    wait_cycles(40);
+    expect_flushes(flushes, "WATERMARK 8 written at 152 free slots");
+    push_splits(7, 4);
+    while (flush_count == flushes) begin
+      @(negedge clk);
+    end
+    wait_state(msp_ref_tile::ACCUMULATE);
+
+    // Raised over a count already below, then 0 with the request high
+    push_splits(20, 4);
+    wait_passes();
+    free     = model.free_slots();
+    ack_auto = 1'b0;
+    write_watermark(free / 16 + 1 > 15 ? 15 : free / 16 + 1);
+    wait_request();
+    check_status(STATUS_ACCUMULATE | 32'h10);
+    write_watermark(0);
+    wait_cycles(40);
+    ack_manual = 1;
+    ack_auto   = 1'b1;
+    while (flush_count < flushes + 2) begin
+      @(negedge clk);
+    end
+
+    // Written in STALL: no request until the count falls below it again
+    wait_state(msp_ref_tile::ACCUMULATE);
+    free     = model.free_slots();
+    ack_auto = 1'b0;
+    push_splits(free / 4, 4);
+    push_splits(1, free % 4 + 1);
+    wait_request();
+    wait_state(msp_ref_tile::STALL);
+    write_watermark(2);
+    ack_manual = 1;
+    ack_auto   = 1'b1;
+    push_splits(60, 4);
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes + 4, "WATERMARK 2 written in STALL");
+  endtask
+
+  // Exhaustion after a crossing that is not yet acknowledged: one flush
+  task automatic watermark_exhaust();
+    int flushes;
+    flushes = flush_count;
+    write_watermark(1);
+    ack_auto = 1'b0;
+    push_splits(64, 4);
+    push_splits(2, 2);
+    wait_request();
+    wait_state(msp_ref_tile::STALL);
+    check_status(STATUS_STALL);
+    ack_manual = 1;
+    ack_auto   = 1'b1;
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes + 1, "exhaustion behind a watermark request");
+  endtask
+
+  // rst_n alone with the request open and stamps flowing. The request falls
+  // at once and its late acknowledge is stray, the count restarts at 256,
+  // and WATERMARK stays in use. A stamp is offered and CTRL read in the
+  // first cycle after the reset.
+  task automatic watermark_clk_reset();
+    logic [31:0] rdata;
+    logic        error;
+    write_watermark(4);
+    ack_auto = 1'b0;
+    push_splits(52, 4);
+    push_splits(40, 1);
+    wait_request();
+    wait_cycles(8);
+    clk_reset_when_ready = 1'b1;
+    clk_reset_request    = 1'b1;
+    while (rst_n !== 1'b0) begin
+      @(negedge clk);
+    end
+    clk_reset_when_ready = 1'b0;
+    ack_auto             = 1'b1;
+    raise_counts.delete();
+    wait_cycles(4);
+    split_address = 0;
+    push_splits(52, 4);
+    push_tile_end();
+    release_clk_reset();
+    apb_transfer(1'b0, REG_CTRL, 32'h0, 1'b1, rdata, error);
+    if (error !== 1'b0 || rdata !== 32'h4) begin
+      fail($sformatf("CTRL read 0x%08h in the first cycle after rst_n rose, expected 0x00000004", rdata));
+    end
+    while (init_pending) begin
+      @(negedge clk);
+    end
+    stray_requests = 1;
+    wait_idle();
+    expect_flushes(1, "rst_n and a crossing of WATERMARK 4");
+    if (raise_counts.size() != 1 || raise_counts[0] != 60) begin
+      fail("test: after rst_n the request did not rise at 60 free slots");
+    end
+  endtask
+
+  // presetn alone with the request open and stamps flowing. CTRL reads 0 in
+  // the first cycle after it, the open request stays until its acknowledge,
+  // and the reset value, once taken, raises no request.
+  task automatic watermark_pclk_reset();
+    int          flushes;
+    int          takes_before;
+    logic [31:0] rdata;
+    logic        error;
+    flushes = flush_count;
+    write_watermark(4);
+    ack_auto = 1'b0;
+    push_splits(52, 4);
+    push_splits(30, 1);
+    wait_request();
+    takes_before = takes_total;
+    pclk_reset_assert();
+    pclk_cycles(6);
+    if (takes_total == takes_before) begin
+      fail("no stamp taken while presetn was low");
+    end
+    pclk_reset_release();
+    watermark_written(0);
+    apb_transfer(1'b0, REG_CTRL, 32'h0, 1'b1, rdata, error);
+    if (error !== 1'b0 || rdata !== 32'h0) begin
+      fail($sformatf("CTRL read 0x%08h (pslverr %0b) in the first cycle after presetn rose, expected 0", rdata,
+                     error));
+    end
+    if (apb_done_time > presetn_rise_time + 3.5 * PCLK_PERIOD + 0.1) begin
+      fail("access in the first cycle after presetn rose was not served within three pclk edges");
+    end
+    wait_cycles(60);
+    if (!req_raised) begin
+      fail("test: the request did not stay open through presetn");
+    end
+    ack_manual = 1;
+    ack_auto   = 1'b1;
+    while (flush_count == flushes) begin
+      @(negedge clk);
+    end
+    push_splits(60, 4);
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes + 1, "presetn and WATERMARK 0 down to 16 free slots");
+  endtask
+
+  // presetn in the access phase of a CTRL write of WATERMARK 15 that the
+  // master holds over one more edge and then drops, with WATERMARK 0 in use
+  // and 224 free slots. The write is abandoned, so no request rises while
+  // it could have crossed, through the reset, or once the reset value of
+  // WATERMARK has been taken, and the tile ends with no early flush.
+  task automatic watermark_abandoned_write();
+    int flushes;
+    flushes = flush_count;
+    write_watermark(0);
+    push_splits(8, 4);
+    wait_passes();
+    if (model.free_slots() != 224) begin
+      fail($sformatf("test: %0d free slots before the abandoned CTRL write, expected 224", model.free_slots()));
+    end
+
+    // Abandoned write
+    request_barred = 1'b1;
+    @(negedge pclk);
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = REG_CTRL;
+    apb_pwdata  = 32'h0000_000F;
+    @(negedge pclk);
+    apb_penable = 1'b1;
+    #(PCLK_PERIOD / 4.0);
+    presetn = 1'b0;
+    #0.02;
+    if (apb_pready !== 1'b0) begin
+      fail("apb_pready must fall as soon as presetn falls");
+    end
+    @(negedge pclk);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+
+    // Reset past the crossing's bound
+    pclk_cycles(6);
+    pclk_reset_release();
+    watermark_written(0);
+    apb_read(REG_CTRL, 32'h0);
+    while (tile_model.pending) begin
+      @(negedge clk);
+    end
+    wait_cycles(4);
+    request_barred = 1'b0;
+
+    push_tile_end();
+    wait_idle();
+    expect_flushes(flushes, "a CTRL write of WATERMARK 15 abandoned by presetn at 224 free slots");
+  endtask
+
+  // Random tiles with WATERMARK written before each and at a random point
+  // inside it, random acknowledge delays, sink and stray acknowledges
+  task automatic watermark_random(int tiles);
+    for (int t = 0; t < tiles; t++) begin
+      write_watermark(source.range(0, 3) == 0 ? 0 : source.range(1, 15));
+      case (source.range(0, 3))
+        0: rs_mode = RS_ALWAYS;
+        1: rs_mode = RS_TOGGLE;
+        default: begin
+          rs_mode = RS_RANDOM;
+          rs_pct  = source.range(20, 95);
+        end
+      endcase
+      ack_min = source.range(0, 10);
+      ack_max = ack_min + source.range(0, 50);
+      if (source.range(0, 3) == 0) begin
+        stray_requests = stray_requests + 1;
+      end
+      push_random_tile();
+      wait_cycles(source.range(0, 300));
+      write_watermark(source.range(0, 15));
+      wait_idle();
+    end
+    rs_mode = RS_ALWAYS;
+  endtask
+
+  task automatic test_watermark();
+    real previous;
+    timed      = 1'b1;
+    tile_model = new(model);
+    timed_reset();
+    @(negedge clk);
+    previous = $realtime;
+    @(negedge clk);
+    clk_measured = $realtime - previous;
+    start_up(1'b0);
+    rs_mode = RS_ALWAYS;
+    ack_min = 2;
+    ack_max = 12;
+    watermark_off();
+    watermark_top();
+    watermark_thresholds();
+    watermark_tile_end();
+    watermark_one_flush();
+    watermark_change();
+    watermark_exhaust();
+    watermark_clk_reset();
+    watermark_pclk_reset();
+    watermark_abandoned_write();
+    watermark_random(10);
+    $display("requests raised by the watermark %0d, early flushes between two passes of a stamp %0d",
+             watermark_raises, tile_model.split_cuts);
+    multi_pass_stamps = tile_model.multi_pass;
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
 
@@ -1709,10 +2347,12 @@
     check_status(STATUS_ACCUMULATE);
     check_counters();
 
-    // WATERMARK is reserved in this revision
+    // WATERMARK reads back bits 3:0, and is off again before any stamp
     apb_write(REG_CTRL, 32'hFFFF_FFFF);
-    apb_read(REG_CTRL, 32'h0);
-    apb_write(REG_CTRL, 32'h0000_000F);
+    apb_read(REG_CTRL, 32'h0000_000F);
+    apb_write(REG_CTRL, 32'h0000_0A05);
+    apb_read(REG_CTRL, 32'h0000_0005);
+    apb_write(REG_CTRL, 32'h0);
     apb_read(REG_CTRL, 32'h0);
 
     // CLEAR_COLOR between tiles, and during a final pass
@@ -1983,6 +2623,7 @@
       "random":       test_random();
       "status_age":   test_status_age();
       "counter_wrap": test_counter_wrap();
+      "watermark":    test_watermark();
       default:        fail({"unknown test ", test_name});
     endcase
   end
--- a/tb/msp_ref_model_tb.sv
+++ b/tb/msp_ref_model_tb.sv
@@ -6,6 +6,7 @@
 module msp_ref_model_tb;
 
   msp_ref_model model;
+  msp_ref_tile  tile;
   int           errors;
 
   task automatic expect_int(string what, int seen, int expected);
@@ -168,6 +169,96 @@
       $display("MODEL FAIL %s", model.error_text);
       errors = errors + 1;
     end
+
+    // ------------------------------------------------------------------------
+    // Cycle model with WATERMARK 4: a stamp taken at edge 10 of eight new
+    // slots makes its passes at edges 14 and 15, taking the count from 68 to
+    // 64 and 60, and the request rises at edge 16
+    // ------------------------------------------------------------------------
+    model = new();
+    model.set_clear(model.tile_index, 32'h0);
+    for (int a = 0; a < 47; a++) begin
+      model.apply_stamp(7'(a), 32'h00001111, all_lanes(32'h0), 1'b0);
+    end
+    tile = new(model);
+    tile.end_delay = 2;
+    tile.start(4);
+    tile.take(7'd100, {8{4'h1}}, all_lanes(32'h0A0A0A0A), 1'b0);
+    tile.clock_edge(10, 1'b0, 0, 1'b0, 1'b0);
+    expect_int("st_ready after the take", int'(tile.ready), 1);
+    for (int e = 11; e <= 14; e++) begin
+      tile.clock_edge(e, 1'b0, 0, 1'b0, 1'b0);
+    end
+    expect_int("free slots after the first pass", model.free_slots(), 64);
+    tile.clock_edge(15, 1'b0, 0, 1'b0, 1'b0);
+    expect_int("free slots after the second pass", model.free_slots(), 60);
+    expect_int("request after edge 15", int'(tile.request), 0);
+    tile.clock_edge(16, 1'b0, 0, 1'b0, 1'b0);
+    expect_int("request after edge 16", int'(tile.request), 1);
+    expect_int("count at the raise", tile.raise_count, 60);
+    expect_int("stamps of two passes", tile.multi_pass, 1);
+
+    // The acknowledge at edge 18 cuts the early flush, and the count stays
+    // at 256 through the ring, which ends three edges after the pass
+    tile.clock_edge(17, 1'b0, 0, 1'b0, 1'b0);
+    tile.clock_edge(18, 1'b1, 1, 1'b0, 1'b0);
+    expect_int("request after the acknowledge", int'(tile.request), 0);
+    expect_int("early beats", model.beats.size(), 128);
+    expect_int("state after the acknowledge", tile.state, msp_ref_tile::FLUSH);
+    tile.clock_edge(150, 1'b0, 0, 1'b1, 1'b0);
+    for (int e = 151; e <= 154; e++) begin
+      tile.clock_edge(e, 1'b0, 0, 1'b0, 1'b0);
+    end
+    expect_int("state one edge before the ring ends", tile.state, msp_ref_tile::FLUSH);
+    tile.clock_edge(155, 1'b0, 0, 1'b0, 1'b0);
+    expect_int("state after the ring", tile.state, msp_ref_tile::ACCUMULATE);
+    expect_int("request after the ring", int'(tile.request), 0);
+    expect_int("free slots after the ring", model.free_slots(), 256);
+    model.beats.delete();
+
+    // A crossing by the last pass of st_last raises the request one edge
+    // before the commit, and tile control waits in STALL
+    model = new();
+    model.set_clear(model.tile_index, 32'h0);
+    for (int a = 0; a < 47; a++) begin
+      model.apply_stamp(7'(a), 32'h00001111, all_lanes(32'h0), 1'b0);
+    end
+    model.apply_stamp(7'd47, 32'h00000111, all_lanes(32'h0), 1'b0);
+    tile = new(model);
+    tile.end_delay = 2;
+    tile.start(4);
+    tile.take(7'd100, 32'h00000011, all_lanes(32'h0B0B0B0B), 1'b1);
+    for (int e = 10; e <= 15; e++) begin
+      tile.clock_edge(e, 1'b0, 0, 1'b0, 1'b0);
+    end
+    expect_int("request one edge before the commit", int'(tile.request), 1);
+    tile.clock_edge(16, 1'b0, 0, 1'b0, 1'b0);
+    expect_int("state at the commit with the request open", tile.state, msp_ref_tile::STALL);
+    expect_int("no final pass yet", model.beats.size(), 0);
+
+    // A WATERMARK taken one edge before the commit of st_last is ignored at
+    // the commit, and the final pass starts
+    model = new();
+    model.set_clear(model.tile_index, 32'h0);
+    for (int a = 0; a < 47; a++) begin
+      model.apply_stamp(7'(a), 32'h00001111, all_lanes(32'h0), 1'b0);
+    end
+    tile = new(model);
+    tile.end_delay = 2;
+    tile.start(0);
+    tile.take(7'd100, 32'h00000001, all_lanes(32'h0C0C0C0C), 1'b1);
+    tile.write(15, 15, 15);
+    for (int e = 10; e <= 16; e++) begin
+      tile.clock_edge(e, 1'b0, 0, 1'b0, 1'b0);
+    end
+    expect_int("request at the commit", int'(tile.request), 0);
+    expect_int("state at the commit", tile.state, msp_ref_tile::RESOLVE);
+    expect_int("final beats", model.beats.size(), 128);
+    if (tile.error_text != "") begin
+      $display("MODEL FAIL %s", tile.error_text);
+      errors = errors + 1;
+    end
+
     if (errors == 0) begin
       $display("MODEL PASS");
     end
