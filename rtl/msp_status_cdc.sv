// -----------------------------------------------------------------------------
// msp_status_cdc.sv  Status crossing from clk to pclk
// -----------------------------------------------------------------------------

module msp_status_cdc #(
  parameter int WIDTH = 53
) (
  // clk side
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] status,

  // pclk side
  input  logic             pclk,
  input  logic             prst,
  output logic [WIDTH-1:0] snapshot
);

  // ===========================================================================
  // clk side: snapshot and toggle
  // ===========================================================================

  logic             ack_q;
  logic             ack_sync;
  logic             toggle_q;
  logic [WIDTH-1:0] snap_q;
  logic             outstanding;
  logic             take;

  msp_sync2 u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign outstanding = toggle_q ^ ack_sync;
  assign take        = ~rst & ~outstanding;

  // Snapshot, held through a reset of clk
  always_ff @(posedge clk) begin
    if (take) begin
      snap_q <= status;
    end
  end

  // Toggle
  // A reset clears it only while no snapshot is outstanding. A cleared toggle
  // that was high sends the held snapshot again.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (outstanding) begin
        toggle_q <= toggle_q;
      end else begin
        toggle_q <= 1'b0;
      end
    end else if (take) begin
      toggle_q <= ~toggle_q;
    end
  end

  // ===========================================================================
  // pclk side: capture and acknowledge
  // ===========================================================================

  logic             toggle_sync;
  logic             capture;
  logic [WIDTH-1:0] stat_pclk_q;

  msp_sync2 u_toggle_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (toggle_q),
    .q   (toggle_sync)
  );

  assign capture = toggle_sync ^ ack_q;

  // Acknowledge, also in reset so that clk never waits on pclk
  always_ff @(posedge pclk) begin
    ack_q <= toggle_sync;
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      stat_pclk_q <= '0;
    end else if (capture) begin
      stat_pclk_q <= snap_q;
    end
  end

  assign snapshot = stat_pclk_q;

endmodule
