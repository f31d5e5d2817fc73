# ------------------------------------------------------------------------------
# eco_route_hold.tcl: metal-only route of a patch on spares, with every other
# wire held as special wiring in a scratch database
# ------------------------------------------------------------------------------

# The patch stage (ECO_SPARES set) mapped the ECO logic onto the base's spare
# cells and took out the wires of the nets whose pins changed
# (1_patch_nets.txt). The router moves wires of ordinary nets next to the
# ones it routes, whatever their wire type (run r22: the route that held
# every other net by a FIXED path rerouted the same 436 nets in each of its
# tries and left 11 to 20 markers). Here the held nets are no ordinary nets
# at all. The stage runs in three sessions (ECO_HOLD_STEP):
#
#   export  1_patch.odb to DEF, and each routing layer's width and least
#           spacing; eco/def_hold.py then writes 2_hold.def, in which every
#           routed net but the changed ones is a special net of the same
#           shapes, the upper clock nets' segments widened by the clock
#           tree's non-default spacing less the least spacing;
#   route   a scratch database from the kit's LEFs and 2_hold.def: global
#           and detailed route of the changed nets alone, among the special
#           wiring, which the router reads as fixed metal; its markers go to
#           reports/2_route_drc_router.rpt; eco/def_routes.py then takes the
#           changed nets' wires from the routed DEF;
#   splice  1_patch.odb with those wires encoded on the changed nets, and
#           nothing else changed, as 2_route.odb.
#
# The widened clock segments make the router keep the rule's spacing between
# a new wire and an upper clock wire. The rule is not applied where the clock
# net tapers to a pin, as the base's route does not apply it there, and the
# base's own clock-to-rail spacing lies between two pieces of fixed metal,
# which the router does not check.

set build   $::env(ECO_LAYOUT)
set reports $build/reports
set step    $::env(ECO_HOLD_STEP)
set_thread_count $::env(FLOW_THREADS)

