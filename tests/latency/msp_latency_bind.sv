// ============================================================================
// msp_latency_bind.sv    Latency monitor bound into the top level
// ============================================================================

bind msp_top msp_latency_monitor u_latency_monitor (
  .clk           (clk),
  .rst           (rst),
  .st_valid      (st_valid),
  .st_ready      (st_ready),
  .pop_en        (pop_en),
  .tile_closing  (u_stamp_input.tile_closing_q),
  .head_valid    (head_valid),
  .s1_accept     (s1_accept),
  .s2_accept     (s2_accept),
  .s3_free       (s3_free),
  .s3_issue      (s3_issue),
  .replay        (replay),
  .pass_bw       (pass_bw),
  .pass_pool     (pass_pool),
  .pass_new      (pass_new),
  .pass_ptr      (pass_ptr),
  .base_wen      ({u_base3.u_ram.wen_in, u_base2.u_ram.wen_in, u_base1.u_ram.wen_in, u_base0.u_ram.wen_in}),
  .resolve_wb_en (resolve_wb_en),
  .ptr_wen       (u_ptr.u_ram.wen_in),
  .pool_lo_wen   ({u_pool3.u_lo.u_ram.wen_in, u_pool2.u_lo.u_ram.wen_in, u_pool1.u_lo.u_ram.wen_in, u_pool0.u_lo.u_ram.wen_in}),
  .pool_hi_wen   ({u_pool3.u_hi.u_ram.wen_in, u_pool2.u_hi.u_ram.wen_in, u_pool1.u_hi.u_ram.wen_in, u_pool0.u_hi.u_ram.wen_in}),
  .flag_row_low  (u_flags.wr_row_low),
  .flag_row_high (u_flags.wr_row_high),
  .flag_set      (u_flags.wr_set),
  .flag_clr      (u_flags.wr_clr),
  .flag_clear    (u_flags.clear)
);
