# ------------------------------------------------------------------------------
# global_place.tcl: timing- and routability-driven global placement
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/kit.tcl
source $::env(MSP_ROOT)/flow/checks.tcl
read_db $::env(FLOW_BUILD)/4_scan.odb
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

check_constraints global_place $::env(FLOW_BUILD)/reports/5_1_check_setup.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ==============================================================================
# Spare room for the ECO
# ==============================================================================

# The watermark ECO lands on the allocator and on the input of ts_flush_req.
# Their cells are found as the fan-in cones of their registers, back to the
# registers that feed them, and are padded by two sites on each side, which
# leaves free sites spread among them after legalization.
proc fanin_cone {registers} {
  set cone [dict create]
  set pending {}
  foreach inst $registers {
    lappend pending $inst
  }
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] isSequential] || [dict exists $cone [$source getName]]} continue
        dict set cone [$source getName] $source
        lappend pending $source
      }
    }
  }
  return [dict values $cone]
}

set eco_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_alloc.* [$inst getName]] || [string match u_tile_ctrl.flush_req_q* [$inst getName]]} {
    lappend eco_registers $inst
  }
}
set eco_cells [concat $eco_registers [fanin_cone $eco_registers]]
if {![llength $eco_registers]} {
  error "global_place: no allocator or flush request register found"
}
puts "global_place: [llength $eco_cells] cells padded for the ECO"
foreach inst $eco_cells {
  dpl::set_padding_inst $inst 2 2
}

# ==============================================================================
# Placement
# ==============================================================================

# A target density of 0.6 keeps the cells of each unit together for short
# wires, and still leaves room for repair, the clock tree and hold buffers
# (the core starts at 48% with the macros, about 37% of the free area).
set density 0.60

# The pins are fixed by the floorplan from the pin order. Timing-driven
# placement weights the nets of the worst paths, such as
# the allocator loop, and routability-driven placement spreads the cells of
# congested bins, such as the crossbar's fan-out to the pool. The placer's own
# congestion estimate reads about 1.13 on this design where the global router
# finds no overflow (M2, the fullest layer, at 41 to 44%), so its target is
# set just above that figure. With the stock target of 1.01 the placer spent
# three quarters of its 14 minutes inflating cells for no gain in routed
# congestion.
global_placement -density $density -timing_driven -routability_driven \
  -routability_target_rc_metric 1.15

# Timing-driven placement keeps the buffers that its repair inserts.
global_connect
check_supplies global_place
write_db $::env(FLOW_BUILD)/5_1_global_place.odb
