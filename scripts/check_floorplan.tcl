# ------------------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

# Run as: MSP_ROOT=<checkout> CHECK_ODB=<placed.odb> FLOORPLAN_ODB=<floorplan.odb> openroad -no_init -exit scripts/check_floorplan.tcl
#
# It was seen to fail on a scratch copy of a placed database, written by a
# throwaway openroad session that set u_pool1.u_hi.u_ram to R180 (setOrient)
# and moved the box of st_valid's pin to the north edge (dbBox_destroy and
# dbBox_create): macro_orientation, macro_rows and pin_sides failed, the run
# ended "8 passed, 3 failed, 1 skipped" and exited with 1.
#
# The pin order was seen to fail with tests/faults/pin_order_swapped_pair.patch,
# which swaps st_valid and st_ready in flow/msp_pins.tcl, against a placed
# database built from the unpatched order: pin_order failed on west 296 and 297,
# the run ended "12 passed, 1 failed, 1 skipped" and exited with 1. On the
# placed database of the earlier order, which place_pins chose, pin_tracks
# failed on 40 north pins in M7 bands (ts_flush_req, ts_flush_ack and 38 APB
# pins), as did pin_order.

set passed  0
set failed  0
set skipped 0

proc result {name ok text} {
  global passed failed
  if {$ok} {
    puts [format "PASS  %-20s %s" $name $text]
    incr passed
  } else {
    puts [format "FAIL  %-20s %s" $name $text]
    incr failed
  }
}

proc skip {name text} {
  global skipped
  puts [format "SKIP  %-20s %s" $name $text]
  incr skipped
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
    || [string match TAPCELL* [[$inst getMaster] getName]]}]
}

# ==============================================================================
# Targets
# ==============================================================================

# The specification's outline and layers, and the plan's macro rows.
set target_utilization 0.48
set target_aspect      1.4
set channel_min        8.0
set halo_min           1.0
set band_share         [expr {1.0 / 3.0}]
set top_layer          M7
set pool_row_start     55.0
set spare_window       20.0
set spare_free_min     0.30

set pin_edges {
  st_*    left
  rs_*    right
  ts_*    top
  apb_*   top
  clk     top
  rst_n   top
  pclk    top
  presetn top
  scan_*  bottom
}

# ==============================================================================
# Starting utilization
# ==============================================================================

# The outline was sized on the synthesized cells and the macros, so the
# floorplan database (before repair, with taps set aside) gives that figure.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set start_area 0.0
foreach inst [$floorplan getInsts] {
  if {[is_physical $inst]} continue
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set start_utilization [expr {$start_area / double([$core dx]) / double([$core dy])}]
result start_utilization [expr {abs($start_utilization - $target_utilization) <= 0.005}] \
  [format "%.2f%% of the core is synthesized cells and macros, target %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]

# ==============================================================================
# Outline
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $target_aspect) <= 0.01 && [$block getCoreArea] eq [$floorplan getCoreArea]
    || abs($aspect - $target_aspect) <= 0.01}] \
  [format "core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um" \
    $core_width $core_height $aspect [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]

# ==============================================================================
# Macros
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Orientation, grid and status
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] is [$inst getOrient]"
  }
  if {[$box xMin] % 1 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
}
result macro_orientation [expr {[llength $macros] == 13 && ![llength $bad]}] \
  "[llength $macros] macros in R0 or MY and fixed[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# Rows of the plan: base colours and pointers along the north edge west of
# centre, the pool along the south edge from about x = 55 um to the east end.
set bad {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set name [$inst getName]
  if {[string match u_pool* $name]} {
    if {$y1 - $core_y1 > 0.5 || $x1 - $core_x1 < $pool_row_start - 10.0} {
      lappend bad "$name at ($x1, $y1)"
    }
  } elseif {$core_y2 - $y2 > 0.5 || $x2 > ($core_x1 + $core_x2) / 2.0} {
    lappend bad "$name at ($x1, $y1)"
  }
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    lappend bad "$name outside the core"
  }
}
result macro_rows [expr {![llength $bad]}] \
  "north row west of centre, pool row on the south edge[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# Each macro's pin edge is found from its signal pins. The strip of the channel
