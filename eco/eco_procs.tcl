# ------------------------------------------------------------------------------
# eco_procs.tcl: netlist compare, cone copy and placement procs
# ------------------------------------------------------------------------------

# ==============================================================================
# Notes
# ==============================================================================

proc note {text} {
  global summary
  puts "eco_patch: $text"
  lappend summary $text
}

# ==============================================================================
# Start database
# ==============================================================================

# The frozen placement is judged on logic cells and macros; fill and taps
# are not counted.
proc counted {inst} {
  expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}
}

# Pins of each signal net, to find every net whose connections change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $slacks
}

# ==============================================================================
# Cell functions
# ==============================================================================

proc random_pattern {} {
  global width
  set value 0
  for {set bit 0} {$bit < $width} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * 1073741824)}]
  }
  return [expr {$value & $::mask}]
}

# A flop keeps its register's name; the mapper's suffix ($_DFF_P_ and the
# like) may differ between the two netlists.
proc register_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# kind: comb (outputs with a function), flop, gate (clock gate), macro, none
proc master_model {master} {
  global models
  set name [$master getName]
  if {[info exists models($name)]} {
    return $models($name)
  }
  set outputs {}
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set model [list kind macro outputs $outputs]
  } elseif {![llength $outputs]} {
    set model [list kind none]
  } elseif {[string match ICG* $name]} {
    set model [list kind gate outputs $outputs]
  } else {
    set cell [sta::find_liberty_cell $name]
    set functions {}
    foreach pin $outputs {
      set function ""
      if {$cell ne "NULL" && $cell ne ""} {
        set port [$cell find_liberty_port $pin]
        if {$port ne "NULL" && $port ne ""} {
          set function [$port function]
        }
      }
      # A flop's output follows an internal pin (IQN)
      set internal [expr {$function eq ""}]
      foreach item [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$item ni $inputs} {
          set internal 1
        }
      }
      if {$internal} {
        set functions {}
        break
      }
      lappend functions $pin [function_proc $name $pin $function]
    }
    if {[llength $functions] == 2 && [lindex $functions 1 1] eq [string trim $function "()"]} {
      set model [list kind comb functions $functions follows $function]
    } elseif {[llength $functions]} {
      set model [list kind comb functions $functions]
    } elseif {[lsearch -exact $inputs CLK] >= 0} {
      set model [list kind flop outputs $outputs]
    } else {
      error "eco_patch: $name has an output without a function"
    }
  }
  set models($name) $model
  return $model
}

# A Liberty function becomes a proc on whole patterns: ! * + ^ map to
# ~ & | ^, and the result is cut back to the pattern width.
proc function_proc {cell pin function} {
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&} body
  regsub -all {\m1\M} $body {$::mask} body
  set body [string map {! ~ * & + |} $body]
  set name ::cellfn::${cell}_$pin
  proc $name $inputs "expr {($body) & \$::mask}"
  return [list $name $inputs]
}

# ==============================================================================
# Net values
# ==============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc evaluate_comb {inst model value_var queue_var} {
  upvar 1 $value_var value $queue_var queue
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? 0 : $value($net)}]
  }
  foreach {pin function} [dict get $model functions] {
    lassign $function name inputs
    set args {}
    foreach input $inputs {
      lappend args [expr {[dict exists $pins $input] ? [dict get $pins $input] : 0}]
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      set value($net) [$name {*}$args]
      lappend queue $net
    }
  }
}

# Name of a net that is a leaf of the next-state logic, else ""
proc leaf_key {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port:[$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set pin  [[$driver getMTerm] getName]
  switch [dict get [master_model [$inst getMaster]] kind] {
    comb    {return ""}
    flop    {return reg:[register_name [$inst getName]]/$pin}
    default {return pin:[$inst getName]/$pin}
  }
}

# Values of every signal net of a block, by propagation from the leaves.
# scan_en is held low, as in the functional mode.
proc evaluate_block {block value_var} {
  upvar #0 $value_var value
  array unset value
  set queue {}
  set pending [dict create]

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set key [leaf_key $net]
    if {$key eq "port:scan_en"} {
      set value($net) 0
    } elseif {[regexp {^reg:(.*)/QN$} $key -> register]} {
      set value($net) [expr {~[leaf_value reg:$register] & $::mask}]
    } elseif {[regexp {^reg:(.*)/Q$} $key -> register]} {
      set value($net) [leaf_value reg:$register]
    } elseif {$key ne ""} {
      set value($net) [leaf_value $key]
    } elseif {[driver_of $net] eq ""} {
      set value($net) 0
    } else {
      continue
    }
    lappend queue $net
  }
  foreach inst [$block getInsts] {
    set model [master_model [$inst getMaster]]
    if {[dict get $model kind] ne "comb"} continue
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr count
      }
    }
    if {$count == 0} {
      evaluate_comb $inst $model value queue
    } else {
      dict set pending $inst $count
    }
  }

  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![dict exists $pending $inst]} continue
        set count [expr {[dict get $pending $inst] - 1}]
        if {$count == 0} {
          dict unset pending $inst
          evaluate_comb $inst [master_model [$inst getMaster]] value next
        } else {
          dict set pending $inst $count
        }
      }
    }
    set queue $next
  }
  if {[dict size $pending]} {
    error "eco_patch: [dict size $pending] cells of [$block getName] on a combinational loop"
  }
}

