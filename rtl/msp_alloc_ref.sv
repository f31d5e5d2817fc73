// ============================================================================
// msp_alloc_ref.sv    Original slot allocator, reference policy
// ============================================================================
// This allocator states the slot policy plainly and is kept exactly as first
// written. The restructured allocator must match its outputs on every cycle.

module msp_alloc_ref #(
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

  // Free maps, one bit per slot, 1 = free
  logic [BANKS-1:0][SLOTS-1:0] free_map;
  logic [BANKS-1:0][SLOTS-1:0] granted_slots;
  logic [BANKS-1:0][SLOTS-1:0] freed_slots;
  logic [BANKS-1:0]            taken;

  // Lowest free slot of a map
  function automatic logic [SLOT_BITS-1:0] lowest_free(input logic [SLOTS-1:0] map);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (map[slot]) begin
        index = SLOT_BITS'(slot);
      end
    end
    return index;
  endfunction

  // Bank assignment
  always_comb begin
    logic [BANK_BITS-1:0] bank;
    logic [SLOT_BITS-1:0] slot;
    logic                 found;

    taken         = '0;
    pass_old      = '0;
    grant         = '0;
    grant_ptr     = '0;
    granted_slots = '0;

    // owned slots, lane order
    for (int lane = 0; lane < LANES; lane++) begin
      bank = lane_old_bank[lane*BANK_BITS +: BANK_BITS];
      if (pass_valid && lane_old[lane] && !taken[bank]) begin
        pass_old[lane] = 1'b1;
        taken[bank]    = 1'b1;
      end
    end

    // new slots, lane order, search from bank lane mod BANKS
    for (int lane = 0; lane < LANES; lane++) begin
      found = 1'b0;
      for (int step = 0; step < BANKS; step++) begin
        bank = BANK_BITS'(lane + step);
        slot = lowest_free(free_map[bank]);
        if (pass_valid && lane_new[lane] && !found && !taken[bank] && |free_map[bank]) begin
          found                                = 1'b1;
          taken[bank]                          = 1'b1;
          grant[lane]                          = 1'b1;
          grant_ptr[lane*PTR_BITS +: PTR_BITS] = {bank, slot};
          granted_slots[bank][slot]            = 1'b1;
        end
      end
    end
  end

  // Freed slots
  always_comb begin
    logic [BANK_BITS-1:0] bank;
    logic [SLOT_BITS-1:0] slot;

    freed_slots = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bank = free_ptr[lane*PTR_BITS+SLOT_BITS +: BANK_BITS];
      slot = free_ptr[lane*PTR_BITS +: SLOT_BITS];
      if (free_valid[lane]) begin
        freed_slots[bank][slot] = 1'b1;
      end
    end
  end

  // Map update
  always_ff @(posedge clk) begin
    if (rst || pool_clear) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~granted_slots) | freed_slots;
    end
  end

  // Pool state
  assign pool_full = ~|free_map;

endmodule
