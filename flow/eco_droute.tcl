# ------------------------------------------------------------------------------
# eco_droute.tcl: detailed route of the repair stage
# ------------------------------------------------------------------------------

# Reads 9_2_grt.odb, which eco_route.tcl writes after the incremental global
# route, and writes 9_2_eco.odb. The router can stop with DRT-1231 on a pin
# that the repair did not touch (run r07 stopped twice so, on a scan flop's
# SE pin beside the repair). route_retry.sh then lists that pin in the file
# that ROUTE_ACCESS_LIST names and starts this script again: the wires of
# the net on each listed pin are taken out, so that the router connects the
# pin anew.
source $::env(MSP_ROOT)/flow/corners.tcl
set build $::env(FLOW_BUILD)
read_db $build/9_2_grt.odb
set block   [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

set listed [expr {[info exists ::env(ROUTE_ACCESS_LIST)] ? $::env(ROUTE_ACCESS_LIST) : ""}]
if {$listed ne "" && [file exists $listed]} {
  set channel [open $listed]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin $pins {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
      error "eco_droute: cannot read the pin '$pin' in $listed"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_droute: no instance '$inst_name' for the listed pin '$pin'"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_droute: the listed pin '$pin' has no net"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco_droute: wires of [$net getName] taken out for the pin $pin"
    } else {
      puts "eco_droute: [$net getName] on the pin $pin has no wire"
    }
  }
}

detailed_route \
  -output_drc $reports/9_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/9_2_antennas.rpt
write_db $build/9_2_eco.odb