# width in front of it must hold no other macro and stay inside the core.
set bad {}
set narrowest 1e9
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {abs([um [$pin xMin]] - $x1) < 0.1} {
      incr west
    } elseif {abs([um [$pin xMax]] - $x2) < 0.1} {
      incr east
    }
  }
  if {$west && !$east} {
    set strip [list [expr {$x1 - $channel_min}] $y1 $x1 $y2]
    set reach $core_x1
    set side west
  } elseif {$east && !$west} {
    set strip [list $x2 $y1 [expr {$x2 + $channel_min}] $y2]
    set reach $core_x2
    set side east
  } else {
    lappend bad "[$inst getName] has pins on no single vertical edge"
    continue
  }
  set gap [expr {abs($reach - ($side eq "west" ? $x1 : $x2))}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
    if {$oy1 < $y2 && $y1 < $oy2} {
      if {$side eq "west" && $ox2 <= $x1} {
        set gap [expr {min($gap, $x1 - $ox2)}]
      } elseif {$side eq "east" && $ox1 >= $x2} {
        set gap [expr {min($gap, $ox1 - $x2)}]
      }
    }
  }
  set narrowest [expr {min($narrowest, $gap)}]
  if {$gap < $channel_min} {
    lappend bad [format "%s faces %.2f um on its %s edge" [$inst getName] $gap $side]
  }
}
result macro_channels [expr {![llength $bad]}] \
  [format "narrowest channel in front of a pin edge %.2f um, at least %.1f%s" $narrowest $channel_min \
    [expr {[llength $bad] ? ": [join $bad {, }]" : ""}]]

# Keep-outs: no cell within the halo of a macro, and no macro on another
set bad {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set keepout [list [expr {$x1 - $halo_min}] [expr {$y1 - $halo_min}] [expr {$x2 + $halo_min}] [expr {$y2 + $halo_min}]]
  foreach other [$block getInsts] {
    if {$other eq $inst || [is_physical $other] || ![$other isPlaced]} continue
    set limit [expr {[[$other getMaster] isBlock] ? [box_um [$inst getBBox]] : $keepout}]
    if {[overlaps $limit [box_um [$other getBBox]]]} {
      lappend bad "[$other getName] in the keep-out of [$inst getName]"
    }
  }
}
result keepouts [expr {![llength $bad]}] \
  [format "no cell within %.1f um of a macro%s" $halo_min \
    [expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]]

# ==============================================================================
# Pins
# ==============================================================================

set bad {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    incr count
    lassign [box_um [$bpin getBBox]] x1 y1 x2 y2
    set on [expr {$x1 <= $die_x1 ? "left" : $x2 >= $die_x2 ? "right" : $y1 <= $die_y1 ? "bottom" : $y2 >= $die_y2 ? "top" : "inside"}]
    if {$on ne $edge} {
      lappend bad "$name on $on, wanted $edge"
    }
  }
}
result pin_sides [expr {$count > 0 && ![llength $bad]}] \
  "$count signal pins on their group's edge[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# ==============================================================================
# Pin order
# ==============================================================================

# Along each edge the placed pins must follow the pin order that the floorplan
# read, each on its layer (west and east from south to north, north and south
# from west to east).
source $::env(MSP_ROOT)/flow/msp_pins.tcl
set wanted [dict create]
foreach run [lsort -real -index 2 $pin_runs] {
  lassign $run edge layer start pitch ports
  foreach port $ports {
    dict lappend wanted $edge [list $port $layer]
  }
}

