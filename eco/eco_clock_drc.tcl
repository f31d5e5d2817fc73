# ------------------------------------------------------------------------------
# eco_clock_drc.tcl: rule check beside the clock wires of the routed ECO block
# ------------------------------------------------------------------------------

# The route stage (eco_route.tcl) gives every clock wire a first path of type
# FIXED, so that the router keeps it. The router then reads each clock wire as
# fixed metal, and its checker leaves out a rule between two fixed shapes. A
# clock wire beside a cell's pin is such a pair: where the base's signal wire
# ran over the pin's corner and the new one does not, the pin's corner stands
# bare beside the clock wire, and the router does not see it. In run r20 the
# route stage ended with 0 markers, and the sign-off command's routing check
# found one:
#   Corner Spacing/M2: clknet_4_5_0_u_pool3.gated_clk and scan_en_leaf4069 at 132.939 34.623 um
# between a via of the clock wire and the corner of the SE pin of
# u_pool3.wr_slot_q[3], which scan_en_leaf4069's base wire covered.
#
# So this stage checks the routed block again with every clock wire as plain
# routed metal, in a session of its own (drt::check_drc in nine tiles that
# overlap by 4 um). That check also gives markers that a check in a smaller
# box around the same place does not give (in r20, 6 of the 7 that named a
# clock net and another net), so each marker that names a clock net and
# another net is checked again in a box of 6 um centred on it; it stands if
# the same nets are named there.
#
# A signal net at a standing marker must have the pins of the base. Its base
# wire met every rule beside the same clock wire and pin, so the base wire's
# shapes on the marker's layer that reach within 0.1 um of the marker, cut
# along their length to that neighbourhood, are added to its wire as patches,
# as the router adds its own, and a check in a box of 6 um around each marker
# and each patch, in a new session, must then name neither the signal net
# nor the clock net. In r20 that is the part near the marker of the base
# wire's M2 segment that ran over the SE pin's corner (132.597 to 132.957 um
# at y 34.596 to 34.614 um); the whole segment shorted a new wire of _00284_.
# Where the base wire has no shape on the marker's layer near the marker, the
# router's own patches on that layer that reach the marker move to the other
# side of their anchor, along the layer's direction. On r24's base the new
# wire of _32562_ drops to its pin one M2 track lower than the base wire did
# (the base's track is taken by net3790's pin access), and the router widened
# that via pad for the minimum area by patches from x 80.649 to 80.690 um,
# whose corner stood 17 nm across and 18 nm below the corner of the M2 pad of
# clknet_leaf_241_clk's via at x 80.707 um, under the corner rule's 20 nm.
# The same patches from 80.608 to 80.649 um give the pad the same area (a
# probe on that route's database: its 6 um box then had no marker). The
# new session's check in the marker's box must again name neither net. Taking
# back the whole base wire of _32562_ was probed too and shorted net3790's new
# wire at the base's track; taking back net3790's base wire as well gave
# over 100 markers against other new wires. A marker that neither way mends
# stops the stage.
#
# Routing the signal net again with the router, in single steps with the
# clock wires fixed, was tried first (trials of r20): the new router session
# over the routed block counted 940 markers after its first pass, its first
# repair pass took four minutes and left 603, and the trial was stopped; with
# the base wire of scan_en_leaf4069 fixed in place of a new route, the counts
# were alike. Which kinds of markers those were was not read.

source $::env(MSP_ROOT)/flow/kit.tcl
set build   $::env(ECO_LAYOUT)
set reports $build/reports
set started [clock seconds]
# The check after the patches runs in a second session of this script, with
# ECO_CLOCK_DRC_REGIONS naming the boxes to check: the router's checker keeps
# the block that it read first, and does not see later changes to the wires.
set verify [info exists ::env(ECO_CLOCK_DRC_REGIONS)]
read_db $build/[expr {$verify ? "2_1_route.odb" : "2_route.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_START)
set base_block [[$base_db getChip] getBlock]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_names {net} {
  set names [lmap iterm [$net getITerms] {pin_name $iterm}]
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set clock_nets {}
foreach net [$block getNets] {
  # A clock net of one pin has no wire: on r22's base, clknet_5_8_0_clk
  # kept its driver after the leaf split (flow/leaf_split.tcl) had moved all
  # its loads to a buffer of their own.
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[$net getWire] eq "NULL"} {
      error "eco_clock_drc: clock net [$net getName] has no wire"
    }
    lappend clock_nets $net
  }
}

# ==============================================================================
# Markers beside the clock wires
# ==============================================================================

proc report_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets {}
    foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
      lappend nets [string range $source 4 end]
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry match x1 y1 x2 y2]} {
      error "eco_clock_drc: a marker in $report has no box: [string trim $entry]"
    }
    set layer ""
    regexp {on Layer (\S+)} $entry match layer
    lappend markers [list [string trim [lindex [split $entry \n] 0]] [lsort -unique $nets] \
      [list $x1 $y1 $x2 $y2] $layer]
  }
  return $markers
}

