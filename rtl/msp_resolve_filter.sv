// -----------------------------------------------------------------------------
// msp_resolve_filter.sv  Box filter of one pool slot
// -----------------------------------------------------------------------------

module msp_resolve_filter (
  input  logic [127:0] samples,
  output logic [31:0]  mean
);

  // Rounded mean per channel
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0] sum;
      sum = 10'(samples[8*c +: 8])
          + 10'(samples[32 + 8*c +: 8])
          + 10'(samples[64 + 8*c +: 8])
          + 10'(samples[96 + 8*c +: 8])
          + 10'd2;
      mean[8*c +: 8] = 8'(sum >> 2);
    end
  end

endmodule
