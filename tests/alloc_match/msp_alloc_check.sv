// ============================================================================
// msp_alloc_check.sv    Original allocator beside the restructured one
// ============================================================================

module msp_alloc_check #(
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
  input  logic [LANES*(BANK_BITS+SLOT_BITS)-1:0] free_ptr,
  input  logic [LANES-1:0]                       pass_old,
  input  logic [LANES-1:0]                       grant,
  input  logic [LANES*(BANK_BITS+SLOT_BITS)-1:0] grant_ptr,
  input  logic                                   pool_full
);

  localparam int PTR_BITS = BANK_BITS + SLOT_BITS;

  logic [LANES-1:0]          ref_pass_old;
  logic [LANES-1:0]          ref_grant;
  logic [LANES*PTR_BITS-1:0] ref_grant_ptr;
  logic                      ref_pool_full;

  // Original allocator on the same inputs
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

  // Pointers count only where granted
  logic [LANES*PTR_BITS-1:0] ptr_mask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ptr_mask[lane*PTR_BITS +: PTR_BITS] = {PTR_BITS{ref_grant[lane]}};
    end
  end

  // Both start at the first reset
  logic armed;
  int   compared;
  int   mismatches;

  initial begin
    armed      = 1'b0;
    compared   = 0;
    mismatches = 0;
  end

  always @(posedge clk) begin
    if (armed) begin
      compared <= compared + 1;
      if (pass_old != ref_pass_old
          || grant != ref_grant
          || (grant_ptr & ptr_mask) != (ref_grant_ptr & ptr_mask)
          || pool_full != ref_pool_full) begin
        mismatches <= mismatches + 1;
        $display("BENCH FAIL alloc_match %m at %0t: pass_old %h grant %h grant_ptr %h pool_full %b, original %h %h %h %b",
                 $time, pass_old, grant, grant_ptr & ptr_mask, pool_full,
                 ref_pass_old, ref_grant, ref_grant_ptr & ptr_mask, ref_pool_full);
        $error("restructured allocator differs from the original");
      end
    end
    if (rst) begin
      armed <= 1'b1;
    end
  end

  final begin
    $display("alloc_match %m: %0d cycles compared, %0d mismatches", compared, mismatches);
  end

endmodule
