// ============================================================================
// msp_split_flags.sv    Split flag of every pixel, 128 rows of eight
// ============================================================================

module msp_split_flags (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,

  // Row write from S5
  input  logic       wr_en,
  input  logic [6:0] wr_addr,
  input  logic [7:0] wr_set,
  input  logic [7:0] wr_clr,

  // Row read
  input  logic [6:0] rd_addr,
  output logic [7:0] rd_row
);

  logic [127:0][7:0] flags_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      flags_q <= '0;
    end else if (wr_en) begin
      flags_q[wr_addr] <= (flags_q[wr_addr] | wr_set) & ~wr_clr;
    end
  end

  assign rd_row = flags_q[rd_addr];

endmodule