proc key {value} {
  format %llx $value
}

# Patterns with few ones or few zeros can match by chance, so such nets are
# copied and never reused.
proc strong {value} {
  set ones [string length [string map {0 "" 1 x 2 x 4 x 8 x 3 xx 5 xx 6 xx 9 xx a xx c xx
    7 xxx b xxx d xxx e xxx f xxxx} [format %llx $value]]]
  expr {$ones >= 24 && $ones <= $::width - 24}
}

# ==============================================================================
# ECO netlist
# ==============================================================================

proc read_netlist_db {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  return [[$netlist_db getChip] getBlock]
}

# Registers of both netlists by name
proc registers {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[dict get [master_model [$inst getMaster]] kind] eq "flop"} {
      dict set found [register_name [$inst getName]] $inst
    }
  }
  return $found
}

# ==============================================================================
# Changed next-state logic
# ==============================================================================

# Random patterns miss a change that only a rare input shows, such as one
# register address of twelve bits. Every endpoint is therefore proved: both
# synthesized netlists become next-state logic between named leaves, and
# ABC's SAT sweeping of their miter leaves an output at zero only where the
# two agree. An output left open counts as changed, which costs cells but
# never function.
proc endpoints {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set kind [dict get [master_model [$inst getMaster]] kind]
    if {$kind eq "flop"} {
      dict set found reg:[register_name [$inst getName]] [[$inst findITerm D] getNet]
    } elseif {$kind in {macro gate}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set found pin:[$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict set found port:[$bterm getName] [$bterm getNet]
    }
  }
  return $found
}

proc write_next_state {block endpoints inputs outputs path} {
  set channel [open $path w]
  set ports {}
  dict for {key index} $inputs {
    lappend ports i$index
  }
  dict for {key index} $outputs {
    lappend ports o$index
  }
  puts $channel "module next_state ([join $ports {, }]);"
  dict for {key index} $inputs {
    puts $channel "  input i$index;"
  }
  dict for {key index} $outputs {
    puts $channel "  output o$index;"
  }
  set names [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name n[dict size $names]
    dict set names $net $name
    puts $channel "  wire $name;"
    set key [leaf_key $net]
    if {$key eq "port:scan_en"} {
      puts $channel "  assign $name = 1'b0;"
    } elseif {$key ne ""} {
      puts $channel "  assign $name = i[dict get $inputs $key];"
    } elseif {[driver_of $net] eq ""} {
      puts $channel "  assign $name = 1'b0;"
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[dict get [master_model [$inst getMaster]] kind] ne "comb"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins ".[[$iterm getMTerm] getName]([dict get $names $net])"
    }
    puts $channel "  [[$inst getMaster] getName] c[incr count] ([join $pins {, }]);"
  }
  dict for {key index} $outputs {
    puts $channel "  assign o$index = [dict get $names [dict get $endpoints $key]];"
  }
  puts $channel "endmodule"
  close $channel
}

