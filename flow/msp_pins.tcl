# ------------------------------------------------------------------------------
# msp_pins.tcl: pin order of msp_top along each edge
# ------------------------------------------------------------------------------

# A run places its ports one pitch apart along one edge, the first at the start
# offset, all in um from the die origin: west and east from south to north,
# north and south from west to east. A range such as st_cov[31:28] is placed in
# the order written. M4 and M5 both have a pitch of 0.048 um, and the
# platform's track grid starts at 0.012 um on both, so every start lies on
# 0.012 + 0.048 k and every pitch is a whole number of tracks.
set pin_runs {}

proc pin_run {edge layer start pitch ports} {
  global pin_runs
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  lappend pin_runs [list $edge $layer $start $pitch $names]
}

# ==============================================================================
# West: stamp input
# ==============================================================================

# Lane 0 is at the north end, nearest u_base0, which holds lanes 0 and 1, and
# lane 7 at the south end. Each lane's coverage and colour lie together, so
# that its path into the skid buffer is short. The address and the handshake
# are north of lane 0, nearest the read-address pins of the north macro row.
# Five tracks a pin fit the 298 pins into the 81.3 um below that row, and the
# run is centred on it.
pin_run west M4 6.060 0.240 {
  st_color[255:224] st_cov[31:28]
  st_color[223:192] st_cov[27:24]
  st_color[191:160] st_cov[23:20]
  st_color[159:128] st_cov[19:16]
  st_color[127:96]  st_cov[15:12]
  st_color[95:64]   st_cov[11:8]
  st_color[63:32]   st_cov[7:4]
  st_color[31:0]    st_cov[3:0]
  st_addr[6:0]
  st_last
  st_valid
  st_ready
}

# ==============================================================================
# East: resolve stream
# ==============================================================================

# Lanes run as on the west edge, lane 0 at the north end. The handshake sits
# between lanes 3 and 4. rs_ready drives the enable of the output register's
# clock gate, and the insertion delay from that gate to its 256 data flops
# comes off the port path, so the gate belongs at the middle of the bus, where
# that tree is shortest. The run is centred on the 87.0 um above the pool row.
pin_run east M4 41.628 0.240 {
  rs_data[255:128]
  rs_early
  rs_last
  rs_ready
  rs_valid
  rs_data[127:0]
}

# ==============================================================================
# North: clocks, tile scheduler and APB
# ==============================================================================

# The north pins lie east of the north macro row and each run lies between two
# M7 bands (83.227 to 94.122, 107.288 to 118.184 and 141.869 to 152.765 um).
# clk enters at the middle of the die width, so that the tree reaches the
# west and east halves of the block equally. rst_n is beside it, because its
# synchronizer drives the reset of the whole clk domain.
pin_run north M5 81.660 0.240 {
  clk
  rst_n
}

pin_run north M5 100.572 0.240 {
  ts_flush_req
  ts_flush_ack
}

# pclk and presetn enter between the write and read data, near the middle of
# the APB pins, around which the register block gathers.
pin_run north M5 120.204 0.240 {
  apb_psel
  apb_penable
  apb_pwrite
  apb_paddr[0:11]
  apb_pwdata[0:31]
  pclk
  presetn
  apb_prdata[0:31]
  apb_pready
  apb_pslverr
}

# ==============================================================================
# South: scan
# ==============================================================================

# West of the pool row, centred between the first two M7 bands (11.533 to
# 22.428 and 39.612 to 50.508 um), the widest clear stretch there.
pin_run south M5 28.860 0.240 {
  scan_in[0:8]
  scan_en
  scan_out[0:8]
}
