// ============================================================================
// alloc_miter.sv    Original against restructured allocator, equal outputs
// ============================================================================

module alloc_miter #(
  parameter int LANES     = 8,
  parameter int BANK_BITS = 2,
  parameter int SLOT_BITS = 6
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   pool_clear,
  input  logic                                   pass_valid,
  input  logic [LANES-1:0]                       lane_new,
  input  logic [LANES-1:0]                       lane_old,
  input  logic [LANES*BANK_BITS-1:0]             lane_old_bank,
  input  logic [LANES-1:0]                       free_valid,
  input  logic [LANES*(BANK_BITS+SLOT_BITS)-1:0] free_ptr
);

  localparam int BANKS    = 1 << BANK_BITS;
  localparam int SLOTS    = 1 << SLOT_BITS;
  localparam int PTR_BITS = BANK_BITS + SLOT_BITS;

  logic [LANES-1:0]          ref_pass_old;
  logic [LANES-1:0]          ref_grant;
  logic [LANES*PTR_BITS-1:0] ref_grant_ptr;
  logic                      ref_pool_full;
  logic [LANES-1:0]          new_pass_old;
  logic [LANES-1:0]          new_grant;
  logic [LANES*PTR_BITS-1:0] new_grant_ptr;
  logic                      new_pool_full;

  msp_alloc_ref #(
    .LANES     (LANES),
    .BANK_BITS (BANK_BITS),
    .SLOT_BITS (SLOT_BITS)
  ) u_ref (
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

  msp_alloc #(
    .LANES     (LANES),
    .BANK_BITS (BANK_BITS),
    .SLOT_BITS (SLOT_BITS)
  ) u_alloc (
    .clk           (clk),
    .rst           (rst),
    .pool_clear    (pool_clear),
    .pass_valid    (pass_valid),
    .lane_new      (lane_new),
    .lane_old      (lane_old),
    .lane_old_bank (lane_old_bank),
    .free_valid    (free_valid),
    .free_ptr      (free_ptr),
    .pass_old      (new_pass_old),
    .grant         (new_grant),
    .grant_ptr     (new_grant_ptr),
    .pool_full     (new_pool_full)
  );

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Lowest set bit, written as the policy states it
  function automatic logic [SLOT_BITS-1:0] lowest(input logic [SLOTS-1:0] map);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (map[slot]) begin
        index = SLOT_BITS'(slot);
      end
    end
    return index;
  endfunction

  // Equal outputs
  always_comb begin
    if (started) begin
      assert (new_pass_old == ref_pass_old);
      assert (new_grant == ref_grant);
      assert (new_grant_ptr == ref_grant_ptr);
      assert (new_pool_full == ref_pool_full);
    end
  end

  // Invariants that tie the bank registers to the maps, for the induction
  always_comb begin
    if (started) begin
      assert (u_alloc.free_map == u_ref.free_map);
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (u_alloc.bank_ready[bank] == |u_ref.free_map[bank]);
        if (u_alloc.bank_ready[bank]) begin
          assert (u_alloc.first_free[bank] == lowest(u_ref.free_map[bank]));
        end
      end
    end
  end

endmodule
