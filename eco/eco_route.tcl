# ------------------------------------------------------------------------------
# eco_route.tcl: detailed routing of the ECO block, every clock wire kept
# ------------------------------------------------------------------------------

# The patch stage took out the wires of every net whose pins changed and gave
# those nets new guides. Here every clock net keeps the base's metal, and the
# signal nets are routed again inside their guides.
#
# A clock leaf that new flops joined lost its wire in the patch stage, since
# its pins changed. Its base wire is copied back from the start database, and
# each new flop is joined to it by a tap, a net from the flop's clock pin to
# the pin of the nearest base sink, which the router routes like any new net.
# The tap's wire is then added to the leaf's. While the tap owns that sink
# pin, the router reads the leaf's via on it as a short between two nets, so
# the markers between a tap and its own leaf are left out of the count.
#
# The clock nets' guides are removed, but that alone does not keep their
# wires: in trial r19 the full signal route reworked the wires of 43 clock
# nets and cut the 7 tapped leaves open at their tapped sinks (the clock-wire
# comparison failed on 43 nets), since the router loads a routed wire as its
# own and rips it up at markers like any other. The router leaves a net alone
# only when the first path of its wire is of type FIXED: it then reads the
# wire as fixed metal, routes around it and writes nothing back to it. So
# each clock wire gets a first path of one point, of type FIXED, that draws
# no shape, ahead of its own paths; after the route every clock net takes
# its base wire again, copied from the start database, which the router has
# not touched, and the leaves then take their taps' wires. The upper clock nets
# carry the clock tree's non-default rule. Its wider spacing, checked on the
# base's clock wires beside the rails, gave markers that only moving those
# wires would mend:
#   violation type: Metal Spacing
#     srcs: net:delaynet_27_clk net:VSS
# 154 of them stood after four repair passes on r14's ECO. The base's wires
# meet the kit's own spacing there (the full check reads none of them), so
# the rule is lifted for this route and put back after it.
#
# Why the signal nets are routed again: routing only the changed nets among
# the base's signal wires (an incremental pass, then repair passes that rip
# up the nets at markers, then the nets near markers) served on r14's ECO,
# with 0 markers after 532 base nets had been ripped up. On r18's base it
# stood at 578 markers through 14 passes that ripped up the nets at markers
# (511 of them not between a tap and its own leaf, mostly M2 shorts beside
# the new cells of u_stamp_assign), at 551 through 14 more that ripped up
# the nets near them, and at 551 again after the wires of the 372 signal
# nets at the markers had been taken out and routed afresh (trial r18ea,
# runs/r18_leaf_split.rst):
#   [INFO DRT-0199]   Number of violations = 551.
# So every signal net's wire is taken out here and the router routes them
# all inside their guides (44,822 nets with the taps on r18's ECO, trial
# r18ec: 0 markers in 1,996 s at eight threads).
#
# A net whose wire reaches a pin away from the access points that this
# session finds stops the router:
#   [ERROR DRT-1231] Pin u_resolve.colour_q\[96\]$_DFF_P_/SI does not have access point
# (r14's ECO trials). With every signal wire out, only a clock wire can still
# do so, and a clock pin named there stops the stage, since a clock wire is
# never taken out. A signal pin named there has its net's wire taken out and
# the route starts again, in five tries at most; markers other than a tap's
# own that stand after a route do the same for the signal nets that they
# name.

source $::env(MSP_ROOT)/flow/kit.tcl
set build   $::env(ECO_LAYOUT)
set reports $build/reports
read_db $build/1_patch.odb

set block [ord::get_db_block]
set started [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} {
  error "eco_route: 1_patch.odb holds no global route guides"
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_START)
set base_block [[$base_db getChip] getBlock]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==============================================================================
# Clock leaves and taps
# ==============================================================================

# A clock net of one pin has no wire to keep: the leaf-split stage can leave
# a builder's driver with no load (clknet_3_3__leaf_u_resolve.stage_clk on
# r24's base).
set kept {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} {
    lappend kept $net
  } else {
    lappend leaves $net
  }
}

