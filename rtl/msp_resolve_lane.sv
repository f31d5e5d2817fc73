// -----------------------------------------------------------------------------
// msp_resolve_lane.sv  Colour of one resolve lane
// -----------------------------------------------------------------------------

module msp_resolve_lane (
  input  logic [127:0] bank_mean,
  input  logic [3:0]   bank,
  input  logic         split,
  input  logic [31:0]  base,
  output logic [31:0]  colour
);

  // Mean of the lane's bank, one-hot select
  logic [31:0] mean;

  always_comb begin
    mean = '0;
    for (int b = 0; b < 4; b++) begin
      mean = mean | (bank_mean[32*b +: 32] & {32{bank[b]}});
    end
  end

  assign colour = split ? mean : base;

endmodule
