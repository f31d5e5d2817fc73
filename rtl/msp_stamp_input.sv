// ============================================================================
// msp_stamp_input.sv    Stamp input skid buffer (S0)
// ============================================================================

module msp_stamp_input (
  input  logic         clk,
  input  logic         rst,

  // Stamp port
  input  logic         st_valid,
  input  logic [6:0]   st_addr,
  input  logic [31:0]  st_cov,
  input  logic [255:0] st_color,
  input  logic         st_last,
  output logic         st_ready_q,

  // Tile control
  input  logic         accept_en,
  input  logic         pop_en,
  input  logic         tile_open,

  // Head of the buffer
  input  logic         s1_accept,
  output logic         head_valid,
  output logic [6:0]   head_addr,
  output logic [31:0]  head_cov,
  output logic [255:0] head_color,
  output logic         head_last
);

  // Head entry
  logic         main_valid_q;
  logic [6:0]   main_addr_q;
  logic [31:0]  main_cov_q;
  logic [255:0] main_color_q;
  logic         main_last_q;

  // Skid entry
  logic         skid_valid_q;
  logic [6:0]   skid_addr_q;
  logic [31:0]  skid_cov_q;
  logic [255:0] skid_color_q;
  logic         skid_last_q;

  logic         tile_closing_q;

  logic         take;
  logic         pop;
  logic         main_free;
  logic         to_skid;
  logic         skid_valid_next;
  logic         closing;

  // ==========================================================================
  // Transfers
  // ==========================================================================
  assign take       = st_valid & st_ready_q;
  assign head_valid = main_valid_q & pop_en & ~tile_closing_q;
  assign pop        = head_valid & s1_accept;
  assign main_free  = ~main_valid_q | pop;
  assign to_skid    = skid_valid_q | ~main_free;

  assign skid_valid_next = take ? to_skid : (skid_valid_q & ~main_free);

  // The stamp with st_last closes the tile as it leaves for S1, so that a
  // stamp of the next tile stays here until the final pass has ended.
  assign closing = tile_closing_q
                 | (main_valid_q & main_last_q)
                 | (skid_valid_q & skid_last_q);

  // ==========================================================================
  // Control registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q   <= 1'b0;
      skid_valid_q   <= 1'b0;
      st_ready_q     <= 1'b0;
      tile_closing_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q | take;
      end
      skid_valid_q <= skid_valid_next;
      st_ready_q   <= accept_en & ~skid_valid_next & ~closing;
      if (pop && main_last_q) begin
        tile_closing_q <= 1'b1;
      end else if (tile_open) begin
        tile_closing_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Payload
  // ==========================================================================
  // An empty skid entry copies the port every cycle, because ready is low
  // whenever the entry holds a stamp.
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid_q) begin
        main_addr_q  <= skid_addr_q;
        main_cov_q   <= skid_cov_q;
        main_color_q <= skid_color_q;
        main_last_q  <= skid_last_q;
      end else begin
        main_addr_q  <= st_addr;
        main_cov_q   <= st_cov;
        main_color_q <= st_color;
        main_last_q  <= st_last;
      end
    end
    if (!skid_valid_q) begin
      skid_addr_q  <= st_addr;
      skid_cov_q   <= st_cov;
      skid_color_q <= st_color;
      skid_last_q  <= st_last;
    end
  end

  assign head_addr  = main_addr_q;
  assign head_cov   = main_cov_q;
  assign head_color = main_color_q;
  assign head_last  = main_last_q;

endmodule
