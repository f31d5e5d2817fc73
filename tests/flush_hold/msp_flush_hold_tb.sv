// -----------------------------------------------------------------------------
// msp_flush_hold_tb.sv   Held stamps around the early-flush acknowledge
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module msp_flush_hold_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int CLK_PHASE_PS   = 550;
  localparam int PCLK_PHASE_PS  = 700;
  localparam int PCLK_PERIOD_PS = 5000;
  localparam int LIMIT_PS       = 20000000;

  localparam int BEATS       = 128;
  localparam int FILL_STAMPS = 64;
  localparam int CASES       = 3;

  // Four partial lanes take one slot in each bank, so 64 such stamps fill the
  // pool and the next one exhausts it with only new lanes left
  localparam logic [31:0] FILL_COVERAGE = 32'h0000_5A5A;

  // The early-flush pass starts at s, between a+2 and a+4, and rs_valid rises
  // at s+5
  localparam int EARLY_FIRST_MIN = 7;
  localparam int EARLY_FIRST_MAX = 9;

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
  msp_ref_model model;
  bit           finished;
  string        test_name;
  int           clk_period_ps;
  int           clk_edges;

  // Resolve stream, as edges at which rs_valid rose or a beat was taken
  int           early_passes;
  int           final_passes;
  int           early_first_edge;
  int           early_end_edge;
  int           final_first_edge;
  bit           in_pass;

  // Flush request
  bit           request_expected;
  bit           ack_sent;

  // ==========================================================================
  // Clocks
  // ==========================================================================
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
    pclk = 1'b0;
    #(PCLK_PHASE_PS / 1000.0);
    forever begin
      pclk = 1'b1;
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

  initial begin
    #(LIMIT_PS / 1000.0);
    fail("watchdog: run time limit reached");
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

  function automatic logic [255:0] stamp_colours(int tile, int address);
    logic [255:0] colour;
    for (int lane = 0; lane < 8; lane++) begin
      colour[32*lane +: 32] = {8'(tile), 8'(address), 8'(lane * 37), 8'h80 ^ 8'(address * 3)};
    end
    return colour;
  endfunction

  // ==========================================================================
  // Stamp source
  // ==========================================================================

  // Offers a stamp from a falling clk edge and returns at the falling edge
  // after the one that takes it
  task automatic send_stamp(input logic [6:0] address, input logic [31:0] coverage, input logic [255:0] colour,
                            input logic last, output int taken_edge);
    logic ready;
    int   waited;
    st_valid = 1'b1;
    st_addr  = address;
    st_cov   = coverage;
    st_color = colour;
    st_last  = last;
    waited   = 0;
    forever begin
      ready = st_ready;
      @(negedge clk);
      if (ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > 1000) begin
        fail("st_ready stayed low for 1000 cycles");
      end
    end
    taken_edge = clk_edges;
    st_valid   = 1'b0;
    st_last    = 1'b0;
    st_cov     = 32'h0;
    model.apply_stamp(address, coverage, colour, last);
    if (model.error_text != "") begin
      fail({"model: ", model.error_text});
    end
  endtask

  // ==========================================================================
  // Resolve sink and beat check
  // ==========================================================================

  // rs_ready stays high, so a beat seen between edges is taken at the next
  initial begin
    in_pass = 1'b0;
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && rs_valid === 1'b1) begin
        msp_beat_t    head;
        logic [255:0] expected;
        if (model.beats.size() == 0) begin
          fail("rs_valid with no beat expected");
          continue;
        end
        head = model.beats.pop_front();
        if (head.early && !ack_sent) begin
          fail("early-flush beat before ts_flush_ack");
        end
        if (!in_pass) begin
          in_pass = 1'b1;
          if (head.early) begin
            early_first_edge = clk_edges;
          end else begin
            final_first_edge = clk_edges;
          end
        end
        expected = model.beat_data(head);
        if (rs_early !== head.early || rs_last !== head.last) begin
          fail($sformatf("beat %0d of tile %0d: rs_early %0b rs_last %0b, expected %0b %0b", head.address, head.tile,
                         rs_early, rs_last, head.early, head.last));
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (rs_data[32*lane +: 32] !== expected[32*lane +: 32]) begin
            fail($sformatf("beat %0d of tile %0d lane %0d: rs_data 0x%08h, expected 0x%08h", head.address,
                           head.tile, lane, rs_data[32*lane +: 32], expected[32*lane +: 32]));
          end
        end
        if (head.last) begin
          in_pass = 1'b0;
          if (head.early) begin
            early_end_edge = clk_edges + 1;
            early_passes   = early_passes + 1;
          end else begin
            final_passes = final_passes + 1;
          end
        end
      end
    end
  end

  // The request rises only on the exhaustion that a case sets up
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && ts_flush_req === 1'b1 && !request_expected) begin
        fail("ts_flush_req high with no exhaustion outstanding");
      end
    end
  end

  // ==========================================================================
  // One case
  // ==========================================================================

  // The pool is filled, the stamp X exhausts it and stalls in S3, and the
  // input stays idle until the request is high, so S1 and S2 are empty. Then
  // the st_last stamp A is taken at edge t and the acknowledge is sampled at
  // a = t + offset. At a, A is in the input buffer (offset 0), in S1 with S2
  // empty ahead of it (offset 1) or in S2 (offset 2), and it stays there
  // until the ring, which returns it to that stage at p+3. The input buffer
  // feeds S1 again from p+3, and X makes its one pass at p+4, when S3 is
  // free again. A then moves one stage at each edge, makes its pass one edge
  // after it enters S3 and commits two edges later. The final pass starts at
  // s, one edge after that commit, and rs_valid rises at s+5:
  //   offset 0: S1 at p+4, S3 at p+6, pass p+7, commit p+9, rs_valid p+15
  //   offset 1: S2 at p+4, S3 at p+5, pass p+6, commit p+8, rs_valid p+14
  //   offset 2:            S3 at p+4, pass p+5, commit p+7, rs_valid p+13
  task automatic run_case(int offset);
    int tile;
    int taken_edge;
    int ack_edge;
    int waited;
    int expected_after_p;
    int finals_before;

    tile          = model.tile_index;
    finals_before = final_passes;
    model.set_clear(tile, 32'h0);
    model.set_clear(tile + 1, 32'h0);

    for (int address = 0; address < FILL_STAMPS; address++) begin
      send_stamp(7'(address), FILL_COVERAGE, stamp_colours(tile, address), 1'b0, taken_edge);
      if (model.stamp_passes != 1 || model.stamp_flushes != 0) begin
        fail($sformatf("test: fill stamp %0d takes %0d passes and %0d flushes in the model", address,
                       model.stamp_passes, model.stamp_flushes));
      end
    end
    if (model.used_slots() != 256) begin
      fail($sformatf("test: the model's pool holds %0d slots, not 256", model.used_slots()));
    end

    request_expected = 1'b1;
    ack_sent         = 1'b0;
    send_stamp(7'd64, FILL_COVERAGE, stamp_colours(tile, 64), 1'b0, taken_edge);
    if (model.stamp_flushes != 1 || model.stamp_lanes_before_flush[3:0] != 4'h0) begin
      fail("test: stamp X does not exhaust the pool with all its partial lanes left in the model");
    end
    waited = 0;
    while (ts_flush_req !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 40) begin
        fail("ts_flush_req did not rise within 40 cycles of the exhausting stamp");
      end
    end
    clk_cycles(4);

    // A, with the acknowledge offset edges after the edge that takes it
    st_valid = 1'b1;
    st_addr  = 7'd100;
    st_cov   = 32'hFFFF_FFFF;
    st_color = stamp_colours(tile, 100);
    st_last  = 1'b1;
    if (st_ready !== 1'b1) begin
      fail("st_ready low in STALL with the input buffer empty");
    end
    ts_flush_ack = (offset == 0);
    @(negedge clk);
    taken_edge = clk_edges;
    st_valid   = 1'b0;
    st_last    = 1'b0;
    model.apply_stamp(7'd100, 32'hFFFF_FFFF, stamp_colours(tile, 100), 1'b1);
    if (model.error_text != "") begin
      fail({"model: ", model.error_text});
    end
    for (int step = 1; step <= offset; step++) begin
      ts_flush_ack = (step == offset);
      @(negedge clk);
    end
    ack_edge         = taken_edge + offset;
    ts_flush_ack     = 1'b0;
    ack_sent         = 1'b1;
    request_expected = 1'b0;
    if (clk_edges != ack_edge) begin
      fail("test: acknowledge edge lost");
    end
    if (ts_flush_req !== 1'b0) begin
      fail("ts_flush_req must be low from the edge that samples ts_flush_ack");
    end

    waited = 0;
    while (final_passes == finals_before) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 1000) begin
        fail("the final pass did not end");
      end
    end

    if (early_first_edge < ack_edge + EARLY_FIRST_MIN || early_first_edge > ack_edge + EARLY_FIRST_MAX) begin
      fail($sformatf("offset %0d: rs_valid of the early-flush pass rose %0d edges after the acknowledge edge",
                     offset, early_first_edge - ack_edge));
    end
    expected_after_p = 15 - offset;
    $display("offset %0d: stamp A taken at edge %0d, acknowledge at %0d, early-flush pass from %0d to p = %0d, final pass rs_valid at p+%0d",
             offset, taken_edge, ack_edge, early_first_edge, early_end_edge + 2,
             final_first_edge - early_end_edge - 2);
    if (final_first_edge != early_end_edge + 2 + expected_after_p) begin
      fail($sformatf("offset %0d: rs_valid of the final pass rose at p+%0d, expected p+%0d", offset,
                     final_first_edge - early_end_edge - 2, expected_after_p));
    end
    clk_cycles(10);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    finished         = 1'b0;
    test_name        = "flush_hold";
    void'($value$plusargs("test=%s", test_name));
    model            = new();
    early_passes     = 0;
    final_passes     = 0;
    early_first_edge = 0;
    early_end_edge   = 0;
    final_first_edge = 0;
    request_expected = 1'b0;
    ack_sent         = 1'b0;
    rst_n            = 1'b0;
    presetn          = 1'b0;
    st_valid         = 1'b0;
    st_addr          = 7'h0;
    st_cov           = 32'h0;
    st_color         = 256'h0;
    st_last          = 1'b0;
    rs_ready         = 1'b1;
    ts_flush_ack     = 1'b0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = 12'h0;
    apb_pwdata       = 32'h0;
    scan_en          = 1'b0;
    scan_in          = 9'h0;
    #0.01;
    if (test_name != "flush_hold") begin
      fail({"unknown test ", test_name});
    end

    // Start-up, INIT with the reset value of CLEAR_COLOR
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

    for (int offset = 0; offset < CASES; offset++) begin
      run_case(offset);
    end
    if (early_passes != CASES || final_passes != CASES || model.beats.size() != 0) begin
      fail($sformatf("%0d early-flush and %0d final passes, %0d beats left", early_passes, final_passes,
                     model.beats.size()));
    end

    if (!finished) begin
      finished = 1'b1;
      $display("cases %0d, early-flush passes %0d, final passes %0d", CASES, early_passes, final_passes);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
