// ============================================================================
// kit_fa_model.sv    Behavioural kit full adder for Verilator runs
// ============================================================================
// The ECO revision's free-slot total is built from the kit's full adder,
// whose outputs are inverted. The allocator-match and latency runs use this
// model only when no listed file defines the cell.

module FAx1_ASAP7_75t_L (
  output logic SN,
  output logic CON,
  input  logic A,
  input  logic B,
  input  logic CI
);

  assign SN  = ~(A ^ B ^ CI);
  assign CON = ~((A & B) | (A & CI) | (B & CI));

endmodule
