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
# Clock gates
# ==============================================================================

# Each pool bank's gate drives the clock pins of its two macros through one
# buffer and the root of its register branch. From the RTL's ICGx1 its output
# slew was 92 ps at SS, which put the macros' clock pins 15 to 35 ps after the
# registers' mean latency (run r03). ICGx4 drives that load with a sharp edge,
# so the macros can be fed at or before the mean (design review R9).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set pool_gate_names {}
foreach inst [$block getInsts] {
  if {![string match {u_pool*.u_gate.u_icg} [$inst getName]]} continue
  $inst swapMaster $gate_master
  lappend pool_gate_names [$inst getName]
}
if {[llength $pool_gate_names] != 4} {
  error "cts: found [llength $pool_gate_names] pool bank clock gates, not 4"
}

# The resolve engine's registers sit behind two gates in series: its own
# gate, and one of five second-level gates behind it. Built by the tree
# builder as a tree of gates, that branch was 100 ps deeper than the free
# registers' tree (run r15a: 73 ps from the engine's gate to the five gates
# through two levels of BUFx12). The engine's gate therefore stands at the
# centre of the five and drives their clock pins directly, and all six are
# ICGx4, so that the branch is only as deep as two gates and one tree.
set resolve_gate [$block findInst u_resolve.u_clock_gate.u_icg]
set inner_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq [[$resolve_gate findITerm GCLK] getNet]} {
    lappend inner_gates $inst
  }
}
if {[llength $inner_gates] != 5} {
  error "cts: found [llength $inner_gates] gates behind the resolve engine's gate, not 5"
}
set sum_x 0
set sum_y 0
foreach inst [concat $resolve_gate $inner_gates] {
  $inst swapMaster $gate_master
}
foreach inst $inner_gates {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
$resolve_gate setLocation [expr {$sum_x / 5}] [expr {$sum_y / 5}]
global_connect
detailed_placement
check_placement -verbose

# ==============================================================================
# Macro clock pins and top clock gates off the tree
# ==============================================================================

# The tree builder would put the 13 macros on a macro tree of their own and
# clock them far from their registers, so their clock pins are taken off and
# hung on the register tree once it is built.
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict set macro_clock [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# The spare flops (flow/spares.tcl) are taken off too, and each is hung on
# the leaf of its nearest register of the same ungated tree once the tree is
# built. As sinks of the builder, the 49 spare flops (36 of them on clk,
# spread over a grid) made the clk tree a level deeper (path depth 5 to 6
# against 4 to 5, trial r22a), which put the free registers 11.7 ps later at
# SS and left no feed for the resolve engine's gate within 15 ps of them.
set spare_clock {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  dict set spare_clock $inst [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $spare_clock] spare flops off the tree until it is built"

# The builder also takes a clock gate's input for a sink with the latency of
# the tree behind it, and balances the two kinds at the root by chains of
# BUFx12: in release 1.0 the free registers sat behind 7 of them and the
# pool gates behind 8 or 9, 32 in all, which set the mean latency at 427 ps
# at SS and missed the gated branches by -46 to +40 ps. Every gate is
# therefore taken off its clock before the tree is built, so that each tree
# holds registers alone, and hung again afterwards: the five second-level
# gates on the engine gate's output, and the five gates on clk at the net
# that lines their registers up with the free ones.
set clock_root [$block findNet clk]
set resolve_clock [[$resolve_gate findITerm GCLK] getNet]
set top_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  set input [$inst findITerm CLK]
  if {[$input getNet] eq $clock_root} {
    lappend top_gates [$inst getName]
  }
  $input disconnect
}
if {[llength $top_gates] != 5} {
  error "cts: found [llength $top_gates] clock gates on clk, not 5"
}

# ==============================================================================
# Clock trees
# ==============================================================================

# The platform's clock wire estimate (51 ohm/um) is far above M5, where the
# trunks run (19 ohm/um), and BUFx12 keeps the levels few. Every tree is
# named, since a gate's output net gets a tree only when listed.
#
# The builder's dummy loads stay. Without them the clk register spread was
# smaller (trial r22c: 32.8 ps at SS after this stage and 36.9 ps at global
# route after the leaf split, against 40.9 and 44.9 ps with them in trial
# r22b, on the same placed block), so the skew target does not need them;
# but the pool banks' trees then came earlier against the free registers,
# and the macro feed search below left four macros out of design review
# R9's window (u_pool2.u_hi.u_ram at -50.8 ps, u_pool0.u_lo.u_ram at -42.2
# ps and u_pool2.u_lo.u_ram at -32.0 ps at SS after this stage, and 9 of 13
# on the routed block of r22c), where with them all 13 were inside it.
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -clk_nets [concat clk pclk $gated_nets] -sink_clustering_enable -repair_clock_nets

# ==============================================================================
# Constraints on the built tree
# ==============================================================================

foreach inst $inner_gates {
  [$inst findITerm CLK] connect $resolve_clock
}

# Each spare flop joins the clock net of the nearest register whose clock
# net reaches the spare's clock port through buffers alone (no clock gate):
# a leaf of the ungated tree of its clock.
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaf_port [dict create]
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaf_port $net]} {
    dict set leaf_port $net [ungated_port $net]
  }
  set port [dict get $leaf_port $net]
  if {$port ne ""} {
    lappend leaf_sinks [list $port $net {*}[$inst getLocation]]
  }
}
dict for {inst clock} $spare_clock {
  lassign [$inst getLocation] x y
  set best ""
  foreach sink $leaf_sinks {
    lassign $sink port net sx sy
    if {$port ne $clock} continue
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the ungated $clock tree for spare flop [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
}
puts "cts: [dict size $spare_clock] spare flops on leaves of their ungated trees"

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
estimate_parasitics -placement

# ==============================================================================
# Tree helpers
# ==============================================================================

proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

# Register clock pins behind a net, through buffers and clock gates
proc sink_pins {root} {
  set pins {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival clk slow]} {
    return ""
  }
  return [expr {1e12 * [dict get $arrival clk slow]}]
}

# {slow ps fast ps}: a pin's clock arrival at both corners
proc corner_arrivals {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
  return [list [expr {1e12 * [dict get $arrival slow]}] [expr {1e12 * [dict get $arrival fast]}]]
}

# {pin {slow ps fast ps}} for every register clock pin of clk
proc register_arrivals {} {
  set arrivals {}
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    dict set arrivals [string map {\\ {}} [sta::get_full_name $pin]] \
      [list [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}]]
  }
  return $arrivals
}