# Endpoints of the ECO netlist whose next state the reference block does not
# give, by ABC's SAT sweeping of the miter (5 s for the whole block)
proc open_endpoints {reference eco_block tag {pairs {}}} {
  global proof libs
  set endpoints(reference) [endpoints $reference]
  set endpoints(eco)       [endpoints $eco_block]
  dict for {key pair} $pairs {
    dict set endpoints(reference) $key [lindex $pair 0]
    dict set endpoints(eco) $key [lindex $pair 1]
  }
  set inputs  [dict create]
  set outputs [dict create]
  foreach netlist [list $reference $eco_block] {
    foreach net [$netlist getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set key [leaf_key $net]
      if {$key ne "" && ![dict exists $inputs $key]} {
        dict set inputs $key [dict size $inputs]
      }
    }
  }
  foreach key [lsort [dict keys $endpoints(eco)]] {
    if {[dict exists $endpoints(reference) $key] && ![string match port:scan_out* $key]} {
      dict set outputs $key [dict size $outputs]
    }
  }

  set maps {}
  foreach side {reference eco} netlist [list $reference $eco_block] {
    set stem $proof/${tag}_$side
    write_next_state $netlist $endpoints($side) $inputs $outputs $stem.v
    exec -ignorestderr yosys -q -l $stem.yosys.log -p "read_liberty -ignore_miss_func $libs;
      read_verilog $stem.v; hierarchy -top next_state; flatten; aigmap;
      write_aiger -map $stem.map $stem.aig"

    # The map leaves out constant outputs, so each listed port must sit at its
    # own index for the miter to pair the outputs by position.
    set channel [open $stem.map]
    set map [read $channel]
    close $channel
    foreach {direction position bit name} $map {
      if {$position != [string range $name 1 end]} {
        error "eco_patch: $stem.aig holds port $name at position $position"
      }
    }
    lappend maps $map
  }
  if {[lindex $maps 0] ne [lindex $maps 1]} {
    error "eco_patch: the $tag netlists order their ports differently"
  }
  set stem $proof/$tag
  exec -ignorestderr yosys-abc -c "&r ${stem}_reference.aig; &miter ${stem}_eco.aig; &fraig;
    &w ${stem}_miter.aig" > $stem.abc.log 2>@1

  # The output literals of a binary AIGER file are text lines after the
  # header and latches; a literal of 0 is a proved output.
  set channel [open ${stem}_miter.aig rb]
  lassign [gets $channel] format variables input_count latch_count output_count
  for {set line 0} {$line < $latch_count} {incr line} {
    gets $channel
  }
  set open {}
  for {set output 0} {$output < $output_count} {incr output} {
    if {[string trim [gets $channel]] ne "0"} {
      lappend open $output
    }
  }
  close $channel
  if {$output_count != [dict size $outputs]} {
    error "eco_patch: the $tag miter has $output_count outputs for [dict size $outputs] endpoints"
  }
  set result [dict create]
  dict for {key index} $outputs {
    if {$index in $open} {
      dict set result $key $index
    }
  }
  set ::proof_inputs $inputs
  return [list [dict size $outputs] $result]
}

# Values of the leaves at which a changed endpoint of the last proof differs,
# from a SAT call on its cone of the miter
proc counterexample {tag output} {
  global proof
  set stem $proof/$tag
  exec -ignorestderr yosys-abc -c "&r ${stem}_reference.aig; &miter ${stem}_eco.aig;
    &cone -O $output -a; &put; sat; write_cex -n ${stem}_cex$output.txt" > ${stem}_cex$output.log 2>@1
  set values [dict create]
  set channel [open ${stem}_cex$output.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^pi(\d+)=([01])$} $line -> index value]} {
      dict set values [scan $index %d] $value
    }
  }
  close $channel
  set leaves [dict create]
  dict for {key index} $::proof_inputs {
    if {[dict exists $values $index]} {
      dict set leaves $key [dict get $values $index]
    }
  }
  return $leaves
}

# ==============================================================================
# Signatures
# ==============================================================================

proc leaf_value {key} {
  global leaves guided share width
  if {[info exists leaves($key)]} {
    return $leaves($key)
  }
  # A spare flop of the base (flow/spares.tcl) holds its tied-low D and
  # feeds only the scan chain. It reads 0 and draws no random pattern, so
  # that the spares leave every other leaf's patterns as they were.
  if {[string match reg:spare_* $key]} {
    set leaves($key) 0
    return 0
  }
  set example_key $key
  set polarity 1
  if {[regexp {^reg:(.*)$} $key -> register]} {
    set example_key reg:$register/QN
    set polarity 0
  }
  set bits {}
  foreach example $guided {
    if {[dict exists $example $example_key]} {
      set segment [string repeat [expr {[dict get $example $example_key] == $polarity}] $share]
    } else {
      set segment ""
      for {set index 0} {$index < $share} {incr index} {
        append segment [expr {rand() < 0.5}]
      }
    }
    for {set flip 0} {$flip < $share / 32} {incr flip} {
      set position [expr {int(rand() * $share)}]
      set segment [string replace $segment $position $position [expr {rand() < 0.5}]]
    }
    append bits $segment
  }
  set half [expr {$width / 2}]
  set value [expr {[random_pattern] & ((1 << $half) - 1)}]
  if {$bits ne ""} {
    set upper [expr 0b$bits]
    set value [expr {$value | ($upper << $half)}]
  }
  set leaves($key) $value
  return $value
}

