// -----------------------------------------------------------------------------
// msp_resolve_gearbox.sv  Packing of lane colours into resolve beats
// -----------------------------------------------------------------------------

// A group covers window indices 0 to 15. Indices 0 to 7 belong to the current
// address and 8 to 15 to the next one. A group completes a beat when it covers
// index 7, or index 15 when it holds the whole next address.

module msp_resolve_gearbox #(
  parameter int RESOLVE_LANES = 8
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          fire,
  input  logic [15:0]                   group,
  input  logic [32*RESOLVE_LANES-1:0]   lane_colour,
  output logic [255:0]                  beat,
  output logic                          beat_valid
);

  logic [255:0] assembly_q;
  logic [255:0] assembly_next;

  // Completed beat
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      if (group[q]) begin
        beat[32*q +: 32] = lane_colour[32*(q % RESOLVE_LANES) +: 32];
      end else if (group[15]) begin
        beat[32*q +: 32] = lane_colour[32*((q+8) % RESOLVE_LANES) +: 32];
      end else begin
        beat[32*q +: 32] = assembly_q[32*q +: 32];
      end
    end
  end

  assign beat_valid = fire & (group[7] | group[15]);

  // Partial beat of the address in progress
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      if (group[q+8]) begin
        assembly_next[32*q +: 32] = lane_colour[32*((q+8) % RESOLVE_LANES) +: 32];
      end else begin
        assembly_next[32*q +: 32] = beat[32*q +: 32];
      end
    end
  end

  logic assembly_clk;

  msp_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_q <= assembly_next;
  end

endmodule
