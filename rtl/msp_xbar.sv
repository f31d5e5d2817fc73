// ============================================================================
// msp_xbar.sv    Lane-to-bank sample crossbar (S4)
// ============================================================================

module msp_xbar (
  input  logic          clk,
  input  logic          rst,

  // Pass from S3
  input  logic          s3_issue,
  input  logic [6:0]    s3_addr,
  input  logic          pass_last,
  input  logic [7:0]    pass_bw,
  input  logic [7:0]    pass_pool,
  input  logic [7:0]    pass_new,
  input  logic [63:0]   pass_ptr,
  input  logic [255:0]  s3_color,
  input  logic [255:0]  s3_base,
  input  logic [31:0]   s3_cov,

  // Stamp pass in S4, to S5 and to the forwarding in S2
  output logic          s4_valid,
  output logic [6:0]    s4_addr,
  output logic          s4_last,
  output logic [7:0]    s4_bw,
  output logic [7:0]    s4_new,
  output logic [255:0]  s4_color,
  output logic [63:0]   s4_ptr,

  // Pool bank writes, to the staging registers
  output logic [3:0]    pool_wr_en,
  output logic [23:0]   pool_wr_slot,
  output logic [511:0]  pool_wr_data,
  output logic [15:0]   pool_wr_mask
);

  logic         valid_q;
  logic [6:0]   addr_q;
  logic         last_q;
  logic [7:0]   bw_q;
  logic [7:0]   pool_q;
  logic [7:0]   new_q;
  logic [63:0]  ptr_q;
  logic [255:0] color_q;
  logic [255:0] base_q;
  logic [31:0]  cov_q;

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      bw_q    <= '0;
      pool_q  <= '0;
      new_q   <= '0;
    end else begin
      valid_q <= s3_issue;
      bw_q    <= pass_bw;
      pool_q  <= pass_pool;
      new_q   <= pass_new;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= s3_addr;
    last_q  <= pass_last;
    ptr_q   <= pass_ptr;
    color_q <= s3_color;
    base_q  <= s3_base;
    cov_q   <= s3_cov;
  end

  // ==========================================================================
  // Crossbar, seeding and sample masks
  // ==========================================================================
  // The allocator gives each bank to at most one lane per pass, so the lane
  // selects of a bank are one-hot and an AND-OR tree serves as the mux.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0]  select;
      logic [5:0]  slot;
      logic [31:0] color;
      logic [31:0] base;
      logic [3:0]  cov;
      logic        fresh;

      slot  = '0;
      color = '0;
      base  = '0;
      cov   = '0;
      for (int lane = 0; lane < 8; lane++) begin
        select[lane] = pool_q[lane] & (ptr_q[8*lane+6 +: 2] == 2'(bank));
        slot  = slot  | (ptr_q[8*lane +: 6]     & {6{select[lane]}});
        color = color | (color_q[32*lane +: 32] & {32{select[lane]}});
        base  = base  | (base_q[32*lane +: 32]  & {32{select[lane]}});
        cov   = cov   | (cov_q[4*lane +: 4]     & {4{select[lane]}});
      end
      fresh = |(select & new_q);

      // uncovered samples of a new slot take the old base colour
      for (int sample = 0; sample < 4; sample++) begin
        if (cov[sample]) begin
          pool_wr_data[128*bank+32*sample +: 32] = color;
        end else begin
          pool_wr_data[128*bank+32*sample +: 32] = base;
        end
        pool_wr_mask[4*bank+sample] = cov[sample] | fresh;
      end

      pool_wr_en[bank]          = |select;
      pool_wr_slot[6*bank +: 6] = slot;
    end
  end

  assign s4_valid = valid_q;
  assign s4_addr  = addr_q;
  assign s4_last  = last_q;
  assign s4_bw    = bw_q;
  assign s4_new   = new_q;
  assign s4_color = color_q;
  assign s4_ptr   = ptr_q;

endmodule
