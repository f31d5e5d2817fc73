# ------------------------------------------------------------------------------
# check_m7.tcl: M7 bands free in the routed block and its LEF
# ------------------------------------------------------------------------------

# Run as: CHECK_ODB=<routed.odb> CHECK_LEF=<abstract.lef> openroad -no_init -exit scripts/check_m7.tcl
#
# It was seen to fail on the stock abstract of the block (write_abstract_lef
# -bloat_occupied_layers, before the M7 obstruction is cut back), whose one
# M7 rectangle covers the die: abstract failed with that rectangle in a band.
# On a copy of the routed database with one VDD strap added on M7 at x = 40.0
# to 40.5 um (dbSBox_create), routing failed on that strap. Both runs exited
# with 1.

set passed 0
set failed 0

proc result {name ok text} {
  global passed failed
  puts [format "%s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  incr [expr {$ok ? "passed" : "failed"}]
}

proc overlaps {a1 a2 b1 b2} {
  return [expr {$a1 < $b2 && $b1 < $a2}]
}

foreach name {CHECK_ODB CHECK_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  inputs       $name is not set or names no file"
    puts "0 passed, 1 failed"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m7    [$tech findLayer M7]
set die   [$block getDieArea]

# ==============================================================================
# Bands and tracks
# ==============================================================================

# A band is an M7 routing blockage over the full height of the die. The
# specification keeps one third of the M7 tracks for the GPU's buses.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set tracks 0
set in_bands 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$x < [$die xMin] || $x > [$die xMax]} continue
  incr tracks
  foreach band $bands {
    if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
      incr in_bands
      break
    }
  }
}
set share [expr {$tracks ? double($in_bands) / $tracks : 0.0}]
result tracks [expr {[llength $bands] && $share >= 1.0 / 3.0}] \
  [format "%d bands hold %d of %d M7 tracks (%.1f%%), at least one third" \
    [llength $bands] $in_bands $tracks [expr {100 * $share}]]

# ==============================================================================
# Routed database
# ==============================================================================

# Signal wires, vias with an M7 enclosure, supply straps and pins of the block
# must all stay out of the bands.
set found {}
proc note {what box_x1 box_x2} {
  upvar bands bands found found
  foreach band $bands {
    if {[overlaps $box_x1 $box_x2 {*}$band]} {
      lappend found $what
      return
    }
  }
}
proc via_on_m7 {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [expr {$via ne "NULL" && "M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
}

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_on_m7 $box]} {
          note "[$net getName] supply via" [$box xMin] [$box xMax]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        note "[$net getName] supply strap" [$box xMin] [$box xMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wires
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        if {[via_on_m7 $shape]} {
          note "[$net getName] via" [$shape xMin] [$shape xMax]
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        note "[$net getName] wire" [$shape xMin] [$shape xMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        note "[$bterm getName] pin" [$box xMin] [$box xMax]
      }
    }
  }
}
result routing [expr {$wires > 0 && ![llength $found]}] \
  "$wires routed nets, [llength $found] M7 shapes in a band[expr {[llength $found] ? ": [join [lrange $found 0 4] {, }]" : ""}]"

# ==============================================================================
# Abstract
# ==============================================================================

# Every M7 rectangle of the LEF macro, obstruction or pin, must leave the
# bands open to the GPU top.
set channel [open $::env(CHECK_LEF)]
set lines [split [read $channel] "\n"]
close $channel
set layer ""
set m7_rects 0
set found {}
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    incr m7_rects
    set lx1 [expr {round($x1 * $dbu)}]
    set lx2 [expr {round($x2 * $dbu)}]
    foreach band $bands {
      if {[overlaps $lx1 $lx2 {*}$band]} {
        lappend found [format "RECT %.3f to %.3f" $x1 $x2]
        break
      }
    }
  }
  if {[regexp {^\s*END\M} $line]} {
    set layer ""
  }
}
result abstract [expr {$m7_rects > 0 && ![llength $found]}] \
  "$m7_rects M7 rectangles in [file tail $::env(CHECK_LEF)], [llength $found] in a band[expr {[llength $found] ? ": [join [lrange $found 0 4] {, }]" : ""}]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