proc is_clock {name} {
  global block
  set net [$block findNet $name]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Markers that name a clock net and another net, each checked again in a box
# centred on it
proc clock_markers {round} {
  global block reports dbu
  # The block in tiles of three by three, each 2 um larger on every side
  # than its share, one check each: over the whole block at once the check
  # took 43 GB at eight threads in trial r20, beside the base's sign-off
  # steps that make signoff runs at the same time.
  set die [$block getDieArea]
  set all {}
  set margin [expr {2 * $dbu}]
  for {set column 0} {$column < 3} {incr column} {
    for {set row 0} {$row < 3} {incr row} {
      set x1 [expr {[$die xMin] + $column * [$die dx] / 3}]
      set x2 [expr {[$die xMin] + ($column + 1) * [$die dx] / 3}]
      set y1 [expr {[$die yMin] + $row * [$die dy] / 3}]
      set y2 [expr {[$die yMin] + ($row + 1) * [$die dy] / 3}]
      set region [list [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
        [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]]
      set report $reports/2_1_clock_drc_${round}_tile_${column}_${row}.rpt
      drt::check_drc -box $region -output_file $report
      lappend all {*}[report_markers $report]
    }
  }
  set standing {}
  set found [dict create]
  set index 0
  foreach marker $all {
    lassign $marker type nets box
    if {[llength $nets] < 2} continue
    set clocks 0
    foreach name $nets {
      incr clocks [is_clock $name]
    }
    if {!$clocks || $clocks == [llength $nets]} continue
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set region [list [expr {round(($x - 3.0) * $dbu)}] [expr {round(($y - 3.0) * $dbu)}] \
      [expr {round(($x + 3.0) * $dbu)}] [expr {round(($y + 3.0) * $dbu)}]]
    set box_report $reports/2_1_clock_drc_${round}_box_$index.rpt
    incr index
    drt::check_drc -box $region -output_file $box_report
    set seen 0
    foreach local [report_markers $box_report] {
      if {[lindex $local 1] eq $nets} {
        set seen 1
      }
    }
    set key [list $nets [format "%.3f %.3f" $x $y]]
    if {$seen && ![dict exists $found $key]} {
      lappend standing $marker
    }
    puts [format "eco_clock_drc: round %d: %s %s at %.3f %.3f um: %s" $round $type [join $nets " and "] \
      $x $y [expr {!$seen ? "not seen in its box, left out" : [dict exists $found $key] ?
        "stands in its box, found by another tile too" : "stands in its box"}]]
    dict set found $key 1
  }
  puts "eco_clock_drc: round $round: [llength $all] markers in the nine tiles,\
    $index name a clock net and another net, [llength $standing] stand"
  return $standing
}

# ==============================================================================
# Base metal back at the markers
# ==============================================================================

proc base_shapes {net layer box} {
  global base_block dbu
  lassign $box x1 y1 x2 y2
  set near [expr {round(0.1 * $dbu)}]
  set bx1 [expr {round($x1 * $dbu) - $near}]
  set by1 [expr {round($y1 * $dbu) - $near}]
  set bx2 [expr {round($x2 * $dbu) + $near}]
  set by2 [expr {round($y2 * $dbu) + $near}]
  set found {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [[$base_block findNet [$net getName]] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      if {[$shape xMax] < $bx1 || [$shape xMin] > $bx2 || [$shape yMax] < $by1 || [$shape yMin] > $by2} continue
      # Cut to the marker's neighbourhood along the shape's length, its
      # width kept
      if {[$shape xMax] - [$shape xMin] >= [$shape yMax] - [$shape yMin]} {
        lappend found [list [expr {max([$shape xMin], $bx1)}] [$shape yMin] [expr {min([$shape xMax], $bx2)}] [$shape yMax]]
      } else {
        lappend found [list [$shape xMin] [expr {max([$shape yMin], $by1)}] [$shape xMax] [expr {min([$shape yMax], $by2)}]]
      }
    }
  }
  return [lsort -unique $found]
}

# A patch as the router writes one: a path of one point and a rectangle
# around it
proc add_patch {net layer rect} {
  global block
  lassign $rect x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[[$block getDataBase] getTech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
}

if {$verify} {
  set channel [open $::env(ECO_CLOCK_DRC_REGIONS)]
  set index 0
  set failed 0
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line nets region
    set report $reports/2_1_patch_drc_$index.rpt
    incr index
    drt::check_drc -box $region -output_file $report
    foreach local [report_markers $report] {
      lassign $local local_type local_nets
      foreach name $nets {
        if {[lsearch -exact $local_nets $name] >= 0} {
          puts "eco_clock_drc: $local_type on [join $local_nets { and }] stands after the patch, see $report"
          incr failed
          break
        }
      }
    }
  }
  close $channel
  if {$failed} {
    puts "eco_clock_drc: $index boxes checked, $failed markers stand"
    exit 1
  }
  puts "eco_clock_drc: $index boxes checked, clean"
  exit 0
}

# Rewrites a net's wire op by op through a decoder and an encoder. The first
# call finds the anchors (layer and point) of the RECT patches on
# mirror_layer that reach mirror_box (in dbu); a second call rewrites the
# wire with every patch at those anchors mirrored about its anchor along
# axis, and returns how many moved. Any opcode that it does not know stops
# the stage. The patch's rectangle is read from the wire's data at the
# decoder's index, since the decoder's getRect takes references that Tcl
# cannot pass.
proc rewrite_wire {net mirror_layer mirror_box axis {anchors {}}} {
  set wire [$net getWire]
  set first [expr {![llength $anchors]}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set layer ""
  set point ""
  set moved 0
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    if {$code == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      lappend ops [list PATH $layer [$decoder getWireType]]
    } elseif {$code == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      lappend ops [list JUNCTION [$decoder getJunctionValue] $layer [$decoder getWireType]]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      lappend ops [list POINT $id {*}$point]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
      lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA $id [$decoder getTechVia]]
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      lappend ops [list VIA $id [$decoder getVia]]
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set rect [lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]
      lassign $rect dx1 dy1 dx2 dy2
      lassign $point px py
      lassign $mirror_box mx1 my1 mx2 my2
      set abs [list [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]]
      set key [list [$layer getName] $px $py]
      if {$first && [$layer getName] eq $mirror_layer && [lindex $abs 0] <= $mx2 && [lindex $abs 2] >= $mx1 &&
          [lindex $abs 1] <= $my2 && [lindex $abs 3] >= $my1} {
        lappend found $key
      }
      if {!$first && $key in $anchors} {
        if {$axis eq "x"} {
          set rect [list [expr {-$dx2}] $dy1 [expr {-$dx1}] $dy2]
        } else {
          set rect [list $dx1 [expr {-$dy2}] $dx2 [expr {-$dy1}]]
        }
        incr moved
      }
      lappend ops [list RECT {*}$rect]
    } elseif {$code == $odb::dbWireDecoder_ITERM} {
      lappend ops [list ITERM [$decoder getITerm]]
    } elseif {$code == $odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM [$decoder getBTerm]]
    } else {
      error "rewrite_wire: [$net getName] has an opcode $code that is not rewritten"
    }
  }
  if {$first} {
    if {![info exists found]} {
      return 0
    }
    return [rewrite_wire $net $mirror_layer $mirror_box $axis [lsort -unique $found]]
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach op $ops {
    set kind [lindex $op 0]
    switch $kind {
      PATH { $encoder newPath [lindex $op 1] [lindex $op 2] }
      JUNCTION {
        lassign $op kind old layer type
        $encoder newPath [dict get $ids $old] $type
      }
      POINT { dict set ids [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3]] }
      POINT_EXT { dict set ids [lindex $op 1] [$encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]] }
      TECH_VIA { dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]] }
      VIA { dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]] }
      RECT { $encoder addRect {*}[lrange $op 1 4] }
      ITERM { $encoder addITerm [lindex $op 1] }
      BTERM { $encoder addBTerm [lindex $op 1] }
    }
  }
  $encoder end
  return $moved
}

