# ------------------------------------------------------------------------------
# cts.tcl: clock trees, macro clocks and timing repair
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/corners.tcl
read_db $::env(FLOW_BUILD)/6_scan.odb
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's choices for congestion and scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# ==============================================================================
# Port buffers
# ==============================================================================

# Every port that switches meets a buffer of its own at its pin before any
# logic. buffer_ports leaves out the clocks, which the tree roots at its own
# buffer, and scan_en, which is held by case analysis in this SDC; scan_en
# gets its buffer by insert_buffer.
proc unbuffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

puts "cts: [llength [unbuffered_ports $block]] ports without a buffer"
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port [unbuffered_ports $block] {
  set bterm [$block findBTerm $port]
  if {[$bterm getIoType] ne "INPUT"} {
    error "cts: output $port has no buffer after buffer_ports"
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_port_buf
}
if {[llength [unbuffered_ports $block]]} {
  error "cts: ports still without a buffer: [unbuffered_ports $block]"
}

# ==============================================================================
# Pool bank clock gates
# ==============================================================================

# Each pool bank's gate drives the clock pins of its two macros through one
# buffer and the root of its register branch. From the RTL's ICGx1 its output
# slew was 92 ps at SS, which put the macros' clock pins 15 to 35 ps after the
# registers' mean latency (run r03). ICGx4 drives that load with a sharp edge,
# so the macros can be fed at or before the mean (design review R9).
set pool_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set pool_gates 0
set pool_gate_names {}
foreach inst [$block getInsts] {
  if {![string match {u_pool*.u_gate.u_icg} [$inst getName]]} continue
  $inst swapMaster $pool_gate_master
  lappend pool_gate_names [$inst getName]
  incr pool_gates
}
if {$pool_gates != 4} {
  error "cts: found $pool_gates pool bank clock gates, not 4"
}
global_connect
detailed_placement
check_placement -verbose

# ==============================================================================
# Macro clock pins off the tree
# ==============================================================================

# The tree builder would put the 13 macros on a macro tree of their own and
# clock them far from their registers. Their clock pins are taken off before
# the tree is built and hung on the register tree after it.
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict set macro_clock [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# ==============================================================================
# Clock trees
# ==============================================================================

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# trunks run (19 ohm/um), and BUFx12 keeps the levels few.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
estimate_parasitics -placement

# ==============================================================================
# Macro clocks on the register tree
# ==============================================================================

# A macro's two clock pins load 50 fF, which would slow any leaf that took
# them. Each macro gets its own BUFx16f beside its pins, fed from the net of its
# own branch whose arrival puts the pins about 15 ps before the registers'
# mean latency at the slow corner, never after it.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival clk slow]} {
    return ""
  }
  return [expr {1e12 * [dict get $arrival clk slow]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A feed is chosen by a model of the macro's pin arrival: the feed's arrival
# at its driver, plus the wire to the macro's buffer and the buffer itself.
# The model starts from 0.3 ps/um and 38 ps (BUFx16f into 50 fF at SS) and is
# corrected for each macro by what the timer then measures at its pins, so
# the choice converges on the branch that puts the pins in their window.
set wire_ps_per_um 0.3
# The delay chains and the nets into a clock gate set the latency of the gated
# branches, so a macro's buffer on them would move those branches: they are
# never a feed.
proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A clock gate's own feed (for_gate) may be any net of the tree above it.
proc candidate_feeds {root px py {for_gate 0}} {
  global dbu
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *_clkbuf [[$driver getInst] getName]]} continue
    if {!$for_gate && ([string match delaybuf_* [[$driver getInst] getName]] || [drives_gate $net])} continue
    set arrival [slow_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
  }
  return $candidates
}

# Nearer nets come first; the search widens when none near the macro is
# predicted inside the window.
proc choose_feed {candidates offset aim low high} {
  global wire_ps_per_um
  foreach radius {60.0 120.0 1e9} {
    set best ""
    set best_cost 1e12
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {$distance > $radius} continue
      set predicted [expr {$arrival + $wire_ps_per_um * $distance + $offset}]
      set cost [expr {abs($predicted - $aim) + 0.05 * $distance}]
      if {$predicted >= $low && $predicted <= $high && $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  # No net is predicted inside the window: take the one nearest the aim.
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set cost [expr {abs($arrival + $wire_ps_per_um * $distance + $offset - $aim)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no clock net to feed a macro"
  }
  return $best
}

proc candidate_of {candidates net} {
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq $net} {
      return $candidate
    }
  }
  error "cts: [$net getName] is not a candidate feed"
}

# {slow ps fast ps}: a pin's clock arrival at both corners
proc corner_arrivals {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
  return [list [expr {1e12 * [dict get $arrival slow]}] [expr {1e12 * [dict get $arrival fast]}]]
}

proc mean_slow_arrival {pin_names} {
  set sum 0.0
  foreach pin_name $pin_names {
    set sum [expr {$sum + [slow_arrival $pin_name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Buffers left without a load once a feed has moved are taken out, up the
# chain that fed it.
proc remove_unloaded_buffers {net} {
  global block
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    puts "cts: removing [$inst getName], which no longer drives a load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# ==============================================================================
# Pool bank gates moved up the tree
# ==============================================================================

# A pool macro is clocked from its bank's gate output through its own buffer,
# so the gate output sets the earliest arrival its pins can have: in run r05
# they came 0 to 8 ps after the registers' mean at SS. Each bank's registers
# are therefore put behind one more BUFx12 just below the gate, and the gate
# takes a feed from further up the tree that is earlier by what that buffer
# adds. The bank's registers keep their latency, and the gate output, which
# the macros' buffers hang on, comes a buffer's delay earlier. The feed is
# chosen by the same arrival model as the macros' feeds, and corrected until
# the registers' branch is within 3 ps of where the tree builder put it.
set clock_root [$block findNet clk]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
# A macro's buffer drives its two clock pins (50 fF) and is BUFx16f, which
# takes 38 ps into that load at SS against 48 ps for BUFx12. With BUFx12, the
# macros of pool bank 0 stayed 11 ps after the aim on their gate's output,
# the earliest net they can take.
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach gate_name $pool_gate_names {
  set gate [$block findInst $gate_name]
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set branch_before [mean_slow_arrival $loads]
  set old_feed [[$gate findITerm CLK] getNet]

  # The registers' buffer stands beside the gate.
  set label [string map {. _} $gate_name]
  set buffer [odb::dbInst_create $block $buffer_master ${label}_regbuf]
  set branch [odb::dbNet_create $block ${label}_regclk]
  $branch setSigType CLOCK
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect $gclk
  [$buffer findITerm Y] connect $branch
  lassign [$gate getLocation] gx gy
  $buffer setLocation [expr {$gx + [[$gate getMaster] getWidth]}] $gy
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement

  set pin_box [[$gate findITerm CLK] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_error 1e9
  set best_feed ""
  foreach pass {1 2 3 4 5} {
    set error [expr {[mean_slow_arrival $loads] - $branch_before}]
    set clk_arrival [slow_arrival $gate_name/CLK]
    puts [format "cts: %s pass %d, branch %+.1f ps, gate clock %.1f ps from %s" \
      $gate_name $pass $error $clk_arrival [[[$gate findITerm CLK] getNet] getName]]
    if {abs($error) < abs($best_error)} {
      set best_error $error
      set best_feed [[$gate findITerm CLK] getNet]
    }
    if {abs($error) <= 3.0 || $pass == 5} break
    set candidates [candidate_feeds $clock_root $px $py 1]
    set current [candidate_of $candidates [[$gate findITerm CLK] getNet]]
    set offset [expr {$clk_arrival - [lindex $current 1] - $wire_ps_per_um * [lindex $current 2]}]
    set aim [expr {$clk_arrival - $error}]
    set feed [choose_feed $candidates $offset $aim [expr {$aim - 3.0}] [expr {$aim + 3.0}]]
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
  }

  # The arrival model can settle on a feed that stays a few ps outside the
  # 3 ps window (6.4 ps for pool bank 3 after the scan enable tree came in).
  # The best feed seen then stays, as long as the registers' branch is within
  # 10 ps of the tree's latency.
  if {abs($error) > 3.0} {
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $best_feed
    estimate_parasitics -placement
    if {abs($best_error) > 10.0} {
      error "cts: $gate_name's branch stays [format %+.1f $best_error] ps off the tree's latency"
    }
    puts [format "cts: %s keeps its best feed %s, branch %+.1f ps" $gate_name [$best_feed getName] $best_error]
  }
  remove_unloaded_buffers $old_feed
  dict set pool_gate_feed $gate_name [[[$gate findITerm CLK] getNet] getName]
}
estimate_parasitics -placement

# The window: at the registers' mean latency or up to 30 ps before it, at
# both corners. The feeds aim at 15 ps before it and are taken again until
# the pins are 3 to 27 ps before it at both, which leaves room for the change
# from placement estimates to extracted routes.
set mean_slow     [expr {1e12 * [dict get [lindex [::clock_arrival::measure clk] 2] slow]}]
set mean_fast     [expr {1e12 * [dict get [lindex [::clock_arrival::measure clk] 2] fast]}]
set macro_aim     [expr {$mean_slow - 15.0}]
set macro_low     [expr {$mean_slow - 30.0}]
set macro_high    $mean_slow

dict for {name pins} $macro_clock {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm rclk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root [$block findNet [dict get $pins rclk]]
  set candidates [candidate_feeds $root $px $py]
  set offset 38.0
  set feed [choose_feed $candidates $offset $macro_aim $macro_low $macro_high]

  # The buffer stands in the channel in front of the pins.
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block $macro_buffer_master ${label}_clkbuf]
  set net [odb::dbNet_create $block ${label}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  set west [expr {$px < [lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
  $buffer setLocation [expr {$px + ($west ? -3 : 2) * $dbu}] $py
  $buffer setPlacementStatus PLACED
  dict set macro_clock $name [dict create root $root x $px y $py buffer $buffer \
    feed [$feed getName] offset $offset]
}
global_connect
estimate_parasitics -placement

# Each macro outside its window corrects its own offset by the measured error
# and takes a new feed, up to six times. The candidates' arrivals are read
# again each pass, since every feed's new load moves its branch.
proc macro_window {} {
  global mean_slow mean_fast macro_aim macro_low macro_high
  set means      [lindex [::clock_arrival::measure clk] 2]
  set mean_slow  [expr {1e12 * [dict get $means slow]}]
  set mean_fast  [expr {1e12 * [dict get $means fast]}]
  set macro_aim  [expr {$mean_slow - 15.0}]
  set macro_low  [expr {$mean_slow - 30.0}]
  set macro_high $mean_slow
}

# A macro's error against the aim of 15 ps before the mean, in slow-corner ps:
# the two corners' errors averaged, the fast one scaled by the ratio of the
# means. Empty when both corners lie 3 to 27 ps before their mean.
proc macro_error {name} {
  global mean_slow mean_fast
  lassign [corner_arrivals $name/rclk] slow fast
  set early_slow [expr {$mean_slow - $slow}]
  set early_fast [expr {$mean_fast - $fast}]
  if {$early_slow >= 3.0 && $early_slow <= 27.0 && $early_fast >= 3.0 && $early_fast <= 27.0} {
    return ""
  }
  set scale [expr {$mean_slow / $mean_fast}]
  return [expr {((15.0 - $early_slow) + $scale * (15.0 - $early_fast)) / 2}]
}

foreach pass {1 2 3 4 5 6} {
  set moved 0
  # The macros' loads move the registers' mean too, so it is read again.
  macro_window
  puts [format "cts: pass %d, register mean %.1f ps" $pass $mean_slow]
  dict for {name macro} $macro_clock {
    set error [macro_error $name]
    if {$error eq ""} continue
    set arrival [slow_arrival $name/rclk]
    set candidates [candidate_feeds [dict get $macro root] [dict get $macro x] [dict get $macro y]]
    set input [[dict get $macro buffer] findITerm A]
    set old [candidate_of $candidates [$input getNet]]
    set offset [expr {$arrival - [lindex $old 1] - $wire_ps_per_um * [lindex $old 2]}]
    # The aim moves by the averaged error, and the pins must stay inside the
    # slow window.
    set aim [expr {$arrival - $error}]
    set feed [choose_feed $candidates $offset $aim [expr {$aim - 6.0}] [expr {$aim + 6.0}]]
    puts [format "cts: pass %d, %s at %.1f ps (%+.1f ps off the aim) from %s, now from %s" \
      $pass $name $arrival $error [[$input getNet] getName] [$feed getName]]
    $input disconnect
    $input connect $feed
    dict set macro_clock $name feed [$feed getName]
    dict set macro_clock $name offset $offset
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}

# A pool macro can be no earlier than its bank's gate output plus its buffer.
# Hanging its pins on the gate output directly was tried and put them 60 to
# 95 ps later, since the gate stands some 20 um from the pins and then drives
# the wire and 50 fF itself, so each keeps its buffer.

# Macro clock arrivals against the registers' mean latency, at each corner
proc report_macro_clocks {file macro_clock} {
  lassign [::clock_arrival::measure clk] name pins means
  set channel [open $file w]
  puts $channel [format "%-20s %-36s %8s %8s %8s %8s" macro feed slow_ps mean_ps fast_ps mean_ps]
  sta::worst_slack_cmd max
  dict for {name macro} $macro_clock {
    set vertex [lindex [[get_pins $name/rclk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
    puts $channel [format "%-20s %-36s %8.1f %8.1f %8.1f %8.1f" $name [dict get $macro feed] \
      [expr {1e12 * [dict get $arrival slow]}] [expr {1e12 * [dict get $means slow]}] \
      [expr {1e12 * [dict get $arrival fast]}] [expr {1e12 * [dict get $means fast]}]]
  }
  close $channel
}
report_macro_clocks $reports/7_macro_clocks.rpt $macro_clock

proc report_stage {file} {
  sta::with_output_to_variable text {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}
report_stage $reports/7_pre_repair.rpt

# ==============================================================================
# Timing repair
# ==============================================================================

# Setup and hold are repaired at both corners at once. The margins cover the
# change from placement estimates to extracted routes.
# Hold buffers may also be the kit's HB delay cells, which give more delay
# for their area than BUFx2 and so keep the count down in the macro channels.
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10 -repair_tns 100
set after_setup [llength [$block getInsts]]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
set after_hold [llength [$block getInsts]]
puts "cts: [expr {$after_setup - $before}] cells from setup repair, [expr {$after_hold - $after_setup}] hold buffers"

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_macro_clocks $reports/7_macro_clocks_final.rpt $macro_clock
report_stage $reports/7_cts.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_hold_paths.rpt

write_db $::env(FLOW_BUILD)/7_cts.odb
