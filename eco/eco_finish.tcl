# ------------------------------------------------------------------------------
# eco_finish.tcl: fill, views and report of the ECO block
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/corners.tcl
set build   $::env(ECO_LAYOUT)
set reports $build/reports
read_db $build/2_1_route.odb

set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/views
set started [clock seconds]
source $build/0_base_timing.tcl
source $build/1_patch_figures.tcl

# ==============================================================================
# Fill
# ==============================================================================

# The patch took the base's fill out before routing (1_patch_fill.tcl).
# Each base filler goes back under its own name and in its old place where
# the space is still free, so that the frozen placement finds it unchanged,
# and the sites that are left beside the new cells take new fill.
#
# The filler placer sees no filler as taken space: run after the base's
# fillers were put back, it filled their sites again and overlapped them
# (DPL-0033 in a trial on a placed database). So the placer first fills every
# free site under a prefix of its own, which tells where the space is free;
# a base filler whose whole span lies under that fill goes back, the new
# fillers under it are deleted, and each of their sites that no base filler
# took gets a one-site filler.
source $build/1_patch_fill.tcl
proc restore_fill {fill} {
  global block
  set db   [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set one  [$db findMaster FILLERxp5_ASAP7_75t_L]
  if {[$one getWidth] != $site} {
    error "eco_finish: FILLERxp5_ASAP7_75t_L is not one site wide"
  }
  filler_placement -prefix ECO_FILL_ \
    {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  # The new fill by row: site index -> instance, and its orientation
  set fill_at [dict create]
  set orient_of [dict create]
  set new_width 0
  foreach inst [$block getInsts] {
    if {![string match ECO_FILL_* [$inst getName]]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    dict set orient_of $y [$inst getOrient]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
      dict set fill_at $y $x $inst
    }
    incr new_width [expr {[$box xMax] - [$box xMin]}]
  }
  # Base fillers whose every site is under the new fill go back
  set restored 0
  set back {}
  set freed [dict create]
  set taken [dict create]
  foreach item $fill {
    lassign $item name master_name x y orient
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    for {set s $x} {$s < $x_end} {incr s $site} {
      if {![dict exists $fill_at $y $s]} { set free 0; break }
    }
    if {!$free} continue
    for {set s $x} {$s < $x_end} {incr s $site} {
      set under [dict get $fill_at $y $s]
      dict set freed [$under getName] $under
      dict set taken $y $s 1
    }
    lappend back [list $name $master $x $y $orient]
  }
  # Delete the new fillers under them, keeping their sites
  set holes {}
  dict for {under_name under} $freed {
    set box [$under getBBox]
    for {set s [$box xMin]} {$s < [$box xMax]} {incr s $site} {
      lappend holes [list $s [$box yMin]]
    }
    odb::dbInst_destroy $under
  }
  foreach item $back {
    lassign $item name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "eco_finish: base filler $name cannot be created again"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  # One-site fill where a deleted new filler reached past the base's
  set count 0
  foreach hole $holes {
    lassign $hole x y
    if {[dict exists $taken $y $x]} continue
    set inst [odb::dbInst_create $block $one ECO_FILL_SITE_$count]
    $inst setOrient [dict get $orient_of $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  # Every free site is filled once: the fill's width equals the placer's
  set width 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    incr width [expr {[$box xMax] - [$box xMin]}]
  }
  if {$width != $new_width} {
    error "eco_finish: fill width $width after the base's fillers went back, $new_width filled by the placer"
  }
  puts "eco_finish: $restored of [llength $fill] base fillers back in place, [dict size $freed] placer fillers under them deleted, $count one-site fillers"
  return $restored
}
set restored_fill [restore_fill $base_fill]
global_connect
check_placement -verbose

# ==============================================================================
# Final checks
# ==============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "eco_finish: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/3_antennas.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco_finish: [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco_finish: $unrouted signal nets have no wire"
}

# ==============================================================================
# Database, DEF and netlist
# ==============================================================================

write_db  $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/10_final.v

# ==============================================================================
# Parasitics and timing
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_final.spef
}
report_parasitic_annotation

# ==============================================================================
# Hold swaps
# ==============================================================================

# A top reads hold 4 to 6 ps worse than the block alone (the integration
# notes), so every endpoint keeps 6 ps at FF, as the base's repair stage
# keeps it. The ECO's signal route is new for the whole block and can take a
# base path under that (run r24i: u_resolve.read_base_q[30], +4.5 ps). Such a
# path's gate nearest its endpoint that is SLVT takes its LVT twin, which
# has the same outline and pins, so no wire changes, where the gate's own
# setup slack at SS keeps 20 ps. The swaps are timed here and made on the
# written database in a session of their own (eco_hold_swap.tcl).
set hold_swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 6.0 \
    -group_path_count 100 -endpoint_path_count 1]
  if {![llength $ends]} break
  set swapped 0
  foreach path_end $ends {
    # The path's pins run from the endpoint back to the clock source; the
    # data path ends at the launching register.
    set endpoint [get_full_name [$path_end pin]]
    set done 0
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isSequential]} break
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin_name]} continue
      if {[get_property $pin slack_max] < 20.0} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      lappend hold_swaps [list [$inst getName] $master $twin_name $endpoint]
      puts "eco_finish: hold swap [$inst getName] $master -> $twin_name for $endpoint"
      set done 1
      incr swapped
      break
    }
    if {!$done} {
      puts "eco_finish: no gate to swap on the path to $endpoint"
    }
  }
  if {!$swapped} break
}
set channel [open $build/3_hold_swaps.tcl w]
set pairs {}
foreach item $hold_swaps {
  lappend pairs [lindex $item 0] [lindex $item 2]
}
puts $channel [list set swaps $pairs]
close $channel
if {[llength $hold_swaps]} {
  exec openroad -no_init -exit -log $build/logs/3_hold_swap.log \
    $::env(MSP_ROOT)/eco/eco_hold_swap.tcl >@ stdout 2>@ stderr
}