# ==============================================================================
# Cone copy
# ==============================================================================

# A new name is free among both the nets and the instances, since the
# written netlist puts both in one name space: a cell named as a net
# stopped the sign-off command's netlist reader in the r07e trial.
# It is a plain identifier (letters, digits, underscores): in that trial
# the SPEF reader found no instance or net named as the ECO netlist's
# full adders are (a bracketed index followed by a dot, as in
# u_free_total.g_layer2[0].u_add.u_fa), so that the 64 nets on their pins
# had partial parasitics at every corner.
proc new_name {kind name} {
  global block name_count
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _ base
  set name eco_$base
  while {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    set name eco[incr name_count]_$base
  }
  return $name
}

# Masters are found by name, since the ECO netlist's masters belong to its
# own database.
proc new_cell {master_name name} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [new_name inst $name]]
  lappend added $inst
  return $inst
}

proc new_output {inst pin name} {
  global block
  set net [odb::dbNet_create $block [new_name net $name]]
  [$inst findITerm $pin] connect $net
  return $net
}

# Base twin of an ECO flop: the existing register, or a new scan flop of the
# base's kind (DFFHQN becomes SDFH of the same drive and Vt, both with QN).
proc base_flop {eco_inst} {
  global base_registers block db added new_flops
  set name [register_name [$eco_inst getName]]
  if {[dict exists $base_registers $name]} {
    return [dict get $base_registers $name]
  }
  set master [[$eco_inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    error "eco_patch: no scan twin for [$eco_inst getName] ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [$eco_inst getName]]
  set qn [[$eco_inst findITerm QN] getNet]
  new_output $inst QN [expr {$qn eq "NULL" ? [$eco_inst getName] : [$qn getName]}]
  dict set base_registers $name $inst
  lappend added $inst
  lappend new_flops [list $inst $eco_inst]
  return $inst
}

# Base net that carries the function of an ECO net. In mode match, an equal
# base net is reused where one exists, else the ECO net's driver is copied
# with its inputs mapped. Mode exact copies every gate down to the registers,
# ports and macros, for an endpoint where a reused net proved wrong.
proc map_net {eco_net {mode match}} {
  global mapped eco_value base_index block matches refuted
  if {[info exists mapped($mode,$eco_net)]} {
    return $mapped($mode,$eco_net)
  }
  set value $eco_value($eco_net)
  if {$mode eq "match" && [strong $value] && [dict exists $base_index [key $value]]
      && ![dict exists $refuted $eco_net]} {
    set mapped($mode,$eco_net) [lindex [dict get $base_index [key $value]] 0]
    dict set matches $eco_net $mapped($mode,$eco_net)
    return $mapped($mode,$eco_net)
  }

  set driver [driver_of $eco_net]
  if {$driver eq ""} {
    set bterm [lindex [$eco_net getBTerms] 0]
    if {$bterm eq ""} {
      error "eco_patch: ECO net [$eco_net getName] has no driver"
    }
    set mapped($mode,$eco_net) [[$block findBTerm [$bterm getName]] getNet]
    return $mapped($mode,$eco_net)
  }
  set eco_inst [$driver getInst]
  set model [master_model [$eco_inst getMaster]]
  switch [dict get $model kind] {
    flop {
      set inst [base_flop $eco_inst]
      set mapped($mode,$eco_net) [[$inst findITerm [[$driver getMTerm] getName]] getNet]
    }
    comb {
      # A buffer of the ECO netlist is not copied: its load takes the input's net.
      if {[dict exists $model follows]} {
        set input [[$eco_inst findITerm [dict get $model follows]] getNet]
        set mapped($mode,$eco_net) [map_net $input $mode]
        return $mapped($mode,$eco_net)
      }
      set inst [new_cell [[$eco_inst getMaster] getName] [$eco_inst getName]]
      foreach pin [dict keys [dict get $model functions]] {
        set out_net [[$eco_inst findITerm $pin] getNet]
        if {$out_net ne "NULL"} {
          set mapped($mode,$out_net) [new_output $inst $pin [$out_net getName]]
        }
      }
      foreach iterm [$eco_inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$inst findITerm [[$iterm getMTerm] getName]] connect [map_net [$iterm getNet] $mode]
      }
    }
    default {
      set inst [$block findInst [$eco_inst getName]]
      if {$inst eq "NULL"} {
        error "eco_patch: [$eco_inst getName] is not in the base"
      }
      set mapped($mode,$eco_net) [[$inst findITerm [[$driver getMTerm] getName]] getNet]
    }
  }
  return $mapped($mode,$eco_net)
}

# Cells that map_net would add for an ECO net
proc copy_cost {eco_net seen_var} {
  upvar 1 $seen_var seen
  global mapped eco_value base_index refuted
  set value $eco_value($eco_net)
  if {[info exists mapped(match,$eco_net)] || ([strong $value]
      && [dict exists $base_index [key $value]] && ![dict exists $refuted $eco_net])} {
    return 0
  }
  set driver [driver_of $eco_net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  set model [master_model [$inst getMaster]]
  if {[info exists seen($inst)] || [dict get $model kind] ne "comb"} {
    return 0
  }
  set seen($inst) 1
  set cost [expr {![dict exists $model follows]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr cost [copy_cost [$iterm getNet] seen]
    }
  }
  return $cost
}

proc ones {value} {
  string length [string map {0 "" 1 x 2 x 4 x 8 x 3 xx 5 xx 6 xx 9 xx a xx c xx
    7 xxx b xxx d xxx e xxx f xxxx} [format %llx $value]]
}

# Nets of a cone, up to a depth, through the drivers that kind allows
proc cone_nets {net depth} {
  set nets [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach item $frontier {
      set driver [driver_of $item]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[dict get [master_model [$inst getMaster]] kind] ne "comb"} continue
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $nets} {
          lappend nets $input
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Where the ECO only adds cases to a changed register's next state, the new
# input is the old one ORed with an AND of a few signals, taken from the ECO
# cone or from the old logic around the register (such as the decode of its
# state). The old logic then stays in place, and only the added cases are
# copied. The patch check below proves the result.
proc resubstitute {iterm eco_d} {
  global base_value eco_value
  set old [$iterm getNet]
  set old_value $base_value($old)
  set value $eco_value($eco_d)
  set need [expr {$value & ~$old_value & $::mask}]
  set bad  [expr {~$value & $::mask}]
  set name [[$iterm getInst] getName]
  if {($old_value & $bad) != 0} {
    note "$name: the ECO also removes cases, so its cone is copied"
    return 0
  }
  if {[ones $need] < 24} {
    note "$name: only [ones $need] patterns show the added cases, so its cone is copied"
    return 0
  }

  set pool {}
  foreach net [cone_nets $eco_d 12] {
    set seen() 0
    lappend pool [list eco $net $eco_value($net) [copy_cost $net seen]]
    array unset seen
  }
  foreach net [cone_nets $old 4] {
    if {![info exists base_value($net)]} continue
    lappend pool [list base $net $base_value($net) 0]
    lappend pool [list inverted $net [expr {~$base_value($net) & $::mask}] 1]
  }

  set product $::mask
  set chosen {}
  set cost 0
  while {($product & $bad) != 0 && [llength $chosen] < 5} {
    set best ""
    set best_score 0
    foreach item $pool {
      lassign $item kind net literal literal_cost
      if {($literal & $need) != $need} continue
      set score [expr {double([ones [expr {$product & $bad & ~$literal}]]) / ($literal_cost + 1)}]
      if {$score > $best_score} {
        set best $item
        set best_score $score
      }
    }
    if {$best eq ""} {
      note "$name: no AND of at most five signals gives the added cases, so its cone is copied"
      return 0
    }
    lappend chosen $best
    set product [expr {$product & [lindex $best 2]}]
    incr cost [lindex $best 3]
  }
  if {($product & $bad) != 0} {
    note "$name: no AND of at most five signals gives the added cases, so its cone is copied"
    return 0
  }
  set seen() 0
  set full [copy_cost $eco_d seen]
  set cost [expr {$cost + 1 + ([llength $chosen] > 1)}]
  if {$cost >= $full} {
    note "$name: the added cases take $cost cells against $full for the cone, which is copied"
    return 0
  }

  set literals {}
  foreach item $chosen {
    lassign $item kind net
    switch $kind {
      eco  {lappend literals [map_net $net]}
      base {lappend literals $net}
      inverted {
        set inverter [new_cell INVx1_ASAP7_75t_L [$net getName]_n]
        [$inverter findITerm A] connect $net
        lappend literals [new_output $inverter Y [$net getName]_n]
      }
    }
  }
  if {[llength $literals] > 1} {
    set gate [new_cell [dict get {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1} [llength $literals]]_ASAP7_75t_L \
      [$old getName]_added]
    foreach pin {A B C D E} net $literals {
      if {$net ne ""} {
        [$gate findITerm $pin] connect $net
      }
    }
    set added_cases [new_output $gate Y [$old getName]_added]
  } else {
    set added_cases [lindex $literals 0]
  }
  set merge [new_cell OR2x2_ASAP7_75t_L [$old getName]_merged]
  [$merge findITerm A] connect $old
  [$merge findITerm B] connect $added_cases
  $iterm disconnect
  $iterm connect [new_output $merge Y [$old getName]_merged]
  note "[[$iterm getInst] getName]: old next state ORed with [llength $literals] signals,\
    $cost cells for $full of the full cone"
  return 1
}

proc rewire {iterm eco_net {mode match}} {
  global lost_loads
  set net [map_net $eco_net $mode]
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend lost_loads $old
  }
  $iterm connect $net
}

# ==============================================================================
# Dead logic
# ==============================================================================

proc sweep {nets} {
  global added removed
  set destroyed [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $destroyed $net]} continue
    set loaded [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[dict get [master_model [$inst getMaster]] kind] ne "comb"} continue
      set inputs {}
      set outputs {}
      set live 0
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
          lappend inputs $pin_net
        } elseif {[$iterm isOutputSignal]} {
          lappend outputs $pin_net
          foreach load [$pin_net getITerms] {
            if {[$load isInputSignal]} {
              set live 1
            }
          }
        }
      }
      if {$live} continue
      if {$inst ni $added && $::spare_mode} {
        # With spares, a base gate that lost its loads stays in place as a
        # spare: its outputs leave their nets, and its inputs keep theirs.
        global unloaded
        lappend unloaded [$inst getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
        }
        foreach out $outputs {
          if {![dict exists $destroyed $out] && ![llength [$out getBTerms]] && ![llength [$out getITerms]]} {
            dict set destroyed $out 1
            odb::dbNet_destroy $out
          }
        }
        continue
      }
      if {$inst in $added} {
        set added [lsearch -all -inline -not -exact $added $inst]
      } else {
        lappend removed [$inst getName]
      }
      odb::dbInst_destroy $inst
      foreach out $outputs {
        if {$out ne $net && ![llength [$out getBTerms]]} {
          dict set destroyed $out 1
          odb::dbNet_destroy $out
        }
      }
      lappend nets {*}$inputs
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}

