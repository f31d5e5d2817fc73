# ------------------------------------------------------------------------------
# eco_route.tcl: detailed routing of the changed nets
# ------------------------------------------------------------------------------

# The patch stage took out the wires of every net whose pins changed and
# gave those nets new guides by an incremental global route in its own
# session; every other net keeps its guides and wires. The detailed router
# connects the unrouted nets and mends what they disturb. Pins listed in
# ROUTE_ACCESS_LIST (written by flow/route_retry.sh after a router stop with
# DRT-1231) have their nets' wires taken out first.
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

if {[info exists ::env(ROUTE_ACCESS_LIST)] && [file exists $::env(ROUTE_ACCESS_LIST)]} {
  set channel [open $::env(ROUTE_ACCESS_LIST)]
  foreach pin [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
      error "eco_route: cannot read the listed pin '$pin'"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" ||
        [[$inst findITerm $term_name] getNet] eq "NULL"} {
      error "eco_route: the listed pin '$pin' has no net"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: wires of [$net getName] taken out for the pin $pin"
  }
  close $channel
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
