# ------------------------------------------------------------------------------
# spares.tcl: spare cells of the base, placed in clusters after global placement
# ------------------------------------------------------------------------------

# Sourced by place.tcl after the tie repair and ahead of the scan_en tree, on
# the globally placed block. The clusters come from flow/spare_plan.tcl
# (scripts/spare_plan.py): ECO clusters where the watermark patch of release
# 1.1 placed its logic, and grid clusters with a general mix. Every cell of a
# cluster starts on a compact grid around the cluster's centre, each cell one
# cell's width from the next, and the legalization that follows in place.tcl
# packs them among the logic.
#
# Gate inputs are tied low through tie cells of their cluster, one TIELOx1
# for every $spare_tie_group cells, and gate outputs are left open. The gates,
# the tie cells and their nets are dont_touch, so that no repair sizes,
# buffers or removes them. A spare flop (SDFHx1, the block's scan flop) has
# its D tied low, its SE on scan_en ahead of the scan_en tree, its CLK on the
# clock port net of its clock (clk or pclk, ungated), so that the clock-tree
# builder hangs it on a leaf of that tree, and its SI on its own QN, as
# scan_swap.tcl leaves every flop, until scan_stitch.tcl stitches it into a
# chain of its clock. Flops are not dont_touch: a dont_touch flop stops the
# clock-tree builder.

source $::env(MSP_ROOT)/flow/spare_plan.tcl

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]
set spare_site_h [expr {round(0.270 * $spare_dbu)}]
set spare_clock(clk)  [[$spare_block findBTerm clk] getNet]
set spare_clock(pclk) [[$spare_block findBTerm pclk] getNet]
set spare_scan_en [$spare_block findNet scan_en]
foreach item [list $spare_clock(clk) $spare_clock(pclk) $spare_scan_en] {
  if {$item eq "NULL"} {
    error "spares: clk, pclk or scan_en net not found"
  }
}

set spare_count 0
set spare_tie_nets {}
set spare_dont_touch {}
set spare_ties 0
set spare_flops 0
foreach cluster $spare_clusters {
  lassign $cluster name cx cy reach need gates flops
  # Cells of the cluster, gates first, then flops
  set cells {}
  foreach {function count} $gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list spare_${name}_${function}_$i ${function}_ASAP7_75t_L gate]
    }
  }
  foreach {clock count} $flops {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list spare_${name}_${clock}_$i SDFHx1_ASAP7_75t_L $clock]
    }
  }
  # One tie cell ahead of every group of cells
  set placed {}
  set index 0
  foreach cell $cells {
    if {$index % $spare_tie_group == 0} {
      set tie_index [expr {$index / $spare_tie_group}]
      lappend placed [list spare_${name}_tie_$tie_index TIELOx1_ASAP7_75t_L tie]
    }
    lappend placed $cell
    incr index
  }
  # Compact grid: rows of at most 8 um, each cell followed by a gap of its
  # own width, rows two sites apart
  set row_width [expr {round(8.0 * $spare_dbu)}]
  set rows {}
  set row {}
  set width 0
  foreach cell $placed {
    set w [[spare_master [lindex $cell 1]] getWidth]
    if {$width + 2 * $w > $row_width && [llength $row]} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row [list {*}$cell $width]
    incr width [expr {2 * $w}]
  }
  lappend rows $row
  set x0 [expr {round($cx * $spare_dbu) - $row_width / 2}]
  set y0 [expr {round($cy * $spare_dbu) - [llength $rows] * $spare_site_h}]
  set x0 [expr {max([$spare_core xMin], min($x0, [$spare_core xMax] - $row_width))}]
  set y0 [expr {max([$spare_core yMin], min($y0, [$spare_core yMax] - 2 * [llength $rows] * $spare_site_h))}]
  set tie_net ""
  set row_index 0
  foreach row $rows {
    foreach cell $row {
      lassign $cell inst_name master_name kind offset
      set inst [odb::dbInst_create $spare_block [spare_master $master_name] $inst_name]
      $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + 2 * $row_index * $spare_site_h}]
      $inst setPlacementStatus PLACED
      if {$kind eq "tie"} {
        set tie_net [odb::dbNet_create $spare_block [string map {_tie_ _lo_} $inst_name]]
        [$inst findITerm L] connect $tie_net
        lappend spare_dont_touch $inst
        lappend spare_tie_nets $tie_net
        incr spare_ties
        continue
      }
      if {$kind eq "gate"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend spare_dont_touch $inst
      } else {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $spare_scan_en
        [$inst findITerm CLK] connect $spare_clock($kind)
        set qn [odb::dbNet_create $spare_block ${inst_name}_qn]
        [$inst findITerm QN] connect $qn
        [$inst findITerm SI] connect $qn
        incr spare_flops
      }
      incr spare_count
    }
    incr row_index
  }
}
# A dont_touch net takes no new pin and global_connect passes a dont_touch
# cell by, so the supplies are joined first and dont_touch is set last.
global_connect
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}
foreach inst $spare_dont_touch {
  $inst setDoNotTouch 1
}
puts "spares: $spare_count spare cells ($spare_flops flops) and $spare_ties tie cells in\
  [llength $spare_clusters] clusters"