set standing [clock_markers 1]
set patched {}
set mirrored {}
foreach marker $standing {
  lassign $marker type nets box layer
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_clock_drc: a marker names $name, which the block does not hold"
    }
    if {[$net getSigType] eq "CLOCK"} continue
    set base_net [$base_block findNet $name]
    if {$base_net eq "NULL" || [$base_net getWire] eq "NULL" || [pin_names $net] ne [pin_names $base_net]} {
      error "eco_clock_drc: $type beside a clock wire on $name, whose pins are not the base's, so its base wire cannot be used"
    }
    set shapes [base_shapes $net $layer $box]
    if {![llength $shapes]} {
      # No base metal on the marker's layer near it: where the router's own
      # patches on that layer (the pads that it widens for the minimum
      # area) reach the marker, they go to the other side of their anchor,
      # along the layer's direction.
      set axis [expr {[[[[$block getDataBase] getTech] findLayer $layer] getDirection] eq "HORIZONTAL" ? "x" : "y"}]
      set moved [rewrite_wire $net $layer [lmap c $box {expr {round($c * $dbu)}}] $axis]
      if {!$moved} {
        error "eco_clock_drc: $type beside a clock wire on $name, whose base wire has no $layer shape near it\
          and whose own wire has no patch there"
      }
      puts "eco_clock_drc: $name has no base $layer shape near the marker; $moved of its own $layer patches\
        there moved to the other side of their anchor"
      lappend mirrored [list $name $layer $box]
      continue
    }
    foreach rect $shapes {
      add_patch $net $layer $rect
      puts "eco_clock_drc: $name takes its base wire's $layer shape [join [lmap c $rect {format %.3f [expr {$c / double($dbu)}]}] { }] um as a patch"
      lappend patched [list $name $layer $rect]
    }
  }
}

