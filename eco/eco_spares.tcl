# ------------------------------------------------------------------------------
# eco_spares.tcl: the copied ECO logic mapped onto the base's spare cells
# ------------------------------------------------------------------------------

# Sourced by eco_patch.tcl when ECO_SPARES is 1, after the patch check and
# the first placement guess. The copy made new cells; here each new gate
# gives its connections to the nearest free spare of the same function
# (flow/spares.tcl, spare_<cluster>_<function>_<n>, LVT: a copied SLVT gate
# takes the LVT spare of its function) and is deleted, and each new flop
# gives its D and its loads to the nearest free spare flop of its clock
# (spare_<cluster>_<clock>_<n>, already on a leaf of that ungated tree, on
# the scan_en tree and in a chain of its clock), which then takes the
# register's name. The spare flop keeps its QN net, which carries the chain
# to the next flop's SI, and the register's loads join that net. No cell is
# added, moved, resized or removed.

# Function of a master: its name without the track height and Vt
proc spare_function {master_name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} function
  return $function
}

# The boxes of the clock nets' M2 wires, from their wire paths: each segment
# with half the layer's width on either side and at either end.
proc clock_m2_boxes {block} {
  set layer [[ord::get_db_tech] findLayer M2]
  set half [expr {[$layer getWidth] / 2}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set on_m2 0
    set previous ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set on_m2 [expr {[[$decoder getLayer] getName] eq "M2"}]
        set previous ""
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set on_m2 [expr {[[$decoder getLayer] getName] eq "M2"}]
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [expr {$code == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$on_m2 && $previous ne ""} {
          lassign $previous x1 y1
          lassign $point x2 y2
          lappend boxes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set previous $point
      }
    }
  }
  return $boxes
}

# Free spares: function (or clk, pclk for flops) to a list of instances. A
# spare gate whose open output lies under a clock net's M2 wire is left out:
# the route holds every clock wire, so a via may not reach that pin (on r22
# the TIEHI spare_e1_TIEHIx1_1, whose output clknet_leaf_339_clk crosses,
# was the one marker that releasing held signal nets did not clear).
proc spare_pool {block} {
  global spares_under_clock
  set clock_boxes [clock_m2_boxes $block]
  set spares_under_clock {}
  set pool [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} continue
    set covered 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
      set pin [$iterm getBBox]
      set px1 [$pin xMin]; set py1 [$pin yMin]; set px2 [$pin xMax]; set py2 [$pin yMax]
      foreach box $clock_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $px2 && $bx2 > $px1 && $by1 < $py2 && $by2 > $py1} {
          set covered 1
          break
        }
      }
      if {$covered} break
    }
    if {$covered} {
      lappend spares_under_clock $name
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![regexp {^spare_[a-z0-9]+_(clk|pclk)_[0-9]+$} $name -> clock]} {
        error "eco_spares: spare flop $name names no clock"
      }
      dict lappend pool $clock $inst
    } else {
      dict lappend pool [spare_function $master] $inst
    }
  }
  return $pool
}

