# ------------------------------------------------------------------------------
# eco_hold_swap.tcl: the finish stage's hold swaps on its database
# ------------------------------------------------------------------------------

# The finish stage (eco_finish.tcl) chooses its hold swaps after extraction,
# and extract_parasitics drops the router's patch shapes from the session's
# database: written from that session, r24i's ECO database held a wire on M2
# at 9.118 20.943 um that its GDS lacked, and the sign-off command's lvs
# check failed on it. So the swaps (3_hold_swaps.tcl) are made here, in a
# session of their own, on the database that the finish stage wrote before
# extraction, and every wire stays.
source $::env(MSP_ROOT)/flow/kit.tcl
set build $::env(ECO_LAYOUT)
read_db $build/10_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

source $build/3_hold_swaps.tcl
foreach {name twin} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_hold_swap: no instance $name"
  }
  set old [$inst getMaster]
  set new [$db findMaster $twin]
  if {$new eq "NULL"} {
    error "eco_hold_swap: no master $twin"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [pin_names $old] ne [pin_names $new]} {
    error "eco_hold_swap: $twin is not a twin of [$old getName] ($name)"
  }
  $inst swapMaster $new
  puts "eco_hold_swap: $name [$old getName] -> $twin"
}

write_db  $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/10_final.v
