// ============================================================================
// msp_stamp_read.sv    State read address and forwarding matches (S1)
// ============================================================================

module msp_stamp_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  // From S0
  input  logic         head_valid,
  input  logic [6:0]   head_addr,
  input  logic [31:0]  head_cov,
  input  logic [255:0] head_color,
  input  logic         head_last,
  output logic         s1_accept,

  // Replay after an early flush, from S3
  input  logic         replay,
  input  logic         s3_replay_valid,
  input  logic [31:0]  s3_replay_cov,
  input  logic [255:0] s3_replay_color,
  input  logic         s3_replay_last,

  // Stages ahead
  input  logic         s2_accept,
  input  logic         s2_valid,
  input  logic [6:0]   s2_addr,
  input  logic         s3_valid,
  input  logic [6:0]   s3_addr,
  input  logic         s3_free,
  input  logic         s4_valid,
  input  logic [6:0]   s4_addr,
  input  logic         s5_valid,
  input  logic [6:0]   s5_addr,

  // Stamp in S1
  output logic         s1_valid,
  output logic [6:0]   s1_addr,
  output logic [31:0]  s1_cov,
  output logic [255:0] s1_color,
  output logic         s1_last,
  output logic [3:0]   s1_match,

  // State read port
  output logic         rd_en,
  output logic [6:0]   rd_addr
);

  logic         valid_q;
  logic [6:0]   addr_q;
  logic [31:0]  cov_q;
  logic [255:0] color_q;
  logic         last_q;
  logic [6:0]   rd_addr_q;

  logic         same_s2;
  logic         same_s3;
  logic         same_s4;
  logic         same_s5;

  assign s1_accept = s2_accept | (~valid_q & run);

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  // The replay turns S1 to S3 as a ring on three edges, so that the stamps
  // held there pass through S1 again, oldest first.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (replay) begin
      valid_q <= s3_replay_valid;
    end else if (s1_accept) begin
      valid_q <= head_valid;
    end
  end

  // A copy of the stage address drives the macro and flag read ports, apart
  // from the address compares of the matches.
  always_ff @(posedge clk) begin
    if (replay) begin
      addr_q    <= s3_addr;
      rd_addr_q <= s3_addr;
      cov_q     <= s3_replay_cov;
      color_q   <= s3_replay_color;
      last_q    <= s3_replay_last;
    end else if (s1_accept) begin
      addr_q    <= head_addr;
      rd_addr_q <= head_addr;
      cov_q     <= head_cov;
      color_q   <= head_color;
      last_q    <= head_last;
    end
  end

  assign rd_en   = valid_q;
  assign rd_addr = rd_addr_q;

  // ==========================================================================
  // Forwarding matches for the next cycle's S3, S4, S5 and last commit
  // ==========================================================================
  assign same_s2 = s2_valid & (addr_q == s2_addr);
  assign same_s3 = s3_valid & (addr_q == s3_addr);
  assign same_s4 = s4_valid & (addr_q == s4_addr);
  assign same_s5 = s5_valid & (addr_q == s5_addr);

  assign s1_match[0] = (s3_free | replay) ? same_s2 : same_s3;
  assign s1_match[1] = same_s3;
  assign s1_match[2] = same_s4;
  assign s1_match[3] = same_s5;

  assign s1_valid = valid_q;
  assign s1_addr  = addr_q;
  assign s1_cov   = cov_q;
  assign s1_color = color_q;
  assign s1_last  = last_q;

endmodule
