# ------------------------------------------------------------------------------
# check_clock_wires.tcl: ECO clock nets keep the base's wires
# ------------------------------------------------------------------------------

# Run from the repository root as:
#   openroad -no_init -exit scripts/check_clock_wires.tcl
# CHECK_BASE_ODB and CHECK_ODB default to build/flow/10_final.odb and
# build/eco/layout/10_final.odb.
#
# It was seen to fail on run r14's ECO block, whose route stage took out the
# wire of every clock net and routed the block again, run with
# CHECK_BASE_ODB=/var/cache/msp_r14/build/flow/10_final.odb and
# CHECK_ODB=/var/cache/msp_r14/build/eco/layout/10_final.odb. It exited
# with 1, and printed among 659 FAIL lines:
#   FAIL  clknet_leaf_211_clk_regs     wire differs from the base: 59 of 89 base shapes missing, 63 new
#   FAIL  clknet_leaf_286_clk_regs     extended for u_apb.u_cfg_cdc.cfg_q\[36\]$_DFFE_PP_/CLK,
#         u_apb.u_cfg_cdc.cfg_q\[34\]$_DFFE_PP_/CLK, but 17 of 83 base shapes missing
#   242 passed, 659 failed
# The 242 are nets that the router happened to route as before. The same
# base read as both databases passed all 901 nets, and a path that names no
# file gave one FAIL line and exit 1.
# A clock net of one pin passes only if it keeps its one pin and no wire: on
# run r24i's ECO database, with the spare input spare_e1_INVx1_5/A moved onto
# clknet_3_3__leaf_u_resolve.stage_clk in a scratch copy, it printed
#   FAIL  clknet_3_3__leaf_u_resolve.stage_clk one pin and no wire in the base, but not in the ECO database
# and exited with 1.

set passed 0
set failed 0

proc result {ok net text} {
  global passed failed
  puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $net $text]
  incr [expr {$ok ? "passed" : "failed"}]
}

proc give_up {text} {
  puts "FAIL  clock_wires  $text"
  puts "0 passed, 1 failed"
  exit 1
}

# ==============================================================================
# Databases
# ==============================================================================

set base_file build/flow/10_final.odb
if {[info exists ::env(CHECK_BASE_ODB)]} {
  set base_file $::env(CHECK_BASE_ODB)
}
set eco_file build/eco/layout/10_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set eco_file $::env(CHECK_ODB)
}

proc read_block {file} {
  if {![file readable $file]} {
    give_up "$file not found"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    give_up "$file cannot be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$file holds no block"
  }
  return [$chip getBlock]
}
set base [read_block $base_file]
set eco  [read_block $eco_file]

# ==============================================================================
# Pins and wire shapes
# ==============================================================================

# Pin name to cell name, with no cell for a port
proc pins {net} {
  set found [dict create]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    dict set found "$cell/[[$iterm getMTerm] getName]" $cell
  }
  foreach bterm [$net getBTerms] {
    dict set found [$bterm getName] ""
  }
  return $found
}

# A net of the clock tree has the CLOCK type, or feeds a clock pin of a cell.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Every segment, via and patch of a wire, as layer or via name and box, with
# its count. Shapes are compared rather than the wire's path codes, so that a
# wire that is written again with the same metal still compares equal.
proc shapes {wire} {
  set found [dict create]
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      dict incr found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  # The path walk leaves out the router's patches (RECT codes), and the
  # decoder gives no corners for them in Tcl, so each patch is read as the
  # four offsets that follow its code, from the last point of its path.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set box {}
      foreach step {0 1 2 3} origin [list $x $y $x $y] {
        lappend box [expr {$origin + [$wire getData [expr {$index + $step}]]}]
      }
      dict incr found [list patch [[$decoder getLayer] getName] {*}$box]
    }
  }
  return $found
}

# ==============================================================================
# Clock nets of the base
# ==============================================================================

set clock_nets {}
foreach net [$base getNets] {
  if {[clock_net $net]} {
    lappend clock_nets $net
  }
}
if {![llength $clock_nets]} {
  give_up "the base holds no clock net"
}

foreach base_net $clock_nets {
  set name [$base_net getName]
  set eco_net [$eco findNet $name]
  if {$eco_net eq "NULL"} {
    result 0 $name "missing from the ECO database"
    continue
  }
  # A clock net of one pin (a split leaf's driver left without load,
  # flow/leaf_split.tcl) has no wire, and must stay so.
  if {[$base_net getWire] eq "NULL" && [dict size [pins $base_net]] == 1} {
    if {[$eco_net getWire] eq "NULL" && [dict keys [pins $eco_net]] eq [dict keys [pins $base_net]]} {
      result 1 $name "one pin and no wire, as in the base"
    } else {
      result 0 $name "one pin and no wire in the base, but not in the ECO database"
    }
    continue
  }
  if {[$base_net getWire] eq "NULL"} {
    result 0 $name "has no wire in the base"
    continue
  }
  if {[$eco_net getWire] eq "NULL"} {
    result 0 $name "has no wire in the ECO database"
    continue
  }

  # A leaf that new flops joined keeps every base pin and gains pins of
  # cells that the base does not hold.
  set base_pins [pins $base_net]
  set eco_pins  [pins $eco_net]
  set lost {}
  foreach pin [dict keys $base_pins] {
    if {![dict exists $eco_pins $pin]} {
      lappend lost $pin
    }
  }
  if {[llength $lost]} {
    result 0 $name "lost pins [join $lost {, }]"
    continue
  }
  set added {}
  set old_cells {}
  dict for {pin cell} $eco_pins {
    if {[dict exists $base_pins $pin]} continue
    lappend added $pin
    if {$cell eq "" || [$base findInst $cell] ne "NULL"} {
      lappend old_cells $pin
    }
  }
  if {[llength $old_cells]} {
    result 0 $name "gained pins of base cells or ports: [join $old_cells {, }]"
    continue
  }

  set base_shapes [shapes [$base_net getWire]]
  set eco_shapes  [shapes [$eco_net getWire]]
  set missing 0
  dict for {shape count} $base_shapes {
    set left [expr {[dict exists $eco_shapes $shape] ? [dict get $eco_shapes $shape] : 0}]
    if {$left < $count} {
      incr missing [expr {$count - $left}]
    }
  }
  set base_count 0
  foreach count [dict values $base_shapes] {
    incr base_count $count
  }
  set eco_count 0
  foreach count [dict values $eco_shapes] {
    incr eco_count $count
  }
  set new [expr {$eco_count - $base_count + $missing}]

  if {![llength $added]} {
    if {$missing || $new} {
      result 0 $name "wire differs from the base: $missing of $base_count base shapes missing, $new new"
    } else {
      incr passed
    }
  } elseif {$missing} {
    result 0 $name "extended for [join $added {, }], but $missing of $base_count base shapes missing"
  } else {
    result 1 $name "extended for [join $added {, }]: all $base_count base shapes kept, $new added"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
