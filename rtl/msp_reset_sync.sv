// -----------------------------------------------------------------------------
// msp_reset_sync.sv  Reset synchronizer of one clock domain
// -----------------------------------------------------------------------------

module msp_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  // The kit's scan flops have no asynchronous reset, so the chain is a
  // plain double flop of the inverted pin.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_raw;
    stage2_q <= stage1_q;
  end

  assign rst = stage2_q;

endmodule
