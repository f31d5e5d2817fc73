# ------------------------------------------------------------------------------
# eco_picture_dump.tcl: the ECO's spares and changed nets, for block_picture.py
# ------------------------------------------------------------------------------

# Reads the ECO database PICTURE_ODB, the patch report PICTURE_REPORT (its
# "Spares used" or "Cells added" list, eco/eco_patch.tcl) and the changed
# nets PICTURE_NETS (1_patch_nets.txt), and writes PICTURE_DUMP: the die, the
# macros, every logic cell as logic, spare (a spare cell not used), used (a
# spare that the ECO took) or added (a cell that the ECO added), and each
# changed net as the centres of its pins, its driver first.
proc give_up {text} {
  puts "eco_picture_dump: $text"
  exit 1
}
foreach variable {PICTURE_ODB PICTURE_REPORT PICTURE_NETS PICTURE_DUMP} {
  if {![info exists ::env($variable)]} {
    give_up "set $variable"
  }
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Used spares: a gate keeps its spare name, a flop takes its register's
set used [dict create]
set channel [open $::env(PICTURE_REPORT)]
set on ""
foreach line [split [read $channel] "\n"] {
  if {[string match "Spares used*" $line]} {
    set on used
    continue
  }
  if {[string match "Cells added:*" $line]} {
    set on added
    continue
  }
  if {[regexp {^\S} $line]} {
    set on ""
  }
  if {$on eq "used" && [regexp {^\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+\S+\s+(\S+)$} $line -> spare master served]} {
    dict set used [expr {[string match SDFH* $master] ? $served : $spare}] used
  }
  if {$on eq "added" && [regexp {^\s+(\S+)\s+(\S+)$} $line -> name master]} {
    dict set used $name added
  }
}
close $channel
if {![dict size $used]} {
  give_up "no spares used and no cells added in $::env(PICTURE_REPORT)"
}

set out [open $::env(PICTURE_DUMP) w]
puts $out "database [file tail $::env(PICTURE_ODB)]"
puts $out "die [microns [$block getDieArea]]"
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro $name [microns [$inst getBBox]]"
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[dict exists $used $name]} {
    set kind [dict get $used $name]
    incr found
  } elseif {[string match spare_* $name]} {
    set kind spare
  } else {
    set kind logic
  }
  puts $out "cell $kind [microns [$inst getBBox]]"
}
if {$found != [dict size $used]} {
  give_up "$found of [dict size $used] used spares or added cells found in $::env(PICTURE_ODB)"
}

set channel [open $::env(PICTURE_NETS)]
set nets 0
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    give_up "changed net $name is not in $::env(PICTURE_ODB)"
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [microns [$iterm getBBox]] x0 y0 x1 y1
    set point [format "%.3f %.3f" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {[$iterm isOutputSignal]} {
      set points [concat $point $points]
    } else {
      lappend points {*}$point
    }
  }
  if {[llength $points] >= 4} {
    puts $out "net $points"
    incr nets
  }
}
close $channel
close $out
puts "eco_picture_dump: [dict size $used] used spares or added cells, $nets changed nets, wrote $::env(PICTURE_DUMP)"
