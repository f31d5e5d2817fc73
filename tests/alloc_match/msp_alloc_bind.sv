// ============================================================================
// msp_alloc_bind.sv    Comparator bound into every allocator instance
// ============================================================================

bind msp_alloc msp_alloc_check #(
  .LANES     (LANES),
  .BANK_BITS (BANK_BITS),
  .SLOT_BITS (SLOT_BITS)
) u_alloc_check (.*);
