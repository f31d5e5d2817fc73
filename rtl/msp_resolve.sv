// -----------------------------------------------------------------------------
// msp_resolve.sv  Resolve engine, box filter and tile stream
// -----------------------------------------------------------------------------

module msp_resolve #(
  parameter int RESOLVE_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // The output gate on rs_valid sits in the top level, so the raw reset
  // is not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst_n_raw,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         start,
  input  logic         early,
  input  logic [31:0]  clear_colour,
  output logic         busy,
  output logic         done,
  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [255:0] base_rdata,
  input  logic [63:0]  ptr_rdata,
  output logic [6:0]   flag_addr,
  input  logic [7:0]   flag_row,
  output logic [3:0]   pool_rd_en,
  output logic [23:0]  pool_rd_slot,
  input  logic [511:0] pool_rdata,
  output logic [3:0]   wb_en,
  output logic [6:0]   wb_addr,
  output logic [255:0] wb_data,
  output logic         rs_valid_q,
  input  logic         rs_ready,
  output logic [255:0] rs_data,
  output logic         rs_last,
  output logic         rs_early
);

  localparam int LANES = RESOLVE_LANES;

  // ===========================================================================
  // Clock gate and pass control
  // ===========================================================================

  logic gated_clk;
  logic clock_enable;
  logic busy_q;
  logic done_q;
  logic early_q;
  logic taken_last_q;
  logic written_last_q;
  logic pass_end;

  assign clock_enable = busy_q | done_q | start | rst;

  msp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign pass_end = taken_last_q & written_last_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      early_q <= 1'b0;
    end else begin
      done_q <= pass_end;
      if (start) begin
        busy_q  <= 1'b1;
        early_q <= early;
      end else if (pass_end) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // ===========================================================================
  // Address fetch
  // ===========================================================================

  // The read data of the base-colour and pointer macros is the next address of
  // the window. It is read again only once the window has taken it, because
  // the macros keep their read data until the next read.
  logic [6:0] read_addr_q;
  logic       read_active_q;
  logic       next_valid_q;
  logic [7:0] next_split_q;
  logic       shift;

  assign rd_en     = read_active_q & (~next_valid_q | shift);
  assign rd_addr   = read_addr_q;
  assign flag_addr = read_addr_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_addr_q   <= '0;
      read_active_q <= 1'b0;
      next_valid_q  <= 1'b0;
    end else begin
      if (start) begin
        read_active_q <= 1'b1;
      end else if (rd_en && read_addr_q == 7'd127) begin
        read_active_q <= 1'b0;
      end
      if (rd_en) begin
        read_addr_q  <= read_addr_q + 7'd1;
        next_valid_q <= 1'b1;
      end else if (shift) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rd_en) begin
      next_split_q <= flag_row;
    end
  end

  // ===========================================================================
  // Window and group selection
  // ===========================================================================

  logic                   advance;
  logic                   issue;
  logic                   consumed;
  logic [7:0]             pending_q;
  logic [63:0]            current_pointer_q;
  logic [7:0]             current_split_q;
  logic [255:0]           current_base_q;
  logic [511:0]           window_base;
  logic [15:0]            group;
  logic [3:0]             bank_read;
  logic [23:0]            bank_slot;
  logic [LANES-1:0]       lane_split;
  logic [4*LANES-1:0]     lane_bank;
  logic [16*LANES-1:0]    lane_select;
  logic [32*LANES-1:0]    lane_base;

  assign window_base = {base_rdata, current_base_q};

  msp_resolve_sched #(
    .RESOLVE_LANES (LANES)
  ) u_sched (
    .pending     (pending_q),
    .next_valid  (next_valid_q),
    .split       ({next_split_q, current_split_q}),
    .pointer     ({ptr_rdata, current_pointer_q}),
    .group       (group),
    .bank_read   (bank_read),
    .bank_slot   (bank_slot),
    .lane_split  (lane_split),
    .lane_bank   (lane_bank),
    .lane_select (lane_select)
  );

  // The current address is used up once its last pixel is in the group, and
  // the next address then takes its place.
  assign issue    = advance & (|pending_q | next_valid_q);
  assign consumed = group[7] | ~|pending_q;
  assign shift    = issue & consumed & next_valid_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending_q <= '0;
    end else if (shift) begin
      pending_q <= ~group[15:8];
    end else if (issue) begin
      pending_q <= pending_q & ~group[7:0];
    end
  end

  logic current_clk;

  msp_clock_gate u_current_gate (
    .clk         (gated_clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_pointer_q <= ptr_rdata;
    current_split_q   <= next_split_q;
    current_base_q    <= base_rdata;
  end

  // Base colour of every lane
  always_comb begin
    lane_base = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 16; i++) begin
        lane_base[32*l +: 32] = lane_base[32*l +: 32] | (window_base[32*i +: 32] & {32{lane_select[16*l + i]}});
      end
    end
  end

  // ===========================================================================
  // Pool read and filter stages
  // ===========================================================================

  logic                   read_valid_q;
  logic [15:0]            read_group_q;
  logic [LANES-1:0]       read_split_q;
  logic [4*LANES-1:0]     read_bank_q;
  logic [32*LANES-1:0]    read_base_q;
  logic [3:0]             slot_valid_q;
  logic [23:0]            slot_q;
  logic                   filter_valid_q;
  logic [15:0]            filter_group_q;
  logic [LANES-1:0]       filter_split_q;
  logic [4*LANES-1:0]     filter_bank_q;
  logic [32*LANES-1:0]    filter_base_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid_q   <= 1'b0;
      slot_valid_q   <= '0;
      filter_valid_q <= 1'b0;
    end else if (advance) begin
      read_valid_q   <= issue;
      slot_valid_q   <= bank_read;
      filter_valid_q <= read_valid_q;
    end
  end

  logic stage_clk;

  msp_clock_gate u_stage_gate (
    .clk         (gated_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    read_group_q   <= group;
    read_split_q   <= lane_split;
    read_bank_q    <= lane_bank;
    read_base_q    <= lane_base;
    slot_q         <= bank_slot;
    filter_group_q <= read_group_q;
    filter_split_q <= read_split_q;
    filter_bank_q  <= read_bank_q;
    filter_base_q  <= read_base_q;
  end

  // A stalled read stage issues no read, so the pool banks keep the data of
  // the filter stage until it moves on.
  assign pool_rd_en   = slot_valid_q & {4{advance}};
  assign pool_rd_slot = slot_q;

  // One filter per pool bank serves every lane, because a group reads each
  // bank at most once.
  logic [127:0] bank_mean;

  for (genvar b = 0; b < 4; b++) begin : g_filter
    msp_resolve_filter u_filter (
      .samples (pool_rdata[128*b +: 128]),
      .mean    (bank_mean[32*b +: 32])
    );
  end

  // Lanes
  logic [32*LANES-1:0] lane_colour;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    msp_resolve_lane u_lane (
      .bank_mean (bank_mean),
      .bank      (filter_bank_q[4*l +: 4]),
      .split     (filter_split_q[l]),
      .base      (filter_base_q[32*l +: 32]),
      .colour    (lane_colour[32*l +: 32])
    );
  end

  // ===========================================================================
  // Beat packing and output
  // ===========================================================================

  // Lane colours are registered ahead of the gearbox, because the pool read
  // data and the filter leave no room for the packing in the same cycle.
  logic                colour_valid_q;
  logic [15:0]         colour_group_q;
  logic [32*LANES-1:0] colour_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      colour_valid_q <= 1'b0;
    end else if (advance) begin
      colour_valid_q <= filter_valid_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    colour_group_q <= filter_group_q;
    colour_q       <= lane_colour;
  end

  logic         fire;
  logic [255:0] beat;
  logic         beat_valid;
  logic [6:0]   beat_index_q;
  logic         skid_valid_q;
  logic         out_load;

  assign fire = advance & colour_valid_q;

  msp_resolve_gearbox #(
    .RESOLVE_LANES (LANES)
  ) u_gearbox (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .fire        (fire),
    .group       (colour_group_q),
    .lane_colour (colour_q),
    .beat        (beat),
    .beat_valid  (beat_valid)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_index_q <= '0;
    end else if (beat_valid) begin
      beat_index_q <= beat_index_q + 7'd1;
    end
  end

  msp_resolve_skid u_skid (
    .clk          (gated_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .beat_last    (beat_index_q == 7'd127),
    .beat_early   (early_q),
    .rs_ready     (rs_ready),
    .rs_valid_q   (rs_valid_q),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .rs_early     (rs_early),
    .skid_valid_q (skid_valid_q),
    .load         (out_load)
  );

  assign advance = ~skid_valid_q;

  // ===========================================================================
  // Base-colour write-back
  // ===========================================================================

  // Every beat is written back from the output register in the cycle after
  // it is loaded, so the write needs no data register of its own.
  logic       write_pending_q;
  logic [6:0] write_addr_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
      write_addr_q    <= '0;
    end else begin
      write_pending_q <= out_load;
      if (write_pending_q) begin
        write_addr_q <= write_addr_q + 7'd1;
      end
    end
  end

  assign wb_en   = {4{write_pending_q}};
  assign wb_addr = write_addr_q;
  assign wb_data = early_q ? rs_data : {8{clear_colour}};

  // End of pass
  always_ff @(posedge gated_clk) begin
    if (rst || pass_end) begin
      taken_last_q   <= 1'b0;
      written_last_q <= 1'b0;
    end else begin
      if (rs_valid_q && rs_ready && rs_last) begin
        taken_last_q <= 1'b1;
      end
      if (write_pending_q && write_addr_q == 7'd127) begin
        written_last_q <= 1'b1;
      end
    end
  end

endmodule