# The incremental global route takes out the wire of every net whose pins
# change, so the leaves get their base wires only once it has ended.
global_route -start_incremental

set taps [dict create]
foreach net $leaves {
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
    error "eco_route: clock net [$net getName] has no wire in the start database"
  }
  set base_pins [dict create]
  foreach iterm [$base_net getITerms] {
    dict set base_pins [pin_name $iterm] 1
  }
  set sinks {}
  set added {}
  foreach iterm [$net getITerms] {
    if {![dict exists $base_pins [pin_name $iterm]]} {
      lappend added $iterm
      continue
    }
    dict unset base_pins [pin_name $iterm]
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[dict size $base_pins] || [llength [$net getBTerms]] != [llength [$base_net getBTerms]]} {
    error "eco_route: clock net [$net getName] lost pins of the base ([join [dict keys $base_pins] {, }])"
  }
  if {![llength $sinks]} {
    error "eco_route: clock net [$net getName] has no base sink to tap"
  }
  foreach iterm $added {
    lassign [centre $iterm] x y
    set nearest ""
    foreach sink $sinks {
      lassign [centre $sink] sink_x sink_y
      set gap [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $sink
        set nearest_gap $gap
      }
    }
    dict lappend taps [list $net $nearest] $iterm
  }
}

# A tap is a signal net while it is routed, so that it takes the signal
# layers for a run of a few microns.
set tap_nets {}
dict for {key added} $taps {
  lassign $key leaf sink
  set name eco_clock_tap_[llength $tap_nets]
  set tap [odb::dbNet_create $block $name]
  if {$tap eq "NULL"} {
    error "eco_route: net $name exists already"
  }
  $tap setSigType SIGNAL
  foreach iterm [concat [list $sink] $added] {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets [list $tap $leaf $sink $added]
  puts "eco_route: $name joins [join [lmap iterm $added {pin_name $iterm}] {, }]\
    to [pin_name $sink] on [$leaf getName]"
}
global_route -end_incremental -congestion_report_file $reports/2_congestion.rpt

foreach net $kept {
  if {[$net getWire] eq "NULL"} {
    error "eco_route: the global route took out the wire of clock net [$net getName]"
  }
}
foreach net $leaves {
  [odb::dbWire_create $net] append [[$base_block findNet [$net getName]] getWire]
}

set rules [dict create]
foreach net [concat $kept $leaves] {
  $net clearGuides
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "eco_route: [llength $leaves] clock leaves back on their base wires, [llength $tap_nets] taps;\
  guides of [llength [concat $kept $leaves]] clock nets removed, rule of [dict size $rules] lifted"

# A first path of one point and of type FIXED, ahead of the wire's own paths:
# the router then keeps the whole net as fixed metal. The point is the
# wire's first point, on the layer of its first path, so it draws nothing.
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
    error "eco_route: the wire of clock net [$net getName] has no first path and point"
  }
  set fixed [odb::dbWire_create $block 0]
  set encoder [odb::dbWireEncoder]
  $encoder begin $fixed
  $encoder newPath $layer FIXED
  $encoder addPoint {*}$point
  $encoder end
  $fixed append $wire
  $fixed attach $net
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne "FIXED"} {
    error "eco_route: the wire of clock net [$net getName] did not take the FIXED type"
  }
}
foreach net [concat $kept $leaves] {
  fixed_wire $net
}
puts "eco_route: wires of [llength [concat $kept $leaves]] clock nets set FIXED for the router"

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

# The signal nets named by the router's markers, less a marker that names
# only a tap and its own leaf
proc marker_signal_nets {router_report tap_nets} {
  global block
  set own {}
  foreach item $tap_nets {
    lassign $item tap leaf
    dict set own [$tap getName] [$leaf getName]
  }
  set channel [open $router_report]
  set text [read $channel]
  close $channel
  set names {}
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets {}
    foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
      lappend nets [string range $source 4 end]
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 2} {
      lassign $nets a b
      if {([dict exists $own $a] && [dict get $own $a] eq $b) || ([dict exists $own $b] && [dict get $own $b] eq $a)} {
        continue
      }
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
        dict set names $name $net
      }
    }
  }
  return [dict values $names]
}

