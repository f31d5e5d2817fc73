// ============================================================================
// msp_latency_monitor.sv    Stamp-to-commit latency at the memory pins
// ============================================================================

module msp_latency_monitor (
  input  logic         clk,
  input  logic         rst,

  // Stamp port
  input  logic         st_valid,
  input  logic         st_ready,

  // Stage movement
  input  logic         pop_en,
  input  logic         tile_closing,
  input  logic         head_valid,
  input  logic         s1_accept,
  input  logic         s2_accept,
  input  logic         s3_free,
  input  logic         s3_issue,
  input  logic         replay,

  // Pass leaving S3
  input  logic [7:0]   pass_bw,
  input  logic [7:0]   pass_pool,
  input  logic [7:0]   pass_new,
  input  logic [63:0]  pass_ptr,

  // Write pins of the memories
  input  logic [3:0]   base_wen,
  input  logic [3:0]   resolve_wb_en,
  input  logic         ptr_wen,
  input  logic [3:0]   pool_lo_wen,
  input  logic [3:0]   pool_hi_wen,
  input  logic [7:0]   flag_row_low,
  input  logic [15:0]  flag_row_high,
  input  logic [7:0]   flag_set,
  input  logic [7:0]   flag_clr,
  input  logic         flag_clear
);

  // Store index of a write: base banks 0 to 3, pointer 4, pool banks 5 to 8,
  // split flags 9
  localparam int STORES = 10;
  localparam int LIMIT  = 64;

  typedef struct {
    int                id;
    logic [STORES-1:0] pending;
  } pass_t;

  int              latency_max;
  int              next_accept;
  int              next_final;
  longint          cycle;
  longint          accepted_at[int];
  longint          committed_at[int];
  int              held[int];
  bit              final_seen[int];
  int              writes_left[int];
  pass_t           passes[$];

  // Shadow of the stamp in each stage
  int              s0_ids[$];
  int              s1_id;
  int              s2_id;
  int              s3_id;
  bit              s1_full;
  bit              s2_full;
  bit              s3_full;

  int              measured;
  int              without_writes;
  int              dropped;
  int              worst;
  int              worst_raw;
  int              worst_id;
  int              unheld;
  int              worst_unheld;
  int              exceeded;
  int              errors;
  int              histogram[LIMIT];
  bit              armed;

  initial begin
    if (!$value$plusargs("latency_max=%d", latency_max)) begin
      latency_max = 6;
    end
    cycle          = 0;
    measured       = 0;
    without_writes = 0;
    dropped        = 0;
    worst          = 0;
    worst_raw      = 0;
    worst_id       = -1;
    unheld         = 0;
    worst_unheld   = 0;
    exceeded       = 0;
    errors         = 0;
    armed          = 1'b0;
    for (int bin = 0; bin < LIMIT; bin++) begin
      histogram[bin] = 0;
    end
    clear_state();
  end

  function automatic void clear_state();
    dropped    += accepted_at.num();
    next_accept = 0;
    next_final  = 0;
    accepted_at.delete();
    committed_at.delete();
    held.delete();
    final_seen.delete();
    writes_left.delete();
    passes.delete();
    s0_ids.delete();
    s1_full = 1'b0;
    s2_full = 1'b0;
    s3_full = 1'b0;
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL latency at cycle %0d: %s", cycle, text);
    end
  endfunction

  // A stamp is done once its final pass has left S3 and every write of its
  // passes has been seen at a pin.
  function automatic void try_close(int id);
    int net;
    int raw;

    if (!final_seen.exists(id) || writes_left[id] != 0) begin
      return;
    end
    if (!committed_at.exists(id)) begin
      without_writes++;
    end else begin
      raw = int'(committed_at[id] - accepted_at[id]);
      net = raw - held[id];
      measured++;
      histogram[net < LIMIT ? (net < 0 ? 0 : net) : LIMIT - 1]++;
      if (net > worst || worst_id < 0) begin
        worst    = net;
        worst_id = id;
      end
      if (raw > worst_raw) begin
        worst_raw = raw;
      end
      if (held[id] == 0) begin
        unheld++;
        if (raw > worst_unheld) begin
          worst_unheld = raw;
        end
      end
      if (net > latency_max) begin
        exceeded++;
        if (exceeded <= 10) begin
          $display("BENCH FAIL latency stamp %0d: %0d cycles from acceptance to commit, %0d of them held, latency %0d above %0d",
                   id, raw, held[id], net, latency_max);
        end
      end
    end
    accepted_at.delete(id);
    committed_at.delete(id);
    held.delete(id);
    final_seen.delete(id);
    writes_left.delete(id);
  endfunction

  function automatic void add_hold(int id);
    held[id] = held[id] + 1;
  endfunction

  // ==========================================================================
  // Writes seen at the pins at this edge
  // ==========================================================================
  logic [STORES-1:0] seen;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      seen[bank]     = base_wen[bank] & ~resolve_wb_en[bank];
      seen[5 + bank] = pool_lo_wen[bank] | pool_hi_wen[bank];
    end
    seen[4] = ptr_wen;
    seen[9] = |flag_row_low & |flag_row_high & (|flag_set | |flag_clr) & ~flag_clear;
  end

  // ==========================================================================
  // Writes a pass will make
  // ==========================================================================
  logic [STORES-1:0] expected;

  always_comb begin
    expected = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (pass_bw[lane]) begin
        expected[lane / 2] = 1'b1;
      end
      if (pass_pool[lane]) begin
        expected[5 + int'(pass_ptr[8*lane+6 +: 2])] = 1'b1;
      end
    end
    expected[4] = |pass_new;
    expected[9] = |pass_bw | |pass_new;
  end

  // ==========================================================================
  // Per edge
  // ==========================================================================
  // Every decision samples the values before the edge, so a write counted
  // here is the one that the macro or the flag takes at this edge. The
  // acceptance edge is cycle 0 of a stamp.
  always @(posedge clk) begin
    cycle++;

    if (rst) begin
      armed = 1'b1;
      clear_state();
    end else if (armed) begin
      bit pop;
      int touched[$];

      // commits, each to the oldest pass still waiting on that store
      for (int store = 0; store < STORES; store++) begin
        bit found;

        if (!seen[store]) begin
          continue;
        end
        found = 1'b0;
        foreach (passes[index]) begin
          if (passes[index].pending[store]) begin
            int id;

            id = passes[index].id;
            passes[index].pending[store] = 1'b0;
            committed_at[id] = cycle;
            writes_left[id]  = writes_left[id] - 1;
            touched.push_back(id);
            found = 1'b1;
            break;
          end
        end
        // INIT writes the clear colour through the base-colour write port
        if (!found && store >= 4) begin
          report_error($sformatf("write to store %0d that no pass is waiting for", store));
        end
      end
      while (passes.size() > 0 && passes[0].pending == '0) begin
        void'(passes.pop_front());
      end

      // pass of the stamp in S3
      if (s3_issue) begin
        if (!s3_full) begin
          report_error("pass issued with no stamp in the shadow of S3");
        end else if (expected != '0) begin
          pass_t entry;

          entry.id      = s3_id;
          entry.pending = expected;
          passes.push_back(entry);
          writes_left[s3_id] = writes_left[s3_id] + $countones(expected);
        end
      end

      // waits, counted for every stamp that the stage ahead does not take
      foreach (s0_ids[index]) begin
        if (index > 0 || !s1_accept || !pop_en || tile_closing || replay) begin
          add_hold(s0_ids[index]);
        end
      end
      if (s1_full && (!s2_accept || replay)) begin
        add_hold(s1_id);
      end
      if (s2_full && (!s3_free || replay)) begin
        add_hold(s2_id);
      end
      if (s3_full && (!s3_free || replay)) begin
        add_hold(s3_id);
      end

      // shadow stages, moved by the pipeline's own enables
      pop = head_valid && s1_accept;
      if (s3_full && s3_free && !replay) begin
        if (s3_id != next_final) begin
          report_error($sformatf("stamp %0d left S3 before stamp %0d", s3_id, next_final));
        end
        final_seen[s3_id] = 1'b1;
        next_final = s3_id + 1;
        try_close(s3_id);
      end
      if (replay) begin
        bit full;
        int id;

        full = s3_full;
        id   = s3_id;
        s3_full = s2_full;
        s3_id   = s2_id;
        s2_full = s1_full;
        s2_id   = s1_id;
        s1_full = full;
        s1_id   = id;
      end else begin
        if (s3_free) begin
          s3_full = s2_full;
          s3_id   = s2_id;
        end
        if (s2_accept) begin
          s2_full = s1_full;
          s2_id   = s1_id;
        end
        if (s1_accept) begin
          s1_full = pop;
          if (pop) begin
            if (s0_ids.size() == 0) begin
              report_error("stamp left S0 with none accepted");
              s1_full = 1'b0;
            end else begin
              s1_id = s0_ids.pop_front();
            end
          end
        end else if (pop) begin
          report_error("stamp left S0 while S1 held");
        end
      end
      if (replay && pop) begin
        report_error("stamp left S0 during the replay");
      end

      // stamps closed by their last write at this edge
      foreach (touched[index]) begin
        if (accepted_at.exists(touched[index])) begin
          try_close(touched[index]);
        end
      end
    end

    // acceptance at the port
    if (armed && !rst && st_valid && st_ready) begin
      accepted_at[next_accept] = cycle;
      held[next_accept]        = 0;
      writes_left[next_accept] = 0;
      s0_ids.push_back(next_accept);
      next_accept++;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  final begin
    string counts;

    counts = "";
    for (int bin = 0; bin < LIMIT; bin++) begin
      if (histogram[bin] != 0) begin
        counts = {counts, $sformatf(" %0d:%0d", bin, histogram[bin])};
      end
    end
    $display("latency monitor: %0d stamps measured, worst %0d cycles, limit %0d, %0d above, raw worst %0d cycles, %0d never held, worst %0d cycles, %0d without writes, %0d in flight or dropped, %0d errors, histogram%s",
             measured, worst, latency_max, exceeded, worst_raw, unheld, worst_unheld, without_writes,
             dropped + accepted_at.num(), errors, counts);
  end

endmodule