# {slow fast}: the mean arrival over pins, in ps
proc mean_arrivals {arrivals pin_names} {
  set slow 0.0
  set fast 0.0
  foreach pin_name $pin_names {
    lassign [dict get $arrivals $pin_name] s f
    set slow [expr {$slow + $s}]
    set fast [expr {$fast + $f}]
  }
  set count [llength $pin_names]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# {net slow_ps distance_um} for each buffered net of a tree. The macros' own
# nets are no feeds, and the nets into a clock gate feed only other gates.
proc candidate_feeds {root px py {for_gate 0}} {
  global dbu
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" && $for_gate} {
      # The port's own net, ahead of the root buffer, can feed a gate too.
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set arrival [slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          lassign [[$iterm getInst] getLocation] x y
          lappend candidates [list $net $arrival [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
          break
        }
      }
      continue
    }
    if {$driver eq "" || [string match *_clkbuf [[$driver getInst] getName]]} continue
    if {!$for_gate && [drives_gate $net]} continue
    set arrival [slow_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
  }
  return $candidates
}

proc candidate_of {candidates net} {
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq $net} {
      return $candidate
    }
  }
  error "cts: [$net getName] is not a candidate feed"
}

# A feed is chosen by a model of the arrival it gives: the feed's arrival at
# its driver, plus the wire to the load at 0.3 ps/um, plus an offset that
# each load corrects by what the timer then measures. Nearer nets come first,
# and the search widens when none near the load is predicted inside the
# window. Options are {name offset} pairs, so a load can also choose among
# buffer sizes.
set wire_ps_per_um 0.3
proc choose_feed {candidates options aim low high} {
  global wire_ps_per_um
  foreach radius {60.0 120.0 1e9} {
    set best ""
    set best_cost 1e12
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {$distance > $radius} continue
      foreach option $options {
        lassign $option name offset
        set predicted [expr {$arrival + $wire_ps_per_um * $distance + $offset}]
        set cost [expr {abs($predicted - $aim) + 0.05 * $distance}]
        if {$predicted >= $low && $predicted <= $high && $cost < $best_cost} {
          set best [list $net $name]
          set best_cost $cost
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  set best ""
  set best_cost 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    foreach option $options {
      lassign $option name offset
      set cost [expr {abs($arrival + $wire_ps_per_um * $distance + $offset - $aim)}]
      if {$cost < $best_cost} {
        set best [list $net $name]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "cts: no clock net to feed a load"
  }
  return $best
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==============================================================================
# Pool bank register buffers
# ==============================================================================

# A pool macro is clocked from its bank's gate output through its own
# buffer, so the gate output sets the earliest arrival its pins can have.
# Each bank's registers are therefore put behind one more BUFx12 beside the
# gate, which makes the gate output a buffer's delay earlier than the tree
# the builder made behind it.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach gate_name $pool_gate_names {
  set gate [$block findInst $gate_name]
  set gclk [[$gate findITerm GCLK] getNet]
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
}

# ==============================================================================
# Clock gates on the register tree
# ==============================================================================

# Every gate starts on the tree's root net, where its branch is measured.
set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
  error "cts: the tree of clk has no root buffer clkbuf_0_clk"
}
set root_net [[$root_buffer findITerm Y] getNet]
set gated_pins {}
foreach gate_name $top_gates {
  set gate [$block findInst $gate_name]
  [$gate findITerm CLK] connect $root_net
  dict set gate_sinks $gate_name [sink_pins [[$gate findITerm GCLK] getNet]]
}
global_connect
estimate_parasitics -placement

set arrivals [register_arrivals]
foreach gate_name $top_gates {
  set registers {}
  foreach pin [dict get $gate_sinks $gate_name] {
    if {[dict exists $arrivals $pin]} {
      lappend registers $pin
    }
  }
  dict set gate_sinks $gate_name $registers
  lappend gated_pins {*}$registers
}
set gated_set [dict create]
foreach pin $gated_pins { dict set gated_set $pin 1 }
set free_pins {}
foreach pin [dict keys $arrivals] {
  if {![dict exists $gated_set $pin]} {
    lappend free_pins $pin
  }
}
lassign [mean_arrivals $arrivals $free_pins] free_slow free_fast
puts [format "cts: %d free registers, mean %.1f ps at SS, %.1f ps at FF" \
  [llength $free_pins] $free_slow $free_fast]

# The pool gates stay on the root net, since the next level is 50 ps later,
# and each bank's register buffer is sized to meet the free registers' mean
# at SS, down to a delay cell of the HB family where a buffer is too fast. The sizes are tried on all four banks at once and each keeps its
# best, because the step from one size to the next is not monotonic in
# the timer (a weaker buffer gave an earlier branch in run r15c).
set regbuf_sizes {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set pool_best {}
foreach size $regbuf_sizes {
  foreach gate_name $pool_gate_names {
    [$block findInst [string map {. _} $gate_name]_regbuf] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  lassign [mean_arrivals $arrivals $free_pins] free_slow free_fast
  foreach gate_name $pool_gate_names {
    lassign [mean_arrivals $arrivals [dict get $gate_sinks $gate_name]] branch_slow branch_fast
    set error [expr {$branch_slow - $free_slow}]
    puts [format "cts: %s register buffer %s, branch %+.1f ps at SS, %+.1f ps at FF" \
      $gate_name $size $error [expr {$branch_fast - $free_fast}]]
    if {![dict exists $pool_best $gate_name] || abs($error) < abs([lindex [dict get $pool_best $gate_name] 1])} {
      dict set pool_best $gate_name [list $size $error]
    }
  }
}
dict for {gate_name best} $pool_best {
  lassign $best size error
  [$block findInst [string map {. _} $gate_name]_regbuf] swapMaster [[ord::get_db] findMaster $size]
  puts [format "cts: %s register buffer %s, branch %+.1f ps at SS" $gate_name $size $error]
}
estimate_parasitics -placement

# The engine's gate takes the net whose arrival plus its branch latency
# meets the free registers' mean, corrected up to five times by what the
# timer measures. The port's own net, ahead of the root buffer, is a feed
# too, since the engine's branch holds two gates in series.
set resolve_name [$resolve_gate getName]
set best_feed ""
set best_error 1e9
foreach pass {1 2 3 4 5} {
  set arrivals [register_arrivals]
  lassign [mean_arrivals $arrivals $free_pins] free_slow free_fast
  set input [$resolve_gate findITerm CLK]
  lassign [mean_arrivals $arrivals [dict get $gate_sinks $resolve_name]] branch_slow branch_fast
  set error [expr {$branch_slow - $free_slow}]
  puts [format "cts: pass %d, %s branch %+.1f ps at SS, %+.1f ps at FF from %s" $pass \
    $resolve_name $error [expr {$branch_fast - $free_fast}] [[$input getNet] getName]]
  if {abs($error) < abs($best_error)} {
    set best_feed [$input getNet]
    set best_error $error
  }
  if {abs($error) <= 3.0} break
  lassign [pin_centre $input] px py
  set candidates [candidate_feeds $clock_root $px $py 1]
  set current [candidate_of $candidates [$input getNet]]
  set clk_arrival [slow_arrival $resolve_name/CLK]
  set offset [expr {$clk_arrival - [lindex $current 1] - $wire_ps_per_um * [lindex $current 2] + \
    $branch_slow - $clk_arrival}]
  lassign [choose_feed $candidates [list [list "" $offset]] $free_slow \
    [expr {$free_slow - 3.0}] [expr {$free_slow + 3.0}]] feed
  if {$feed eq [$input getNet]} break
  $input disconnect
  $input connect $feed
  estimate_parasitics -placement
}
set input [$resolve_gate findITerm CLK]
if {[$input getNet] ne $best_feed} {
  $input disconnect
  $input connect $best_feed
  estimate_parasitics -placement
}
puts [format "cts: %s on %s, branch %+.1f ps at SS" $resolve_name [$best_feed getName] $best_error]
if {abs($best_error) > 15.0} {
  error "cts: the resolve engine's branch stays [format %+.1f $best_error] ps off the free registers"
}

# Inside the engine, the stage gate drives 920 registers, and its tree is a
# level deeper than those of the other four gates, whose registers came 28
# ps earlier at SS (run r15d); the engine gate's own 56 registers, on a tree
# of their own beside the five gates, came 80 ps earlier. Sizing the four
# gates down made them earlier still, through the lighter load on the engine
# gate's output. Each of those five branches therefore gets one delay cell
# of the kit's HB family between its gate (or the engine gate's output) and
# its tree's root, sized so that its registers meet the free registers'
# mean. These five cells are the only delay cells in the clock trees.
set stage_gate [$block findInst u_resolve.u_stage_gate.u_icg]
set delayed {}
foreach inst $inner_gates {
  if {$inst eq $stage_gate} continue
  dict set delayed [$inst getName] [list [[$inst findITerm GCLK] getNet] \
    [sink_pins [[$inst findITerm GCLK] getNet]]]
}
set inner_set [dict create]
dict for {name branch} $delayed { foreach pin [lindex $branch 1] { dict set inner_set $pin 1 } }
foreach pin [sink_pins [[$stage_gate findITerm GCLK] getNet]] { dict set inner_set $pin 1 }
set own_pins {}
foreach pin [dict get $gate_sinks $resolve_name] {
  if {![dict exists $inner_set $pin]} {
    lappend own_pins $pin
  }
}
dict set delayed $resolve_name [list $resolve_clock $own_pins]

# Each delay cell drives the input of its tree's root buffer, which the
# builder named clkbuf_0_ after the branch's net.
set arrivals [register_arrivals]
dict for {name branch} $delayed {
  lassign $branch net pins
  set root [$block findInst clkbuf_0_[$net getName]]
  if {$root eq "NULL"} {
    error "cts: the branch of [$net getName] has no tree root clkbuf_0_[$net getName]"
  }
  set registers {}
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      lappend registers $pin
    }
  }
  set label [string map {. _} $name]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] ${label}_delay]
  set delay_net [odb::dbNet_create $block ${label}_delayed_clk]
  $delay_net setSigType CLOCK
  [$root findITerm A] disconnect
  [$root findITerm A] connect $delay_net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delay_net
  lassign [$root getLocation] rx ry
  $cell setLocation [expr {$rx - [[$cell getMaster] getWidth]}] $ry
  $cell setPlacementStatus PLACED
  dict set delayed $name [list $cell $registers]
}
set delay_best {}
foreach size {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
  dict for {name branch} $delayed {
    [lindex $branch 0] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  lassign [mean_arrivals $arrivals $free_pins] free_slow free_fast
  dict for {name branch} $delayed {
    lassign [mean_arrivals $arrivals [lindex $branch 1]] branch_slow branch_fast
    set error [expr {$branch_slow - $free_slow}]
    puts [format "cts: %s delay %s, %d registers %+.1f ps at SS, %+.1f ps at FF" \
      $name $size [llength [lindex $branch 1]] $error [expr {$branch_fast - $free_fast}]]
    if {![dict exists $delay_best $name] || abs($error) < abs([lindex [dict get $delay_best $name] 1])} {
      dict set delay_best $name [list $size $error]
    }
  }
}
dict for {name best} $delay_best {
  [lindex [dict get $delayed $name] 0] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "cts: %s delay %s, branch %+.1f ps at SS" $name {*}$best]
}
estimate_parasitics -placement

# A branch still early behind the largest delay cell (the engine gate's
# own registers, 21 ps at SS in run r15e) also takes a weaker root buffer.
dict for {name best} $delay_best {
  if {[lindex $best 1] > -5.0} continue
  set cell [lindex [dict get $delayed $name] 0]
  set root ""
  foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  set best_size [[$root getMaster] getName]
  set best_error [lindex $best 1]
  foreach size {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    $root swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    lassign [mean_arrivals $arrivals $free_pins] free_slow free_fast
    lassign [mean_arrivals $arrivals [lindex [dict get $delayed $name] 1]] branch_slow branch_fast
    set error [expr {$branch_slow - $free_slow}]
    puts [format "cts: %s root %s, branch %+.1f ps at SS, %+.1f ps at FF" \
      $name $size $error [expr {$branch_fast - $free_fast}]]
    if {abs($error) < abs($best_error)} {
      set best_size $size
      set best_error $error
    }
    if {$error > 0.0} break
  }
  $root swapMaster [[ord::get_db] findMaster $best_size]
  puts [format "cts: %s root %s, branch %+.1f ps at SS" $name $best_size $best_error]
}
estimate_parasitics -placement

# ==============================================================================
# Macro clocks on the register tree
# ==============================================================================

# A macro's two clock pins load 50 fF. Each macro gets its own buffer beside
# its pins, and its feed and buffer size are chosen together, so that the
# pins can be placed finer than the 20 to 40 ps between the tree's levels.
# The aim is the centre of the window (15 ps before the registers' mean at
# both corners), which keeps the pins off the late edge where hold from the
# registers into the macros' inputs is shortest. The offsets are each size's
# delay into 50 fF at SS, corrected per macro by what the timer measures.
set macro_options {
  {BUFx16f_ASAP7_75t_L 38.0}
  {BUFx12f_ASAP7_75t_L 42.0}
  {BUFx10_ASAP7_75t_L  46.0}
  {BUFx8_ASAP7_75t_L   52.0}
  {BUFx6f_ASAP7_75t_L  58.0}
  {BUFx4f_ASAP7_75t_L  68.0}
  {BUFx3_ASAP7_75t_L   80.0}
}

proc register_means {} {
  set means [lindex [::clock_arrival::measure clk] 2]
  list [expr {1e12 * [dict get $means slow]}] [expr {1e12 * [dict get $means fast]}]
}

# A macro's error against the aim, in slow-corner ps: the two corners'
# errors averaged, the fast one scaled by the ratio of the means. Empty when
# both corners lie 5 to 25 ps before their mean.
proc macro_error {name mean_slow mean_fast} {
  lassign [corner_arrivals $name/rclk] slow fast
  set early_slow [expr {$mean_slow - $slow}]
  set early_fast [expr {$mean_fast - $fast}]
  if {$early_slow >= 5.0 && $early_slow <= 25.0 && $early_fast >= 5.0 && $early_fast <= 25.0} {
    return ""
  }
  set scale [expr {$mean_slow / $mean_fast}]
  return [expr {((15.0 - $early_slow) + $scale * (15.0 - $early_fast)) / 2}]
}

lassign [register_means] mean_slow mean_fast
set macro_aim [expr {$mean_slow - 15.0}]
dict for {name pins} $macro_clock {
  set inst [$block findInst $name]
  lassign [pin_centre [$inst findITerm rclk]] px py
  set root [$block findNet [dict get $pins rclk]]
  set candidates [candidate_feeds $root $px $py]
  lassign [choose_feed $candidates $macro_options $macro_aim \
    [expr {$macro_aim - 15.0}] [expr {$macro_aim + 15.0}]] feed master

  # The buffer stands in the channel in front of the pins.
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${label}_clkbuf]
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
    feed [$feed getName] correction 0.0]
}
global_connect
estimate_parasitics -placement