# ==============================================================================
# Area mapping of the copied logic
# ==============================================================================

# The ECO netlist was mapped for delay over the whole block, which gave its
# free-slot adder about twice the cells of an area mapping. The copied gates
# are therefore mapped again for area with the synthesis's own cell choice,
# as one netlist between the base nets that feed them and the pins that they
# drive. The result replaces the copy only when it has fewer cells, and the
# patch check proves it again.
proc remap_copy {} {
  global added block db proof libs
  set copy [dict create]
  foreach inst $added {
    if {[dict get [master_model [$inst getMaster]] kind] eq "comb"} {
      dict set copy $inst 1
    }
  }
  set inputs [dict create]
  set outputs [dict create]
  set internal [dict create]
  dict for {inst unused} $copy {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![dict exists $copy [$driver getInst]]} {
          if {![dict exists $inputs $net]} {
            dict set inputs $net i[dict size $inputs]
          }
        }
      } else {
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $copy [$load getInst]]} {
            set outside 1
          }
        }
        if {$outside} {
          dict set outputs $net o[dict size $outputs]
        } else {
          dict set internal $net w[dict size $internal]
        }
      }
    }
  }

  set channel [open $proof/copy.v w]
  puts $channel "module copy ([join [concat [dict values $inputs] [dict values $outputs]] {, }]);"
  foreach name [dict values $inputs] {
    puts $channel "  input $name;"
  }
  foreach name [dict values $outputs] {
    puts $channel "  output $name;"
  }
  foreach name [dict values $internal] {
    puts $channel "  wire $name;"
  }
  set count 0
  dict for {inst unused} $copy {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach names [list $inputs $outputs $internal] {
        if {[dict exists $names $net]} {
          lappend pins ".[[$iterm getMTerm] getName]([dict get $names $net])"
          break
        }
      }
    }
    puts $channel "  [[$inst getMaster] getName] c[incr count] ([join $pins {, }]);"
  }
  puts $channel "endmodule"
  close $channel

  set lvt {}
  foreach lib $libs {
    if {[string match *_LVT.lib $lib]} {
      lappend lvt -liberty $lib
    }
  }
  exec -ignorestderr yosys -q -l $proof/copy.yosys.log -p "read_liberty -ignore_miss_func $libs;
    read_verilog $proof/copy.v; hierarchy -top copy; flatten; opt_clean;
    abc $lvt -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; opt_clean -purge;
    write_verilog -noattr -noexpr $proof/copy_area.v"

  # Cells and continuous assignments of the mapped netlist
  set channel [open $proof/copy_area.v]
  set text [read $channel]
  close $channel
  set outputs_by_name [dict create]
  dict for {net name} $outputs {
    dict set outputs_by_name $name $net
  }
  set cells [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
  set assigns [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+);} $text]
  set mapped_count [expr {[llength $cells] / 4}]
  set merges {}
  foreach {match target source} $assigns {
    set target [string trim $target]
    set source [string trim $source]
    if {![regexp {^[\w]+$} $source] || ![dict exists $outputs_by_name $target]} {
      note "area mapping: assignment $target = $source; the copy stays"
      return 0
    }
    lappend merges $target $source
  }
  if {$mapped_count >= [dict size $copy]} {
    note "area mapping: [dict size $copy] copied gates, $mapped_count mapped; the copy stays"
    return 0
  }

  # The copy's gates and inner nets go; the mapped gates take their place.
  set nets [dict create]
  dict for {net name} $inputs {
    dict set nets $name $net
  }
  dict for {net name} $outputs {
    dict set nets $name $net
  }
  dict for {inst unused} $copy {
    set added [lsearch -all -inline -not -exact $added $inst]
    odb::dbInst_destroy $inst
  }
  dict for {net name} $internal {
    odb::dbNet_destroy $net
  }
  foreach {match master name pins} $cells {
    set inst [new_cell $master area_$name]
    foreach {pin_match pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
      set wire [string trim $wire]
      if {![dict exists $nets $wire]} {
        dict set nets $wire [odb::dbNet_create $block [new_name net area_$wire]]
      }
      [$inst findITerm $pin] connect [dict get $nets $wire]
    }
  }

  # An output that the mapping ties to another signal hands its loads over.
  foreach {target source} $merges {
    set from [dict get $nets $target]
    set to   [dict get $nets $source]
    foreach iterm [$from getITerms] {
      $iterm disconnect
      $iterm connect $to
    }
    foreach bterm [$from getBTerms] {
      $bterm connect $to
    }
    odb::dbNet_destroy $from
  }
  note "area mapping: [dict size $copy] copied gates mapped again into $mapped_count"
  return 1
}

