// -----------------------------------------------------------------------------
// msp_resolve_sched.sv  Resolve pixel group and pool slot selection
// -----------------------------------------------------------------------------

// The window holds the pending pixels of the current address (indices 0 to 7)
// and the pixels of the next address (indices 8 to 15), and spans at most
// RESOLVE_LANES indices from the first pending one. A group is the longest run
// of window pixels that reads each pool bank at most once. Window index i is
// always filtered by lane i mod RESOLVE_LANES, so the lanes of a window never
// collide.

module msp_resolve_sched #(
  parameter int RESOLVE_LANES = 8
) (
  input  logic [7:0]                    pending,
  input  logic                          next_valid,
  input  logic [15:0]                   split,
  input  logic [127:0]                  pointer,
  output logic [15:0]                   group,
  output logic [3:0]                    bank_read,
  output logic [23:0]                   bank_slot,
  output logic [RESOLVE_LANES-1:0]      lane_split,
  output logic [4*RESOLVE_LANES-1:0]    lane_bank,
  output logic [16*RESOLVE_LANES-1:0]   lane_select
);

  localparam int LANES = RESOLVE_LANES;

  // Window
  // Pending pixels form a run that ends at index 7, and the first pending
  // pixel is index 8 when none is left. Index i therefore lies within LANES of
  // the first pending pixel exactly when index i - LANES is not pending.
  logic [15:0] in_window;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic listed;
      logic near;
      listed = (i < 8) ? pending[i % 8] : next_valid;
      if (i < LANES) begin
        near = 1'b1;
      end else if (i - LANES < 8) begin
        near = ~pending[(i - LANES) % 8];
      end else begin
        near = 1'b0;
      end
      in_window[i] = listed & near;
    end
  end

  // Bank of every window pixel, one-hot
  logic [3:0]  bank_hot [16];
  logic [15:0] pool_read;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) begin
        bank_hot[i][b] = (pointer[8*i+6 +: 2] == 2'(b));
      end
      pool_read[i] = in_window[i] & split[i];
    end
  end

  // Bank clashes
  // Only the LANES - 1 indices below a pixel can share its window, so each
  // pixel is compared with those alone.
  logic [15:0] clash;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      clash[i] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (j < i && i - j < LANES) begin
          clash[i] = clash[i] | (pool_read[j] & |(bank_hot[i] & bank_hot[j]));
        end
      end
      clash[i] = clash[i] & pool_read[i];
    end
  end

  // Group ends before the first clash
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (j <= i && i - j < LANES) begin
          blocked = blocked | clash[j];
        end
      end
      group[i] = in_window[i] & ~blocked;
    end
  end

  // Pool slot of every bank
  always_comb begin
    bank_read = '0;
    bank_slot = '0;
    for (int i = 0; i < 16; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (group[i] && pool_read[i] && bank_hot[i][b]) begin
          bank_read[b]        = 1'b1;
          bank_slot[6*b +: 6] = bank_slot[6*b +: 6] | pointer[8*i +: 6];
        end
      end
    end
  end

  // Lane controls
  // Lanes follow the window rather than the group, to keep the group off
  // these paths. A lane whose pixel is outside the group is not used.
  always_comb begin
    lane_split  = '0;
    lane_bank   = '0;
    lane_select = '0;
    for (int i = 0; i < 16; i++) begin
      if (in_window[i]) begin
        lane_select[16*(i % LANES) + i] = 1'b1;
      end
      if (pool_read[i]) begin
        lane_split[i % LANES]         = 1'b1;
        lane_bank[4*(i % LANES) +: 4] = lane_bank[4*(i % LANES) +: 4] | bank_hot[i];
      end
    end
  end

endmodule
