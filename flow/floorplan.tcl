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
# Pins
# ==============================================================================

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc edge_span {start end} {
  return [format "%.3f-%.3f" $start $end]
}

set north_start [expr {$north_row_end + $north_channel}]
set north_span  [expr {$core_right - $north_start}]
set north_clock [expr {$north_start + 0.15 * $north_span}]
set north_ts    [expr {$north_start + 0.30 * $north_span}]

set_io_pin_constraint -pin_names [port_names {st_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {rs_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region top:[edge_span $north_start $north_clock]
set_io_pin_constraint -pin_names [port_names {ts_*}] \
  -region top:[edge_span $north_clock $north_ts]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
  -region top:[edge_span $north_ts $core_right]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region bottom:[edge_span $core_left $pool_row_start]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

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
foreach band $bands {
  lassign $band start width
  set x1 [expr {round($start * $die_width * $dbu)}]
  set x2 [expr {round(($start + $width) * $die_width * $dbu)}]
  odb::dbObstruction_create $block $m7 $x1 0 $x2 [expr {round($die_height * $dbu)}]
}

write_db $::env(FLOW_BUILD)/2_floorplan.odb
