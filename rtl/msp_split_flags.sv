// ============================================================================
// msp_split_flags.sv    Split flag of every pixel, 128 rows of eight
// ============================================================================

module msp_split_flags (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // Row write from S5, row r selected by low bit r % 8 and high bit r / 8
  input  logic [7:0]  wr_row_low,
  input  logic [15:0] wr_row_high,
  input  logic [7:0]  wr_set,
  input  logic [7:0]  wr_clr,

  // Row read
  input  logic [6:0]  rd_addr,
  output logic [7:0]  rd_row
);

  logic [127:0][7:0] flags_q;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 128; row++) begin
      if (rst || clear) begin
        flags_q[row] <= '0;
      end else if (wr_row_high[row / 8] && wr_row_low[row % 8]) begin
        flags_q[row] <= (flags_q[row] | wr_set) & ~wr_clr;
      end
    end
  end

  assign rd_row = flags_q[rd_addr];

endmodule
