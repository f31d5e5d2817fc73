// -----------------------------------------------------------------------------
// msp_resolve_skid.sv  Resolve stream output register and skid entry
// -----------------------------------------------------------------------------

// rs_ready drives the output register enable directly. The engine behind it
// stalls on the registered skid flag, so a beat that arrives while the output
// register is held waits in the skid entry.

module msp_resolve_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat,
  input  logic         beat_last,
  input  logic         beat_early,
  input  logic         rs_ready,
  output logic         rs_valid_q,
  output logic [255:0] rs_data,
  output logic         rs_last,
  output logic         rs_early,
  output logic         skid_valid_q,
  output logic         load
);

  logic         output_enable;
  logic         available;
  logic [255:0] skid_data_q;
  logic         skid_last_q;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic         out_early_q;

  assign output_enable = rs_ready | ~rs_valid_q;
  assign available     = skid_valid_q | beat_valid;
  assign load          = output_enable & available;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rs_valid_q <= 1'b0;
    end else if (output_enable) begin
      rs_valid_q <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last_q  <= 1'b0;
      out_early_q <= 1'b0;
    end else if (load) begin
      out_last_q  <= skid_valid_q ? skid_last_q : beat_last;
      out_early_q <= beat_early;
    end
  end

  // The data bits take the enable as a clock gate, so rs_ready fans out to a
  // handful of flops and one gate instead of every data bit.
  logic out_clk;

  msp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : beat;
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= available & ~output_enable;
    end
  end

  logic skid_clk;

  msp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= beat;
    skid_last_q <= beat_last;
  end

  assign rs_data  = out_data_q;
  assign rs_last  = out_last_q;
  assign rs_early = out_early_q;

endmodule
