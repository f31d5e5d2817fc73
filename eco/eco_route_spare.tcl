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
set saved_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
    error "eco_route_spare: [$net getName] has a wire but none in the start database"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ndr_nets
  }
  # A held net's guides go too: with guides, the router assigns and routes
  # the net again beside its fixed wire (trial r22c-eco1 drew all
  # 223,501 vertical wires of the block in track assignment). They are kept
  # here, for a net that the route must release.
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  dict set saved_guides $net $boxes
  $net clearGuides
  fixed_wire $net
  lappend held $net
}
puts "eco_route_spare: [dict size $changed] nets to route; [llength $held] nets held as fixed metal\
  and without guides, $ndr_nets of them under the clock tree's non-default rule"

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
# A marker's nets, from the router's report
proc marker_entries {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set entries {}
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets {}
    foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
      lappend nets [string range $source 4 end]
    }
    lappend entries [list $entry [lsort -unique $nets]]
  }
  return $entries
}

# A wire copy that a later try can attach again in place of a FIXED one
proc wire_copy {net} {
  global block
  set copy [odb::dbWire_create $block 0]
  $copy append [$net getWire]
  return $copy
}

# Tries: the router routes the nets without a wire. Where markers that name
# a routed net stand after a try, the nets at them are routed again in the
# next: a routed net at a marker loses its wire, and so does a held signal
# net at a marker and every signal net on a cell within 1 um of it, which
# gets its guides back and is counted as released (its wire then changes).
# Every other net routed so far is held as fixed
# metal for the next try, and takes its own wire back after it. A clock net
# is never released.
set routed_nets [dict values $changed]
set released [dict create]
set routed_copies [dict create]
set routed_guides [dict create]
set to_route [unrouted]
set max_tries 4
set dbu [$block getDbUnitsPerMicron]
for {set try 1} {1} {incr try} {
  puts "eco_route_spare: try $try, [unrouted] nets to route"
  detailed_route -output_drc $reports/2_route_drc_router.rpt -droute_end_iter [expr {$try == 1 ? 12 : 8}] \
    -verbose 1
  set own {}
  foreach item [marker_entries $reports/2_route_drc_router.rpt] {
    lassign $item entry nets
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x1 y1 x2 y2]} {
      error "eco_route_spare: a marker without a box in the router's report: $entry"
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    foreach name $nets {
      if {[dict exists $changed $name] || [dict exists $released $name]} {
        lappend own [list $nets $box]
        break
      }
    }
  }
  if {![llength $own] || $try == $max_tries} break
  set again [dict create]
  foreach item $own {
    lassign $item nets box
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set again $net 1
    }
    # Releasing the held nets that a marker names was not enough in trial
    # r22c-eco3 (the same five shorts on M2 stood after those nets had been
    # routed again): such a marker is hemmed in by the wires of the cells
    # around it, so the signal nets on every cell within 1 um of it go too.
    lassign $box x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $x1 - $dbu || [$cell xMin] > $x2 + $dbu
          || [$cell yMax] < $y1 - $dbu || [$cell yMin] > $y2 + $dbu} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set again $net 1
      }
    }
  }
  # Nets routed in earlier tries are held now, with a copy of their wire,
  # and without guides, as the held nets are
  foreach net $routed_nets {
    if {[dict exists $again $net] || [$net getWire] eq "NULL"} continue
    if {[dict exists $routed_copies $net]} continue
    dict set routed_copies $net [wire_copy $net]
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set routed_guides $net $boxes
    $net clearGuides
    fixed_wire $net
  }
  dict for {net unused} $again {
    if {[dict exists $routed_copies $net]} {
      odb::dbWire_destroy [dict get $routed_copies $net]
      dict unset routed_copies $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $routed_guides $net]} {
      foreach guide [dict get $routed_guides $net] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      }
      dict unset routed_guides $net
    }
    if {[dict exists $saved_guides $net]} {
      foreach guide [dict get $saved_guides $net] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      }
      dict unset saved_guides $net
      set held [lsearch -all -inline -not -exact $held $net]
      dict set released [$net getName] $net
      lappend routed_nets $net
    }
  }
  puts "eco_route_spare: [llength $own] markers on routed nets after try $try; [dict size $again] nets at\
    them routed again, [dict size $released] held nets released so far"
}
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
dict for {net copy} $routed_copies {
  $copy attach $net
}
write_db $build/2_route.odb
set channel [open $build/2_route_released.txt w]
foreach name [dict keys $released] {
  puts $channel $name
}
close $channel

# ==============================================================================
# Markers and antennas
# ==============================================================================

# The last try's markers go to the report that the finish stage counts. A
# marker between held wires alone (the router does not check fixed metal
# against fixed metal, so none is expected) is counted apart, and a marker
# that names a routed net stops the stage.
set own 0
set held_only 0
set channel [open $reports/2_route_drc.rpt w]
foreach item [marker_entries $reports/2_route_drc_router.rpt] {
  lassign $item entry nets
  set routed 0
  foreach name $nets {
    if {[dict exists $changed $name] || [dict exists $released $name]} {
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
puts "eco_route_spare: $to_route nets routed, [dict size $released] held signal nets released and routed again\
  ([join [dict keys $released] {, }]), $left left unrouted, $routed_seconds s"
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
