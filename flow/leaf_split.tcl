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

set channel [open $reports/7_1_leaf.rpt w]
puts $channel [join $report \n]
close $channel
write_db $::env(FLOW_BUILD)/7_1_leaf.odb
