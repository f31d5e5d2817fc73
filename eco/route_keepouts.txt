# ------------------------------------------------------------------------------
# route_keepouts.txt: routing blockages for the ECO's signal route
# ------------------------------------------------------------------------------
# The router reads every clock wire as fixed metal and does not hold the
# corner spacing rule between a fixed clock wire and a new signal wire. On the
# base of run r24 the rule check beside the clock wires (eco_clock_drc.tcl)
# found two such markers that no base metal could mend, and these boxes keep
# the signal route off them: each is the marker's box widened by 20 nm on every
# side, in um, on the marker's layer. The route stage puts them in as
# obstructions and takes them out after the route.
#
# layer  x1       y1       x2       y2       marker (run r24)
M4       39.855   72.916   39.897   72.980   clknet_2_2_0_u_resolve.current_clk and s3_base[2]
M2       80.670   96.262   80.727   96.320   clknet_leaf_241_clk and _32562_