# Each macro outside its window corrects its model by the measured error and
# takes a new feed or size, up to eight times. The registers' mean is read
# again each pass, since every feed's new load moves its branch.
foreach pass {1 2 3 4 5 6 7 8} {
  set moved 0
  lassign [register_means] mean_slow mean_fast
  puts [format "cts: macro pass %d, register mean %.1f ps at SS, %.1f ps at FF" $pass $mean_slow $mean_fast]
  dict for {name macro} $macro_clock {
    set error [macro_error $name $mean_slow $mean_fast]
    if {$error eq ""} continue
    set buffer [dict get $macro buffer]
    set input [$buffer findITerm A]
    set arrival [slow_arrival $name/rclk]
    set candidates [candidate_feeds [dict get $macro root] [dict get $macro x] [dict get $macro y]]
    set old [candidate_of $candidates [$input getNet]]
    set master [[$buffer getMaster] getName]
    set predicted [expr {[lindex $old 1] + $wire_ps_per_um * [lindex $old 2] + \
      [lindex [lsearch -inline -index 0 $macro_options $master] 1] + [dict get $macro correction]}]
    set correction [expr {[dict get $macro correction] + $arrival - $predicted}]
    set options {}
    foreach option $macro_options {
      lappend options [list [lindex $option 0] [expr {[lindex $option 1] + $correction}]]
    }
    set aim [expr {$arrival - $error}]
    lassign [choose_feed $candidates $options $aim [expr {$aim - 4.0}] [expr {$aim + 4.0}]] feed new_master
    puts [format "cts: macro pass %d, %s at %.1f ps (%+.1f ps off the aim) from %s by %s, now from %s by %s" \
      $pass $name $arrival $error [[$input getNet] getName] $master [$feed getName] $new_master]
    $input disconnect
    $input connect $feed
    if {$new_master ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $new_master]
    }
    dict set macro_clock $name feed [$feed getName]
    dict set macro_clock $name correction $correction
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
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}
# OpenSTA's report_clock_skew stopped on an assertion on this tree once it
# had been repaired (run r15), so the spread is taken from the registers'
# arrivals instead.
proc report_spread {file} {
  set arrivals [register_arrivals]
  set slow {}
  set fast {}
  dict for {pin corners} $arrivals {
    lappend slow [lindex $corners 0]
    lappend fast [lindex $corners 1]
  }
  set channel [open $file a]
  foreach corner {SS FF} values [list $slow $fast] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "clk registers at %s: earliest %.1f, mean %.1f, latest %.1f ps, spread %.1f ps" \
      $corner $low $mean $high [expr {$high - $low}]]
  }
  close $channel
}
report_stage $reports/7_pre_repair.rpt
report_spread $reports/7_pre_repair.rpt

# ==============================================================================
# Timing repair
# ==============================================================================

# Setup is repaired at both corners at once, with a margin for the change
# from placement estimates to extracted routes. Hold is left to the global
# route stage, whose parasitics are nearer the routed block's: in release
# 1.0 this stage added 953 hold buffers on placement estimates, ahead of the
# 4,019 that global route added with its own margin.
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10 -repair_tns 100
puts "cts: [expr {[llength [$block getInsts]] - $before}] cells from setup repair"

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_macro_clocks $reports/7_macro_clocks_final.rpt $macro_clock
report_stage $reports/7_cts.rpt
report_spread $reports/7_cts.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_hold_paths.rpt

write_db $::env(FLOW_BUILD)/7_cts.odb
