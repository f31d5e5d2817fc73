// ============================================================================
// msp_tile_ctrl.sv    Tile control and flush handshake
// ============================================================================

module msp_tile_ctrl (
  input  logic        clk,
  input  logic        rst,

  // Configuration
  input  logic [31:0] cfg_clear_colour,
  input  logic        cfg_loaded,

  // Tile scheduler
  input  logic        ts_flush_ack,
  output logic        flush_req_q,

  // Stamp pipeline status
  input  logic        exhausted,
  input  logic        last_commit,
  input  logic        drained,

  // Stamp pipeline control
  output logic        accept_en,
  output logic        pop_en,
  output logic        run,
  output logic        issue_en,
  output logic        tile_open,
  output logic        replay,
  output logic        init_we,
  output logic [6:0]  init_addr,
  output logic        pool_clear,
  output logic        flag_clear,

  // Resolve engine
  output logic        resolve_start,
  output logic        resolve_early,
  output logic [31:0] clear_colour,
  output logic        pass_active,
  input  logic        resolve_done,

  // Status
  output logic [2:0]  stat_state,
  output logic [15:0] tile_count,
  output logic [15:0] flush_count,
  output logic [15:0] stray_count
);

  typedef enum logic [3:0] {
    INIT_WAIT,
    INIT_SWEEP,
    ACCUMULATE,
    STALL,
    FLUSH_DRAIN,
    FLUSH_START,
    FLUSH_PASS,
    FLUSH_REPLAY_1,
    FLUSH_REPLAY_2,
    FLUSH_REPLAY_3,
    RESOLVE_START,
    RESOLVE_PASS
  } phase_t;

  localparam logic [2:0] STATE_INIT       = 3'd0;
  localparam logic [2:0] STATE_ACCUMULATE = 3'd1;
  localparam logic [2:0] STATE_STALL      = 3'd2;
  localparam logic [2:0] STATE_FLUSH      = 3'd3;
  localparam logic [2:0] STATE_RESOLVE    = 3'd4;

  phase_t      phase_q;
  phase_t      phase_next;
  logic [6:0]  sweep_addr_q;
  logic [31:0] clear_colour_q;
  logic        final_pending_q;
  logic        pass_active_q;
  logic        issue_en_q;
  logic        run_q;
  logic        stray_q;
  logic [15:0] tile_count_q;
  logic [15:0] flush_count_q;
  logic [15:0] stray_count_q;

  logic        in_accumulate;
  logic        acked;
  logic        request_set;
  logic        pass_end;
  logic        to_resolve;
  logic        to_flush;

  // ==========================================================================
  // Flush request
  // ==========================================================================
  // An acknowledge counts only against a request that is already high, so
  // one that meets the exhaustion cycle leaves the new request standing.
  assign in_accumulate = (phase_q == ACCUMULATE);
  assign request_set   = in_accumulate & exhausted;
  assign acked         = ts_flush_ack & flush_req_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_req_q <= 1'b0;
      stray_q     <= 1'b0;
    end else begin
      if (flush_req_q) begin
        flush_req_q <= ~ts_flush_ack;
      end else begin
        flush_req_q <= request_set;
      end
      stray_q <= ts_flush_ack & ~flush_req_q;
    end
  end

  // ==========================================================================
  // Phase
  // ==========================================================================
  // Starts of a pass, kept free of the acknowledge port so that its late
  // arrival reaches only the phase and request flops.
  assign to_resolve = ((phase_q == ACCUMULATE) && last_commit && !flush_req_q)
                   || ((phase_q == FLUSH_PASS) && resolve_done && final_pending_q);
  assign to_flush   = (phase_q == FLUSH_DRAIN) && drained;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      INIT_WAIT: begin
        if (cfg_loaded) begin
          phase_next = INIT_SWEEP;
        end
      end
      INIT_SWEEP: begin
        if (sweep_addr_q == 7'd127) begin
          phase_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if (acked) begin
          phase_next = FLUSH_DRAIN;
        end else if (exhausted) begin
          phase_next = STALL;
        end else if (to_resolve) begin
          phase_next = RESOLVE_START;
        end else if (last_commit) begin
          phase_next = STALL;
        end
      end
      STALL: begin
        if (acked) begin
          phase_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (to_flush) begin
          phase_next = FLUSH_START;
        end
      end
      FLUSH_START: begin
        phase_next = FLUSH_PASS;
      end
      FLUSH_PASS: begin
        if (to_resolve) begin
          phase_next = RESOLVE_START;
        end else if (resolve_done) begin
          phase_next = FLUSH_REPLAY_1;
        end
      end
      FLUSH_REPLAY_1: begin
        phase_next = FLUSH_REPLAY_2;
      end
      FLUSH_REPLAY_2: begin
        phase_next = FLUSH_REPLAY_3;
      end
      FLUSH_REPLAY_3: begin
        phase_next = ACCUMULATE;
      end
      RESOLVE_START: begin
        phase_next = RESOLVE_PASS;
      end
      RESOLVE_PASS: begin
        if (resolve_done) begin
          phase_next = ACCUMULATE;
        end
      end
      default: begin
        phase_next = INIT_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= INIT_WAIT;
    end else begin
      phase_q <= phase_next;
    end
  end

  // Decodes of the next phase that start the allocator loop and the stage
  // enables, registered to keep them off those paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_en_q <= 1'b0;
      run_q      <= 1'b1;
    end else begin
      issue_en_q <= (phase_next == ACCUMULATE);
      run_q      <= (phase_next != FLUSH_DRAIN)
                 && (phase_next != FLUSH_START)
                 && (phase_next != FLUSH_PASS)
                 && (phase_next != FLUSH_REPLAY_1)
                 && (phase_next != FLUSH_REPLAY_2)
                 && (phase_next != FLUSH_REPLAY_3);
    end
  end

  // ==========================================================================
  // Working clear colour and INIT sweep
  // ==========================================================================
  // The configured colour is taken only as INIT or a final pass starts, so
  // every pixel of a tile starts from one value.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_colour_q <= '0;
    end else if ((phase_q == INIT_WAIT && cfg_loaded) || to_resolve) begin
      clear_colour_q <= cfg_clear_colour;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || phase_q != INIT_SWEEP) begin
      sweep_addr_q <= '0;
    end else begin
      sweep_addr_q <= sweep_addr_q + 7'd1;
    end
  end

  // ==========================================================================
  // Passes
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      final_pending_q <= 1'b0;
    end else if (last_commit) begin
      final_pending_q <= 1'b1;
    end else if (phase_q == RESOLVE_START) begin
      final_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active_q <= 1'b0;
    end else if (to_flush || to_resolve) begin
      pass_active_q <= 1'b1;
    end else if (resolve_done) begin
      pass_active_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_count_q  <= '0;
      flush_count_q <= '0;
      stray_count_q <= '0;
    end else begin
      if (phase_q == RESOLVE_PASS && resolve_done) begin
        tile_count_q <= tile_count_q + 16'd1;
      end
      if (phase_q == FLUSH_PASS && resolve_done) begin
        flush_count_q <= flush_count_q + 16'd1;
      end
      if (stray_q) begin
        stray_count_q <= stray_count_q + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign accept_en = (phase_q != INIT_WAIT) && (phase_q != INIT_SWEEP);
  assign pop_en    = (phase_q == ACCUMULATE) || (phase_q == STALL);
  assign issue_en  = issue_en_q;
  assign tile_open = (phase_q == RESOLVE_PASS) && resolve_done;

  assign run = run_q;

  // S1 to S3 turn as a ring at the end of each replay cycle
  assign replay = (phase_q == FLUSH_REPLAY_1)
               || (phase_q == FLUSH_REPLAY_2)
               || (phase_q == FLUSH_REPLAY_3);

  assign init_we   = (phase_q == INIT_SWEEP);
  assign init_addr = sweep_addr_q;

  assign pass_end   = (phase_q == FLUSH_PASS || phase_q == RESOLVE_PASS) && resolve_done;
  assign pool_clear = (phase_q == INIT_SWEEP && sweep_addr_q == 7'd0) || pass_end;
  assign flag_clear = pool_clear;

  assign resolve_start = (phase_q == FLUSH_START) || (phase_q == RESOLVE_START);
  assign resolve_early = (phase_q == FLUSH_START);
  assign clear_colour  = clear_colour_q;
  assign pass_active   = pass_active_q;

  always_comb begin
    case (phase_q)
      INIT_WAIT, INIT_SWEEP: begin
        stat_state = STATE_INIT;
      end
      ACCUMULATE: begin
        stat_state = STATE_ACCUMULATE;
      end
      STALL: begin
        stat_state = STATE_STALL;
      end
      RESOLVE_START, RESOLVE_PASS: begin
        stat_state = STATE_RESOLVE;
      end
      default: begin
        stat_state = STATE_FLUSH;
      end
    endcase
  end

  assign tile_count  = tile_count_q;
  assign flush_count = flush_count_q;
  assign stray_count = stray_count_q;

endmodule
