# ------------------------------------------------------------------------------
# pdn.tcl: power grid and supply pins
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/kit.tcl
read_db $::env(FLOW_BUILD)/2_floorplan.odb

set block [ord::get_db_block]

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# M7 straps are the block's supply pins. The M7 bands are routing blockages by
# now, so pdngen leaves the straps out of them and the pins stay inside the
# block's own two thirds. Under a band the current runs sideways on M6, which
# is twice the stock width for that reason. With these M6 straps and the macro
# straps below, the placed design's static drop was estimated at 1.6% against
# 2.6% on the stock widths (analyze_power_grid, slow corner, 20% activity and
# the specification's macro powers).
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ==============================================================================
# Macro grid
# ==============================================================================

# The fakeregfiles bring VDD and VSS out as horizontal M4 bars across their
# full width. M5 straps over each macro take every bar and reach the core M6.
# They are wide and dense because a macro draws up to 1.5 mW, several times a
# row of cells its size.
define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY} \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary

add_pdn_stripe -grid rams -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/3_pdn.odb