# ==============================================================================
# Timing
# ==============================================================================

set timing_final {}
foreach corner {slow fast} {
  lappend timing_final [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
}

set pins {}
foreach name $eco_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
      lappend pins $name/[[$iterm getMTerm] getName]
    }
  }
}
foreach name $eco_registers {
  lappend pins $name/D
}
set pin_objects {}
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_finish: the timer has no pin $name"
  }
  lappend pin_objects $pin
}
set eco_final {}
foreach min_max {max min} {
  set worst 1e30
  foreach pin $pin_objects {
    set worst [expr {min($worst, [get_property $pin slack_$min_max])}]
  }
  lappend eco_final $worst
}

sta::with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -through $pin_objects -path_delay max -digits 1
  report_checks -through $pin_objects -path_delay min -digits 1
}
set channel [open $reports/3_final_timing.rpt w]
puts $channel $text
close $channel

# ==============================================================================
# Abstract
# ==============================================================================

# The same abstract as the base's, with the M7 bands open
source $::env(MSP_ROOT)/flow/abstract.tcl

# ==============================================================================
# Report
# ==============================================================================

set markers 0
if {[file exists $reports/2_route_drc.rpt]} {
  set channel [open $reports/2_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set finish_seconds [expr {[clock seconds] - $started}]

set channel [open $reports/eco.rpt w]
puts $channel "Physical ECO of $start_database with the netlist $eco_netlist"
puts $channel ""
puts $channel [format "%-34s %10s" "Figure" "Value"]
puts $channel [format "%-34s %10d" "start instances (fill, taps aside)" $start_count]
puts $channel [format "%-34s %10d" "cells added" $cells_added]
puts $channel [format "%-34s %10d" "spares used" $spares_used]
puts $channel [format "%-34s %10d" "base gates left unloaded" [llength $unloaded_cells]]
puts $channel [format "%-34s %10d" "cells removed" [llength $removed_cells]]
puts $channel [format "%-34s %10d" "base cells moved" $moved_count]
puts $channel [format "%-34s %10d" "moved limit (2%)" [expr {$start_count * 2 / 100}]]
set channel_nets [open $build/1_patch_nets.txt]
set pin_changes [llength [split [string trim [read $channel_nets]] "\n"]]
close $channel_nets
puts $channel [format "%-34s %10d" "nets with changed pins" $pin_changes]
puts $channel [format "%-34s %10d" "detailed route markers" $markers]
puts $channel [format "%-34s %10d" "hold swaps (SLVT to LVT)" [llength $hold_swaps]]
puts $channel [format "%-34s %10d" "patch stage (s)" $patch_seconds]
puts $channel [format "%-34s %10s" "route stage (s)" [expr {[file exists $build/2_route_seconds] ?
  [string trim [exec cat $build/2_route_seconds]] : "n/a"}]]
puts $channel [format "%-34s %10d" "finish stage (s)" $finish_seconds]
puts $channel ""
puts $channel [format "%-26s %10s %10s %10s %10s" "Worst slack (ps)" "SS setup" "SS hold" "FF setup" "FF hold"]
puts $channel [format "%-26s %10.1f %10.1f %10.1f %10.1f" "base, extracted" {*}$timing_before]
puts $channel [format "%-26s %10.1f %10.1f %10.1f %10.1f" "ECO, placed, estimated" {*}$timing_repaired]
puts $channel [format "%-26s %10.1f %10.1f %10.1f %10.1f" "ECO, extracted" {*}$timing_final]
puts $channel ""
puts $channel [format "%-26s %10s %10s" "ECO paths (ps)" "setup" "hold"]
puts $channel [format "%-26s %10.1f %10.1f" "placed, estimated" {*}$eco_repaired]
puts $channel [format "%-26s %10.1f %10.1f" "extracted" {*}$eco_final]
if {[llength $hold_swaps]} {
  puts $channel ""
  puts $channel "Hold swaps (instance, master, twin, endpoint):"
  foreach item $hold_swaps {
    puts $channel "  [join $item { }]"
  }
}
close $channel
puts [exec cat $reports/eco.rpt]
