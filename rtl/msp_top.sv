// ============================================================================
// msp_top.sv    Multisample tile sample pool, top level
// ============================================================================

module msp_top #(
  parameter int RESOLVE_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Stamp input
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [6:0]   st_addr,
  input  logic [31:0]  st_cov,
  input  logic [255:0] st_color,
  input  logic         st_last,

  // Resolve stream
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [255:0] rs_data,
  output logic         rs_last,
  output logic         rs_early,

  // Tile scheduler
  output logic         ts_flush_req,
  input  logic         ts_flush_ack,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan, stitched in layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================
  logic        rst;
  logic [31:0] cfg_clear_colour;
  logic        cfg_loaded;

  // The watermark is reserved in this revision, INIT waits on the level of
  // cfg_loaded rather than the load pulse, and tile control follows the
  // engine's done pulse rather than its busy level.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  cfg_watermark;
  logic        cfg_load;
  logic        resolve_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  msp_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .rst       (rst)
  );

  // Tile control
  logic        flush_req_q;
  logic        accept_en;
  logic        pop_en;
  logic        run;
  logic        issue_en;
  logic        tile_open;
  logic        replay;
  logic        init_we;
  logic [6:0]  init_addr;
  logic        pool_clear;
  logic        flag_clear;
  logic        resolve_start;
  logic        resolve_early;
  logic [31:0] clear_colour;
  logic        pass_active;
  logic        resolve_done;
  logic [2:0]  stat_state;
  logic [15:0] tile_count;
  logic [15:0] flush_count;
  logic [15:0] stray_count;

  msp_apb u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst              (rst),
    .cfg_clear_colour (cfg_clear_colour),
    .cfg_watermark    (cfg_watermark),
    .cfg_loaded       (cfg_loaded),
    .cfg_load         (cfg_load),
    .stat_state       (stat_state),
    .stat_flush_req   (flush_req_q),
    .stat_tile_count  (tile_count),
    .stat_flush_count (flush_count),
    .stat_stray_count (stray_count)
  );

  // ==========================================================================
  // Stamp pipeline signals
  // ==========================================================================
  // S0
  logic         st_ready_q;
  logic         head_valid;
  logic [6:0]   head_addr;
  logic [31:0]  head_cov;
  logic [255:0] head_color;
  logic         head_last;

  // S1
  logic         s1_accept;
  logic         s1_valid;
  logic [6:0]   s1_addr;
  logic [31:0]  s1_cov;
  logic [255:0] s1_color;
  logic         s1_last;
  logic [3:0]   s1_match;
  logic         stamp_rd_en;
  logic [6:0]   stamp_rd_addr;

  // S2
  logic         s2_accept;
  logic         s2_valid;
  logic [6:0]   s2_addr;
  logic [31:0]  s2_cov;
  logic [255:0] s2_color;
  logic         s2_last;
  logic [255:0] merged_base;
  logic [7:0]   merged_flag;
  logic [63:0]  merged_ptr;

  // S3 and allocator
  logic         s3_valid;
  logic [6:0]   s3_addr;
  logic         s3_free;
  logic         s3_issue;
  logic         exhausted;
  logic [31:0]  s3_replay_cov;
  logic         s3_replay_last;
  logic         pass_last;
  logic [7:0]   pass_bw;
  logic [7:0]   pass_pool;
  logic [7:0]   pass_new;
  logic [63:0]  pass_ptr;
  logic [255:0] s3_color;
  logic [255:0] s3_base;
  logic [31:0]  s3_cov;
  logic         alloc_pass_valid;
  logic [7:0]   alloc_lane_new;
  logic [7:0]   alloc_lane_old;
  logic [15:0]  alloc_lane_old_bank;
  logic [7:0]   alloc_free_valid;
  logic [63:0]  alloc_free_ptr;
  logic [7:0]   alloc_pass_old;
  logic [7:0]   alloc_grant;
  logic [63:0]  alloc_grant_ptr;
  logic         alloc_pool_full;

  // S4
  logic         s4_valid;
  logic [6:0]   s4_addr;
  logic         s4_last;
  logic [7:0]   s4_bw;
  logic [7:0]   s4_new;
  logic [255:0] s4_color;
  logic [63:0]  s4_ptr;
  logic [3:0]   pool_wr_en;
  logic [23:0]  pool_wr_slot;
  logic [511:0] pool_wr_data;
  logic [15:0]  pool_wr_mask;

  // S5 and last commit
  logic [3:0]   stamp_base_wr_en;
  logic [6:0]   stamp_base_wr_addr;
  logic [255:0] stamp_base_wr_data;
  logic [255:0] stamp_base_wr_mask;
  logic         ptr_wr_en;
  logic [6:0]   ptr_wr_addr;
  logic [63:0]  ptr_wr_data;
  logic [63:0]  ptr_wr_mask;
  logic [7:0]   flag_wr_row_low;
  logic [15:0]  flag_wr_row_high;
  logic [7:0]   flag_wr_set;
  logic [7:0]   flag_wr_clr;
  logic         s5_valid;
  logic [6:0]   s5_addr;
  logic [7:0]   s5_bw;
  logic [7:0]   s5_new;
  logic [255:0] s5_color;
  logic [63:0]  s5_ptr;
  logic         last_commit;
  logic [7:0]   c_bw;
  logic [7:0]   c_new;
  logic [255:0] c_color;
  logic [63:0]  c_ptr;

  // State memories
  logic         state_rd_en;
  logic [6:0]   state_rd_addr;
  logic [255:0] base_rdata;
  logic [63:0]  ptr_rdata;
  logic [6:0]   flag_rd_addr;
  logic [7:0]   flag_row;

  // Resolve engine
  logic         resolve_rd_en;
  logic [6:0]   resolve_rd_addr;
  logic [6:0]   resolve_flag_addr;
  logic [3:0]   resolve_pool_rd_en;
  logic [23:0]  resolve_pool_rd_slot;
  logic [511:0] pool_rdata;
  logic [3:0]   resolve_wb_en;
  logic [6:0]   resolve_wb_addr;
  logic [255:0] resolve_wb_data;
  logic         rs_valid_q;

  // ==========================================================================
  // Tile control
  // ==========================================================================
  msp_tile_ctrl u_tile_ctrl (
    .clk              (clk),
    .rst              (rst),
    .cfg_clear_colour (cfg_clear_colour),
    .cfg_loaded       (cfg_loaded),
    .ts_flush_ack     (ts_flush_ack),
    .flush_req_q      (flush_req_q),
    .exhausted        (exhausted),
    .last_commit      (last_commit),
    .drained          (~s4_valid & ~s5_valid),
    .accept_en        (accept_en),
    .pop_en           (pop_en),
    .run              (run),
    .issue_en         (issue_en),
    .tile_open        (tile_open),
    .replay           (replay),
    .init_we          (init_we),
    .init_addr        (init_addr),
    .pool_clear       (pool_clear),
    .flag_clear       (flag_clear),
    .resolve_start    (resolve_start),
    .resolve_early    (resolve_early),
    .clear_colour     (clear_colour),
    .pass_active      (pass_active),
    .resolve_done     (resolve_done),
    .stat_state       (stat_state),
    .tile_count       (tile_count),
    .flush_count      (flush_count),
    .stray_count      (stray_count)
  );

  // ==========================================================================
  // S0 input buffer
  // ==========================================================================
  msp_stamp_input u_stamp_input (
    .clk        (clk),
    .rst        (rst),
    .st_valid   (st_valid),
    .st_addr    (st_addr),
    .st_cov     (st_cov),
    .st_color   (st_color),
    .st_last    (st_last),
    .st_ready_q (st_ready_q),
    .accept_en  (accept_en),
    .pop_en     (pop_en),
    .tile_open  (tile_open),
    .s1_accept  (s1_accept),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_cov   (head_cov),
    .head_color (head_color),
    .head_last  (head_last)
  );

  // ==========================================================================
  // S1 read address
  // ==========================================================================
  msp_stamp_read u_stamp_read (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .head_valid      (head_valid),
    .head_addr       (head_addr),
    .head_cov        (head_cov),
    .head_color      (head_color),
    .head_last       (head_last),
    .s1_accept       (s1_accept),
    .replay          (replay),
    .s3_replay_valid (s3_valid),
    .s3_replay_cov   (s3_replay_cov),
    .s3_replay_color (s3_color),
    .s3_replay_last  (s3_replay_last),
    .s2_accept       (s2_accept),
    .s2_valid        (s2_valid),
    .s2_addr         (s2_addr),
    .s3_valid        (s3_valid),
    .s3_addr         (s3_addr),
    .s3_free         (s3_free),
    .s4_valid        (s4_valid),
    .s4_addr         (s4_addr),
    .s5_valid        (s5_valid),
    .s5_addr         (s5_addr),
    .s1_valid        (s1_valid),
    .s1_addr         (s1_addr),
    .s1_cov          (s1_cov),
    .s1_color        (s1_color),
    .s1_last         (s1_last),
    .s1_match        (s1_match),
    .rd_en           (stamp_rd_en),
    .rd_addr         (stamp_rd_addr)
  );

  // ==========================================================================
  // S2 forwarding
  // ==========================================================================
  msp_stamp_forward u_stamp_forward (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .replay       (replay),
    .s1_valid     (s1_valid),
    .s1_addr      (s1_addr),
    .s1_cov       (s1_cov),
    .s1_color     (s1_color),
    .s1_last      (s1_last),
    .s1_match     (s1_match),
    .s2_accept    (s2_accept),
    .base_rdata   (base_rdata),
    .ptr_rdata    (ptr_rdata),
    .flag_row     (flag_row),
    .s3_free      (s3_free),
    .s3_bw        (pass_bw),
    .s3_color     (s3_color),
    .s3_grant     (alloc_grant),
    .s3_grant_ptr (alloc_grant_ptr),
    .s4_bw        (s4_bw),
    .s4_new       (s4_new),
    .s4_color     (s4_color),
    .s4_ptr       (s4_ptr),
    .s5_bw        (s5_bw),
    .s5_new       (s5_new),
    .s5_color     (s5_color),
    .s5_ptr       (s5_ptr),
    .c_bw         (c_bw),
    .c_new        (c_new),
    .c_color      (c_color),
    .c_ptr        (c_ptr),
    .s2_valid     (s2_valid),
    .s2_addr      (s2_addr),
    .s2_cov       (s2_cov),
    .s2_color     (s2_color),
    .s2_last      (s2_last),
    .merged_base  (merged_base),
    .merged_flag  (merged_flag),
    .merged_ptr   (merged_ptr)
  );

  // ==========================================================================
  // S3 slot passes and allocator
  // ==========================================================================
  msp_stamp_assign u_stamp_assign (
    .clk                 (clk),
    .rst                 (rst),
    .run                 (run),
    .issue_en            (issue_en),
    .replay              (replay),
    .pool_clear          (pool_clear),
    .s2_valid            (s2_valid),
    .s2_addr             (s2_addr),
    .s2_cov              (s2_cov),
    .s2_color            (s2_color),
    .s2_last             (s2_last),
    .merged_base         (merged_base),
    .merged_flag         (merged_flag),
    .merged_ptr          (merged_ptr),
    .alloc_pass_valid    (alloc_pass_valid),
    .alloc_lane_new      (alloc_lane_new),
    .alloc_lane_old      (alloc_lane_old),
    .alloc_lane_old_bank (alloc_lane_old_bank),
    .alloc_free_valid    (alloc_free_valid),
    .alloc_free_ptr      (alloc_free_ptr),
    .alloc_pass_old      (alloc_pass_old),
    .alloc_grant         (alloc_grant),
    .alloc_grant_ptr     (alloc_grant_ptr),
    .alloc_pool_full     (alloc_pool_full),
    .s3_valid            (s3_valid),
    .s3_addr             (s3_addr),
    .s3_free             (s3_free),
    .s3_issue            (s3_issue),
    .exhausted           (exhausted),
    .s3_replay_cov       (s3_replay_cov),
    .s3_replay_last      (s3_replay_last),
    .pass_last           (pass_last),
    .pass_bw             (pass_bw),
    .pass_pool           (pass_pool),
    .pass_new            (pass_new),
    .pass_ptr            (pass_ptr),
    .s3_color            (s3_color),
    .s3_base             (s3_base),
    .s3_cov              (s3_cov)
  );

  msp_alloc u_alloc (
    .clk           (clk),
    .rst           (rst),
    .pool_clear    (pool_clear),
    .pass_valid    (alloc_pass_valid),
    .lane_new      (alloc_lane_new),
    .lane_old      (alloc_lane_old),
    .lane_old_bank (alloc_lane_old_bank),
    .free_valid    (alloc_free_valid),
    .free_ptr      (alloc_free_ptr),
    .pass_old      (alloc_pass_old),
    .grant         (alloc_grant),
    .grant_ptr     (alloc_grant_ptr),
    .pool_full     (alloc_pool_full)
  );

  // ==========================================================================
  // S4 crossbar
  // ==========================================================================
  msp_xbar u_xbar (
    .clk          (clk),
    .rst          (rst),
    .s3_issue     (s3_issue),
    .s3_addr      (s3_addr),
    .pass_last    (pass_last),
    .pass_bw      (pass_bw),
    .pass_pool    (pass_pool),
    .pass_new     (pass_new),
    .pass_ptr     (pass_ptr),
    .s3_color     (s3_color),
    .s3_base      (s3_base),
    .s3_cov       (s3_cov),
    .s4_valid     (s4_valid),
    .s4_addr      (s4_addr),
    .s4_last      (s4_last),
    .s4_bw        (s4_bw),
    .s4_new       (s4_new),
    .s4_color     (s4_color),
    .s4_ptr       (s4_ptr),
    .pool_wr_en   (pool_wr_en),
    .pool_wr_slot (pool_wr_slot),
    .pool_wr_data (pool_wr_data),
    .pool_wr_mask (pool_wr_mask)
  );

  // ==========================================================================
  // S5 write registers
  // ==========================================================================
  msp_stamp_write u_stamp_write (
    .clk              (clk),
    .rst              (rst),
    .s4_valid         (s4_valid),
    .s4_addr          (s4_addr),
    .s4_last          (s4_last),
    .s4_bw            (s4_bw),
    .s4_new           (s4_new),
    .s4_color         (s4_color),
    .s4_ptr           (s4_ptr),
    .init_we          (init_we),
    .init_addr        (init_addr),
    .clear_colour     (clear_colour),
    .base_wr_en       (stamp_base_wr_en),
    .base_wr_addr     (stamp_base_wr_addr),
    .base_wr_data     (stamp_base_wr_data),
    .base_wr_mask     (stamp_base_wr_mask),
    .ptr_wr_en        (ptr_wr_en),
    .ptr_wr_addr      (ptr_wr_addr),
    .ptr_wr_data      (ptr_wr_data),
    .ptr_wr_mask      (ptr_wr_mask),
    .flag_wr_row_low  (flag_wr_row_low),
    .flag_wr_row_high (flag_wr_row_high),
    .flag_wr_set      (flag_wr_set),
    .flag_wr_clr      (flag_wr_clr),
    .s5_valid         (s5_valid),
    .s5_addr          (s5_addr),
    .s5_bw            (s5_bw),
    .s5_new           (s5_new),
    .s5_color         (s5_color),
    .s5_ptr           (s5_ptr),
    .last_commit      (last_commit),
    .c_bw             (c_bw),
    .c_new            (c_new),
    .c_color          (c_color),
    .c_ptr            (c_ptr)
  );

  // ==========================================================================
  // Base colours, pointers and split flags
  // ==========================================================================
  // The resolve engine owns the read ports for the whole of a pass, because
  // it relies on read data holding while it waits on the stream.
  assign state_rd_en   = pass_active ? resolve_rd_en     : stamp_rd_en;
  assign state_rd_addr = pass_active ? resolve_rd_addr   : stamp_rd_addr;
  assign flag_rd_addr  = pass_active ? resolve_flag_addr : stamp_rd_addr;

  // The write-back of a pass and the S5 writes never meet, because the
  // pipeline is drained before a pass starts. S5 holds every mask bit high
  // while it does not write, which serves the write-back's full words.
  msp_rf128x64 u_base0 (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (base_rdata[63:0]),
    .wr_en   (resolve_wb_en[0] | stamp_base_wr_en[0]),
    .wr_addr (resolve_wb_en[0] ? resolve_wb_addr        : stamp_base_wr_addr),
    .wr_data (resolve_wb_en[0] ? resolve_wb_data[63:0]  : stamp_base_wr_data[63:0]),
    .wr_mask (stamp_base_wr_mask[63:0])
  );

  msp_rf128x64 u_base1 (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (base_rdata[127:64]),
    .wr_en   (resolve_wb_en[1] | stamp_base_wr_en[1]),
    .wr_addr (resolve_wb_en[1] ? resolve_wb_addr          : stamp_base_wr_addr),
    .wr_data (resolve_wb_en[1] ? resolve_wb_data[127:64]  : stamp_base_wr_data[127:64]),
    .wr_mask (stamp_base_wr_mask[127:64])
  );

  msp_rf128x64 u_base2 (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (base_rdata[191:128]),
    .wr_en   (resolve_wb_en[2] | stamp_base_wr_en[2]),
    .wr_addr (resolve_wb_en[2] ? resolve_wb_addr          : stamp_base_wr_addr),
    .wr_data (resolve_wb_en[2] ? resolve_wb_data[191:128] : stamp_base_wr_data[191:128]),
    .wr_mask (stamp_base_wr_mask[191:128])
  );

  msp_rf128x64 u_base3 (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (base_rdata[255:192]),
    .wr_en   (resolve_wb_en[3] | stamp_base_wr_en[3]),
    .wr_addr (resolve_wb_en[3] ? resolve_wb_addr          : stamp_base_wr_addr),
    .wr_data (resolve_wb_en[3] ? resolve_wb_data[255:192] : stamp_base_wr_data[255:192]),
    .wr_mask (stamp_base_wr_mask[255:192])
  );

  msp_rf128x64 u_ptr (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (ptr_rdata),
    .wr_en   (ptr_wr_en),
    .wr_addr (ptr_wr_addr),
    .wr_data (ptr_wr_data),
    .wr_mask (ptr_wr_mask)
  );

  msp_split_flags u_flags (
    .clk         (clk),
    .rst         (rst),
    .clear       (flag_clear),
    .wr_row_low  (flag_wr_row_low),
    .wr_row_high (flag_wr_row_high),
    .wr_set      (flag_wr_set),
    .wr_clr      (flag_wr_clr),
    .rd_addr     (flag_rd_addr),
    .rd_row      (flag_row)
  );

  // ==========================================================================
  // Sample pool
  // ==========================================================================
  msp_pool_bank u_pool0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stage_en   (pool_wr_en[0]),
    .stage_slot (pool_wr_slot[5:0]),
    .stage_data (pool_wr_data[127:0]),
    .stage_mask (pool_wr_mask[3:0]),
    .rd_en      (resolve_pool_rd_en[0]),
    .rd_slot    (resolve_pool_rd_slot[5:0]),
    .rd_data    (pool_rdata[127:0])
  );

  msp_pool_bank u_pool1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stage_en   (pool_wr_en[1]),
    .stage_slot (pool_wr_slot[11:6]),
    .stage_data (pool_wr_data[255:128]),
    .stage_mask (pool_wr_mask[7:4]),
    .rd_en      (resolve_pool_rd_en[1]),
    .rd_slot    (resolve_pool_rd_slot[11:6]),
    .rd_data    (pool_rdata[255:128])
  );

  msp_pool_bank u_pool2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stage_en   (pool_wr_en[2]),
    .stage_slot (pool_wr_slot[17:12]),
    .stage_data (pool_wr_data[383:256]),
    .stage_mask (pool_wr_mask[11:8]),
    .rd_en      (resolve_pool_rd_en[2]),
    .rd_slot    (resolve_pool_rd_slot[17:12]),
    .rd_data    (pool_rdata[383:256])
  );

  msp_pool_bank u_pool3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stage_en   (pool_wr_en[3]),
    .stage_slot (pool_wr_slot[23:18]),
    .stage_data (pool_wr_data[511:384]),
    .stage_mask (pool_wr_mask[15:12]),
    .rd_en      (resolve_pool_rd_en[3]),
    .rd_slot    (resolve_pool_rd_slot[23:18]),
    .rd_data    (pool_rdata[511:384])
  );

  // ==========================================================================
  // Resolve engine
  // ==========================================================================
  msp_resolve #(
    .RESOLVE_LANES (RESOLVE_LANES)
  ) u_resolve (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rst_n_raw    (rst_n),
    .start        (resolve_start),
    .early        (resolve_early),
    .clear_colour (clear_colour),
    .busy         (resolve_busy),
    .done         (resolve_done),
    .rd_en        (resolve_rd_en),
    .rd_addr      (resolve_rd_addr),
    .base_rdata   (base_rdata),
    .ptr_rdata    (ptr_rdata),
    .flag_addr    (resolve_flag_addr),
    .flag_row     (flag_row),
    .pool_rd_en   (resolve_pool_rd_en),
    .pool_rd_slot (resolve_pool_rd_slot),
    .pool_rdata   (pool_rdata),
    .wb_en        (resolve_wb_en),
    .wb_addr      (resolve_wb_addr),
    .wb_data      (resolve_wb_data),
    .rs_valid_q   (rs_valid_q),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .rs_early     (rs_early)
  );

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================
  // Gated by the raw reset pin so that they fall as soon as rst_n does,
  // two or three edges before the synchronized reset acts.
  assign st_ready     = st_ready_q  & rst_n;
  assign rs_valid     = rs_valid_q  & rst_n;
  assign ts_flush_req = flush_req_q & rst_n;

  assign scan_out = '0;

endmodule
