// ============================================================================
// msp_stamp_forward.sv    State read data and forwarding (S2)
// ============================================================================

module msp_stamp_forward (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         replay,

  // From S1
  input  logic         s1_valid,
  input  logic [6:0]   s1_addr,
  input  logic [31:0]  s1_cov,
  input  logic [255:0] s1_color,
  input  logic         s1_last,
  input  logic [3:0]   s1_match,
  output logic         s2_accept,

  // State read data, sampled at the edge that brought the stamp here
  input  logic [255:0] base_rdata,
  input  logic [63:0]  ptr_rdata,
  input  logic [7:0]   flag_row,

  // S3 pass of this cycle
  input  logic         s3_free,
  input  logic [7:0]   s3_bw,
  input  logic [255:0] s3_color,
  input  logic [7:0]   s3_grant,
  input  logic [63:0]  s3_grant_ptr,

  // S4, S5 and the last commit
  input  logic [7:0]   s4_bw,
  input  logic [7:0]   s4_new,
  input  logic [255:0] s4_color,
  input  logic [63:0]  s4_ptr,
  input  logic [7:0]   s5_bw,
  input  logic [7:0]   s5_new,
  input  logic [255:0] s5_color,
  input  logic [63:0]  s5_ptr,
  input  logic [7:0]   c_bw,
  input  logic [7:0]   c_new,
  input  logic [255:0] c_color,
  input  logic [63:0]  c_ptr,

  // Stamp in S2 and its merged state
  output logic         s2_valid,
  output logic [6:0]   s2_addr,
  output logic [31:0]  s2_cov,
  output logic [255:0] s2_color,
  output logic         s2_last,
  output logic [255:0] merged_base,
  output logic [7:0]   merged_flag,
  output logic [63:0]  merged_ptr
);

  logic         valid_q;
  logic [6:0]   addr_q;
  logic [31:0]  cov_q;
  logic [255:0] color_q;
  logic         last_q;

  // One copy per lane of the registers that steer every lane's merge
  logic [7:0]   first_q;
  logic [7:0]   match3_q;
  logic [7:0]   match4_q;
  logic [7:0]   match5_q;
  logic [7:0]   matchc_q;

  logic [7:0]   flag_row_q;
  logic [255:0] held_base_q;
  logic [63:0]  held_ptr_q;
  logic [7:0]   held_flag_q;

  assign s2_accept = s3_free | (~valid_q & run) | replay;

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (s2_accept) begin
      valid_q <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_accept) begin
      addr_q  <= s1_addr;
      cov_q   <= s1_cov;
      color_q <= s1_color;
      last_q  <= s1_last;
    end
  end

  // First cycle after the read, and matches against the stages ahead. While
  // the stamp waits here the matches move down with the stamps ahead. A
  // stage that holds no pass has no lanes set, so a match on it is idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= '0;
    end else begin
      first_q <= {8{s2_accept & s1_valid}};
    end
  end

  // A replayed stamp may match a parked one ahead of it in the ring, which
  // is harmless because S3 makes no pass until the replay has ended.
  always_ff @(posedge clk) begin
    if (s2_accept) begin
      match3_q <= {8{s1_match[0]}};
      match4_q <= {8{s1_match[1]}};
      match5_q <= {8{s1_match[2]}};
      matchc_q <= {8{s1_match[3]}};
    end else begin
      match4_q <= match3_q;
      match5_q <= match4_q;
      matchc_q <= match5_q;
    end
  end

  // The flag row and the held state load every cycle. The first cycle of a
  // stamp uses the flag row, and the later cycles of a waiting stamp use
  // the held state.
  always_ff @(posedge clk) begin
    flag_row_q  <= flag_row;
    held_base_q <= merged_base;
    held_ptr_q  <= merged_ptr;
    held_flag_q <= merged_flag;
  end

  // ==========================================================================
  // Merge, newest source first
  // ==========================================================================
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic        hit3_base;
      logic        hit4_base;
      logic        hit5_base;
      logic        hitc_base;
      logic        hit4;
      logic        hit5;
      logic        hitc;
      logic [31:0] source_base;
      logic [31:0] stored_base;
      logic        source_flag;
      logic [7:0]  source_ptr;
      logic        stored_flag;
      logic [7:0]  stored_ptr;
      logic        early_flag;
      logic [7:0]  early_ptr;

      hit3_base = match3_q[lane] & s3_bw[lane];
      hit4_base = match4_q[lane] & s4_bw[lane];
      hit5_base = match5_q[lane] & s5_bw[lane];
      hitc_base = matchc_q[lane] & c_bw[lane];
      hit4      = match4_q[lane] & (s4_bw[lane] | s4_new[lane]);
      hit5      = match5_q[lane] & (s5_bw[lane] | s5_new[lane]);
      hitc      = matchc_q[lane] & (c_bw[lane] | c_new[lane]);

      // base colour
      if (hit3_base) begin
        source_base = s3_color[32*lane +: 32];
      end else if (hit4_base) begin
        source_base = s4_color[32*lane +: 32];
      end else if (hit5_base) begin
        source_base = s5_color[32*lane +: 32];
      end else begin
        source_base = c_color[32*lane +: 32];
      end

      if (first_q[lane]) begin
        stored_base = base_rdata[32*lane +: 32];
      end else begin
        stored_base = held_base_q[32*lane +: 32];
      end

      if (hit3_base || hit4_base || hit5_base || hitc_base) begin
        merged_base[32*lane +: 32] = source_base;
      end else begin
        merged_base[32*lane +: 32] = stored_base;
      end

      // split flag and pointer from S4, S5 and the last commit
      if (hit4) begin
        source_flag = s4_new[lane];
        source_ptr  = s4_ptr[8*lane +: 8];
      end else if (hit5) begin
        source_flag = s5_new[lane];
        source_ptr  = s5_ptr[8*lane +: 8];
      end else begin
        source_flag = c_new[lane];
        source_ptr  = c_ptr[8*lane +: 8];
      end

      if (first_q[lane]) begin
        stored_flag = flag_row_q[lane];
        stored_ptr  = ptr_rdata[8*lane +: 8];
      end else begin
        stored_flag = held_flag_q[lane];
        stored_ptr  = held_ptr_q[8*lane +: 8];
      end

      if (hit4 || hit5 || hitc) begin
        early_flag = source_flag;
        early_ptr  = source_ptr;
      end else begin
        early_flag = stored_flag;
        early_ptr  = stored_ptr;
      end

      // S3 pass of this cycle, last because its grants settle late
      if (match3_q[lane] && s3_grant[lane]) begin
        merged_flag[lane]         = 1'b1;
        merged_ptr[8*lane +: 8]   = s3_grant_ptr[8*lane +: 8];
      end else if (hit3_base) begin
        merged_flag[lane]         = 1'b0;
        merged_ptr[8*lane +: 8]   = early_ptr;
      end else begin
        merged_flag[lane]         = early_flag;
        merged_ptr[8*lane +: 8]   = early_ptr;
      end
    end
  end

  assign s2_valid = valid_q;
  assign s2_addr  = addr_q;
  assign s2_cov   = cov_q;
  assign s2_color = color_q;
  assign s2_last  = last_q;

endmodule
