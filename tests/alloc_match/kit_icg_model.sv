// ============================================================================
// kit_icg_model.sv    Behavioural kit clock gate for Verilator runs
// ============================================================================
// The kit's own model of this cell relies on timing-check delayed signals,
// which Verilator never drives. The allocator-match runs use this model
// only when no listed file defines the cell.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