# Every marker's box and every patch's box checked again, in a new session
set regions {}
foreach marker $standing {
  lassign $marker type nets box layer
  lassign $box x1 y1 x2 y2
  lappend regions [list $nets [list [expr {round(($x1 - 3.0) * $dbu)}] [expr {round(($y1 - 3.0) * $dbu)}] \
    [expr {round(($x2 + 3.0) * $dbu)}] [expr {round(($y2 + 3.0) * $dbu)}]]]
  foreach item $patched {
    lassign $item name layer rect
    if {[lsearch -exact $nets $name] < 0} continue
    lassign $rect px1 py1 px2 py2
    lappend regions [list $nets [list [expr {$px1 - 3 * $dbu}] [expr {$py1 - 3 * $dbu}] \
      [expr {$px2 + 3 * $dbu}] [expr {$py2 + 3 * $dbu}]]]
  }
}
foreach net $clock_nets {
  if {[$net getWire] eq "NULL"} {
    error "eco_clock_drc: clock net [$net getName] lost its wire"
  }
}
write_db $build/2_1_route.odb
if {[llength $regions]} {
  set channel [open $build/2_1_regions.txt w]
  foreach region $regions {
    puts $channel $region
  }
  close $channel
  set stopped [catch {
    exec env ECO_CLOCK_DRC_REGIONS=$build/2_1_regions.txt openroad -no_init -exit \
      -log $build/logs/2_1_verify.log $::env(MSP_ROOT)/eco/eco_clock_drc.tcl 2>@1
  } message]
  if {$stopped || ![regexp {eco_clock_drc: (\d+) boxes checked, clean} $message match checked]} {
    file delete $build/2_1_route.odb
    error "eco_clock_drc: the check after the patches failed, see $build/logs/2_1_verify.log"
  }
} else {
  set checked 0
}
puts "eco_clock_drc: [llength $standing] markers beside clock wires mended by [llength $patched] patches of base metal\
  and [llength $mirrored] wires with their own patches moved, $checked boxes checked clean in a new session;\
  done in [expr {[clock seconds] - $started}] s"
