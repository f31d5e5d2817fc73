# ------------------------------------------------------------------------------
# corners.tcl: slow and fast corner libraries
# ------------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Setup is closed at SS and hold at both SS and FF. A view is written in a
# session of one corner (VIEW_CORNER), because with both loaded the fast view
# takes the slow clock-to-output.
# The typical corner serves only its view.
set corner_tags {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner_tags [list $::env(VIEW_CORNER) [dict get {slow SS typ TT fast FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]

# The kit's cells come first, so that the session takes their units (ps, fF).
# The fakeregfile views are typical only and serve both corners, with the
# SDC's 10% derate.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
dict for {corner tag} $corner_tags {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

