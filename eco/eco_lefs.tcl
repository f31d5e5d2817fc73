# ------------------------------------------------------------------------------
# eco_lefs.tcl: technology, cell and macro LEFs of the block
# ------------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get {LVT L SLVT SL RVT R} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeregfile_64x64.lef
