# ------------------------------------------------------------------------------
# route_keepouts.txt: routing blockages for the ECO's signal route
# ------------------------------------------------------------------------------
# The router reads every clock wire as fixed metal and does not hold the
# corner spacing rule between a fixed clock wire and a new signal wire. On the
# base of run r24 the rule check beside the clock wires (eco_clock_drc.tcl)
# found two such markers, and the one on M4 had no base metal to mend it. The
# box keeps the signal route off it: the marker's box widened by 20 nm on
# every side, in um, on the marker's layer. The route stage puts it in as an
# obstruction and takes it out after the route. A box at the M2 marker
# (clknet_leaf_241_clk and _32562_, 80.670 96.262 80.727 96.320) shorted the
# wires of two nets that must pass there in trial r24f, so that marker is
# left to the rule check's patch of base metal.
#
# layer  x1       y1       x2       y2       marker (run r24)
M4       39.855   72.916   39.897   72.980   clknet_2_2_0_u_resolve.current_clk and s3_base[2]
