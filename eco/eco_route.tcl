# ------------------------------------------------------------------------------
# eco_route.tcl: detailed routing of the changed nets
# ------------------------------------------------------------------------------

# The patch stage took out the wires of every net whose pins changed and
# gave those nets new guides by an incremental global route in its own
# session; every other net keeps its guides and wires, and the detailed
# router connects the unrouted nets among them. With ROUTE_ALL at 1 the
# wires of every signal and clock net are taken out as well, and the router
# routes the whole block again inside the unchanged guides. flow/route_retry.sh
# sets it after the router stops with DRT-1231 (a pin without access point):
# routing only the changed nets among the base's wires stopped so twice in
# trials on the r07 database, each time on a scan pin that the patch did not
# touch (u_xbar.s4_ptr[55]/SE in the first pass; u_resolve.colour_q[96]/SI
# in the third iteration of a second pass that had unrouted the first pin's
# net), and the base's repair stage met the first of them too. A new router
# session does not always find again the access point by which a base wire
# reaches its pin.

source $::env(MSP_ROOT)/flow/kit.tcl
set build   $::env(ECO_LAYOUT)
set reports $build/reports
read_db $build/1_patch.odb

set block [ord::get_db_block]
set started [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  error "eco_route: 1_patch.odb holds no global route guides"
}

if {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL)} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco_route: wires of $taken more nets taken out; the block is routed again inside its guides"
}

detailed_route -output_drc $reports/2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/2_route.odb

# The kit has no diode cell, so an antenna violation can only be met by
# routing, and it stops the stage.
set antennas [check_antennas -report_file $reports/2_antennas.rpt]
if {$antennas} {
  error "eco_route: $antennas antenna violations, see $reports/2_antennas.rpt"
}

set channel [open $build/2_route_seconds w]
puts $channel [expr {[clock seconds] - $started}]
close $channel
puts "eco_route: done in [expr {[clock seconds] - $started}] s"
