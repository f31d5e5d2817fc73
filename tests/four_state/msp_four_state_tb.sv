// ============================================================================
// msp_four_state_tb.sv    Control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module msp_four_state_tb;

  // Edges of a domain's own clock after its reset pin falls, by which the
  // synchronizer (two edges) and the synchronous clear (one edge) have acted.
  localparam int  ACT_EDGES   = 4;
  localparam int  RESET_EDGES = 6;
  localparam int  WAIT_LIMIT  = 4000;
  localparam real CLK_HALF    = 0.5555;
  localparam real PCLK_HALF   = 2.5;

  // ==========================================================================
  // Clocks, ports and idle values
  // ==========================================================================
  logic         clk          = 1'b0;
  logic         pclk         = 1'b0;
  logic         rst_n        = 1'b0;
  logic         presetn      = 1'b0;
  logic         st_valid     = 1'b0;
  logic [6:0]   st_addr      = '0;
  logic [31:0]  st_cov       = '0;
  logic [255:0] st_color     = '0;
  logic         st_last      = 1'b0;
  logic         rs_ready     = 1'b1;
  logic         ts_flush_ack = 1'b0;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic         scan_en      = 1'b0;
  logic [8:0]   scan_in      = '0;

  wire          st_ready;
  wire          rs_valid;
  wire  [255:0] rs_data;
  wire          rs_last;
  wire          rs_early;
  wire          ts_flush_req;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [8:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;

  // pclk starts out of phase with clk
  initial begin
    #0.37;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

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
  // Unknown-value monitors
  // ==========================================================================
  int clk_low_edges  = 0;
  int pclk_low_edges = 0;
  bit clk_armed      = 1'b0;
  bit pclk_armed     = 1'b0;
  int clk_samples    = 0;
  int pclk_samples   = 0;
  int unknown_count  = 0;

  task automatic report_unknown(input string name, input logic value, input string domain);
    unknown_count++;
    if (unknown_count <= 10) begin
      $display("UNKNOWN %s = %b at %0.3f ns (%s edge)", name, value, $realtime, domain);
    end
  endtask

  // Checking starts once the first reset has acted and never stops, so the
  // mid-operation resets and the INIT sweeps after them are covered too.
  always @(posedge clk) begin
    if (!rst_n && clk_low_edges < ACT_EDGES) begin
      clk_low_edges++;
    end
    if (clk_low_edges >= ACT_EDGES) begin
      clk_armed = 1'b1;
    end
    if (clk_armed) begin
      clk_samples++;
      if ($isunknown(st_ready))     report_unknown("st_ready", st_ready, "clk");
      if ($isunknown(rs_valid))     report_unknown("rs_valid", rs_valid, "clk");
      if ($isunknown(rs_last))      report_unknown("rs_last", rs_last, "clk");
      if ($isunknown(rs_early))     report_unknown("rs_early", rs_early, "clk");
      if ($isunknown(ts_flush_req)) report_unknown("ts_flush_req", ts_flush_req, "clk");
      for (int chain = 0; chain < 8; chain++) begin
        if ($isunknown(scan_out[chain])) report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk");
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_low_edges < ACT_EDGES) begin
      pclk_low_edges++;
    end
    if (pclk_low_edges >= ACT_EDGES) begin
      pclk_armed = 1'b1;
    end
    if (pclk_armed) begin
      pclk_samples++;
      if ($isunknown(apb_pready))  report_unknown("apb_pready", apb_pready, "pclk");
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr, "pclk");
      if ($isunknown(scan_out[8])) report_unknown("scan_out[8]", scan_out[8], "pclk");
    end
  end

  // ==========================================================================
  // Activity seen, so that a stuck block cannot pass
  // ==========================================================================
  int  beats        = 0;
  int  early_beats  = 0;
  int  final_passes = 0;
  int  early_passes = 0;
  int  requests     = 0;
  int  stamps_taken = 0;
  int  inits_ended  = 0;
  int  faults       = 0;
  bit  request_prev = 1'b0;
  bit  ready_prev   = 1'b0;

  always @(posedge clk) begin
    if (rs_valid === 1'b1 && rs_ready) begin
      beats++;
      if (rs_early === 1'b1) begin
        early_beats++;
      end
      if (rs_last === 1'b1 && rs_early === 1'b1) begin
        early_passes++;
      end
      if (rs_last === 1'b1 && rs_early === 1'b0) begin
        final_passes++;
      end
    end
    if (ts_flush_req === 1'b1 && !request_prev) begin
      requests++;
    end
    request_prev = (ts_flush_req === 1'b1);
    if (st_valid && st_ready === 1'b1) begin
      stamps_taken++;
    end
  end

  // ==========================================================================
  // Sink and scheduler
  // ==========================================================================
  logic [15:0] sink_lfsr = 16'hACE1;
  bit          ack_enable = 1'b1;
  int          request_age = 0;

  // The sink drops ready in about one cycle of eight
  always @(negedge clk) begin
    sink_lfsr = {sink_lfsr[14:0], sink_lfsr[15] ^ sink_lfsr[13] ^ sink_lfsr[12] ^ sink_lfsr[10]};
    rs_ready  = (sink_lfsr[2:0] != 3'b000);
  end

  // Acknowledge six cycles after the request
  always @(negedge clk) begin
    ts_flush_ack = 1'b0;
    if (ts_flush_req === 1'b1 && ack_enable) begin
      request_age++;
      if (request_age == 6) begin
        ts_flush_ack = 1'b1;
      end
    end else begin
      request_age = 0;
    end
  end

  // ==========================================================================
  // Stamp source
  // ==========================================================================
  task automatic send_stamp(input logic [6:0] address, input logic [31:0] coverage, input bit last);
    @(negedge clk);
    st_valid = 1'b1;
    st_addr  = address;
    st_cov   = coverage;
    st_last  = last;
    for (int lane = 0; lane < 8; lane++) begin
      st_color[32*lane +: 32] = {8'(address), 8'(lane), 8'(coverage[3:0]), 8'h5A};
    end
    do begin
      @(posedge clk);
    end while (st_ready !== 1'b1);
  endtask

  task automatic stop_stamps();
    @(negedge clk);
    st_valid = 1'b0;
    st_last  = 1'b0;
  endtask

  // Partial coverage on every lane, so each stamp takes eight slots
  task automatic send_tile(input int count, input int first);
    for (int stamp = 0; stamp < count; stamp++) begin
      send_stamp(7'(first + stamp), {8{4'b0011}}, 1'b0);
    end
    send_stamp(7'(first + count), 32'h0, 1'b1);
    stop_stamps();
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic check_id(input string when);
    logic [31:0] rdata;
    apb_access(1'b0, 12'h000, 32'h0, rdata);
    if (rdata !== 32'h4D53_5000) begin
      $display("FAULT ID read %h %s", rdata, when);
      faults++;
    end
  endtask

  // ==========================================================================
  // Waits and resets
  // ==========================================================================
  // Outputs that the sequence waits on
  typedef enum int {
    PROBE_ST_READY,
    PROBE_FLUSH_REQ,
    PROBE_RS_VALID
  } probe_t;

  function automatic logic probe(input probe_t which);
    case (which)
      PROBE_ST_READY:  return st_ready;
      PROBE_FLUSH_REQ: return ts_flush_req;
      default:         return rs_valid;
    endcase
  endfunction

  task automatic wait_high(input string what, input probe_t which);
    int cycles;
    cycles = 0;
    while (probe(which) !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (probe(which) !== 1'b1) begin
      $display("FAULT no %s within %0d cycles", what, WAIT_LIMIT);
      faults++;
    end
  endtask

  task automatic wait_init(input string when);
    wait_high({"st_ready after INIT ", when}, PROBE_ST_READY);
    if (st_ready === 1'b1) begin
      inits_ended++;
    end
  endtask

  task automatic wait_beats(input int count);
    int target;
    int cycles;
    target = beats + count;
    cycles = 0;
    while (beats < target && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (beats < target) begin
      $display("FAULT %0d beats not seen", count);
      faults++;
    end
  endtask

  task automatic wait_final(input int count);
    int cycles;
    cycles = 0;
    while (final_passes < count && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (final_passes < count) begin
      $display("FAULT final pass %0d not seen", count);
      faults++;
    end
  endtask

  task automatic clk_reset(input string when);
    @(negedge clk);
    $display("clk reset %s at %0.3f ns", when, $realtime);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pclk_reset(input string when);
    @(negedge pclk);
    $display("pclk reset %s at %0.3f ns", when, $realtime);
    presetn = 1'b0;
    repeat (RESET_EDGES) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] rdata;

  initial begin
    // both resets from time zero
    repeat (RESET_EDGES) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_init("power-on");
    check_id("after power-on");
    apb_access(1'b1, 12'h008, 32'h1122_3344, rdata);

    // clk reset with a flush request pending and stamps held
    ack_enable = 1'b0;
    fork
      send_tile(40, 0);
      begin
        wait_high("flush request", PROBE_FLUSH_REQ);
        repeat (10) @(posedge clk);
        clk_reset("with the flush request pending");
        ack_enable = 1'b1;
        wait_init("after the reset with a pending request");
      end
    join
    wait_final(1);

    // clk reset during a final pass, next tile's stamps waiting
    fork
      begin
        send_tile(40, 40);
        send_tile(10, 90);
      end
      begin
        wait_high("resolve stream", PROBE_RS_VALID);
        wait_beats(200);
        clk_reset("during a resolve stream");
        wait_init("after the reset during a resolve stream");
      end
    join
    wait_final(2);

    // pclk reset with stamps flowing and an APB access under way
    fork
      send_tile(40, 80);
      begin
        repeat (20) @(posedge clk);
        fork
          apb_access(1'b0, 12'h00C, 32'h0, rdata);
          pclk_reset("during stamp traffic and an APB read");
        join
        check_id("after the pclk reset");
      end
    join
    wait_final(3);
    repeat (50) @(posedge clk);

    // outcome
    if (inits_ended < 3 || requests < 2 || early_passes < 1 || final_passes < 3) begin
      $display("FAULT too little activity");
      faults++;
    end
    $display("clk samples %0d, pclk samples %0d, stamps %0d, beats %0d (%0d early), flush requests %0d",
             clk_samples, pclk_samples, stamps_taken, beats, early_beats, requests);
    $display("INIT ends %0d, early passes %0d, final passes %0d, unknown samples %0d, faults %0d",
             inits_ended, early_passes, final_passes, unknown_count, faults);
    if (unknown_count == 0 && faults == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("FAULT watchdog at %0.3f ns", $realtime);
    $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
