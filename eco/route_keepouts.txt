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
# left to the rule check, which moves the router's own patch of _32562_
# there (eco_clock_drc.tcl). Run r24j, the ECO with added cells routed with
# the bands beside the upper clock nets, left one marker on M3 between the
# via pad of net1889 at its pin and a via of clknet_5_23_0_clk, which neither
# base metal nor a patch of its own could mend; its box covers the gap and
# the corner of that pad only, so that the pin keeps its access on M2.
#
# layer  x1       y1       x2       y2       marker
M4       39.855   72.916   39.897   72.980   clknet_2_2_0_u_resolve.current_clk and s3_base[2] (run r24)
M3       125.442   63.815   125.470   63.835   clknet_5_23_0_clk and net1889 (run r24j)
