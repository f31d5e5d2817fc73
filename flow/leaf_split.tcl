# ------------------------------------------------------------------------------
# leaf_split.tcl: late clock leaves given a driver of their own (7_cts.odb to
# 7_1_leaf.odb)
# ------------------------------------------------------------------------------

# The tree is built on placement estimates, and the registers' arrivals spread
# further once the clock nets are routed: on run r17's tree, the global-route
# estimate gave 67.6 ps of spread at SS against 41 on placement estimates, and
# the routed block 55.2 ps. Most of the late registers sit behind the leaf
# buffers of four level-5 nets (clknet_5_11_0 in the channel between u_base1
# and u_base2, 5_10_0, 5_8_0 and 5_0_0), each driving 9 to 17 late leaves far
# from its driver, while the early side is spread over the whole block.
#
# This stage routes the block globally, measures each leaf net's mean register
# arrival at SS against the mean of all registers, and gives the leaves of one
# parent net that are more than 12 ps late (at least two of them) a buffer of
# their own: a copy of the parent's driver at the late leaves' centroid, fed
# from the net that feeds the parent's driver, so the leaves keep their depth
# but lose the parent's long wire and load. The new buffer is legalised, the
# block is routed again incrementally and the arrivals are measured again
# (7_1_leaf.rpt). On r17's tree this took the global-route spread from 67.6 to
# 40.6 ps at SS and from 61.5 to 40.7 ps at FF.
#
# The global route of this stage is not kept: the global-route stage starts
# again from the database written here. The split is a stage of its own
# because a resizer command after database edits in the same session stops
# with EST-0104 (inconsistent parasitics state).
source $::env(MSP_ROOT)/flow/corners.tcl
read_db $::env(FLOW_BUILD)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# The same layers and adjustment as the global-route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route
estimate_parasitics -global_routing

# Late threshold: a leaf is split off when its registers' mean arrival at SS
# lies more than this many ps after the mean of all registers.
set late_ps 12.0

set report {}
proc note {line} {
  global report
  puts $line
  lappend report $line
}

# Mean arrival at SS of each leaf net's registers, less the mean of all
# registers, and the spread at both corners.
proc leaf_offsets {label} {
  lassign [::clock_arrival::measure clk] name pins means
  set byleaf {}
  set slow {}
  set fast {}
  dict for {pin corners} $pins {
    set t [expr {1e12 * [dict get $corners slow]}]
    lappend slow $t
    lappend fast [expr {1e12 * [dict get $corners fast]}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend byleaf [$net getName] $t
  }
  if {[llength $slow] == 0} {
    error "leaf_split: no register clock arrivals measured"
  }
  set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  note [format "%s: %d registers, SS min %.1f mean %.1f max %.1f ps (spread %.1f), FF spread %.1f ps" \
    $label [llength $slow] [tcl::mathfunc::min {*}$slow] $mean [tcl::mathfunc::max {*}$slow] \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
  set result {}
  dict for {leaf values} $byleaf {
    dict set result $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  }
  return $result
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set before [leaf_offsets "global route, before the split"]

# Late leaves by parent net
set groups {}
dict for {leaf offset} $before {
  if {$offset <= $late_ps || ![string match clknet_leaf_*_clk $leaf]} continue
  set driver [net_driver_inst [$block findNet $leaf]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[$driver findITerm A] getNet]
  dict lappend groups [$parent getName] [list $driver $offset]
}

global_route -start_incremental
set split 0
dict for {parent members} $groups {
  if {[llength $members] < 2} continue
  set parent_net    [$block findNet $parent]
  set parent_driver [net_driver_inst $parent_net]
  if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} continue
  set feed [[$parent_driver findITerm A] getNet]
  set sx 0
  set sy 0
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $members]
  set buffer [odb::dbInst_create $block [$parent_driver getMaster] clkbuf_split_$split]
  set net    [odb::dbNet_create $block clknet_split_${split}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $buffer setPlacementStatus PLACED
  foreach member $members {
    set iterm [[lindex $member 0] findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  note "split $parent: $count leaves to clkbuf_split_$split ([[$parent_driver getMaster] getName]) fed from [$feed getName]"
  incr split
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set after [leaf_offsets "global route, after the split"]
dict for {parent members} $groups {
  foreach member $members {
    set leaf [[[lindex $member 0] findITerm Y] getNet]
    note [format "  %s %s: %+.1f -> %+.1f ps" $parent [$leaf getName] [lindex $member 1] \
      [dict get $after [$leaf getName]]]
  }
}
note "leaf_split: $split buffers added"

# Register (flip-flop) clock pins with a slow edge. The sign-off command holds the clock
# pins' slew to 60 ps at TT. In run r22 the 8 registers of one leaf of the
# resolve engine's gated tree, 7 of them in the channel between u_base3 and
# u_ptr and the leaf's driver east of u_ptr, read 82.9 ps at TT on the routed
# block, its wire 100 um long on M2 and M3 around the macro. On r22's tree
# this stage's global route gave those 8 pins 84.8 to 96.8 ps at SS, and
# every other register clock pin 32.8 ps or less. A leaf with pins over 45
# ps at SS is therefore split: its pins over the limit get a copy of the
# leaf's driver at their centroid, fed from the net that feeds that driver.
set slew_limit 45.0
# Measured on a global route of the whole block, as the global-route stage
# makes it: after the incremental route above, every register clock pin,
# that leaf's too, read under 45 ps (a try of this stage in run r23).
global_route
estimate_parasitics -global_routing
proc slow_pins {limit} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *DF* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend found [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  return $found
}
set slow [slow_pins $slew_limit]
set slew_split 0
if {[dict size $slow]} {
  global_route -start_incremental
  dict for {leaf pins} $slow {
    set driver [net_driver_inst [$block findNet $leaf]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "leaf_split: clock net $leaf has pins over $slew_limit ps at SS and no buffer to copy"
    }
    set feed [[$driver findITerm A] getNet]
    set sx 0
    set sy 0
    foreach item $pins {
      lassign [[[lindex $item 0] getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $pins]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_$slew_split]
    set net    [odb::dbNet_create $block clknet_slew_${slew_split}_[$feed getName]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $buffer setPlacementStatus PLACED
    set worst 0.0
    foreach item $pins {
      set iterm [lindex $item 0]
      set worst [expr {max($worst, [lindex $item 1])}]
      $iterm disconnect
      $iterm connect $net
    }
    note [format "slew split %s: %d pins up to %.1f ps at SS to clkbuf_slew_%d (%s) fed from %s" \
      $leaf $count $worst $slew_split [[$driver getMaster] getName] [$feed getName]]
    incr slew_split
  }
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_route
  estimate_parasitics -global_routing
  leaf_offsets "global route, after the slew split"
}
set left [slow_pins $slew_limit]
note "leaf_split: $slew_split buffers added for slew, [dict size $left] clock nets with pins over $slew_limit ps at SS left"
if {[dict size $left]} {
  error "leaf_split: clock pins over $slew_limit ps at SS remain on [dict keys $left]"
}

set channel [open $reports/7_1_leaf.rpt w]
puts $channel [join $report \n]
close $channel
write_db $::env(FLOW_BUILD)/7_1_leaf.odb