proc nearest_spare {pool_var key point} {
  upvar 1 $pool_var pool
  if {![dict exists $pool $key] || ![llength [dict get $pool $key]]} {
    error "eco_spares: no free spare for $key"
  }
  set best ""
  set best_gap 0
  foreach inst [dict get $pool $key] {
    set gap [distance $point [centre $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  dict set pool $key [lsearch -all -inline -not -exact [dict get $pool $key] $best]
  return [list $best $best_gap]
}

# A spare pin leaves its tie net (or, for a flop, nothing else) and takes net
proc spare_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Nearest free spare of a function, in um, or a large figure if none is free
proc spare_reach {pool function point dbu} {
  set best 1e9
  if {[dict exists $pool $function]} {
    foreach inst [dict get $pool $function] {
      set best [expr {min($best, double([distance $point [centre $inst]]) / $dbu)}]
    }
  }
  return $best
}

# An AND or OR of n inputs whose function has no free spare within reach is
# split into one of n - 1 inputs and a two-input gate of the same kind, each
# of which is then mapped (and split again if need be). The patch's
# next-state proof after the mapping covers the split.
proc split_wide_gates {pool dbu reach} {
  global block db added guess
  set done 0
  while {!$done} {
    set done 1
    foreach inst $added {
      set function [spare_function [[$inst getMaster] getName]]
      if {![regexp {^(AND|OR)([3-5])x[0-9]+$} $function -> kind width]} continue
      if {[spare_reach $pool $function [dict get $guess $inst] $dbu] <= $reach} continue
      set narrow [dict get {AND {2 AND2x2 3 AND3x1 4 AND4x1} OR {2 OR2x2 3 OR3x1 4 OR4x1}} $kind]
      set pins [lrange {A B C D E} 0 [expr {$width - 1}]]
      set nets [lmap pin $pins {[$inst findITerm $pin] getNet}]
      set out [[$inst findITerm Y] getNet]
      set point [dict get $guess $inst]
      set name [$inst getName]
      odb::dbInst_destroy $inst
      set added [lsearch -all -inline -not -exact $added $inst]
      set first [new_cell [dict get $narrow [expr {$width - 1}]]_ASAP7_75t_L ${name}_split]
      foreach pin [lrange $pins 0 end-1] net [lrange $nets 0 end-1] {
        [$first findITerm $pin] connect $net
      }
      set middle [new_output $first Y ${name}_split]
      set second [new_cell [dict get $narrow 2]_ASAP7_75t_L ${name}_join]
      [$second findITerm A] connect $middle
      [$second findITerm B] connect [lindex $nets end]
      [$second findITerm Y] connect $out
      dict set guess $first $point
      dict set guess $second $point
      note "spares: $name ($function) has no free spare within $reach um, split into\
        [[$first getMaster] getName] and [[$second getMaster] getName]"
      set done 0
      break
    }
  }
}

proc map_to_spares {} {
  global block added new_flops guess base_registers spare_used spare_renamed
  set dbu [$block getDbUnitsPerMicron]
  set pool [spare_pool $block]
  note "spares: [llength $::spares_under_clock] spare gates left out, their open output under a clock\
    net's M2 wire ([join $::spares_under_clock {, }])"
  split_wide_gates $pool $dbu 20.0
  set spare_count 0
  dict for {key insts} $pool {
    incr spare_count [llength $insts]
  }
  # The base marks spares and their tie nets dont_touch, which refuses new
  # connections.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }

  set flops [dict create]
  foreach item $new_flops {
    dict set flops [lindex $item 0] [lindex $item 1]
  }
  set mapped_cells {}
  set spare_used {}
  set spare_renamed [dict create]
  set mapped_flops {}
  foreach inst $added {
    set point [dict get $guess $inst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[dict exists $flops $inst]} {
      set eco_inst [dict get $flops $inst]
      lassign [clock_root [[$eco_inst findITerm CLK] getNet]] clock gates
      if {$clock eq "" || [llength $gates]} {
        error "eco_spares: $name is not on an ungated clock in the ECO netlist"
      }
      lassign [nearest_spare pool $clock $point] spare gap
      set spare_name [$spare getName]
      set spare_qn [[$spare findITerm QN] getNet]
      spare_connect [$spare findITerm D] [[$inst findITerm D] getNet]
      set qn [[$inst findITerm QN] getNet]
      foreach iterm [$qn getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $spare_qn
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $qn
      $spare rename $name
      dict set base_registers [register_name $name] $spare
      dict set spare_renamed $name $spare_name
      lappend mapped_flops [list $spare $eco_inst]
    } else {
      set function [spare_function $master]
      lassign [nearest_spare pool $function $point] spare gap
      set spare_name [$spare getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach {pin net} $connections {
        spare_connect [$spare findITerm $pin] $net
      }
    }
    lassign [centre $spare] x y
    lappend spare_used [list $spare_name [[$spare getMaster] getName] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
      [format %.1f [expr {double($gap) / $dbu}]] $name]
    lappend mapped_cells $spare
  }
  set added $mapped_cells
  set new_flops $mapped_flops
  note "spares: [llength $spare_used] of $spare_count spares take the copied logic\
    ([llength $mapped_flops] flops renamed as their registers); no cell added"
}

# The spares left, by function and cluster: a spare gate that the patch
# used keeps its name, so the used ones are passed by
proc spares_left {block} {
  global spare_used
  set used [dict create]
  foreach item $spare_used {
    dict set used [lindex $item 0] 1
  }
  set left [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} continue
    if {![regexp {^spare_([a-z0-9]+)_(.+)_[0-9]+$} $name -> cluster kind] || $kind eq "tie"} continue
    dict incr left "$kind $cluster"
  }
  return $left
}
