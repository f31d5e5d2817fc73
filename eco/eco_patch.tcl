# ------------------------------------------------------------------------------
# eco_patch.tcl: ECO logic copied into the finished base
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/corners.tcl
set build   $::env(ECO_LAYOUT)
set reports $build/reports
file mkdir $reports
read_db $::env(ECO_START)

set db    [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# The global router follows every edit of this session from the start
# database's guides, so that only the nets that the patch changes get new
# guides and every other net keeps its guides and wires. A new session's
# incremental route sees only its own edits: a global route of the whole
# block in the route stage gave every net new guides, and the detailed
# router then took up every wire (795 violations after its first pass in a
# trial on the r06b database).
if {![grt::have_routes]} {
  error "eco_patch: [file tail $::env(ECO_START)] holds no global route guides"
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set summary {}
source [file join [file dirname [info script]] eco_procs.tcl]

# With ECO_SPARES set, the patch is metal-only: the copied logic is mapped
# onto the base's spare cells (eco_spares.tcl), a base gate that loses its
# loads stays in place, and no cell is added, moved or removed.
set ::spare_mode [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES)}]
set unloaded {}
set spare_used {}
set spare_renamed [dict create]
if {$::spare_mode} {
  source [file join [file dirname [info script]] eco_spares.tcl]
}

# ==============================================================================
# Start database
# ==============================================================================

set start_place [dict create]
foreach inst [$block getInsts] {
  if {[counted $inst]} {
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}
set start_count [dict size $start_place]
set moved_limit [expr {$start_count * 2 / 100}]
note "start database: $start_count instances (fill and taps aside), 2% = $moved_limit"

set pins_before [net_pins $block]

# Signal nets of the start database with two pins or more (clock nets
# aside): the base of the bound on the nets whose wires an ECO may change
set start_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr start_nets
  }
}
note "start database: $start_nets signal nets of two pins or more, 1% = [expr {$start_nets / 100}]"

# ==============================================================================
# Patterns
# ==============================================================================

# Every net of both netlists gets a signature: its value on 2048 patterns of
# the register states, macro outputs and input ports, with registers matched
# by name. Equal signatures mark the same function, so that base nets which
# the ECO logic can reuse are found without gate or net names.
set width 2048
set ::width $width
set ::mask [expr {(1 << $width) - 1}]
expr {srand(20260)}
namespace eval cellfn {}

# ==============================================================================
# ECO netlist
# ==============================================================================

set eco_block [read_netlist_db $::env(ECO_NETLIST_ODB)]

set base_registers [registers $block]
set eco_registers  [registers $eco_block]

# ==============================================================================
# Changed next-state logic
# ==============================================================================

set proof $build/proof
file mkdir $proof
set libs {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    set source [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    set target $proof/${group}_$vt.lib
    exec sh -c "zcat -f $source > $target"
    lappend libs $target
  }
}

lassign [open_endpoints [read_netlist_db $::env(BASE_NETLIST_ODB)] $eco_block changes] \
  endpoint_count changed_endpoints
note "next-state proof: $endpoint_count endpoints, [dict size $changed_endpoints] changed\
  or not proved ([join [dict keys $changed_endpoints] {, }])"

# ==============================================================================
# Signatures
# ==============================================================================

# Half the patterns are random. The other half is shared out between the
# changed endpoints: each share repeats the counterexample of its endpoint
# with one leaf in 32 drawn at random, so that the added cases of a rare
# change (one register address, say) show in the patterns.
set guided {}
dict for {key output} $changed_endpoints {
  lappend guided [counterexample changes $output]
}
set share [expr {[llength $guided] ? ($width / 2) / [llength $guided] : 0}]

evaluate_block $block base_value
evaluate_block $eco_block eco_value
note "signatures: [array size base_value] base nets, [array size eco_value] ECO nets,\
  [llength $guided] counterexamples"

