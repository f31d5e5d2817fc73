# ------------------------------------------------------------------------------
# eco_route_spare.tcl: metal-only route of a patch on spares
# ------------------------------------------------------------------------------

# The patch stage (ECO_SPARES set) mapped the ECO logic onto the base's spare
# cells and took out the wires of the nets whose pins changed, which the
# incremental global route gave new guides; it listed them in
# 1_patch_nets.txt. Here only those nets are routed. Every other net, clock
# and signal, keeps its wire as fixed metal: its wire gets a first path of
# one point and of type FIXED, which draws no shape, and the router then
# reads the whole wire as fixed metal, routes around it and writes nothing
# back to it (the same means that keeps the clock wires in the full route of
# eco_route.tcl). After the route each such net takes its wire again from the
# start database, without the FIXED path.
#
# The upper clock nets keep the clock tree's non-default rule through the
# route, so that the router keeps the rule's spacing between the new signal
# wires and those clock wires. The base's own clock-to-rail spacing is
# between two pieces of fixed metal, which the router does not check, so the
# rule does not turn it into markers here. A marker that names a routed net
# stops the stage.

source $::env(MSP_ROOT)/flow/kit.tcl
set build   $::env(ECO_LAYOUT)
set reports $build/reports
read_db $build/1_patch.odb

set block [ord::get_db_block]
set started [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} {
  error "eco_route_spare: 1_patch.odb holds no global route guides"
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_START)
set base_block [[$base_db getChip] getBlock]

# ==============================================================================
# Nets to route and nets held
# ==============================================================================

set changed [dict create]
set channel [open $build/1_patch_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route_spare: changed net $name is not in 1_patch.odb"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco_route_spare: changed net $name still has a wire"
  }
  dict set changed $name $net
}
close $channel

proc fixed_wire {net} {
  global block
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH && $layer eq ""} {
      set layer [$decoder getLayer]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      break
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
      break
    }
  }
  if {$layer eq "" || $point eq ""} {
    error "eco_route_spare: the wire of [$net getName] has no first path and point"
  }
  set fixed [odb::dbWire_create $block 0]
  set encoder [odb::dbWireEncoder]
  $encoder begin $fixed
  $encoder newPath $layer FIXED
  $encoder addPoint {*}$point
  $encoder end
  $fixed append $wire
  $fixed attach $net
}

set held {}
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
    error "eco_route_spare: [$net getName] has a wire but none in the start database"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ndr_nets
  }
  fixed_wire $net
  lappend held $net
}
puts "eco_route_spare: [dict size $changed] nets to route; [llength $held] nets held as fixed metal,\
  $ndr_nets of them under the clock tree's non-default rule"

# ==============================================================================
# Detailed route
# ==============================================================================

proc unrouted {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set to_route [unrouted]
detailed_route -output_drc $reports/2_route_drc_router.rpt -droute_end_iter 64 -verbose 1
set routed_seconds [expr {[clock seconds] - $started}]
set left [unrouted]

# ==============================================================================
# Held wires back
# ==============================================================================

foreach net $held {
  set wire [odb::dbWire_create $block 0]
  $wire append [[$base_block findNet [$net getName]] getWire]
  $wire attach $net
}
write_db $build/2_route.odb

# ==============================================================================
# Markers and antennas
# ==============================================================================

# Every marker goes to the report that the finish stage counts. A marker
# between held wires alone (the router does not check fixed metal against
# fixed metal, so none is expected) is counted apart, and a marker that names
# a routed net stops the stage.
set channel [open $reports/2_route_drc_router.rpt]
set text [read $channel]
close $channel
set own 0
set held_only 0
set channel [open $reports/2_route_drc.rpt w]
foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
  set nets {}
  foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
    lappend nets [string range $source 4 end]
  }
  set routed 0
  foreach name $nets {
    if {[dict exists $changed $name]} {
      set routed 1
    }
  }
  if {$routed} {
    incr own
  } else {
    incr held_only
  }
  puts -nonewline $channel "violation type:$entry"
}
close $channel

# The kit has no diode cell, so an antenna violation can only be met by
# routing, and it stops the stage.
set antennas [check_antennas -report_file $reports/2_antennas.rpt]
puts "eco_route_spare: $to_route nets routed, $left left unrouted, $routed_seconds s"
puts "eco_route_spare: $own markers on routed nets, $held_only between held wires only,\
  $antennas antenna violations"
if {$left} {
  error "eco_route_spare: $left nets left unrouted"
}
if {$own || $held_only} {
  error "eco_route_spare: markers stand, see $reports/2_route_drc.rpt"
}
if {$antennas} {
  error "eco_route_spare: $antennas antenna violations, see $reports/2_antennas.rpt"
}

set channel [open $build/2_route_seconds w]
puts $channel [expr {[clock seconds] - $started}]
close $channel
puts "eco_route_spare: done in [expr {[clock seconds] - $started}] s"
