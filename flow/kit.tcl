# ------------------------------------------------------------------------------
# kit.tcl: slow-corner libraries
# ------------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's cells come first, so that the session takes their units (ps, fF)
# and not the macros' (ns, pF).
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
