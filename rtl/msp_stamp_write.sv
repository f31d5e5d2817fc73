// ============================================================================
// msp_stamp_write.sv    State write registers and last commit (S5)
// ============================================================================

module msp_stamp_write (
  input  logic         clk,
  input  logic         rst,

  // From S4
  input  logic         s4_valid,
  input  logic [6:0]   s4_addr,
  input  logic         s4_last,
  input  logic [7:0]   s4_bw,
  input  logic [7:0]   s4_new,
  input  logic [255:0] s4_color,
  input  logic [63:0]  s4_ptr,

  // Clear-colour sweep of INIT
  input  logic         init_we,
  input  logic [6:0]   init_addr,
  input  logic [31:0]  clear_colour,

  // Base-colour banks
  output logic [3:0]   base_wr_en,
  output logic [6:0]   base_wr_addr,
  output logic [255:0] base_wr_data,
  output logic [255:0] base_wr_mask,

  // Pointer macro
  output logic         ptr_wr_en,
  output logic [6:0]   ptr_wr_addr,
  output logic [63:0]  ptr_wr_data,
  output logic [63:0]  ptr_wr_mask,

  // Split flags
  output logic [7:0]   flag_wr_row_low,
  output logic [15:0]  flag_wr_row_high,
  output logic [7:0]   flag_wr_set,
  output logic [7:0]   flag_wr_clr,

  // Stamp in S5, and the one that committed at the last edge
  output logic         s5_valid,
  output logic [6:0]   s5_addr,
  output logic [7:0]   s5_bw,
  output logic [7:0]   s5_new,
  output logic [255:0] s5_color,
  output logic [63:0]  s5_ptr,
  output logic         last_commit,
  output logic [7:0]   c_bw,
  output logic [7:0]   c_new,
  output logic [255:0] c_color,
  output logic [63:0]  c_ptr
);

  logic         valid_q;
  logic [6:0]   addr_q;
  logic         last_q;
  logic [7:0]   bw_q;
  logic [7:0]   new_q;
  logic [7:0]   mask_q;
  logic [7:0]   mask_next;
  logic [255:0] color_q;
  logic [63:0]  ptr_q;
  logic [7:0]   row_low_q;
  logic [15:0]  row_high_q;

  logic [7:0]   c_bw_q;
  logic [7:0]   c_new_q;
  logic [255:0] c_color_q;
  logic [63:0]  c_ptr_q;

  // ==========================================================================
  // Write registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      bw_q    <= '0;
      new_q   <= '0;
    end else if (init_we) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      bw_q    <= '1;
      new_q   <= '0;
    end else begin
      valid_q <= s4_valid;
      last_q  <= s4_last & s4_valid;
      bw_q    <= s4_bw;
      new_q   <= s4_new;
    end
  end

  // A bank that S5 does not write keeps its mask all ones, so the
  // write-back of a resolve pass needs no mux on the mask pins.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (init_we || ~|s4_bw[2*bank +: 2]) begin
        mask_next[2*bank +: 2] = 2'b11;
      end else begin
        mask_next[2*bank +: 2] = s4_bw[2*bank +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_q <= '1;
    end else begin
      mask_q <= mask_next;
    end
  end

  always_ff @(posedge clk) begin
    if (init_we) begin
      addr_q  <= init_addr;
      color_q <= {8{clear_colour}};
    end else begin
      addr_q  <= s4_addr;
      color_q <= s4_color;
    end
    ptr_q <= s4_ptr;
  end

  // Split-flag row, decoded here in two one-hot groups because the address
  // would otherwise fan out to the write enables of all 1,024 flags.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_low_q <= '0;
    end else begin
      row_low_q <= (8'd1 << s4_addr[2:0]) & {8{s4_valid & ~init_we}};
    end
    row_high_q <= 16'd1 << s4_addr[6:3];
  end

  // ==========================================================================
  // Last commit, a forwarding source for one more cycle
  // ==========================================================================
  // A stamp entering S2 reads the state at the edge where this write
  // commits, and the macros return the old word, so the write is kept here.
  always_ff @(posedge clk) begin
    if (rst) begin
      c_bw_q  <= '0;
      c_new_q <= '0;
    end else begin
      c_bw_q  <= bw_q & {8{valid_q}};
      c_new_q <= new_q;
    end
  end

  always_ff @(posedge clk) begin
    c_color_q <= color_q;
    c_ptr_q   <= ptr_q;
  end

  // ==========================================================================
  // Write ports
  // ==========================================================================
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      base_wr_en[bank] = bw_q[2*bank] | bw_q[2*bank+1];
    end
    for (int lane = 0; lane < 8; lane++) begin
      base_wr_mask[32*lane +: 32] = {32{mask_q[lane]}};
      ptr_wr_mask[8*lane +: 8]    = {8{new_q[lane]}};
    end
  end

  assign base_wr_addr = addr_q;
  assign base_wr_data = color_q;

  assign ptr_wr_en   = |new_q;
  assign ptr_wr_addr = addr_q;
  assign ptr_wr_data = ptr_q;

  assign flag_wr_row_low  = row_low_q;
  assign flag_wr_row_high = row_high_q;
  assign flag_wr_set      = new_q;
  assign flag_wr_clr      = bw_q;

  assign s5_valid    = valid_q;
  assign s5_addr     = addr_q;
  assign s5_bw       = bw_q;
  assign s5_new      = new_q;
  assign s5_color    = color_q;
  assign s5_ptr      = ptr_q;
  assign last_commit = last_q;

  assign c_bw    = c_bw_q;
  assign c_new   = c_new_q;
  assign c_color = c_color_q;
  assign c_ptr   = c_ptr_q;

endmodule
