# settings of release 1.7, over release 1.0's in flow/config.mk

# floorplan
# The 100 um gap between the two upper field-correction banks is the one way
# north and south between them. Release 1.7's first global route overflowed
# there by one vertical track among the banks' gated read-data leaves, as
# release 1.3's did. Release 1.3's cut of the gap's rows cured it but took a
# TopMetal1 strap segment of VSS with the rows, which the chip sees in the
# abstract, so a placement blockage keeps the cells out of the gap instead,
# and its rows, rails and straps stay.
export PLACE_BLOCKAGES = 899 761 999 961

# own clock check: the memories' read budgets assume 0.19 ns of clock slew
export CLOCK_MEMORY_SLEW = 0.19

# hold repair after routing
# The first layout lost 6 ps of setup to rerouted neighbours where its slow
# corner kept 0.9 ns, against the 5 ps that release 1.0 allows. Sizing
# recovery spends that slack afterwards anyway, so the hold stage may lose 10 ps.
export HOLD_SETUP_LOSS = 0.010
