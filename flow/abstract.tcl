# ------------------------------------------------------------------------------
# abstract.tcl: abstract LEF of the finished block with the M7 bands open
# ------------------------------------------------------------------------------

# Sourced by finish.tcl, and by the ECO revision's finish stage, on the
# finished database with $build, $block and $dbu set; writes
# $build/views/msp.lef.
# ==============================================================================
# Abstract
# ==============================================================================

# The stock abstract obstructs every used layer whole. On M7 the obstruction
# is cut back to the complement of the bands, which the GPU top's buses use.
write_abstract_lef -bloat_occupied_layers $build/views/msp_full.lef

set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set die [$block getDieArea]
set open_x [$die xMin]
set m7_rects {}
foreach band $bands {
  lassign $band x1 x2
  if {$x1 > $open_x} {
    lappend m7_rects [list $open_x $x1]
  }
  set open_x [expr {max($open_x, $x2)}]
}
if {$open_x < [$die xMax]} {
  lappend m7_rects [list $open_x [$die xMax]]
}

set source [open $build/views/msp_full.lef]
set text [read $source]
close $source
set lines {}
set in_obstruction 0
set skip 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\M} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "M7"}]
    if {$skip} {
      lappend lines "    LAYER M7 ;"
      foreach rect $m7_rects {
        lassign $rect x1 x2
        lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
          [expr {double($x1) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      continue
    }
  }
  if {!$skip} {
    lappend lines $line
  }
}
set target [open $build/views/msp.lef w]
puts -nonewline $target [join $lines "\n"]
close $target
