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
  logic meta_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    meta_q <= ~rst_n_raw;
    rst_q  <= meta_q;
  end

  assign rst = rst_q;

endmodule
