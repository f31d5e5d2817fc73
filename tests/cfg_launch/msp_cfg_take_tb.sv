// -----------------------------------------------------------------------------
// msp_cfg_take_tb.sv   CLEAR_COLOR take against the final pass copy
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module msp_cfg_take_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Posedges of clk at 0.55 + 1.111k ns and of pclk at 0.7 + 5m ns. Over the
  // run no clk edge comes within 0.1 ns of a pclk edge, so no synchronizer
  // samples at the edge that changes its input.
  localparam int CLK_PHASE_PS   = 550;
  localparam int PCLK_PHASE_PS  = 700;
  localparam int PCLK_PERIOD_PS = 5000;
  localparam int LIMIT_PS       = 20000000;

  localparam logic [11:0] REG_CLEAR = 12'h008;

  // A stamp taken at edge t is written at t + 6, and tile control copies the
  // clear colour at the edge at which the st_last stamp commits
  localparam int COMMIT_EDGES = 6;

  // The resolve engine samples its start one edge later and rs_valid rises
  // five edges after that
  localparam int FIRST_BEAT_EDGES = COMMIT_EDGES + 1 + 5;

  localparam int BEATS     = 128;
  localparam int TILES     = 12;
  localparam int NO_WRITE  = 0;
  localparam int WELL_OVER = 1;
  localparam int NEAR_MISS = 2;

  // pclk cycles that presetn stays low in the cut-off write case
  localparam int RESET_CYCLES = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         st_valid;
  logic         st_ready;
  logic [6:0]   st_addr;
  logic [31:0]  st_cov;
  logic [255:0] st_color;
  logic         st_last;
  logic         rs_valid;
  logic         rs_ready;
  logic [255:0] rs_data;
  logic         rs_last;
  logic         rs_early;
  logic         ts_flush_req;
  logic         ts_flush_ack;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  msp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_addr      (st_addr),
    .st_cov       (st_cov),
    .st_color     (st_color),
    .st_last      (st_last),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .rs_early     (rs_early),
    .ts_flush_req (ts_flush_req),
    .ts_flush_ack (ts_flush_ack),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  bit           finished;
  string        test_name;
  int           clk_period_ps;
  int           clk_edges;
  int           pclk_edges;

  // Times after the end edge T of a CLEAR_COLOR write, derived below
  int           launch_ps;
  int           take_earliest_ps;
  int           early_take_latest_ps;
  int           near_low_ps;
  int           near_high_ps;
  int           near_aim_ps;
  int           take_bound_ps;
  int           well_over_ps;
  int           reset_copy_ps;

  // Per tile
  logic [31:0]  tile_clear      [TILES];
  logic [6:0]   tile_address    [TILES];
  logic [255:0] tile_colour     [TILES];
  int           tile_last_edge  [TILES];

  // Resolve stream
  int           passes_done;
  int           beat_index;
  int           pass_first_edge;

  // APB
  bit           write_ended;
  longint       write_end_ps;
  bit           leave_bus;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Whole picoseconds for each half keep the edges on the grid below
  initial begin
    real period_ns;
    int  high_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    high_ps       = clk_period_ps / 2;
    clk_edges     = 0;
    clk           = 1'b0;
    #(CLK_PHASE_PS / 1000.0);
    forever begin
      clk_edges = clk_edges + 1;
      clk       = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((clk_period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    pclk_edges = 0;
    pclk       = 1'b0;
    #(PCLK_PHASE_PS / 1000.0);
    forever begin
      pclk_edges = pclk_edges + 1;
      pclk       = 1'b1;
      #(PCLK_PERIOD_PS / 2000.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2000.0);
    end
  end

  // ==========================================================================
  // Utilities
  // ==========================================================================
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at %0.3f ns (clk edge %0d): %s", test_name, $realtime, clk_edges, reason);
      $finish;
    end
  endfunction

  // The cast rounds to the nearest picosecond. $realtime goes through a
  // variable, since Verilator scales it wrongly inside a product.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_edge_ps(int number);
    return longint'(CLK_PHASE_PS) + longint'(number - 1) * longint'(clk_period_ps);
  endfunction

  // Number of the first clk edge at or after a time
  function automatic int clk_edge_at(longint time_ps);
    longint count;
    count = (time_ps - CLK_PHASE_PS + clk_period_ps - 1) / clk_period_ps;
    return int'(count) + 1;
  endfunction

  function automatic string ns(longint time_ps);
    return $sformatf("%0.3f ns", real'(time_ps) / 1000.0);
  endfunction

  initial begin
    #(LIMIT_PS / 1000.0);
    fail("watchdog: run time limit reached");
  end

  // Both clocks on their grids
  always @(posedge clk) begin
    if (now_ps() != clk_edge_ps(clk_edges)) begin
      fail($sformatf("test: clk edge %0d at %s, expected %s", clk_edges, ns(now_ps()), ns(clk_edge_ps(clk_edges))));
    end
  end

  always @(posedge pclk) begin
    if (now_ps() != longint'(PCLK_PHASE_PS) + longint'(pclk_edges - 1) * PCLK_PERIOD_PS) begin
      fail($sformatf("test: pclk edge %0d off its grid at %s", pclk_edges, ns(now_ps())));
    end
  end

  task automatic pclk_cycles(int count);
    repeat (count) begin
      @(negedge pclk);
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Stamp source
  // ==========================================================================

  // Offers a stamp from a falling clk edge and returns at the falling edge
  // after the one that takes it. With a take edge given, the stamp is offered
  // in the cycle before that edge and must be taken there.
  task automatic send_stamp(input logic [6:0] address, input logic [31:0] coverage, input logic [255:0] colour,
                            input logic last, input int take_edge, output int taken_edge);
    logic ready;
    do begin
      @(negedge clk);
    end while (take_edge != 0 && clk_edges < take_edge - 1);
    if (take_edge != 0 && clk_edges != take_edge - 1) begin
      fail($sformatf("test: stamp for edge %0d offered after edge %0d", take_edge, clk_edges));
    end
    st_valid = 1'b1;
    st_addr  = address;
    st_cov   = coverage;
    st_color = colour;
    st_last  = last;
    forever begin
      ready = st_ready;
      @(negedge clk);
      if (ready === 1'b1) begin
        break;
      end
      if (take_edge != 0) begin
        fail($sformatf("st_ready low in the cycle before edge %0d, where the st_last stamp is due", take_edge));
      end
    end
    taken_edge = clk_edges;
    st_valid   = 1'b0;
    st_last    = 1'b0;
    st_cov     = 32'h0;
  endtask

  function automatic logic [255:0] stamp_colours(int tile);
    logic [255:0] colour;
    for (int lane = 0; lane < 8; lane++) begin
      colour[32*lane +: 32] = {8'h5A, 8'(tile), 8'(lane), 8'hC3};
    end
    return colour;
  endfunction

  // ==========================================================================
  // Resolve sink and beat check
  // ==========================================================================

  // rs_ready stays high, so every beat seen between edges is taken at the next
  initial begin
    passes_done     = 0;
    beat_index      = 0;
    pass_first_edge = 0;
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && ts_flush_req !== 1'b0) begin
        fail("ts_flush_req rose with no partial stamp sent");
      end
      if (rst_n === 1'b1 && rs_valid === 1'b1) begin
        int           tile;
        logic [255:0] expected;
        tile = passes_done;
        if (tile >= TILES || tile_last_edge[tile] == 0) begin
          fail("rs_valid before the st_last stamp of a tile was taken");
          continue;
        end
        if (beat_index == 0) begin
          pass_first_edge = clk_edges;
          if (clk_edges != tile_last_edge[tile] + FIRST_BEAT_EDGES) begin
            fail($sformatf("tile %0d: rs_valid rose at edge %0d, %0d edges after st_last was taken, expected %0d",
                           tile, clk_edges, clk_edges - tile_last_edge[tile], FIRST_BEAT_EDGES));
          end
        end
        expected = {8{tile_clear[tile]}};
        if (7'(beat_index) == tile_address[tile]) begin
          expected = tile_colour[tile];
        end
        if (rs_early !== 1'b0 || rs_last !== (beat_index == BEATS - 1)) begin
          fail($sformatf("tile %0d beat %0d: rs_early %0b rs_last %0b", tile, beat_index, rs_early, rs_last));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (rs_data[32*lane +: 32] !== expected[32*lane +: 32]) begin
            fail($sformatf("tile %0d beat %0d lane %0d: rs_data 0x%08h, expected 0x%08h%s", tile, beat_index, lane,
                           rs_data[32*lane +: 32], expected[32*lane +: 32],
                           (7'(beat_index) == tile_address[tile]) ? "" : ", the tile's clear colour"));
          end
        end
        beat_index = beat_index + 1;
        if (beat_index == BEATS) begin
          beat_index  = 0;
          passes_done = passes_done + 1;
        end
      end
    end
  end

  task automatic wait_passes(int count);
    int waited;
    waited = 0;
    while (passes_done < count) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("final pass %0d did not end", count - 1));
      end
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Starts at a falling pclk edge and ends the write at the second rising
  // edge after it, which it reports through write_ended and write_end_ps.
  // With leave_bus set, apb_pwrite, apb_paddr and apb_pwdata stay as they
  // were after the write, as a low-power master leaves them.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic ready;
    logic error;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD_PS / 2000.0 - 0.1);
    ready = apb_pready;
    error = apb_pslverr;
    @(posedge pclk);
    if (ready !== 1'b1 || error !== 1'b0) begin
      fail($sformatf("write of offset 0x%03h: apb_pready %0b apb_pslverr %0b in the access phase", address, ready,
                     error));
    end
    write_end_ps = now_ps();
    write_ended  = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!leave_bus) begin
      apb_pwrite = 1'b0;
    end
  endtask

  // ==========================================================================
  // Tile with a timed CLEAR_COLOR write
  // ==========================================================================

  // One full-coverage stamp, then a write of colour, then the st_last stamp
  // without coverage at the edge that puts the copy where kind asks. The
  // bus is idle around the write and the last write has long been taken, so
  // the crossing has nothing outstanding.
  task automatic run_tile(int tile, int kind, logic [31:0] colour, int write_parity);
    int     taken_edge;
    int     copy_edge;
    longint copy_after_ps;

    tile_address[tile] = 7'(5 + 17 * tile);
    tile_colour[tile]  = stamp_colours(tile);
    send_stamp(tile_address[tile], 32'hFFFF_FFFF, tile_colour[tile], 1'b0, 0, taken_edge);

    if (kind == NO_WRITE) begin
      send_stamp(7'd0, 32'h0, 256'h0, 1'b1, 0, taken_edge);
      tile_last_edge[tile] = taken_edge;
      return;
    end

    // The write ends on a pclk edge of the parity asked for
    do begin
      @(negedge pclk);
    end while (pclk_edges % 2 != write_parity);

    write_ended = 1'b0;
    fork
      apb_write(REG_CLEAR, colour);
      begin
        wait (write_ended);
        if (kind == NEAR_MISS) begin
          copy_edge = clk_edge_at(write_end_ps + near_low_ps);
          if (clk_edge_ps(copy_edge + 1) <= write_end_ps + near_high_ps &&
              clk_edge_ps(copy_edge + 1) - (write_end_ps + near_aim_ps) <
              (write_end_ps + near_aim_ps) - clk_edge_ps(copy_edge)) begin
            copy_edge = copy_edge + 1;
          end
          if (clk_edge_ps(copy_edge) > write_end_ps + near_high_ps) begin
            fail("test: no clk edge in the window for the copy");
          end
        end else begin
          copy_edge = clk_edge_at(write_end_ps + well_over_ps);
        end
        copy_after_ps = clk_edge_ps(copy_edge) - write_end_ps;
        $display("tile %0d: CLEAR_COLOR 0x%08h written at %s, copy at edge %0d, %s later", tile, colour,
                 ns(write_end_ps), copy_edge, ns(copy_after_ps));
        send_stamp(7'd0, 32'h0, 256'h0, 1'b1, copy_edge - COMMIT_EDGES, taken_edge);
        tile_last_edge[tile] = taken_edge;
      end
    join
  endtask

  // ==========================================================================
  // Tile with a CLEAR_COLOR write cut off by presetn
  // ==========================================================================

  // presetn falls half a pclk cycle after the edge that ends the write, so
  // the write is launched neither at the next edge nor at an edge after one
  // that sampled the pin low. The st_last stamp commits while the pin is
  // still low, and the final pass copies the value taken before the write.
  task automatic run_tile_pclk_reset(int tile, logic [31:0] colour);
    int     taken_edge;
    int     copy_edge;
    longint rise_ps;

    tile_address[tile] = 7'(5 + 17 * tile);
    tile_colour[tile]  = stamp_colours(tile);
    send_stamp(tile_address[tile], 32'hFFFF_FFFF, tile_colour[tile], 1'b0, 0, taken_edge);

    @(negedge pclk);
    write_ended = 1'b0;
    apb_write(REG_CLEAR, colour);
    presetn   = 1'b0;
    rise_ps   = now_ps() + RESET_CYCLES * PCLK_PERIOD_PS;
    copy_edge = clk_edge_at(write_end_ps + reset_copy_ps);
    if (clk_edge_ps(copy_edge) >= rise_ps) begin
      fail("test: the copy does not come while presetn is low");
    end
    $display("tile %0d: CLEAR_COLOR 0x%08h written at %s, presetn low until %s, copy at edge %0d, %s later", tile,
             colour, ns(write_end_ps), ns(rise_ps), copy_edge, ns(clk_edge_ps(copy_edge) - write_end_ps));

    send_stamp(7'd0, 32'h0, 256'h0, 1'b1, copy_edge - COMMIT_EDGES, taken_edge);
    tile_last_edge[tile] = taken_edge;
    while (now_ps() < rise_ps) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    finished     = 1'b0;
    test_name    = "cfg_take";
    void'($value$plusargs("test=%s", test_name));
    rst_n        = 1'b0;
    presetn      = 1'b0;
    st_valid     = 1'b0;
    st_addr      = 7'h0;
    st_cov       = 32'h0;
    st_color     = 256'h0;
    st_last      = 1'b0;
    rs_ready     = 1'b1;
    ts_flush_ack = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 12'h0;
    apb_pwdata   = 32'h0;
    scan_en      = 1'b0;
    scan_in      = 9'h0;
    write_ended  = 1'b0;
    write_end_ps = 0;
    leave_bus    = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_last_edge[tile] = 0;
    end
    #0.01;
    if (test_name != "cfg_take") begin
      fail({"unknown test ", test_name});
    end

    // Write timing, in ps after the edge T that ends the write, at 900/200 MHz
    // 10.000 ns: no launch at T nor at the next pclk edge
    launch_ps            = 2 * PCLK_PERIOD_PS;
    // 12.222 ns: two synchronizer flops, so the take comes later than this
    take_earliest_ps     = launch_ps + 2 * clk_period_ps;
    // 8.333 ns: a launch at the edge after the access phase is taken by then
    early_take_latest_ps = PCLK_PERIOD_PS + 3 * clk_period_ps;
    // 9.444 to 11.111 ns: the near-miss copy, one clk cycle clear of both
    near_low_ps          = early_take_latest_ps + clk_period_ps;
    near_high_ps         = take_earliest_ps - clk_period_ps;
    // 10.277 ns: the copy edge is the one nearest the middle
    near_aim_ps          = (early_take_latest_ps + take_earliest_ps) / 2;
    // 28.888 ns: the interface bound of 4 pclk and 8 clk cycles
    take_bound_ps        = 4 * PCLK_PERIOD_PS + 8 * clk_period_ps;
    // 29.999 ns: the well-over copy, one clk cycle past the bound
    well_over_ps         = take_bound_ps + clk_period_ps;
    // 30.000 ns: the copy in the cut-off case, after the synchronized reset
    // has acted and before presetn rises
    reset_copy_ps        = 6 * PCLK_PERIOD_PS;
    $display("window for the copy %s to %s after the write ends, aim %s; well over from %s", ns(near_low_ps),
             ns(near_high_ps), ns(near_aim_ps), ns(well_over_ps));

    // Start-up, INIT with the reset value
    pclk_cycles(3);
    presetn = 1'b1;
    pclk_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    for (int waited = 0; st_ready !== 1'b1; waited++) begin
      @(negedge clk);
      if (waited > 1000) begin
        fail("st_ready did not rise after INIT");
      end
    end
    tile_clear[0] = 32'h0;

    // A write taken after a copy waits for the next final pass
    // Tile  Write          Copy after the write   Clear colour of the next tile
    // 0     A              past the bound         A
    // 1     B, even edge   in the window          A
    // 2     none                                  B
    // 3     C, odd edge    in the window          B
    // 4     D, even edge   in the window          C
    // 5     E              past the bound         E
    // 6     none                                  E
    // 7     F, presetn     while presetn is low   E
    // 8     none                                  reset value
    // 9     none                                  reset value
    // 10    G, bus left    past the bound         G
    // 11    none
    run_tile(0, WELL_OVER, 32'hA1A1_0001, 0);
    tile_clear[1] = 32'hA1A1_0001;
    wait_passes(1);

    run_tile(1, NEAR_MISS, 32'hB2B2_0002, 0);
    tile_clear[2] = 32'hA1A1_0001;
    wait_passes(2);

    run_tile(2, NO_WRITE, 32'h0, 0);
    tile_clear[3] = 32'hB2B2_0002;
    wait_passes(3);

    run_tile(3, NEAR_MISS, 32'hC3C3_0003, 1);
    tile_clear[4] = 32'hB2B2_0002;
    wait_passes(4);

    run_tile(4, NEAR_MISS, 32'hD4D4_0004, 0);
    tile_clear[5] = 32'hC3C3_0003;
    wait_passes(5);

    run_tile(5, WELL_OVER, 32'hE5E5_0005, 1);
    tile_clear[6] = 32'hE5E5_0005;
    wait_passes(6);

    run_tile(6, NO_WRITE, 32'h0, 0);
    tile_clear[7] = 32'hE5E5_0005;
    wait_passes(7);

    // The start-up transfer, the answer to the resend request and five
    // writes leave the request toggle high, so the synchronized reset repeats
    // the last transfer. It must still carry E.
    run_tile_pclk_reset(7, 32'hF6F6_0006);
    tile_clear[8] = 32'hE5E5_0005;
    wait_passes(8);

    run_tile(8, NO_WRITE, 32'h0, 0);
    tile_clear[9] = 32'h0;
    wait_passes(9);

    run_tile(9, NO_WRITE, 32'h0, 0);
    tile_clear[10] = 32'h0;
    wait_passes(10);

    // The bus is left with apb_pwrite high after the write, and apb_psel low
    // keeps it from holding the launch
    leave_bus = 1'b1;
    run_tile(10, WELL_OVER, 32'h1717_0007, 1);
    tile_clear[11] = 32'h1717_0007;
    wait_passes(11);

    run_tile(11, NO_WRITE, 32'h0, 0);
    wait_passes(12);

    clk_cycles(10);
    if (!finished) begin
      finished = 1'b1;
      $display("tiles %0d, near misses 3, writes past the bound 3 (1 with the bus left), writes cut off by presetn 1",
               passes_done);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
