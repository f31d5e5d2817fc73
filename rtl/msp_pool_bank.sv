// ============================================================================
// msp_pool_bank.sv    Sample pool bank of 64 four-sample slots
// ============================================================================

module msp_pool_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Write from the crossbar, staged here in S5
  input  logic         stage_en,
  input  logic [5:0]   stage_slot,
  input  logic [127:0] stage_data,
  input  logic [3:0]   stage_mask,

  // Read by the resolve engine
  input  logic         rd_en,
  input  logic [5:0]   rd_slot,
  output logic [127:0] rd_data
);

  logic         gated_clk;
  logic         gate_enable;

  logic         wr_valid_q;
  logic [5:0]   wr_slot_q;
  logic [127:0] wr_data_q;
  logic [3:0]   wr_mask_q;

  logic [63:0]  lo_mask;
  logic [63:0]  hi_mask;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // Open for a staging load, for the macro write that follows it, for a
  // resolve read, and during reset so that the staging valid clears.
  assign gate_enable = rst | stage_en | wr_valid_q | rd_en;

  msp_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Staging registers
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= stage_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_en) begin
      wr_slot_q <= stage_slot;
      wr_data_q <= stage_data;
      wr_mask_q <= stage_mask;
    end
  end

  // ==========================================================================
  // Macros, samples 0 and 1 low, 2 and 3 high
  // ==========================================================================
  assign lo_mask = {{32{wr_mask_q[1]}}, {32{wr_mask_q[0]}}};
  assign hi_mask = {{32{wr_mask_q[3]}}, {32{wr_mask_q[2]}}};

  msp_rf64x64 u_lo (
    .clk     (gated_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_slot),
    .rd_data (rd_data[63:0]),
    .wr_en   (wr_valid_q),
    .wr_addr (wr_slot_q),
    .wr_data (wr_data_q[63:0]),
    .wr_mask (lo_mask)
  );

  msp_rf64x64 u_hi (
    .clk     (gated_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_slot),
    .rd_data (rd_data[127:64]),
    .wr_en   (wr_valid_q),
    .wr_addr (wr_slot_q),
    .wr_data (wr_data_q[127:64]),
    .wr_mask (hi_mask)
  );

endmodule
