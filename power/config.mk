# settings of release 1.7, over release 1.0's in flow/config.mk

# floorplan
# The hold queue, the lead hold and the stopped lanes' leads in deskew take
# the start area to 53.6% of the outline that release 1.0 froze for its place
# in the chip, which no later netlist of the release can grow. The
# floorplan's band, and with it those of the floorplan and utilization
# checks, is 2 points in place of 1.
export UTILIZATION_TOLERANCE = 2.0

# The 100 um gap between the two upper field-correction banks is the one way
# north and south between them, and its rows hold only a 20 um strip under a
# TopMetal1 strap, whose via stacks take a third of the vertical tracks.
# Release 1.7's first global routes overflowed there by one to nine tracks,
# with a placement blockage in the strip too, among the banks' gated
# read-data leaves and the tree's upper nets. The cut leaves the gap's rows to
# the wires that cross it, as in release 1.3, but for one row at each end,
# which keeps the strap's ends on the rails. The strap between them is no
# longer drawn, which the abstract shows (power/lef_differences.diff).
export ROW_CUTS = 899 765 999 957

# clock tree
# Each spare group's flops sit behind a clock gate of the group's own, which
# the tree balances as a sink of the core clock, so the gates and their flops go in ahead of
# the tree at the spare stage's bins, and the stage hangs the flops on them.
export SPARE_CLOCK_GATE = sg13g2_slgcp_1
export CLOCK_TREE_SINKS = spare/clock_gates.tcl

# own clock check: the memories' read budgets assume 0.19 ns of clock slew
export CLOCK_MEMORY_SLEW = 0.19

# hold repair after routing
# The first layout lost 6 ps of setup to rerouted neighbours where its slow
# corner kept 0.9 ns, against the 5 ps that release 1.0 allows. Sizing
# recovery spends that slack afterwards anyway, so the hold stage may lose 10 ps.
export HOLD_SETUP_LOSS = 0.010

# placement
# With the mend's logic in deskew and the tile accumulator, the global route
# overflowed at two TopMetal1 strap gcells in the lane strip, where the lane
# clocks' leaf nets cross. A keep-out of 2.4 um each side of a strap spans
# the strap's whole 7.2 um gcell, as in release 1.4, so no cell pins draw
# wires into the gcells whose tracks the via stacks have taken.
export STRAP_KEEPOUT = 2.4

# global routing
# With the stopped lanes' leads in deskew, the first global route went two
# tracks over the adjusted capacity at two gcells of the lane strip, where
# the leaf nets of the lane 1 and lane 2 clocks cross it beside two data
# nets, with free tracks left on the layers. As in release 1.4, the global
# routes are not weighted by slack, so the router moves the nets off those
# gcells.
export GROUTE_TIMING_DRIVEN = 0