# ==============================================================================
# First placement guess
# ==============================================================================

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc neighbours {inst} {
  global guess
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend others [$other getInst]
      }
    }
    foreach other $others {
      if {[dict exists $guess $other]} {
        if {[llength [dict get $guess $other]]} {
          lappend points [dict get $guess $other]
        }
      } else {
        lappend points [centre $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [centre $bterm]
    }
  }
  return $points
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ==============================================================================
# Clock leaves
# ==============================================================================

# The tree is frozen: each new flop joins the nearest leaf net of its clock
# behind the same clock gates, or behind none, as in the ECO netlist.
proc clock_root {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set model [master_model [$inst getMaster]]
    if {[dict get $model kind] eq "gate"} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[dict exists $model follows]} {
      set net [[$inst findITerm [dict get $model follows]] getNet]
    } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ==============================================================================
# Scan chains
# ==============================================================================

# The chains are traced from their ports through SI and QN, across any
# buffer that the scan repair added, and checked against the stitching
# report of the start database.
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      set model [master_model [$inst getMaster]]
      if {[dict exists $model follows]} {
        foreach out_iterm [$inst getITerms] {
          if {[$out_iterm isOutputSignal] && [$out_iterm getNet] ni $seen} {
            lappend queue [$out_iterm getNet]
          }
        }
      }
    }
  }
  error "eco_patch: a scan chain ends at net [$net getName]"
}