# Base nets that ECO logic may reuse: driven signal nets off the clock tree,
# and not a port's own net, so that every port keeps its buffer as its only
# load or driver (the port buffer's other side carries the same value). In
# the r07e trial eleven APB inputs fed new logic directly, which the
# sign-off command's port_buffers item failed.
set base_index [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![info exists base_value($net)]} continue
  if {[llength [$net getBTerms]]} continue
  if {[driver_of $net] eq ""} continue
  set value $base_value($net)
  if {[strong $value]} {
    dict lappend base_index [key $value] $net
  }
}

# ==============================================================================
# Cone copy
# ==============================================================================

set added {}
set new_flops {}
set name_count 0
set matches [dict create]
set refuted [dict create]

set lost_loads {}
set changed_registers {}

# Registers: new ones, and those whose next state differs
set start_registers $base_registers
set eco_inputs [dict create]
dict for {name eco_inst} $eco_registers {
  set eco_d [[$eco_inst findITerm D] getNet]
  if {[dict exists $start_registers $name]} {
    if {![dict exists $changed_endpoints reg:$name]} continue
    set inst [dict get $start_registers $name]
    if {$base_value([[$inst findITerm CLK] getNet]) != $eco_value([[$eco_inst findITerm CLK] getNet])} {
      error "eco_patch: the ECO changes the clock of $name"
    }
    lappend changed_registers $name
    dict set eco_inputs reg:$name [list [$inst findITerm D] $eco_d]
    if {[resubstitute [$inst findITerm D] $eco_d]} continue
  } else {
    set inst [base_flop $eco_inst]
    dict set eco_inputs reg:$name [list [$inst findITerm D] $eco_d]
  }
  rewire [$inst findITerm D] $eco_d
}

# Macro and clock gate inputs, and output ports
foreach eco_inst [$eco_block getInsts] {
  if {[dict get [master_model [$eco_inst getMaster]] kind] ni {macro gate}} continue
  set inst [$block findInst [$eco_inst getName]]
  foreach eco_iterm [$eco_inst getITerms] {
    set eco_net [$eco_iterm getNet]
    if {![$eco_iterm isInputSignal] || $eco_net eq "NULL"} continue
    set iterm [$inst findITerm [[$eco_iterm getMTerm] getName]]
    set key pin:[$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $changed_endpoints $key]} continue
    note "input [$inst getName]/[[$iterm getMTerm] getName] rewired"
    dict set eco_inputs $key [list $iterm $eco_net]
    rewire $iterm $eco_net
  }
}
foreach eco_bterm [$eco_block getBTerms] {
  if {[$eco_bterm getIoType] ne "OUTPUT"} continue
  set bterm [$block findBTerm [$eco_bterm getName]]
  if {$bterm eq "NULL"} {
    error "eco_patch: the ECO adds port [$eco_bterm getName]"
  }
  set name [$eco_bterm getName]
  if {[string match scan_out* $name] || ![dict exists $changed_endpoints port:$name]} continue
  error "eco_patch: output $name changes, which this stage does not rewire"
}

set base_only {}
dict for {name inst} $start_registers {
  if {![dict exists $eco_registers $name]} {
    lappend base_only $name
  }
}
note "registers: [llength $changed_registers] changed ([join $changed_registers {, }]),\
  [llength $new_flops] new; [llength $base_only] base registers without an ECO twin"

# ==============================================================================
# Dead logic
# ==============================================================================

# Gates left without loads by the rewiring are removed, back through their
# cones. Registers, macros and clock gates stay.
set removed {}

sweep $lost_loads

# ==============================================================================
# Patch check
# ==============================================================================

