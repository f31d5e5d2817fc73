// -----------------------------------------------------------------------------
// msp_cfg_cdc.sv  Configuration crossing from pclk to clk
// -----------------------------------------------------------------------------

module msp_cfg_cdc #(
  parameter int WIDTH = 32
) (
  // pclk side
  input  logic             pclk,
  input  logic             prst,
  input  logic [WIDTH-1:0] value,
  input  logic             update,
  input  logic             hold,

  // clk side
  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] cfg_data,
  output logic             cfg_load,
  output logic             cfg_loaded
);

  // ===========================================================================
  // pclk side: held value, request toggle, resend answer
  // ===========================================================================

  logic             ack_q;
  logic             ack_sync;
  logic             resend_q;
  logic             resend_sync;
  logic             req_q;
  logic [WIDTH:0]   held_q;
  logic             pending_q;
  logic             outstanding;
  logic             send_due;
  logic             launch;

  msp_sync2 u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (ack_q),
    .q   (ack_sync)
  );

  msp_sync2 u_resend_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (resend_q),
    .q   (resend_sync)
  );

  // A launch depends on flops only: an update is sent from pending_q, and
  // value is a register, so held_q and req_q take one decision at an edge.
  // hold keeps the launch back at edges where value may not be whole.
  assign outstanding = req_q ^ ack_sync;
  assign send_due    = pending_q | (resend_sync ^ held_q[WIDTH]);
  assign launch      = ~prst & ~hold & ~outstanding & send_due;

  // Send after a reset and merge writes that arrive while a request is out.
  // An update at a launch edge stays pending, since the launch takes the
  // value from before it.
  always_ff @(posedge pclk) begin
    if (prst) begin
      pending_q <= 1'b1;
    end else if (update) begin
      pending_q <= 1'b1;
    end else if (launch) begin
      pending_q <= 1'b0;
    end
  end

  // Request toggle
  // A reset clears the toggle only while no request is outstanding, because
  // the clk domain may still be taking the held value. A cleared toggle that
  // was high repeats the last request unchanged.
  always_ff @(posedge pclk) begin
    if (prst) begin
      if (outstanding) begin
        req_q <= req_q;
      end else begin
        req_q <= 1'b0;
      end
    end else if (launch) begin
      req_q <= ~req_q;
    end
  end

  // Held value, tagged with the resend toggle that it answers
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_q <= {resend_sync, value};
    end
  end

  // ===========================================================================
  // clk side: taken value, acknowledge, resend request
  // ===========================================================================

  logic             req_sync;
  logic             load;
  logic [WIDTH:0]   cfg_q;
  logic             loaded_q;
  logic             due_q;
  logic             unanswered;
  logic             accepted;
  logic             cfg_loaded_q;

  msp_sync2 u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req_q),
    .q   (req_sync)
  );

  assign load = req_sync ^ ack_q;

  // Acknowledge
  // It follows the synchronized request in reset too, so a request toggle
  // left high by an odd number of sends never looks new after a reset.
  always_ff @(posedge clk) begin
    ack_q <= req_sync;
  end

  // Qualified capture
  always_ff @(posedge clk) begin
    if (load) begin
      cfg_q <= held_q;
    end
  end

  always_ff @(posedge clk) begin
    loaded_q <= load;
  end

  // Resend request
  // The toggle flips once after each reset, and in reset it may be cleared,
  // but only ever when its last flip has been answered. pclk tags each value
  // with the toggle as it sees it, so a value with the flipped tag was read
  // from CLEAR_COLOR after the reset ended, and only such a value is accepted.
  assign unanswered = cfg_q[WIDTH] ^ resend_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_q <= 1'b1;
    end else if (!unanswered) begin
      due_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      if (unanswered) begin
        resend_q <= resend_q;
      end else begin
        resend_q <= 1'b0;
      end
    end else if (due_q && !unanswered) begin
      resend_q <= ~resend_q;
    end
  end

  // Values that answer the latest flip
  assign accepted = loaded_q & ~rst & ~due_q & ~unanswered;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_loaded_q <= 1'b0;
    end else if (accepted) begin
      cfg_loaded_q <= 1'b1;
    end
  end

  assign cfg_data   = cfg_q[WIDTH-1:0];
  assign cfg_load   = accepted;
  assign cfg_loaded = cfg_loaded_q;

endmodule
