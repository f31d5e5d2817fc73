# ------------------------------------------------------------------------------
# checks.tcl: stage checks that stop the flow
# ------------------------------------------------------------------------------

proc check_supplies {stage} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$stage: $unconnected supply pins unconnected"
  }
}

# check_setup lists the first stages of the reset synchronizers as
# unconstrained, since no clock launches their data. Those endpoints are
# bounded by set_max_delay from the reset pins, so an endpoint with a finite
# setup slack is taken as constrained.
proc check_constraints {stage report} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
      -loops -generated_clocks
  }
  set kept {}
  set bounded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && [llength [get_pins -quiet $name]] == 1
        && [get_property [get_pins $name] slack_max] < 1e20} {
      lappend bounded $name
    } elseif {$name ne "" && ![string match "Warning: There * unconstrained endpoint*" $name]} {
      lappend kept $line
    }
  }
  set channel [open $report w]
  puts $channel "Bounded by set_max_delay alone:"
  foreach name $bounded {
    puts $channel "  $name"
  }
  puts $channel "Other findings of check_setup:"
  puts $channel [join $kept "\n"]
  close $channel
  if {[llength $kept]} {
    puts [join $kept "\n"]
    error "$stage: check_setup is not clean, see $report"
  }
}