# Reused nets are chosen by their patterns, which a rare input can fool. The
# patched base is proved against the ECO netlist at every endpoint and at
# every reused net. A reused net that differs is refuted, and the endpoints
# that differ are mapped again without it. After three rounds the rest is
# copied gate by gate.
for {set round 1} {1} {incr round} {
  set pairs [dict create]
  dict for {eco_net net} $matches {
    dict set pairs match:[$eco_net getName] [list $net $eco_net]
  }
  lassign [open_endpoints $block $eco_block patch$round $pairs] endpoint_count open
  set wrong {}
  dict for {key unused} $open {
    if {[string match match:* $key]} {
      dict set refuted [lindex [dict get $pairs $key] 1] 1
    } else {
      lappend wrong $key
    }
  }
  if {![llength $wrong]} break
  if {$round > 4} {
    error "eco_patch: endpoints still differ from the ECO netlist: [join $wrong {, }]"
  }
  set mode [expr {$round < 4 ? "match" : "exact"}]
  note "patch check $round: [llength $wrong] endpoints differ ([join $wrong {, }]),\
    [dict size $refuted] reused nets refuted; mapped again ($mode)"
  array unset mapped match,*
  set matches [dict create]
  set lost_loads {}
  foreach key $wrong {
    if {![dict exists $eco_inputs $key]} {
      error "eco_patch: $key differs from the ECO netlist but was not patched"
    }
    lassign [dict get $eco_inputs $key] iterm eco_net
    rewire $iterm $eco_net $mode
  }
  sweep $lost_loads
}
note "patch check: the next state of all [expr {$endpoint_count - [dict size $pairs]}] endpoints\
  equals the ECO netlist's"
note "[llength $added] cells added before repair, [llength $removed] dead base cells removed"

# ==============================================================================
# Area mapping of the copied logic
# ==============================================================================

if {[remap_copy]} {
  lassign [open_endpoints $block $eco_block remap] endpoint_count open
  if {[dict size $open]} {
    error "eco_patch: after the area mapping, endpoints differ: [join [dict keys $open] {, }]"
  }
  note "area mapping proved at all $endpoint_count endpoints; [llength $added] cells added"
}

# ==============================================================================
# First placement guess
# ==============================================================================

# Each new cell goes to the mean of what it connects to: the driver of each
# input, and every load of each output. Chains of new cells settle after a
# few rounds.
set guess [dict create]
foreach inst $added {
  dict set guess $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set points [neighbours $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set guess $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
dict for {inst point} $guess {
  if {![llength $point]} {
    error "eco_patch: [$inst getName] connects to nothing placed"
  }
}

# ==============================================================================
# Spares
# ==============================================================================

if {$::spare_mode} {
  map_to_spares
  lassign [open_endpoints $block $eco_block spares] endpoint_count open
  if {[dict size $open]} {
    error "eco_patch: on the spares, endpoints differ: [join [dict keys $open] {, }]"
  }
  note "spares: the next state of all $endpoint_count endpoints equals the ECO netlist's\
    with the copied logic on [llength $spare_used] spares"
}

# ==============================================================================
# Clock leaves
# ==============================================================================

set clock_leaves [dict create]
dict for {name inst} $start_registers {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_leaves $net]} {
    dict set clock_leaves $net [list [clock_root $net] {}]
  }
  dict set clock_leaves $net [list [lindex [dict get $clock_leaves $net] 0] \
    [concat [lindex [dict get $clock_leaves $net] 1] [list [centre $inst]]]]
}

