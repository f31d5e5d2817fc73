# ------------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/kit.tcl
read_db $::env(FLOW_BUILD)/5_2_place.odb
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ==============================================================================
# Flops by clock domain
# ==============================================================================

# A flop's clock is found by walking back from its CLK pin through the clock
# gates (GCLK from CLK) and any buffer or inverter to a clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set domain(clk)  {}
set domain(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from no clock port"
  }
  lassign [$inst getLocation] x y
  lappend domain($port) [list $inst $x $y]
}
puts "scan_stitch: [llength $domain(clk)] clk flops, [llength $domain(pclk)] pclk flops"

# ==============================================================================
# Order by location
# ==============================================================================

# Flops are taken in horizontal bands of eight rows, west to east in one band
# and east to west in the next, so that each hop is short. A hop between two
# clock branches would see their skew, so the flops of each gated branch are
# ordered as a group of their own and the groups follow each other from south
# to north. The clk order is then cut into eight chains of equal length.
set band [expr {8 * 270}]

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set insts {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend insts [lindex $item 2]
  }
  return $insts
}

proc branch_order {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -integer -index 0 $ranked] {
    set order [concat $order [serpentine [lindex $group 1] $band]]
  }
  return $order
}

set clk_order [branch_order $domain(clk) $band]
set chains {}
set count [llength $clk_order]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last  [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [lrange $clk_order $first $last]
}
lappend chains [branch_order $domain(pclk) $band]

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. The last other flop of the chain moves to its end.
set fixed {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [string match *stage1_q* [[lindex $flops $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  lappend fixed [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}
set chains $fixed

# ==============================================================================
# Stitching
# ==============================================================================

# Each SI takes the QN of the flop before it, or the chain's scan_in port. The
# last QN drives the buffer in front of scan_out, whose input was tied low.
set report [open $::env(FLOW_BUILD)/reports/6_scan_chains.rpt w]
set index 0
foreach flops $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] has no port buffer"
  }
  set input [$out_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$index < 8 ? "clk" : "pclk"}]
  puts $report "chain $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "scan_stitch: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $report

# ==============================================================================
# Repair and legal placement
# ==============================================================================

# The ports' nets to the chain ends are long, so the scan nets get the same
# slew and capacitance margins as the placed design.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

global_connect
detailed_placement
check_placement -verbose
write_db $::env(FLOW_BUILD)/6_scan.odb
