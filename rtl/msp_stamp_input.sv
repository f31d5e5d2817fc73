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

  // Two entries, written and read in turn
  logic [1:0]         valid_q;
  logic [1:0][6:0]    addr_q;
  logic [1:0][31:0]   cov_q;
  logic [1:0][255:0]  color_q;
  logic [1:0]         last_q;
  logic               write_ptr_q;
  logic               read_ptr_q;
  logic               tile_closing_q;

  logic               take;
  logic               pop;
  logic [1:0]         valid_next;
  logic               closing;

  // ==========================================================================
  // Transfers
  // ==========================================================================
  assign take       = st_valid & st_ready_q;
  assign head_valid = valid_q[read_ptr_q] & pop_en & ~tile_closing_q;
  assign pop        = head_valid & s1_accept;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      valid_next[entry] = (valid_q[entry] & ~(pop && read_ptr_q == 1'(entry)))
                        | (take && write_ptr_q == 1'(entry));
    end
  end

  // The stamp with st_last closes the tile as it leaves for S1, so that a
  // stamp of the next tile stays here until the final pass has ended.
  assign closing = tile_closing_q | |(valid_q & last_q);

  // ==========================================================================
  // Control registers
  // ==========================================================================
  // Ready stays high while an entry will be free after this edge, so the
  // second entry takes the stamp offered in the cycle in which ready falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q        <= '0;
      write_ptr_q    <= 1'b0;
      read_ptr_q     <= 1'b0;
      st_ready_q     <= 1'b0;
      tile_closing_q <= 1'b0;
    end else begin
      valid_q     <= valid_next;
      write_ptr_q <= write_ptr_q ^ take;
      read_ptr_q  <= read_ptr_q ^ pop;
      st_ready_q  <= accept_en & ~&valid_next & ~closing;
      if (pop && last_q[read_ptr_q]) begin
        tile_closing_q <= 1'b1;
      end else if (tile_open) begin
        tile_closing_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Payload
  // ==========================================================================
  // An empty entry copies the port every cycle, so neither the port's
  // arrival nor the late pipeline advance reaches its enable.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (!valid_q[entry]) begin
        addr_q[entry]  <= st_addr;
        cov_q[entry]   <= st_cov;
        color_q[entry] <= st_color;
        last_q[entry]  <= st_last;
      end
    end
  end

  assign head_addr  = addr_q[read_ptr_q];
  assign head_cov   = cov_q[read_ptr_q];
  assign head_color = color_q[read_ptr_q];
  assign head_last  = last_q[read_ptr_q];

endmodule
