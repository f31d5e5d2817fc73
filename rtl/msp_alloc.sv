// ============================================================================
// msp_alloc.sv    Slot allocator with registered bank flags
// ============================================================================

module msp_alloc #(
  parameter int LANES     = 8,
  parameter int BANK_BITS = 2,
  parameter int SLOT_BITS = 6
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   pool_clear,
  input  logic                                   pass_valid,
  input  logic [LANES-1:0]                       lane_new,
  input  logic [LANES-1:0]                       lane_old,
  input  logic [LANES*BANK_BITS-1:0]             lane_old_bank,
  input  logic [LANES-1:0]                       free_valid,
  input  logic [LANES*(BANK_BITS+SLOT_BITS)-1:0] free_ptr,
  output logic [LANES-1:0]                       pass_old,
  output logic [LANES-1:0]                       grant,
  output logic [LANES*(BANK_BITS+SLOT_BITS)-1:0] grant_ptr,
  output logic                                   pool_full
);

  localparam int BANKS    = 1 << BANK_BITS;
  localparam int SLOTS    = 1 << SLOT_BITS;
  localparam int PTR_BITS = BANK_BITS + SLOT_BITS;

  // Bits to count up to LANES
  function automatic int count_width(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int COUNT_BITS = count_width(LANES);

  // Registered state, with the first free slot and the non-empty flag of
  // each bank kept beside its map
  logic [BANKS-1:0][SLOTS-1:0]     free_map;
  logic [BANKS-1:0][SLOT_BITS-1:0] first_free;
  logic [BANKS-1:0]                bank_ready;

  // Lowest set bit of a map, as a tree of pairs
  function automatic logic [SLOT_BITS-1:0] lowest_set(input logic [SLOTS-1:0] map);
    logic [SLOTS-1:0]                any_set;
    logic [SLOTS-1:0][SLOT_BITS-1:0] index;
    any_set = map;
    index   = '0;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int node = 0; node < (SLOTS >> (level + 1)); node++) begin
        if (any_set[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1] | SLOT_BITS'(1 << level);
        end
        any_set[node] = any_set[2*node] | any_set[2*node+1];
      end
    end
    return index[0];
  endfunction

  // ==========================================================================
  // Per-bank precompute, independent of this cycle's grants
  // ==========================================================================
  logic [BANKS-1:0][SLOTS-1:0]     freed_slots;
  logic [BANKS-1:0][SLOTS-1:0]     first_onehot;
  logic [BANKS-1:0][SLOTS-1:0]     keep_map;
  logic [BANKS-1:0][SLOTS-1:0]     take_map;
  logic [BANKS-1:0][SLOT_BITS-1:0] keep_first;
  logic [BANKS-1:0][SLOT_BITS-1:0] take_first;
  logic [BANKS-1:0]                keep_ready;
  logic [BANKS-1:0]                take_ready;

  // Freed slots. Here and below, a bit of a two-dimensional packed array is
  // set or read through a flat or one-row copy, because Icarus Verilog
  // rejects a variable index on both dimensions.
  always_comb begin
    logic [BANK_BITS-1:0]   bank;
    logic [SLOT_BITS-1:0]   slot;
    logic [BANKS*SLOTS-1:0] freed_flat;

    freed_flat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bank = free_ptr[lane*PTR_BITS+SLOT_BITS +: BANK_BITS];
      slot = free_ptr[lane*PTR_BITS +: SLOT_BITS];
      if (free_valid[lane]) begin
        freed_flat[{bank, slot}] = 1'b1;
      end
    end
    freed_slots = freed_flat;
  end

  // Next map and first free slot, both without and with a grant, so that
  // the late grant of a bank only selects.
  always_comb begin
    logic [SLOTS-1:0] onehot;

    for (int bank = 0; bank < BANKS; bank++) begin
      onehot                   = '0;
      onehot[first_free[bank]] = 1'b1;
      first_onehot[bank]       = onehot;

      // no grant
      keep_map[bank]   = free_map[bank] | freed_slots[bank];
      keep_first[bank] = lowest_set(keep_map[bank]);
      keep_ready[bank] = |keep_map[bank];

      // grant of the first free slot
      take_map[bank]   = (free_map[bank] & ~first_onehot[bank]) | freed_slots[bank];
      take_first[bank] = lowest_set(take_map[bank]);
      take_ready[bank] = |take_map[bank];
    end
  end

  // ==========================================================================
  // Bank assignment on the flags
  // ==========================================================================
  logic [LANES-1:0]            lane_need;
  logic [BANKS-1:0]            taken_old;
  logic [BANKS-1:0]            open_banks;
  logic [BANKS-1:0]            bank_granted;
  logic [LANES-1:0][BANKS-1:0] lane_pick;

  assign lane_need = pass_valid ? lane_new : '0;

  // owned slots
  always_comb begin
    logic [BANK_BITS-1:0] bank;
    logic [BANK_BITS-1:0] other;
    logic                 shared;

    taken_old = '0;
    pass_old  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bank   = lane_old_bank[lane*BANK_BITS +: BANK_BITS];
      shared = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        other  = lane_old_bank[earlier*BANK_BITS +: BANK_BITS];
        shared = shared | (lane_old[earlier] && other == bank);
      end
      pass_old[lane]  = pass_valid & lane_old[lane] & ~shared;
      taken_old[bank] = taken_old[bank] | (pass_valid & lane_old[lane]);
    end
  end

  assign open_banks = bank_ready & ~taken_old;

  // Every needing lane is granted while open banks remain, so a grant
  // depends only on counts.
  always_comb begin
    logic [COUNT_BITS-1:0] open_count;
    logic [COUNT_BITS-1:0] rank;

    open_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      open_count = open_count + COUNT_BITS'(open_banks[bank]);
    end

    rank  = '0;
    grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = lane_need[lane] && rank < open_count;
      rank        = rank + COUNT_BITS'(lane_need[lane]);
    end
  end

  // Only the set of taken banks feeds the next state. As in linear probing,
  // that set does not depend on the lane order, so it is found in parallel.
  // An open bank is taken when some run of banks ending at it is the start
  // bank of at least as many needing lanes as it has open banks.
  always_comb begin
    logic [BANK_BITS-1:0]  bank;
    logic [COUNT_BITS-1:0] demand;
    logic [COUNT_BITS-1:0] supply;
    logic                  reached;

    for (int last = 0; last < BANKS; last++) begin
      demand  = '0;
      supply  = '0;
      reached = 1'b0;
      for (int length = 1; length <= BANKS; length++) begin
        bank = BANK_BITS'(last - length + 1);
        for (int lane = 0; lane < LANES; lane++) begin
          if (BANK_BITS'(lane) == bank) begin
            demand = demand + COUNT_BITS'(lane_need[lane]);
          end
        end
        supply  = supply + COUNT_BITS'(open_banks[bank]);
        reached = reached | (demand >= supply);
      end
      bank_granted[last] = open_banks[last] & reached;
    end
  end

  // Bank of each grant, searched from bank lane mod BANKS. This serial
  // search drives only the pointers, never the next state.
  always_comb begin
    logic [BANK_BITS-1:0] bank;
    logic [BANKS-1:0]     remaining;
    logic [BANKS-1:0]     pick;
    logic                 found;

    remaining = open_banks;
    lane_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      found = 1'b0;
      for (int step = 0; step < BANKS; step++) begin
        bank = BANK_BITS'(lane + step);
        if (lane_need[lane] && !found && remaining[bank]) begin
          found           = 1'b1;
          pick            = lane_pick[lane];
          pick[bank]      = 1'b1;
          lane_pick[lane] = pick;
        end
      end
      remaining = remaining & ~lane_pick[lane];
    end
  end

  // grant pointers
  always_comb begin
    logic [BANKS-1:0] pick;

    grant_ptr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick = lane_pick[lane];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pick[bank]) begin
          grant_ptr[lane*PTR_BITS +: PTR_BITS] = {BANK_BITS'(bank), first_free[bank]};
        end
      end
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst || pool_clear) begin
        free_map[bank]   <= '1;
        first_free[bank] <= '0;
        bank_ready[bank] <= 1'b1;
      end else if (bank_granted[bank]) begin
        free_map[bank]   <= take_map[bank];
        first_free[bank] <= take_first[bank];
        bank_ready[bank] <= take_ready[bank];
      end else begin
        free_map[bank]   <= keep_map[bank];
        first_free[bank] <= keep_first[bank];
        bank_ready[bank] <= keep_ready[bank];
      end
    end
  end

  // Pool state
  assign pool_full = ~|bank_ready;

endmodule