if {$step eq "export"} {
  read_db $build/1_patch.odb
  write_def $build/2_hold_in.def
  # Each routing layer's width, least spacing and corner spacing, the last
  # from the kit's LEF58_CORNERSPACING where it applies beside an edge (no
  # CORNERONLY), else 0
  set channel [open $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
  set lef [read $channel]
  close $channel
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $build/2_hold_layers.txt w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set corner 0
    if {[regexp "\nLAYER $name\n(.*?)\nEND $name\n" $lef -> body]
        && [regexp {CORNERSPACING CONVEXCORNER ([^;]*);} $body -> rule]
        && ![string match *CORNERONLY* $rule] && [regexp {SPACING ([0-9.]+)} $rule -> value]} {
      set corner [expr {round($value * $dbu)}]
    }
    puts $channel "$name [$layer getWidth] [$layer getSpacing] $corner"
  }
  close $channel
} elseif {$step eq "route"} {
  source $::env(MSP_ROOT)/eco/eco_lefs.tcl
  read_def $build/2_hold.def
  set block [ord::get_db_block]
  set to_route 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr to_route
    }
  }
  puts "eco_route_hold: $to_route ordinary nets of two pins or more to route"
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_report_file $reports/2_hold_congestion.rpt -allow_congestion -verbose
  detailed_route -output_drc $reports/2_route_drc_router.rpt -droute_end_iter $::env(ECO_HOLD_ITERS) -verbose 1
  write_def $build/2_hold_routed.def

  # Markers: one that names an ordinary net (a changed or released net) is
  # the route's; one between special wiring alone lies between held shapes,
  # which the router does not check against each other, so none is
  # expected. The held signal nets that the route's markers name go to
  # 2_hold_release.txt, for the next try to route again (eco_route_hold.sh);
  # a held clock net is never released.
  set channel [open $reports/2_route_drc_router.rpt]
  set text [read $channel]
  close $channel
  set own 0
  set held_only 0
  set release [dict create]
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set routed 0
    set held {}
    foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} continue
      if {![$net isSpecial]} {
        set routed 1
      } elseif {[$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend held [$net getName]
      }
    }
    if {$routed} {
      incr own
      foreach name $held { dict set release $name 1 }
    } else {
      incr held_only
    }
  }
  file copy -force $reports/2_route_drc_router.rpt $reports/2_route_drc.rpt
  set channel [open $build/2_hold_release.txt w]
  puts -nonewline $channel [join [lmap name [dict keys $release] {string cat $name \n}] ""]
  close $channel
  set channel [open $build/2_hold_markers.txt w]
  puts $channel "$own $held_only"
  close $channel
  puts "eco_route_hold: $own markers on routed nets, $held_only between held wiring alone;\
    [dict size $release] held signal nets named at the route's markers"
} elseif {$step eq "splice"} {
  source $::env(MSP_ROOT)/flow/kit.tcl
  read_db $build/1_patch.odb
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  # Held nets that a try released, and routed again with the changed nets
  set released [dict create]
  set channel [open $build/2_route_released.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} { dict set released $name 1 }
  }
  close $channel
  set channel [open $build/2_hold_routes.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set encoder ""
  set nets 0
  foreach line $lines {
    set words [split $line]
    switch -- [lindex $words 0] {
      NET {
        if {$encoder ne ""} { $encoder end }
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "eco_route_hold: routed net [lindex $words 1] is not in 1_patch.odb"
        }
        if {[$net getWire] ne "NULL"} {
          if {![dict exists $released [$net getName]]} {
            error "eco_route_hold: changed net [$net getName] already has a wire"
          }
          odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        incr nets
      }
      PATH {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} { error "eco_route_hold: unknown layer in '$line'" }
        $encoder newPath $layer ROUTED
      }
      POINT {
        if {[llength $words] == 4} {
          $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
        } else {
          $encoder addPoint [lindex $words 1] [lindex $words 2]
        }
      }
      VIA {
        set via [$tech findVia [lindex $words 1]]
        if {$via eq "NULL"} { error "eco_route_hold: via [lindex $words 1] is no via of the kit" }
        $encoder addTechVia $via
      }
      RECT {
        $encoder addRect {*}[lrange $words 1 4]
      }
      default {
        error "eco_route_hold: unparsed line '$line' in 2_hold_routes.txt"
      }
    }
  }
  if {$encoder ne ""} { $encoder end }

  # Every changed net of two pins or more has a wire now
  set channel [open $build/1_patch_nets.txt]
  set unrouted {}
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  close $channel
  if {[llength $unrouted]} {
    error "eco_route_hold: [llength $unrouted] changed nets without a wire: [lrange $unrouted 0 9]"
  }
  write_db $build/2_route.odb

  # The rule check of the spliced block around the routed nets, with every
  # wire ordinary metal: the scratch route does not hold a new wire to the
  # corner spacing rule against special wiring. One check over the box of
  # the routed nets' cells, 3 um larger on every side; a marker that names a
  # routed net stands if a check in a box of 6 um around it names the same
  # nets (a check over a large box gives markers that a small one does not,
  # eco_clock_drc.tcl). The held signal nets at standing markers go to
  # 2_hold_release.txt, for the next try.
  set dbu [$block getDbUnitsPerMicron]
  set routed_names [dict create]
  set channel [open $build/2_hold_route_nets.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} { dict set routed_names $name 1 }
  }
  close $channel
  set area ""
  dict for {name unused} $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$area eq ""} {
        set area $b
      } else {
        set area [list [expr {min([lindex $area 0], [lindex $b 0])}] [expr {min([lindex $area 1], [lindex $b 1])}] \
          [expr {max([lindex $area 2], [lindex $b 2])}] [expr {max([lindex $area 3], [lindex $b 3])}]]
      }
    }
  }
  if {$area eq ""} {
    error "eco_route_hold: no routed net with a wire to check around"
  }
  set margin [expr {3 * $dbu}]
  set area [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
    [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]]
  drt::check_drc -box $area -output_file $reports/2_route_check.rpt
  proc check_markers {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set found {}
    foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
      set nets {}
      foreach source [regexp -all -inline {net:\S+} [lindex [regexp -inline -line {srcs:.*$} $entry] 0]] {
        lappend nets [string range $source 4 end]
      }
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x1 y1 x2 y2]} {
        error "eco_route_hold: a marker in $report has no box: [string trim $entry]"
      }
      set type [string trim [lindex [split $entry \n] 0]]
      lappend found [list $type [lsort -unique $nets] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
    return $found
  }
  set standing 0
  set clock_standing 0
  set release [dict create]
  set index 0
  set checked [dict create]
  foreach marker [check_markers $reports/2_route_check.rpt] {
    lassign $marker type marker_nets x y
    set ours 0
    foreach name $marker_nets {
      if {[dict exists $routed_names $name]} { set ours 1 }
    }
    if {!$ours} continue
    set key [list $type $marker_nets [format %.3f $x] [format %.3f $y]]
    if {[dict exists $checked $key]} continue
    dict set checked $key 1
    set region [list [expr {round(($x - 3.0) * $dbu)}] [expr {round(($y - 3.0) * $dbu)}] \
      [expr {round(($x + 3.0) * $dbu)}] [expr {round(($y + 3.0) * $dbu)}]]
    set box_report $reports/2_route_check_box_$index.rpt
    incr index
    drt::check_drc -box $region -output_file $box_report
    set stands 0
    foreach local [check_markers $box_report] {
      if {[lindex $local 1] eq $marker_nets} { set stands 1 }
    }
    if {!$stands} {
      puts "eco_route_hold: $type [join $marker_nets { and }] at [format {%.3f %.3f} $x $y] um: not seen in its box, left out"
      continue
    }
    incr standing
    puts "eco_route_hold: $type [join $marker_nets { and }] at [format {%.3f %.3f} $x $y] um: stands"
    foreach name $marker_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $routed_names $name]} continue
      if {[$net getSigType] eq "CLOCK"} {
        incr clock_standing
      } elseif {[$net getSigType] ni {POWER GROUND}} {
        dict set release $name 1
      }
    }
  }
  set channel [open $build/2_hold_release.txt w]
  puts -nonewline $channel [join [lmap name [dict keys $release] {string cat $name \n}] ""]
  close $channel
  set channel [open $build/2_hold_markers.txt w]
  puts $channel "$standing 0"
  close $channel
  puts "eco_route_hold: rule check around the routed nets: $standing markers on routed nets stand\
    ($clock_standing beside a clock wire), [dict size $release] held signal nets named at them"
  set antennas [check_antennas -report_file $reports/2_antennas.rpt]
  puts "eco_route_hold: $nets changed and released nets spliced in ([dict size $released] released),\
    $antennas antenna violations"
  if {$antennas} {
    error "eco_route_hold: $antennas antenna violations, see $reports/2_antennas.rpt"
  }
} else {
  error "eco_route_hold: unknown step '$step'"
}
