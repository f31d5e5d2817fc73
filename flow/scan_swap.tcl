# ------------------------------------------------------------------------------
# scan_swap.tcl: plain flops to scan flops
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/kit.tcl
read_db $::env(FLOW_BUILD)/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# The flow's scan_replace fails on this kit, so each DFFHQNx<n> becomes the
# SDFHx<n> of the same Vt here. Both cells store D and drive its complement on
# QN, so the functional path keeps its polarity with scan_en low. A chain built
# through SI and QN inverts at every stage, which the shift simulation counts.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      lappend skipped "[$inst getName] ($master)"
    }
    continue
  }
  # dbInst swapMaster refuses a master with more pins, so the scan flop is a
  # new instance that takes over the connections and then the name.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # Until the chains are stitched, SI takes the flop's own QN. That keeps every
  # input driven and adds no cell, and stitching replaces it.
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  incr swapped
}

global_connect
puts "scan_swap: $swapped flops swapped"
if {[llength $skipped]} {
  error "scan_swap: sequential cells left without scan: [join $skipped {, }]"
}

write_db $::env(FLOW_BUILD)/4_scan.odb