# Every signal net's wire out; the clock nets keep theirs
set all_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr all_signal
  }
}
puts "eco_route: wires of $all_signal signal nets taken out, every clock net keeps its wire"
set new_nets [unrouted]

# Keep-outs at corner markers beside fixed clock wires, as obstructions
set keepouts {}
set channel [open $::env(MSP_ROOT)/eco/route_keepouts.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  lassign $line layer_name x1 y1 x2 y2
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "eco_route: keep-out on unknown layer $layer_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
close $channel
puts "eco_route: [llength $keepouts] keep-outs beside clock wires"

# The upper clock nets' rule is lifted for the route, so the router would
# keep only the kit's spacing from their wires. On r24i the signal wires so
# routed beside them slowed the clock: u_resolve.u_clock_gate's output net
# took 8.1 ps longer at SS than on the base, and the clk spread among
# registers rose from 43.8 to 50.2 ps. Each segment of such a net on M4 to
# M7 gets an obstruction on both sides as wide as the rule's spacing less
# the layer's, so new wires keep the rule's spacing from it. Vias and the
# lower layers, where the nets reach their buffers' pins, get none.
set bands 0
dict for {net rule} $rules {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {M4 M5 M6 M7}} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$extra <= 0} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {$x2 - $x1 >= $y2 - $y1} {
        set sides [list [list [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] $y1] \
                        [list [expr {$x1 - $extra}] $y2 [expr {$x2 + $extra}] [expr {$y2 + $extra}]]]
      } else {
        set sides [list [list [expr {$x1 - $extra}] [expr {$y1 - $extra}] $x1 [expr {$y2 + $extra}]] \
                        [list $x2 [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]]
      }
      foreach box $sides {
        lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
        incr bands
      }
    }
  }
}
puts "eco_route: $bands obstructions beside the segments of [dict size $rules] clock nets of the non-default rule"

set taken_out {}
set max_tries 5
for {set try 1} {1} {incr try} {
  puts "eco_route: try $try, [unrouted] nets to route"
  utl::teeStringBegin
  set stopped [catch {
    detailed_route -output_drc $reports/2_route_drc_router.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$stopped} {
    # Markers that stand after the route: the signal nets that they name
    # lose their wires and the next try routes them again from their guides.
    # A marker that names only a tap and its own leaf is left, as the count
    # below leaves it.
    set marker_nets [marker_signal_nets $reports/2_route_drc_router.rpt $tap_nets]
    if {![llength $marker_nets] || $try == $max_tries} break
    foreach net $marker_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {![string match eco_clock_tap_* [$net getName]]} {
        lappend taken_out [$net getName]
      }
    }
    puts "eco_route: markers stand after try $try, wires of [llength $marker_nets] signal nets at them taken out"
    continue
  }

  set pins {}
  foreach {line pin} [regexp -all -inline -line \
      {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  if {![llength $pins] || $try == $max_tries} {
    error "eco_route: the router stopped in try $try: $message"
  }
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: DRT-1231 names $pin, which the block does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco_route: DRT-1231 on clock pin $pin, whose wire stays"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend taken_out [$net getName]
    }
    puts "eco_route: DRT-1231 on $pin in try $try, wire of [$net getName] taken out"
  }
}
set routed_seconds [expr {[clock seconds] - $started}]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ==============================================================================
# Taps into their leaves
# ==============================================================================

dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}

# Every clock net takes its base wire again, without the FIXED path.
foreach net [concat $kept $leaves] {
  set wire [odb::dbWire_create $block 0]
  $wire append [[$base_block findNet [$net getName]] getWire]
  $wire attach $net
}