# A leaf takes at most four new sinks, to keep its load and skew. A spare
# flop is on its leaf already.
set leaf_added [dict create]
set clock_domain [dict create]
foreach item [expr {$::spare_mode ? {} : $new_flops}] {
  lassign $item inst eco_inst
  set root [clock_root [[$eco_inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "eco_patch: [$eco_inst getName] has no clock root in the ECO netlist"
  }
  set point [dict get $guess $inst]
  set best ""
  set best_distance 0
  dict for {net leaf} $clock_leaves {
    lassign $leaf leaf_root sinks
    if {$leaf_root ne $root} continue
    if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= 4} continue
    foreach sink $sinks {
      set gap [distance $point $sink]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco_patch: no clock leaf for [$inst getName] ([join $root { behind }])"
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_added $best
  dict set clock_domain $inst [lindex $root 0]
  set gating [expr {[llength [lindex $root 1]] ? "behind [join [lindex $root 1] {, }]" : "ungated"}]
  note [format "clock: %s on %s (%s, %s), nearest sink %.1f um" [$inst getName] [$best getName] \
    [lindex $root 0] $gating [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ==============================================================================
# Scan chains
# ==============================================================================

set chains {}
set chain_report [open $::env(ECO_START_CHAINS)]
foreach line [split [read $chain_report] "\n"] {
  if {![regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length first last]} continue
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [next_in_chain $net]] ne "end"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set first_name [[lindex $flops 0] getName]
  set last_name [[lindex $flops end] getName]
  foreach var {first_name last_name} {
    if {[dict exists $spare_renamed [set $var]]} {
      set $var [dict get $spare_renamed [set $var]]
    }
  }
  if {[llength $flops] != $length || $first_name ne $first || $last_name ne $last} {
    error "eco_patch: chain $index traces to [llength $flops] flops, not as its report says"
  }
  lappend chains [list $index $clock $flops]
}
close $chain_report

# A new flop goes into the chain of its clock just ahead of the nearest flop
# on the same leaf, so that the hop sees no skew between branches. A spare
# flop is in its chain already.
foreach item [expr {$::spare_mode ? {} : $new_flops}] {
  set inst [lindex $item 0]
  set leaf [[$inst findITerm CLK] getNet]
  set point [dict get $guess $inst]
  set best ""
  foreach chain $chains {
    lassign $chain index clock flops
    if {$clock ne [dict get $clock_domain $inst]} continue
    foreach flop $flops {
      if {$flop eq $inst} continue
      set same_leaf [expr {[[$flop findITerm CLK] getNet] eq $leaf}]
      set gap [distance $point [expr {[dict exists $guess $flop] ? [dict get $guess $flop] : [centre $flop]}]]
      set rank [list [expr {!$same_leaf}] $gap]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && $gap < [lindex $best_rank 1])} {
        set best [list $index $flop]
        set best_rank $rank
      }
    }
  }
  if {$best eq ""} {
    error "eco_patch: no scan chain on the clock of [$inst getName]"
  }
  lassign $best index next
  set si [$next findITerm SI]
  set before [$si getNet]
  [$inst findITerm SI] connect $before
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]

  set updated {}
  foreach chain $chains {
    lassign $chain chain_index clock flops
    if {$chain_index == $index} {
      set position [lsearch -exact $flops $next]
      set flops [linsert $flops $position $inst]
    }
    lappend updated [list $chain_index $clock $flops]
  }
  set chains $updated
  note "scan: [$inst getName] into chain $index ahead of [$next getName]"
}

set channel [open $reports/eco_scan_chains.rpt w]
foreach chain $chains {
  lassign $chain index clock flops
  puts $channel "chain $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $channel

# ==============================================================================
# Legal placement
# ==============================================================================

set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
if {!$::spare_mode} {
  legalize $added
}

# ==============================================================================
# Timing of the new logic
# ==============================================================================

# Nets whose pins are unchanged keep the base's extracted parasitics; the
# others are estimated from placement. The SPEF is copied without the
# changed nets, since read_spef would take their old wires.
set changed [dict create]
foreach name [changed_nets] {
  dict set changed [string map {\\ {}} $name] 1
}
set source [open $::env(ECO_START_SPEF)]
set target [open $build/1_patch_kept.spef w]
set indices [dict create]
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    if {[dict exists $changed [string map {\\ {}} $name]]} {
      dict set indices $index 1
    }
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    set keep [expr {![dict exists $indices $index]}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target

# The constraints are read only now, so that they find the new registers.
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/1_patch_kept.spef
}

set timing_placed [corner_slacks]
set eco_placed [eco_slacks]
note [format "placed, estimated: setup %.1f / hold %.1f ps at SS, setup %.1f / hold %.1f ps at FF" \
  {*}$timing_placed]
note [format "placed, estimated: ECO paths setup %.1f ps, hold %.1f ps" {*}$eco_placed]
report_checks -through [eco_pins] -path_delay max -group_path_count 5 -digits 1 \
  > $reports/1_patch_setup_paths.rpt
report_checks -through [eco_pins] -path_delay min -group_path_count 5 -digits 1 \
  > $reports/1_patch_hold_paths.rpt

# ==============================================================================
# Repair of the new logic
# ==============================================================================

# Every base cell and net is dont_touch here, so the repair can only size
# new cells and buffer new nets.
set new_cells [dict create]
set new_nets [dict create]
foreach inst $added {
  dict set new_cells $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_nets [$iterm getNet] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net]} {
    $net setDoNotTouch 1
  }
}

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst [[$inst getMaster] getName]
}
# A metal-only patch adds no cell, so it has no repair: its timing is judged
# after the route.
if {!$::spare_mode} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  if {[lindex [eco_slacks] 0] < 5} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
}

