// ============================================================================
// msp_stamp_assign.sv    Lane classification and slot passes (S3)
// ============================================================================

module msp_stamp_assign (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         issue_en,
  input  logic         replay,
  input  logic         pool_clear,

  // From S2
  input  logic         s2_valid,
  input  logic [6:0]   s2_addr,
  input  logic [31:0]  s2_cov,
  input  logic [255:0] s2_color,
  input  logic         s2_last,
  input  logic [255:0] merged_base,
  input  logic [7:0]   merged_flag,
  input  logic [63:0]  merged_ptr,

  // Allocator
  output logic         alloc_pass_valid,
  output logic [7:0]   alloc_lane_new,
  output logic [7:0]   alloc_lane_old,
  output logic [15:0]  alloc_lane_old_bank,
  output logic [7:0]   alloc_free_valid,
  output logic [63:0]  alloc_free_ptr,
  input  logic [7:0]   alloc_pass_old,
  input  logic [7:0]   alloc_grant,
  input  logic [63:0]  alloc_grant_ptr,
  input  logic         alloc_pool_full,

  // Stage state
  output logic         s3_valid,
  output logic [6:0]   s3_addr,
  output logic         s3_free,
  output logic         s3_issue,
  output logic         exhausted,

  // Stamp sent back to S1 by the replay, with its applied lanes masked off
  output logic [31:0]  s3_replay_cov,
  output logic         s3_replay_last,

  // Pass of this cycle, to S4 and to the forwarding in S2
  output logic         pass_last,
  output logic [7:0]   pass_bw,
  output logic [7:0]   pass_pool,
  output logic [7:0]   pass_new,
  output logic [63:0]  pass_ptr,
  output logic [255:0] s3_color,
  output logic [255:0] s3_base,
  output logic [31:0]  s3_cov
);

  logic         valid_q;
  logic [6:0]   addr_q;
  logic [31:0]  cov_q;
  logic [255:0] color_q;
  logic         last_q;
  logic [255:0] base_q;
  logic [63:0]  ptr_q;

  // Lanes still to apply
  logic [7:0]   full_q;
  logic [7:0]   free_q;
  logic [7:0]   new_q;
  logic [7:0]   old_q;

  logic [7:0]   cov_full;
  logic [7:0]   cov_partial;
  logic [7:0]   new_left;
  logic [7:0]   old_left;
  logic         done;
  logic         load;

  // Occupancy of each pool bank, mirrored from the allocator's boundary
  logic [3:0][6:0] free_count_q;
  logic [3:0]      bank_ready_q;
  logic [3:0][6:0] free_count_next;
  logic [3:0]      bank_ready_next;
  logic [3:0]      old_banks;
  logic            old_clash;
  logic [3:0]      open_banks;
  logic [3:0]      new_count;
  logic [2:0]      open_count;

  // ==========================================================================
  // Classification of the stamp arriving from S2
  // ==========================================================================
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cov_full[lane]    = &s2_cov[4*lane +: 4];
      cov_partial[lane] = |s2_cov[4*lane +: 4] & ~cov_full[lane];
    end
  end

  // ==========================================================================
  // Pass
  // ==========================================================================
  assign s3_issue = valid_q & issue_en;

  assign alloc_pass_valid = s3_issue;
  assign alloc_lane_new   = new_q & {8{s3_issue}};
  assign alloc_lane_old   = old_q & {8{s3_issue}};
  assign alloc_free_valid = free_q & {8{s3_issue}};
  assign alloc_free_ptr   = ptr_q;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      alloc_lane_old_bank[2*lane +: 2] = ptr_q[8*lane+6 +: 2];
    end
  end

  assign new_left = new_q & ~alloc_grant;
  assign old_left = old_q & ~alloc_pass_old;

  // ==========================================================================
  // Last pass of the stamp, from registered state only
  // ==========================================================================
  // Every payload register of S0 to S3 is enabled by this decision, so it is
  // made without the allocator's grants. Each owned lane takes its bank when
  // no other owned lane shares it, and each new lane finds a bank when there
  // are at least as many banks left open as new lanes, because a lane's
  // search wraps over all four banks.
  always_comb begin
    old_banks = '0;
    old_clash = 1'b0;
    new_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (old_q[lane]) begin
        old_clash = old_clash | old_banks[ptr_q[8*lane+6 +: 2]];
        old_banks[ptr_q[8*lane+6 +: 2]] = 1'b1;
      end
      new_count = new_count + 4'(new_q[lane]);
    end
    open_banks = bank_ready_q & ~old_banks;
    open_count = 3'(open_banks[0]) + 3'(open_banks[1]) + 3'(open_banks[2]) + 3'(open_banks[3]);
  end

  assign done    = s3_issue & ~old_clash & (new_count <= 4'(open_count));
  assign s3_free = run & (~valid_q | done);
  assign load    = s3_free | replay;

  // Free slots per bank, counted like the allocator's maps: a grant takes
  // one, a free returns one from the next cycle on, the pool-clear refills.
  // A bank takes at most one grant per pass, and the grant arrives late, so
  // both outcomes are prepared and the grant selects one.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] freed;
      logic       granted;
      logic [6:0] kept;
      logic [6:0] taken;

      freed   = '0;
      granted = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        freed   = freed + 4'(alloc_free_valid[lane] && ptr_q[8*lane+6 +: 2] == 2'(bank));
        granted = granted | (alloc_grant[lane] && alloc_grant_ptr[8*lane+6 +: 2] == 2'(bank));
      end
      kept  = free_count_q[bank] + 7'(freed);
      taken = kept - 7'd1;

      if (granted) begin
        free_count_next[bank] = taken;
        bank_ready_next[bank] = |taken;
      end else begin
        free_count_next[bank] = kept;
        bank_ready_next[bank] = |kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst || pool_clear) begin
        free_count_q[bank] <= 7'd64;
        bank_ready_q[bank] <= 1'b1;
      end else begin
        free_count_q[bank] <= free_count_next[bank];
        bank_ready_q[bank] <= bank_ready_next[bank];
      end
    end
  end

  // The mirrored decision must agree with the allocator's outcome
  always_ff @(posedge clk) begin
    if (!rst && s3_issue) begin
      last_pass_matches: assert (done == ~|(new_left | old_left));
    end
  end

  // Only lanes that need a new slot are left for this pass, every bank is
  // full and the pass frees nothing, so no pass can make progress.
  assign exhausted = s3_issue
                   & ~|old_q
                   & |new_q
                   & alloc_pool_full
                   & ~|free_q;

  assign pass_last = last_q & done;
  assign pass_bw   = full_q & {8{s3_issue}};
  assign pass_pool = alloc_pass_old | alloc_grant;
  assign pass_new  = alloc_grant;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (alloc_grant[lane]) begin
        pass_ptr[8*lane +: 8] = alloc_grant_ptr[8*lane +: 8];
      end else begin
        pass_ptr[8*lane +: 8] = ptr_q[8*lane +: 8];
      end
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      addr_q  <= s2_addr;
      cov_q   <= s2_cov;
      color_q <= s2_color;
      last_q  <= s2_last;
      ptr_q   <= merged_ptr;
      base_q  <= merged_base;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      full_q <= cov_full;
      free_q <= cov_full & merged_flag;
      new_q  <= cov_partial & ~merged_flag;
      old_q  <= cov_partial & merged_flag;
    end else if (s3_issue) begin
      full_q <= '0;
      free_q <= '0;
      new_q  <= new_left;
      old_q  <= old_left;
    end
  end

  // An applied lane has left full_q, new_q and old_q, so its coverage is
  // cleared before the stamp replays.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      s3_replay_cov[4*lane +: 4] = cov_q[4*lane +: 4] & {4{full_q[lane] | new_q[lane] | old_q[lane]}};
    end
  end

  assign s3_replay_last = last_q;

  assign s3_valid = valid_q;
  assign s3_addr  = addr_q;
  assign s3_color = color_q;
  assign s3_base  = base_q;
  assign s3_cov   = cov_q;

endmodule