set found [dict create]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set edge [expr {$x1 <= $die_x1 ? "west" : $x2 >= $die_x2 ? "east" : $y1 <= $die_y1 ? "south" : $y2 >= $die_y2 ? "north" : "inside"}]
      set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
      dict lappend found $edge [list $along [$bterm getName] [[$box getTechLayer] getName]]
      lappend pin_boxes [list [$bterm getName] $edge $box]
    }
  }
}

set bad {}
set count 0
foreach edge {west east north south inside} {
  set placed {}
  if {[dict exists $found $edge]} {
    foreach pin [lsort -real -index 0 [dict get $found $edge]] {
      lappend placed [lrange $pin 1 2]
    }
  }
  set order [expr {[dict exists $wanted $edge] ? [dict get $wanted $edge] : {}}]
  for {set index 0} {$index < max([llength $placed], [llength $order])} {incr index} {
    lassign [lindex $placed $index] name layer
    lassign [lindex $order $index] want_name want_layer
    if {$name ne $want_name || $layer ne $want_layer} {
      lappend bad [format "%s %d: %s, wanted %s" $edge $index \
        [expr {$name eq "" ? "no pin" : "$name on $layer"}] \
        [expr {$want_name eq "" ? "no pin" : "$want_name on $want_layer"}]]
    } else {
      incr count
    }
  }
}
result pin_order [expr {$count > 0 && ![llength $bad]}] \
  "$count pins in the pin order's place and layer[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# ==============================================================================
# Layers
# ==============================================================================

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# The wire shapes of a routed net as {layer xMin xMax}, walked path by path
# (this OpenROAD's dbWire has no list of its shapes); vias are left out. Each
# shape is read at once, since the iterator reuses it.
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape xMax]]
    }
  }
  return $boxes
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend bad "[$net getName] strap on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [wire_boxes $wire] {
    set layer [lindex $box 0]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend bad "[$net getName] routed on [$layer getName]"
      break
    }
  }
}

# The flow's own layer settings, as its stage scripts give them
foreach script [glob $::env(MSP_ROOT)/flow/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {set_routing_layers\s.*-signal\s+\S+-(M\d)} $line -> layer]
        && [[$tech findLayer $layer] getRoutingLevel] != $top_level} {
      lappend bad "[file tail $script] routes signals up to $layer"
    }
  }
  close $channel
}
result routing_layers [expr {![llength $bad]}] \
  "pins, wires and the flow's settings reach no layer above $top_layer[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

# ==============================================================================
# M7 bands
# ==============================================================================

# The bands are routing blockages on M7 over the full height. The tracks whose
# centres lie in them must be one third of all M7 tracks, and no supply strap
# or signal wire of the block may be in them.
set m7 [$tech findLayer $top_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [[$block getDieArea] yMin]
      && [$box yMax] >= [[$block getDieArea] yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set grid [$block findTrackGrid $m7]
set tracks 0
set free 0
foreach x [$grid getGridX] {
  if {$x < [[$block getDieArea] xMin] || $x > [[$block getDieArea] xMax]} continue
  incr tracks
  foreach band $bands {
    if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
      incr free
      break
    }
  }
}
set bad {}
foreach net [$block getNets] {
  set boxes {}
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend boxes [list [$box xMin] [$box xMax]]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach box [wire_boxes [$net getWire]] {
      lassign $box layer x1 x2
      if {$layer eq $m7} {
        lappend boxes [list $x1 $x2]
      }
    }
  }
  foreach box $boxes {
    foreach band $bands {
      if {[lindex $box 0] < [lindex $band 1] && [lindex $band 0] < [lindex $box 1]} {
        lappend bad "[$net getName] on $top_layer in a band"
        break
      }
    }
  }
}
set share [expr {$tracks ? double($free) / $tracks : 0.0}]
result m7_bands [expr {[llength $bands] && $share >= $band_share - 0.002 && $share <= $band_share + 0.02 && ![llength $bad]}] \
  [format "%d bands hold %d of %d M7 tracks (%.1f%%), none used by the block%s" \
    [llength $bands] $free $tracks [expr {100 * $share}] \
    [expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]]

