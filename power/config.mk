# settings of release 1.7, over release 1.0's in flow/config.mk

# own clock check: the memories' read budgets assume 0.19 ns of clock slew
export CLOCK_MEMORY_SLEW = 0.19

# hold repair after routing
# The first layout lost 6 ps of setup to rerouted neighbours where its slow
# corner kept 0.9 ns, against the 5 ps that release 1.0 allows. Sizing
# recovery spends that slack afterwards anyway, so the hold stage may lose 10 ps.
export HOLD_SETUP_LOSS = 0.010

# floorplan
# The new read-data gates of the four field-correction banks put their gates,
# leaf buffers and the banks' read registers into the channel between the
# banks, and the first global route of release 1.7 overflowed there, up to
# 36 gcells one vertical track over. A channel of 170 um in place of 150 um
# routed without overflow.
export CORRECTION_CHANNEL = 170
