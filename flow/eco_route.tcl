# ------------------------------------------------------------------------------
# eco_route.tcl: repair of the last misses on the routed block
# ------------------------------------------------------------------------------

# A stage of its own, from 9_route.odb and its extraction (9_1_eco.spef) to
# 9_2_eco.odb. When the extracted block has no setup, hold or slew miss, the
# routed database goes on unchanged. Slew misses are first met by swapping
# their drivers to the SLVT twin, which changes no wire. Where misses remain,
# every placed cell is locked, the repair adds or resizes cells at extracted
# parasitics, only those cells are legalized, the wires of every net that
# touches them or whose pins changed are taken out, and the incremental
# global route and the detailed router route those nets again, in a session
# of their own (eco_droute.tcl) that is retried when the router stops on a
# pin without access point. The finish
# stage extracts and reports the repaired block. An extraction at the end of
# this session stopped once with STA-0562 (a trial on the r06a database,
# after the database had been written), so this stage no longer extracts.
source $::env(MSP_ROOT)/flow/corners.tcl
set build $::env(FLOW_BUILD)
read_db $build/9_route.odb

set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's choices for congestion and scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block   [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# One read for each corner: one read leaves fast-corner hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_1_eco.spef
}

proc misses {} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
  set slew  [sta::max_slew_violation_count]
  return [list $setup $hold $slew]
}

# Hold under 6 ps counts as a miss, since the block is closed with that
# margin at FF for use inside a top.
set hold_floor 6.0
lassign [misses] setup hold slew
puts [format "eco_route: extracted setup %.1f ps, hold %.1f ps, %d slew misses" $setup $hold $slew]
if {$setup >= 0 && $hold >= $hold_floor && $slew == 0} {
  puts "eco_route: nothing to repair; the routed database goes on unchanged"
  write_db $build/9_2_eco.odb
  exit
}

# ==============================================================================
# Vt swap of the drivers of slew misses
# ==============================================================================

# A driver's SLVT twin has the same outline and pins, so swapping it changes
# no wire: where that ends every miss, the block needs no new routing.
proc slew_miss_drivers {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Where misses remain, the swaps are taken back. In run r06 the SLVT twin of
# a BUFx10 took only 2 ps off a 9 ps slew miss that its 85-load net's wire
# made.
set swapped {}
foreach name [slew_miss_drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
  if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
  puts "eco_route: $name $master -> $twin"
  replace_cell $name $twin
  lappend swapped $name $master
}
if {[llength $swapped]} {
  lassign [misses] setup hold slew
  puts [format "eco_route: after %d Vt swaps, setup %.1f ps, hold %.1f ps, %d slew misses" \
    [expr {[llength $swapped] / 2}] $setup $hold $slew]
  if {$setup >= 0 && $hold >= $hold_floor && $slew == 0} {
    puts "eco_route: the Vt swaps end every miss; no wire changes"
    write_db $build/9_2_eco.odb
    exit
  }
  foreach {name master} $swapped {
    replace_cell $name $master
  }
  puts "eco_route: misses remain, so the Vt swaps are taken back"
}

# ==============================================================================
# Repair with every present cell locked
# ==============================================================================

# Each signal net's pins, to find every net whose connections the repair
# changes (a new buffer's loads, swapped pins), not only those of new cells.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 3 -repair_tns 100
repair_timing -hold -hold_margin [expr {$hold_floor + 2}]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "eco_route: [llength $changed] cells added or resized"

# Where the repair only swapped cells to their twin of another Vt, which has
# the same outline and pins, no wire changes and the block needs no new
# route (run r09's repair was one such swap, and it still routed the whole
# block again in sessions of its own).
proc vt_twin {a b} {
  regsub {_ASAP7_75t_(L|SL)$} $a {} a_base
  regsub {_ASAP7_75t_(L|SL)$} $b {} b_base
  return [expr {$a ne $b && $a_base eq $b_base && [regexp {_ASAP7_75t_(L|SL)$} $a] &&
                [regexp {_ASAP7_75t_(L|SL)$} $b]}]
}
set swaps_only [llength $changed]
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name] || ![vt_twin [dict get $before $name] [[$inst getMaster] getName]]} {
    set swaps_only 0
  }
}
if {$swaps_only} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  lassign [misses] setup hold slew
  puts [format "eco_route: Vt swaps only; setup %.1f ps, hold %.1f ps, %d slew misses; no wire changes" \
    $setup $hold $slew]
  write_db $build/9_2_eco.odb
  exit
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# The wires of every signal net on a changed or moved cell, and of every net
# whose pins changed, are taken out, so that the router connects them anew.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets taken out"

global_route -end_incremental -congestion_report_file $reports/9_2_congestion.rpt
# The detailed route runs in a session of its own (eco_droute.tcl, started
# by route_retry.sh), so that a router stop on a pin without access point
# can be retried from this database.
write_db $build/9_2_grt.odb