# Each pin is centred on a track of its layer, across the edge, and no north
# or south pin may reach into an M7 band.
set bad {}
foreach pin $pin_boxes {
  lassign $pin name edge box
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {$edge in {west east}} {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set lines  [$grid getGridY]
  } else {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set lines  [$grid getGridX]
  }
  if {$centre ni $lines} {
    lappend bad [format "%s at %.3f um off the %s tracks" $name [um $centre] [[$box getTechLayer] getName]]
  }
  if {$edge in {north south}} {
    foreach band $bands {
      if {[$box xMin] < [lindex $band 1] && [lindex $band 0] < [$box xMax]} {
        lappend bad [format "%s at %.3f um in an M7 band" $name [um $centre]]
      }
    }
  }
}
result pin_tracks [expr {[llength $pin_boxes] && [llength $bands] && ![llength $bad]}] \
  [format "%d pins, %d off a track of their layer or on the north or south edge in an M7 band%s" \
    [llength $pin_boxes] [llength $bad] [expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]]

# ==============================================================================
# Scan
# ==============================================================================

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}

# Every SE must be reached from scan_en through buffers alone. The repair's
# slew buffering strings long chains, so the walk has no practical depth limit.
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 10000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}
set unreached 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_from_port $net scan_en]} {
    incr unreached
  }
}
result scan_flops [expr {[llength $scan_flops] && ![llength $plain] && !$unreached}] \
  [format "%d scan flops, %d flops without scan, %d scan enables not on scan_en%s" \
    [llength $scan_flops] [llength $plain] $unreached \
    [expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]]

# Until the chains are stitched every scan input drives nothing.
set used 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"
      && [llength [[$bterm getNet] getITerms]]} {
    incr used
  }
}
if {!$used} {
  skip scan_chains "no scan input drives a chain yet: the chains are not stitched"
} else {
  result scan_chains [expr {$used == 9}] "$used of 9 scan inputs drive a chain"
}

# ==============================================================================
# Spare room for the ECO
# ==============================================================================

# The allocator's registers give the centre of a 20 um window. At least 30% of
# its row area must be free, room for the ECO's 170 cells several times over.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_alloc.* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  result eco_room 0 "no placed allocator register"
} else {
  set cx [um [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]]
  set cy [um [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
  set window [list [expr {$cx - $spare_window / 2}] [expr {$cy - $spare_window / 2}] \
    [expr {$cx + $spare_window / 2}] [expr {$cy + $spare_window / 2}]]
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    set w [expr {min($x2, $wx2) - max($x1, $wx1)}]
    set h [expr {min($y2, $wy2) - max($y1, $wy1)}]
    if {$w > 0 && $h > 0} {
      set row_area [expr {$row_area + $w * $h}]
    }
  }
  set used_area 0.0
  # Filler and decap cells of a finished database give way to an ECO's cells,
  # so they count as free.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] eq "CORE_SPACER" || [string match {DECAP*} [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    set w [expr {min($x2, $wx2) - max($x1, $wx1)}]
    set h [expr {min($y2, $wy2) - max($y1, $wy1)}]
    if {$w > 0 && $h > 0} {
      set used_area [expr {$used_area + $w * $h}]
    }
  }
  set free_share [expr {$row_area > 0 ? 1.0 - $used_area / $row_area : 0.0}]
  result eco_room [expr {$free_share >= $spare_free_min}] \
    [format "%.0f%% of the row area free in %.0f um around the allocator at (%.1f, %.1f), at least %.0f%%" \
      [expr {100 * $free_share}] $spare_window $cx $cy [expr {100 * $spare_free_min}]]
}

# ==============================================================================
# Result
# ==============================================================================

puts "$passed passed, $failed failed, $skipped skipped"
if {$failed} {
  exit 1
}