set hold_cells 0
for {set round 0} {!$::spare_mode && $round < 8} {incr round} {
  set short [short_endpoints 8]
  if {![llength $short]} break
  foreach pin $short {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    $inst setDoNotTouch 0
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L \
      -buffer_name eco_hold_cell -net_name eco_hold_net
    $inst setDoNotTouch [expr {[lsearch -exact $added $inst] < 0}]
    incr hold_cells
  }
}
if {[llength [short_endpoints 0]]} {
  note "hold: endpoints still short after $hold_cells delay cells: [get_full_name [short_endpoints 0]]"
}

set repair_cells {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    lappend repair_cells $inst
  } elseif {[dict get $before_repair $inst] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $repair_cells {
  dict set guess $inst [centre $inst]
}
if {[llength $repair_cells] || $resized} {
  legalize $repair_cells
}
set added [concat $added $repair_cells]
note "repair: [llength $repair_cells] cells added, $resized new cells resized"

set timing_repaired [corner_slacks]
set eco_repaired [eco_slacks]
note [format "repaired, estimated: setup %.1f / hold %.1f ps at SS, setup %.1f / hold %.1f ps at FF" \
  {*}$timing_repaired]
note [format "repaired, estimated: ECO paths setup %.1f ps, hold %.1f ps" {*}$eco_repaired]

# ==============================================================================
# Fill, moved cells and changed nets
# ==============================================================================

# The block is routed without fill, as the base was: with the base's
# 270,000 fillers in place the router's pin access took twice as long. The
# finish stage puts back each base filler that no new cell overlaps, under
# its own name, and fills the gaps that are left.
set channel [open $build/1_patch_fill.tcl w]
puts $channel "# Generated by eco/eco_patch.tcl: the base's fillers (name, master, x, y, orientation)"
puts $channel [list set base_fill $fill]
close $channel
note "fill: [llength $fill] base fillers out for routing, listed in 1_patch_fill.tcl"
global_connect
check_placement -verbose

set moved {}
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] > $moved_limit} {
  error "eco_patch: [llength $moved] base cells moved, more than 2% ($moved_limit)"
}

# The wires of every net whose pins changed, and of every net on a base
# cell that moved, are taken out, so that the route stage connects them
# anew.
set rerouted [changed_nets]
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $rerouted [$net getName]] < 0} {
      lappend rerouted [$net getName]
    }
  }
}
set channel [open $build/1_patch_nets.txt w]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel

global_route -end_incremental -congestion_report_file $reports/1_patch_congestion.rpt

