# ------------------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins, bands and taps
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/kit.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

read_verilog $::env(SYNTH_NETLIST)
link_design msp_top
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ==============================================================================
# Outline
# ==============================================================================

# The outline is fixed at the RTL freeze. It was derived from the frozen RTL's
# synthesized cells and the macros at 48% starting utilization on a 1.4:1
# rectangle (specification, "Floorplan"), snapped to sites and rows, and is
# kept as numbers so that a later netlist, such as the ECO's, keeps it.
set site_width  0.054
set row_height  0.27
set die_margin  1.08
set core_width  161.190
set core_height 115.020
set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin \
    [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

set core_left   $die_margin
set core_bottom $die_margin
set core_right  [expr {$die_margin + $core_width}]
set core_top    [expr {$die_margin + $core_height}]

# ==============================================================================
# Macros
# ==============================================================================

# Every macro has its pins on M4 along its west edge in R0. Pairs are placed
# back to back, the west one in R0 and the east one in MY, so that each pin
# edge faces its logic across a channel of at least 8 um.
set channel_min 8.0

proc place_ram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: macro $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [um [[$inst getMaster] getWidth]]
}

# Base-colour and pointer row, north edge, west of centre. The pointer macro
# shares the channel east of the last base-colour pair.
set north_channel 8.64
set north_height  [um [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set north_y [expr {$core_bottom + floor(($core_height - $north_height) / $row_height) * $row_height}]
set x [expr {$core_left + $north_channel}]
foreach {west east} {u_base0.u_ram u_base1.u_ram u_base2.u_ram u_base3.u_ram} {
  set x [expr {$x + [place_ram $west $x $north_y R0]}]
  set x [expr {$x + [place_ram $east $x $north_y MY] + $north_channel}]
}
set north_row_end [expr {$x + [place_ram u_ptr.u_ram $x $north_y R0]}]

# Pool row, south edge, from about x = 55 um to the east end, with a channel
# west of each pair and one between the last pair and the core edge.
set pool_width [um [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]]
set pool_channel [expr {max($channel_min + $site_width,
  ($core_right - $core_left - 55.0 - 8 * $pool_width) / 5.0)}]
set pool_channel [expr {floor($pool_channel / $site_width) * $site_width}]
set x [expr {$core_right - 5 * $pool_channel - 8 * $pool_width}]
set pool_row_start $x
foreach bank {0 1 2 3} {
  set x [expr {$x + $pool_channel}]
  set x [expr {$x + [place_ram u_pool$bank.u_lo.u_ram $x $core_bottom R0]}]
  set x [expr {$x + [place_ram u_pool$bank.u_hi.u_ram $x $core_bottom MY]}]
}

puts [format "floorplan: north channels %.3f um, pool channels %.3f um, pool row from x = %.3f um" \
  $north_channel $pool_channel [expr {$pool_row_start - $core_left}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place in the plan"
  }
}

# Rows stop 1.08 um short of every macro, which keeps cells off the pin edges
# and leaves the pins' M4 escape free.
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ==============================================================================
# M7 bands
# ==============================================================================

# One third of the M7 tracks cross the block for the GPU's own buses. The bands
# are routing blockages over the full height, placed where the block's own M7
# demand is lowest. A global route of the placed design without them put the
# block's M7 wires over the base-colour row and its channels and near
# x = 80 um, with long empty stretches between. Five bands of a fifteenth of
# the die width each take the emptiest stretches, which held 0.3% of that M7
# wiring. Narrow bands keep every cell within about 6 um of an M7 supply strap:
# two wide bands over the pool row gave an estimated static drop of 7.4%, five
# gave 2.6% on the same grid. Each band is a start and a width as fractions of
# the die width.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {
  {0.0706 0.0667}
  {0.2425 0.0667}
  {0.5095 0.0667}
  {0.6568 0.0667}
  {0.8685 0.0667}
}
set band_spans {}
foreach band $bands {
  lassign $band start width
  set x1 [expr {round($start * $die_width * $dbu)}]
  set x2 [expr {round(($start + $width) * $die_width * $dbu)}]
  odb::dbObstruction_create $block $m7 $x1 0 $x2 [expr {round($die_height * $dbu)}]
  lappend band_spans [list $x1 $x2]
}

# ==============================================================================
# Pins
# ==============================================================================

# Every signal pin is placed from the pin order, and place_pin fixes it, so
# the pin placer of a later stage leaves it. Each edge has a stretch clear of
# the macro rows (west below the north row, east above the pool row, north
# east of the north row, south west of the pool row), and no north or south
# pin may lie in an M7 band.
source $::env(MSP_ROOT)/flow/msp_pins.tcl

set pool_top     $core_bottom
set north_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_pool* [$inst getName]]} {
    set pool_top [expr {max($pool_top, [um [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
}
set north_start [expr {$north_row_end + $north_channel}]
set clear [dict create \
  west  [list $core_bottom [expr {$north_bottom - $halo}]] \
  east  [list [expr {$pool_top + $halo}] $core_top] \
  north [list $north_start $core_right] \
  south [list $core_left $pool_row_start]]

# A pin is the layer's width across and long enough for its minimum area.
set tech   [ord::get_db_tech]
set placed [dict create]
foreach run $pin_runs {
  lassign $run edge layer start pitch ports
  set tech_layer [$tech findLayer $layer]
  set grid   [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set width  [um [$tech_layer getWidth]]
  set depth  [expr {ceil([$tech_layer getArea] / $width * $dbu) / $dbu}]
  lassign [dict get $clear $edge] low high

  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "floorplan: the pin order names $port, which is no port of msp_top"
    }
    if {[dict exists $placed $port]} {
      error "floorplan: the pin order names $port twice"
    }
    set position [expr {round(($start + $index * $pitch) * $dbu)}]
    set along    [expr {double($position) / $dbu}]
    if {$position ni $tracks} {
      error [format "floorplan: %s at %.3f um is off the %s tracks" $port $along $layer]
    }
    if {$along - $width / 2 < $low || $along + $width / 2 > $high} {
      error [format "floorplan: %s at %.3f um is outside %.3f to %.3f um on the %s edge" \
        $port $along $low $high $edge]
    }
    if {$edge in {north south}} {
      foreach span $band_spans {
        lassign $span x1 x2
        if {$along - $width / 2 < [um $x2] && $along + $width / 2 > [um $x1]} {
          error [format "floorplan: %s at %.3f um is in the M7 band from %.3f to %.3f um" \
            $port $along [um $x1] [um $x2]]
        }
      }
    }

    switch $edge {
      west  {set centre [list [expr {$depth / 2}] $along]}
      east  {set centre [list [expr {$die_width - $depth / 2}] $along]}
      south {set centre [list $along [expr {$depth / 2}]]}
      north {set centre [list $along [expr {$die_height - $depth / 2}]]}
    }
    set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $port -layer $layer -location $centre -pin_size $size
    dict set placed $port [list $edge $layer {*}$centre]
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "floorplan: [$bterm getName] has no place in the pin order"
  }
}
puts "floorplan: [dict size $placed] pins placed from the pin order"

# The pin order file: every pin's edge, its place along the edge (west and
# east from south to north, north and south from west to east), layer and
# centre in um. Integration reads it with the LEF.
proc write_pin_order {block file} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
          west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge ""
        set nearest 1e12
        foreach {side distance} $distances {
          if {$distance < $nearest} {
            set edge $side
            set nearest $distance
          }
        }
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  set channel [open $file w]
  puts $channel "# Pin order of msp_top, written by flow/floorplan.tcl from the placed pins."
  puts $channel "# edge,index,port,layer,x_um,y_um (west and east from south to north,"
  puts $channel "# north and south from west to east; die origin at 0 0)"
  foreach edge {west east north south} {
    set index 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row side along port layer x y
      puts $channel [format "%s,%d,%s,%s,%.3f,%.3f" $side $index $port $layer $x $y]
      incr index
    }
  }
  close $channel
  if {[llength $rows] != $ports} {
    error "floorplan: [llength $rows] pin shapes for $ports ports"
  }
}
file mkdir $::env(FLOW_BUILD)/views
write_pin_order $block $::env(FLOW_BUILD)/views/msp_pin_order.csv

# The written file must give back the pin order exactly, row by row. A
# throwaway copy of this script that put st_valid and st_ready in each other's
# place stopped here on row west,296.
set expected {}
foreach edge {west east north south} {
  set index 0
  foreach run [lsort -real -index 2 [lsearch -all -inline -index 0 $pin_runs $edge]] {
    foreach port [lindex $run 4] {
      lassign [dict get $placed $port] side layer x y
      lappend expected [format "%s,%d,%s,%s,%.3f,%.3f" $side $index $port $layer $x $y]
      incr index
    }
  }
}
set channel [open $::env(FLOW_BUILD)/views/msp_pin_order.csv]
set written {}
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend written $line
  }
}
close $channel
for {set row 0} {$row < max([llength $expected], [llength $written])} {incr row} {
  if {[lindex $written $row] ne [lindex $expected $row]} {
    error "floorplan: the pin order file has \"[lindex $written $row]\" where the pin order gives \"[lindex $expected $row]\""
  }
}
puts "floorplan: pin order file agrees with the pin order, [llength $written] rows"

write_db $::env(FLOW_BUILD)/2_floorplan.odb