set tap_pins {}
foreach item $tap_nets {
  lassign $item tap leaf sink added
  set wire [$tap getWire]
  if {$wire eq "NULL"} {
    error "eco_route: [$tap getName] was not routed"
  }
  set pin_box [$sink getBBox]
  lappend tap_pins [list [$tap getName] [$leaf getName] \
    [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
  [$leaf getWire] append $wire
  odb::dbWire_destroy $wire
  foreach iterm [concat [list $sink] $added] {
    $iterm disconnect
    $iterm connect $leaf
  }
  odb::dbNet_destroy $tap
}
write_db $build/2_route.odb

# ==============================================================================
# Markers and antennas
# ==============================================================================

# The router's markers go to the report that the finish stage counts, less
# those on a tapped sink pin that name only the tap and its own leaf: the
# short between the leaf's via and the pin, and the via's metal that is too
# small alone. The merge has made the two one net.
proc count_markers {router_report report tap_pins dbu} {
  set channel [open $router_report]
  set text [read $channel]
  close $channel
  set markers 0
  set merged 0
  set channel [open $report w]
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets {}
    foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
      lappend nets [string range $source 4 end]
    }
    regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry match x1 y1 x2 y2
    set own 0
    foreach item $tap_pins {
      lassign $item tap leaf pin_box
      lassign $pin_box pin_x1 pin_y1 pin_x2 pin_y2
      if {[lsearch -exact $nets $leaf] < 0} continue
      if {[llength [lsort -unique [concat $nets [list $tap $leaf]]]] != 2} continue
      if {$x2 * $dbu >= $pin_x1 && $x1 * $dbu <= $pin_x2 && $y2 * $dbu >= $pin_y1 && $y1 * $dbu <= $pin_y2} {
        set own 1
      }
    }
    if {$own} {
      incr merged
    } else {
      puts -nonewline $channel "violation type:$entry"
      incr markers
    }
  }
  close $channel
  return [list $markers $merged]
}
lassign [count_markers $reports/2_route_drc_router.rpt $reports/2_route_drc.rpt $tap_pins \
  [$block getDbUnitsPerMicron]] markers merged

# The full check then reads each tap's region, where the tap and its leaf are
# now one net, and no marker there may name the leaf.
proc leaf_markers {report region leaf_name} {
  drt::check_drc -box $region -output_file $report
  set channel [open $report]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string match *srcs:* $line] && [lsearch -exact [split $line] net:$leaf_name] >= 0} {
      incr count
    }
  }
  close $channel
  return $count
}
set leaf_markers 0
set index 0
foreach item $tap_nets {
  lassign $item tap leaf sink added
  set region {}
  foreach iterm [concat [list $sink] $added] {
    set cell [[$iterm getInst] getBBox]
    set corners [list [expr {[$cell xMin] - 2000}] [expr {[$cell yMin] - 2000}] \
      [expr {[$cell xMax] + 2000}] [expr {[$cell yMax] + 2000}]]
    if {![llength $region]} {
      set region $corners
    }
    lassign $region x1 y1 x2 y2
    lassign $corners cx1 cy1 cx2 cy2
    set region [list [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}] \
      [expr {max($x2, $cx2)}] [expr {max($y2, $cy2)}]]
  }
  incr leaf_markers [leaf_markers $reports/2_tap_drc_$index.rpt $region [$leaf getName]]
  incr index
}

# The kit has no diode cell, so an antenna violation can only be met by
# routing, and it stops the stage.
set antennas [check_antennas -report_file $reports/2_antennas.rpt]
puts "eco_route: $new_nets nets routed with the taps, [llength [lsort -unique $taken_out]] base nets taken out\
  on DRT-1231 or at standing markers ([join [lsort -unique $taken_out] {, }]), $routed_seconds s"
puts "eco_route: $markers markers ($merged more between taps and their leaves),\
  $leaf_markers on the tapped leaves after the merge, $antennas antenna violations"
if {$markers || $leaf_markers} {
  error "eco_route: markers stand, see $reports/2_route_drc.rpt and $reports/2_tap_drc_*.rpt"
}
if {$antennas} {
  error "eco_route: $antennas antenna violations, see $reports/2_antennas.rpt"
}

set channel [open $build/2_route_seconds w]
puts $channel [expr {[clock seconds] - $started}]
close $channel
puts "eco_route: done in [expr {[clock seconds] - $started}] s"
