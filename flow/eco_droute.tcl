# ------------------------------------------------------------------------------
# eco_droute.tcl: detailed route of the repair stage
# ------------------------------------------------------------------------------

# Reads 9_2_grt.odb, which eco_route.tcl writes after the incremental global
# route, and writes 9_2_eco.odb. The changed nets are routed among the wires
# of the routed block. With ROUTE_ALL at 1 the wires of every signal and
# clock net are taken out, and the router routes the whole block again
# inside its guides: route_retry.sh sets it after the router stops with
# DRT-1231 (a pin without access point), as run r07 did twice on
# u_xbar.s4_ptr[55]/SE, a pin that the repair did not touch. A new router
# session does not always find again the access point by which an existing
# wire reaches its pin.
source $::env(MSP_ROOT)/flow/corners.tcl
set build $::env(FLOW_BUILD)
read_db $build/9_2_grt.odb
set block   [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

if {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL)} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco_droute: wires of $taken nets taken out; the block is routed again inside its guides"
}

detailed_route \
  -output_drc $reports/9_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/9_2_antennas.rpt
write_db $build/9_2_eco.odb