# ==============================================================================
# Legal placement
# ==============================================================================

# Only the new cells may move: every other cell is locked while they are
# legalized. The base is filled, so the fill comes out first; the finish
# stage puts back every filler that no new cell overlaps, in its old place.
proc legalize {cells} {
  global block guess
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      lassign [dict get $guess $inst] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    $inst setPlacementStatus PLACED
  }
  detailed_placement

  # A new flop's D, SE and SI pins have M2 shapes, and the clock wires stay
  # as the base has them. The router takes both as fixed metal and does not
  # check one against the other, so a new cell with M2 geometry must not lie
  # under a clock net's M2 shape: run r24h placed u_apb.u_cfg_cdc.cfg_q[34]
  # and cfg_q[36] under M2 wires of the skid buffer's clock leaves, which
  # shorted their SE pins. Each such overlap gets a placement blockage over
  # the clock shape, to the edges of its row, and the cells are legalized
  # again.
  set blockages {}
  for {set round 1} {$round <= 5} {incr round} {
    set overlaps [clock_m2_overlaps $cells]
    if {![llength $overlaps]} break
    foreach item $overlaps {
      lassign $item inst box
      lassign $box x1 y1 x2 y2
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
          lappend blockages [odb::dbBlockage_create $block $x1 [$row_box yMin] $x2 [$row_box yMax]]
        }
      }
      puts "eco_patch: legalize: [$inst getName] lies under a clock wire's M2 at\
        [format {%.3f %.3f} [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]] um, round $round"
    }
    detailed_placement
  }
  if {[llength [clock_m2_overlaps $cells]]} {
    error "eco_patch: new cells still lie under clock wires' M2 after five rounds"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells whose masters have M2 shapes and that overlap a clock net's M2
# shape (a wire segment or a via's pad), as pairs of the cell and the clock
# shape's box in dbu
proc clock_m2_overlaps {cells} {
  global block
  set found {}
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          # The via's whole box, where it has a pad on M2
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
              lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
              break
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach inst $cells {
    if {![master_has_m2 [$inst getMaster]]} continue
    set cell [$inst getBBox]
    foreach box $shapes {
      lassign $box x1 y1 x2 y2
      if {$x1 < [$cell xMax] && $x2 > [$cell xMin] && $y1 < [$cell yMax] && $y2 > [$cell yMin]} {
        lappend found [list $inst $box]
        break
      }
    }
  }
  return $found
}

proc master_has_m2 {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# Timing of the new logic
# ==============================================================================

# A spare flop that takes an ECO register's name (eco_spares.tcl) keeps its
# pins' nets but its pins change name: its clock, scan enable and scan input
# nets count as changed only if their pins changed beyond that renaming (on
# r22, 8 clock leaves, 6 scan_en leaves and 10 nets of the chains were
# otherwise taken for changed and lost their wires).
proc changed_nets {} {
  global block pins_before spare_renamed
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {[info exists spare_renamed] && [dict size $spare_renamed]} {
      set pins [lsort [lmap pin $pins {
        if {[regexp {^(.*)/([^/]+)$} $pin -> inst mterm] && [dict exists $spare_renamed $inst]} {
          string cat [dict get $spare_renamed $inst] / $mterm
        } else {
          set pin
        }
      }]]
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Timer pins by exact name: a pattern would take the escaped brackets of
# bus registers (u_apb.watermark_q\[0\]) for a character class.
proc timer_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_patch: the timer has no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

proc eco_pins {} {
  global added changed_registers start_registers
  set pins {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach name $changed_registers {
    lappend pins [[dict get $start_registers $name] getName]/D
  }
  return [timer_pins $pins]
}

# Worst paths through the new cells and into the changed registers, over
# both corners
proc eco_slacks {} {
  set slacks {}
  foreach min_max {max min} {
    set worst 1e30
    foreach pin [eco_pins] {
      set slack [get_property $pin slack_$min_max]
      if {$slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# ==============================================================================
# Repair of the new logic
# ==============================================================================

# Hold of the new paths: the resizer cannot buffer ahead of a dont_touch
# register, so delay cells go in front of each short endpoint by hand. The
# margin of 8 ps leaves room for routing, which took 8 to 9 ps of hold in
# run r06.
proc short_endpoints {margin} {
  global new_flops changed_registers start_registers
  set pins {}
  foreach item $new_flops {
    lappend pins [[lindex $item 0] getName]/D
  }
  foreach name $changed_registers {
    lappend pins [[dict get $start_registers $name] getName]/D
  }
  set short {}
  foreach pin [timer_pins $pins] {
    if {[get_property $pin slack_min] < $margin} {
      lappend short $pin
    }
  }
  return $short
}
