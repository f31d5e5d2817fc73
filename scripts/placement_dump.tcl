# ------------------------------------------------------------------------------
# placement_dump.tcl: placed cells by unit, for the picture
# ------------------------------------------------------------------------------

# Run from the repository root as:
#   PICTURE_ODB=build/flow/10_final.odb PICTURE_DUMP=build/flow/pictures/placement.txt \
#   openroad -no_init -exit scripts/placement_dump.tcl
# scripts/block_picture.py draws the dump.
#
# Synthesis flattens the design, so only the flops, the clock gates and the
# macros keep the name of their unit (u_alloc.alloc_free_ptr[45]). A logic
# cell without such a name takes the unit of the nearest register or macro
# that it feeds, searched back from their data pins through logic and repair
# buffers. Cells named by a flow stage (clock tree, placement and hold repair,
# port and scan_en buffers) stay in the group "buffer". Taps, end caps and
# fill are left out. Lines are in um:
#   database  file name
#   die    x0 y0 x1 y1
#   macro  name x0 y0 x1 y1
#   cell   unit how x0 y0 x1 y1       how: name, fed or none

proc give_up {text} {
  puts "placement_dump: $text"
  exit 1
}

foreach variable {PICTURE_ODB PICTURE_DUMP} {
  if {![info exists ::env($variable)]} {
    give_up "set $variable"
  }
}
if {![file readable $::env(PICTURE_ODB)]} {
  give_up "$::env(PICTURE_ODB) not found"
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $::env(PICTURE_ODB)"
}
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# Cells by name
# ==============================================================================

set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {TAP_* PHY_EDGE_* FILLER* DECAP*}

set unit_of {}
set macros {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in $physical_types} continue
  set physical 0
  foreach pattern $physical_names {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} continue
  if {[string match spare_* $name]} {
    # Spare cells and their tie cells (flow/spares.tcl)
    dict set unit_of $inst {spare name}
  } elseif {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> unit]} {
    dict set unit_of $inst [list $unit name]
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend logic $inst
  } else {
    dict set unit_of $inst {buffer name}
  }
}
if {![llength $macros]} {
  give_up "no macro in $::env(PICTURE_ODB)"
}

# ==============================================================================
# Logic cells by the registers they feed
# ==============================================================================

# Breadth first from every named cell's data pins, so that a cell goes to
# the unit reached in the fewest steps. Repair buffers are passed through
# and keep their own group.
set is_logic {}
foreach inst $logic {
  dict set is_logic $inst 1
}
set frontier {}
dict for {inst entry} $unit_of {
  lassign $entry unit how
  if {$unit ne "buffer"} {
    lappend frontier [list $inst $unit]
  }
}
set visited {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item inst unit
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[dict exists $visited $driver]} continue
        if {[dict exists $is_logic $driver]} {
          dict set visited $driver 1
          dict set unit_of $driver [list $unit fed]
          lappend next [list $driver $unit]
        } elseif {[regexp {^(place|hold|wire|load_slew|rebuffer|split)[0-9]+$} [$driver getName]]} {
          dict set visited $driver 1
          lappend next [list $driver $unit]
        }
      }
    }
  }
  set frontier $next
}

# Logic that feeds only ports or nothing
set unreached 0
foreach inst $logic {
  if {![dict exists $unit_of $inst]} {
    dict set unit_of $inst {logic none}
    incr unreached
  }
}

# ==============================================================================
# Dump
# ==============================================================================

proc microns {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set out [open $::env(PICTURE_DUMP) w]
puts $out "database [file tail $::env(PICTURE_ODB)]"
puts $out "die [microns [$block getDieArea]]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  puts $out "macro [$inst getName] [microns [$inst getBBox]]"
}
set unplaced 0
set written 0
dict for {inst entry} $unit_of {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  puts $out "cell $entry [microns [$inst getBBox]]"
  incr written
}
close $out
if {$unplaced} {
  give_up "$unplaced cells are not placed"
}
puts "placement_dump: $written cells, [llength $logic] logic cells\
  ([expr {[llength $logic] - $unreached}] by the registers they feed), [llength $macros] macros,\
  wrote $::env(PICTURE_DUMP)"