# A net that the patch did not change must keep its wire. On r22's base,
# two such nets (_27591_ and _27646_, same pins as in the base) came out of
# this stage without a wire, which the route stage on spares would have
# routed anew unlisted. Each net of two pins or more that is not in the
# changed list and has no wire takes its wire back from the start database
# when its connections are the base's; any other stops the stage.
proc connections {net} {
  set found {}
  foreach iterm [$net getITerms] {
    lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  return [lsort $found]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]
set listed [dict create]
foreach name $rerouted {
  dict set listed $name 1
}
set wires_back {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [dict exists $listed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set start_net [$start_block findNet [$net getName]]
  if {$start_net eq "NULL" || [$start_net getWire] eq "NULL" || [connections $net] ne [connections $start_net]} {
    error "eco_patch: net [$net getName] lost its wire but is not among the changed nets"
  }
  set wire [odb::dbWire_create $block 0]
  $wire append [$start_net getWire]
  $wire attach $net
  lappend wires_back [$net getName]
}
odb::dbDatabase_destroy $start_db
note "wires: [llength $wires_back] unchanged nets took their wire back from the start database\
  ([join $wires_back {, }])"
write_db  $build/1_patch.odb

# ==============================================================================
# Report
# ==============================================================================

set flops 0
foreach inst $added {
  if {[dict get [master_model [$inst getMaster]] kind] eq "flop"} {
    incr flops
  }
}
set channel [open $reports/1_patch.rpt w]
puts $channel "ECO patch of [file tail $::env(ECO_START)] with [file tail $::env(ECO_NETLIST_ODB)]"
puts $channel ""
foreach line $summary {
  puts $channel $line
}
puts $channel ""
puts $channel [format "%-28s %8s" "Figure" "Value"]
puts $channel [format "%-28s %8d" "start instances" $start_count]
set cells_added [expr {$::spare_mode ? 0 : [llength $added]}]
puts $channel [format "%-28s %8d" "cells added" $cells_added]
if {$::spare_mode} {
  puts $channel [format "%-28s %8d" "spares used" [llength $spare_used]]
} else {
  puts $channel [format "%-28s %8d" "  of them flops" $flops]
}
puts $channel [format "%-28s %8d" "cells removed" [llength $removed]]
puts $channel [format "%-28s %8d" "base gates left unloaded" [llength $unloaded]]
puts $channel [format "%-28s %8d" "base cells moved" [llength $moved]]
puts $channel [format "%-28s %8d" "moved limit (2%)" $moved_limit]
puts $channel [format "%-28s %8d" "changed nets" [llength $rerouted]]
puts $channel [format "%-28s %8d" "start signal nets" $start_nets]
puts $channel [format "%-28s %8d" "  1% of them" [expr {$start_nets / 100}]]
puts $channel ""
puts $channel [format "%-24s %10s %10s %10s %10s" "Timing (ps)" "SS setup" "SS hold" "FF setup" "FF hold"]
foreach label {"placed, estimated" "repaired, estimated"} \
    slacks [list $timing_placed $timing_repaired] {
  puts $channel [format "%-24s %10.1f %10.1f %10.1f %10.1f" $label {*}$slacks]
}
puts $channel ""
if {$::spare_mode} {
  puts $channel "Spares used (spare, master, x, y in um, distance from the cell's first guess in um, cell or register served):"
  foreach item $spare_used {
    puts $channel "  [join $item { }]"
  }
  puts $channel "Base gates left unloaded, in place as spares:"
  foreach name $unloaded {
    puts $channel "  $name"
  }
  puts $channel "Spares left (function or clock, cluster, count):"
  dict for {key count} [spares_left $block] {
    puts $channel "  $key $count"
  }
} else {
  puts $channel "Cells added:"
  foreach inst $added {
    puts $channel "  [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $channel "Cells removed:"
foreach name $removed {
  puts $channel "  $name"
}
puts $channel "Base cells moved:"
foreach name $moved {
  puts $channel "  $name"
}
close $channel

# Figures for the finish stage's report
set channel [open $build/1_patch_figures.tcl w]
puts $channel [list set start_database $::env(ECO_START)]
puts $channel [list set eco_netlist $::env(ECO_NETLIST_ODB)]
puts $channel [list set start_count $start_count]
puts $channel [list set eco_cells [lmap inst $added {$inst getName}]]
puts $channel [list set cells_added $cells_added]
puts $channel [list set spares_used [llength $spare_used]]
puts $channel [list set unloaded_cells $unloaded]
puts $channel [list set eco_registers [lmap name $changed_registers {[dict get $start_registers $name] getName}]]
puts $channel [list set removed_cells $removed]
puts $channel [list set moved_count [llength $moved]]
puts $channel [list set timing_repaired $timing_repaired]
puts $channel [list set eco_repaired $eco_repaired]
puts $channel [list set patch_seconds [expr {[clock seconds] - $started}]]
close $channel
note "done in [expr {[clock seconds] - $started}] s"
