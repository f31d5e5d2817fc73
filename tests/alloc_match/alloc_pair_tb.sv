// ============================================================================
// alloc_pair_tb.sv    Original and restructured allocator, cycle match
// ============================================================================
`timescale 1ns/1ps

module alloc_pair_tb;

  localparam int LANES     = 8;
  localparam int BANK_BITS = 2;
  localparam int SLOT_BITS = 6;
  localparam int BANKS     = 1 << BANK_BITS;
  localparam int SLOTS     = 1 << SLOT_BITS;
  localparam int PTR_BITS  = BANK_BITS + SLOT_BITS;

  // Traffic modes
  localparam int MODE_MIXED = 0;
  localparam int MODE_FILL  = 1;
  localparam int MODE_DRAIN = 2;
  localparam int MODE_ALL   = 3;
  localparam int MODE_IDLE  = 4;
  localparam int MODE_COUNT = 5;

  logic                      clk = 1'b0;
  logic                      rst;
  logic                      pool_clear;
  logic                      pass_valid;
  logic [LANES-1:0]          lane_new;
  logic [LANES-1:0]          lane_old;
  logic [LANES*BANK_BITS-1:0] lane_old_bank;
  logic [LANES-1:0]          free_valid;
  logic [LANES*PTR_BITS-1:0] free_ptr;

  logic [LANES-1:0]          ref_pass_old;
  logic [LANES-1:0]          ref_grant;
  logic [LANES*PTR_BITS-1:0] ref_grant_ptr;
  logic                      ref_pool_full;
  logic [LANES-1:0]          dut_pass_old;
  logic [LANES-1:0]          dut_grant;
  logic [LANES*PTR_BITS-1:0] dut_grant_ptr;
  logic                      dut_pool_full;

  // Allocators
  msp_alloc_ref u_ref (
    .clk           (clk),
    .rst           (rst),
    .pool_clear    (pool_clear),
    .pass_valid    (pass_valid),
    .lane_new      (lane_new),
    .lane_old      (lane_old),
    .lane_old_bank (lane_old_bank),
    .free_valid    (free_valid),
    .free_ptr      (free_ptr),
    .pass_old      (ref_pass_old),
    .grant         (ref_grant),
    .grant_ptr     (ref_grant_ptr),
    .pool_full     (ref_pool_full)
  );

  msp_alloc u_dut (
    .clk           (clk),
    .rst           (rst),
    .pool_clear    (pool_clear),
    .pass_valid    (pass_valid),
    .lane_new      (lane_new),
    .lane_old      (lane_old),
    .lane_old_bank (lane_old_bank),
    .free_valid    (free_valid),
    .free_ptr      (free_ptr),
    .pass_old      (dut_pass_old),
    .grant         (dut_grant),
    .grant_ptr     (dut_grant_ptr),
    .pool_full     (dut_pool_full)
  );

  // Clock
  real period_ns = 1.111;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Policy model on the set of owned slots
  // ==========================================================================
  bit [BANKS-1:0][SLOTS-1:0] owned;
  logic [LANES-1:0]          exp_pass_old;
  logic [LANES-1:0]          exp_grant;
  logic [LANES*PTR_BITS-1:0] exp_grant_ptr;
  logic                      exp_pool_full;
  int                        errors = 0;
  int                        cycle  = 0;

  task automatic model_outputs();
    bit [BANKS-1:0] taken;
    int             bank;
    int             slot;
    bit             found;

    taken         = '0;
    exp_pass_old  = '0;
    exp_grant     = '0;
    exp_grant_ptr = '0;
    exp_pool_full = &owned;

    for (int lane = 0; lane < LANES; lane++) begin
      bank = int'(lane_old_bank[lane*BANK_BITS +: BANK_BITS]);
      if (pass_valid && lane_old[lane] && !taken[bank]) begin
        exp_pass_old[lane] = 1'b1;
        taken[bank]        = 1'b1;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      found = 1'b0;
      for (int step = 0; step < BANKS && pass_valid && lane_new[lane]; step++) begin
        bank = (lane + step) % BANKS;
        if (!found && !taken[bank] && !(&owned[bank])) begin
          slot = 0;
          while (owned[bank][slot]) begin
            slot++;
          end
          found          = 1'b1;
          taken[bank]    = 1'b1;
          exp_grant[lane] = 1'b1;
          exp_grant_ptr[lane*PTR_BITS +: PTR_BITS] = PTR_BITS'(bank * SLOTS + slot);
        end
      end
    end
  endtask

  // Slots change hands at the edge
  task automatic model_update();
    int bank;
    int slot;

    if (rst || pool_clear) begin
      owned = '0;
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (ref_grant[lane]) begin
        bank = int'(ref_grant_ptr[lane*PTR_BITS+SLOT_BITS +: BANK_BITS]);
        slot = int'(ref_grant_ptr[lane*PTR_BITS +: SLOT_BITS]);
        owned[bank][slot] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (free_valid[lane]) begin
        bank = int'(free_ptr[lane*PTR_BITS+SLOT_BITS +: BANK_BITS]);
        slot = int'(free_ptr[lane*PTR_BITS +: SLOT_BITS]);
        owned[bank][slot] = 1'b0;
      end
    end
  endtask

  // Output comparison
  task automatic compare(input string where);
    model_outputs();
    if (!rst && {ref_pass_old, ref_grant, ref_grant_ptr, ref_pool_full}
                != {exp_pass_old, exp_grant, exp_grant_ptr, exp_pool_full}) begin
      errors++;
      $display("BENCH FAIL cycle %0d %s: original allocator pass_old %h grant %h ptr %h full %b, policy %h %h %h %b",
               cycle, where, ref_pass_old, ref_grant, ref_grant_ptr, ref_pool_full,
               exp_pass_old, exp_grant, exp_grant_ptr, exp_pool_full);
    end
    if ({dut_pass_old, dut_grant, dut_grant_ptr, dut_pool_full}
        != {ref_pass_old, ref_grant, ref_grant_ptr, ref_pool_full}) begin
      errors++;
      $display("BENCH FAIL cycle %0d %s: restructured pass_old %h grant %h ptr %h full %b, original %h %h %h %b",
               cycle, where, dut_pass_old, dut_grant, dut_grant_ptr, dut_pool_full,
               ref_pass_old, ref_grant, ref_grant_ptr, ref_pool_full);
    end
    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $fatal(1, "allocators differ");
    end
  endtask

  // One cycle with the inputs as set, checked just before the edge
  task automatic step(input string where);
    #(period_ns / 4.0);
    compare(where);
    model_update();
    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
  endtask

  task automatic idle_inputs();
    pool_clear    = 1'b0;
    pass_valid    = 1'b0;
    lane_new      = '0;
    lane_old      = '0;
    lane_old_bank = '0;
    free_valid    = '0;
    free_ptr      = '0;
  endtask

  function automatic logic [PTR_BITS-1:0] ptr(input int bank, input int slot);
    return PTR_BITS'(bank * SLOTS + slot);
  endfunction

  // Expected grant of one lane in a directed step
  task automatic expect_grant(input int lane, input int bank, input int slot);
    if (!ref_grant[lane] || ref_grant_ptr[lane*PTR_BITS +: PTR_BITS] != ptr(bank, slot)) begin
      errors++;
      $display("BENCH FAIL cycle %0d: lane %0d expected bank %0d slot %0d, grant %b ptr %h",
               cycle, lane, bank, slot, ref_grant[lane], ref_grant_ptr[lane*PTR_BITS +: PTR_BITS]);
    end
  endtask

  // ==========================================================================
  // Random legal inputs
  // ==========================================================================
  int mode;

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic random_inputs();
    int need_pct;
    int free_pct;
    int bank;
    int slot;
    int tries;
    bit [BANKS-1:0][SLOTS-1:0] chosen;

    idle_inputs();
    case (mode)
      MODE_FILL:  begin need_pct = 80;  free_pct = 3;  end
      MODE_DRAIN: begin need_pct = 15;  free_pct = 70; end
      MODE_ALL:   begin need_pct = 100; free_pct = 10; end
      MODE_IDLE:  begin need_pct = 0;   free_pct = 40; end
      MODE_MIXED: begin need_pct = 40;  free_pct = 30; end
      default:    begin need_pct = 40;  free_pct = 30; end
    endcase

    pool_clear = chance(1) && chance(10);
    pass_valid = (mode == MODE_ALL) ? 1'b1 : chance(75);

    // a lane needs a new slot or writes an owned one, never both
    for (int lane = 0; lane < LANES; lane++) begin
      lane_old_bank[lane*BANK_BITS +: BANK_BITS] = BANK_BITS'($urandom);
      if (chance(need_pct)) begin
        lane_new[lane] = pass_valid;
      end else if (chance(30)) begin
        lane_old[lane] = 1'b1;
      end
    end

    // frees name owned slots, each at most once
    chosen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chance(free_pct) && |owned) begin
        tries = 0;
        do begin
          bank = int'($urandom % BANKS);
          slot = int'($urandom % SLOTS);
          tries++;
        end while ((!owned[bank][slot] || chosen[bank][slot]) && tries < 64);
        if (owned[bank][slot] && !chosen[bank][slot]) begin
          chosen[bank][slot]                   = 1'b1;
          free_valid[lane]                     = 1'b1;
          free_ptr[lane*PTR_BITS +: PTR_BITS]  = ptr(bank, slot);
        end
      end
      if (!free_valid[lane]) begin
        free_ptr[lane*PTR_BITS +: PTR_BITS] = PTR_BITS'($urandom);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed          = 1;
  int cycles        = 200000;
  int full_cycles   = 0;
  int clear_cycles  = 0;
  int grant_count   = 0;
  int segment_left  = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    idle_inputs();
    rst   = 1'b1;
    owned = '0;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    step("reset");
    rst = 1'b0;

    // every lane needs a slot, lanes 0 to 3 take banks 0 to 3
    pass_valid = 1'b1;
    lane_new   = '1;
    #(period_ns / 4.0);
    for (int lane = 0; lane < BANKS; lane++) begin
      expect_grant(lane, lane, 0);
    end
    step("all lanes");

    // owned slots in banks 0 and 1 come first, lane 2 still takes bank 2
    lane_new                     = 8'h04;
    lane_old                     = 8'h30;
    lane_old_bank[4*BANK_BITS +: BANK_BITS] = 2'd0;
    lane_old_bank[5*BANK_BITS +: BANK_BITS] = 2'd1;
    #(period_ns / 4.0);
    expect_grant(2, 2, 1);
    step("owned first");

    // bank 3 taken by an owned slot, lane 3 wraps to bank 0
    lane_new                     = 8'h08;
    lane_old                     = 8'h01;
    lane_old_bank[0 +: BANK_BITS] = 2'd3;
    #(period_ns / 4.0);
    expect_grant(3, 0, 1);
    step("wrap");

    // a slot freed at an edge is granted from the next cycle on
    idle_inputs();
    pass_valid                  = 1'b1;
    lane_new                    = 8'h02;
    free_valid                  = 8'h01;
    free_ptr[0 +: PTR_BITS]     = ptr(1, 0);
    #(period_ns / 4.0);
    expect_grant(1, 1, 1);
    step("free same cycle");
    free_valid = '0;
    #(period_ns / 4.0);
    expect_grant(1, 1, 0);
    step("free next cycle");

    // exhaustion, then pool clear
    idle_inputs();
    pass_valid = 1'b1;
    lane_new   = '1;
    while (!ref_pool_full && cycle < 200) begin
      step("fill");
    end
    if (!ref_pool_full || |ref_grant) begin
      errors++;
      $display("BENCH FAIL cycle %0d: pool not exhausted after filling", cycle);
    end
    step("full");
    pool_clear = 1'b1;
    step("clear");
    pool_clear = 1'b0;
    #(period_ns / 4.0);
    for (int lane = 0; lane < BANKS; lane++) begin
      expect_grant(lane, lane, 0);
    end
    step("after clear");

    // random traffic in segments of one mode each
    while (cycle < cycles) begin
      if (segment_left == 0) begin
        mode         = int'($urandom % MODE_COUNT);
        segment_left = 200 + int'($urandom % 2000);
      end
      segment_left--;
      random_inputs();
      if (chance(1) && chance(2)) begin
        rst = 1'b1;
      end
      full_cycles  += int'(ref_pool_full);
      clear_cycles += int'(pool_clear);
      grant_count  += $countones(ref_grant);
      step("random");
      rst = 1'b0;
    end

    $display("cycles %0d grants %0d pool-full cycles %0d pool clears %0d", cycle, grant_count, full_cycles, clear_cycles);
    if (full_cycles == 0 || clear_cycles == 0) begin
      errors++;
      $display("BENCH FAIL random traffic never exhausted or cleared the pool");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "allocators differ");
    end
  end

  // Watchdog
  initial begin
    #(period_ns * 2000000.0);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
