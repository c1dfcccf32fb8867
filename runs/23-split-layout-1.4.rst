Run 23: release 1.4 layout
==========================

Release 1.4's RTL, with the 512-word memories built from 256-word halves, was synthesized at 7.143 ns and laid out in an outline of its own (specification, Release 1.4). Every flow run used eight threads, the trials four, which gave the same results. Each trial ran in a build folder of its own and was judged at global routing.

Outline and floorplan
---------------------

Synthesis gave 32,043 cells. The floorplan counted them at 0.768 mm2 with scan flops and shared tie cells, 1.922 mm2 with the 14 memories, and the outline was set from that at 52% and 1.6 to 1: a core of 2,432.16 x 1,523.34 um and a die of 2,452.32 x 1,546.02 um (3,791,336 um2, within the ceiling of 3.9 mm2), with 51.9% at the floorplan::

    frozen core 2432.16 x 1523.34 um, 403 rows, start area 1922095 um2, utilization 51.9%

The plan's two columns of four tile halves, each image's merge between its two banks, were tried against the review's 2 x 2 blocks, each image's halves around one channel (DR-54). Both placed and routed globally without overflow:

==============================  ===============  ==================  ==========  ==============
Tile halves                     Placed cells     Setup, placed       Cells at    Setup at
                                                 (slow)              global      global route
                                                                     route       (slow)
==============================  ===============  ==================  ==========  ==============
two columns of four             39,041           +0.289 ns           41,233      +0.705 ns
two 2 x 2 blocks                38,126           +0.733 ns           40,630      +0.701 ns
==============================  ===============  ==================  ==========  ==============

The blocks placed with 915 cells fewer and 0.44 ns more slack, since each image's read registers, half selects and merge share one channel, and they were kept. The columns' legalized wire was 3% shorter (2.42 against 2.49 m). The column trial ran from a scratch copy of the floorplan script, which is not kept.

First layout
------------

The blocks' layout routed with no violation and met setup and hold in both modes at both corners on its first pass: +0.460 ns setup at the slow corner and +0.100 ns hold at the fast corner after one round of hold repair. The own clock check read a ``core_clk`` skew of 0.324 ns and an insertion of 2.475 ns at the slow corner.

Its timing models failed the own views check at three trajectory inputs, by 47 to 97 ps against the 20 ps tolerance::

    traj_data    input  7.348, 7.349    -1.877, -1.877    0.0970 ns at traj_data[63] FAIL

The input buffers of ``traj_data[60]``, ``[62]`` and ``[63]`` sat at the north pins and drove 0.13 pF of wire 850 um south to the parser, unbuffered, and the model writer's delay on that wire differs from the timer's. Repair now holds a driver's wire to 500 um in the derivative (``MAX_WIRE_LENGTH``), which puts repeaters on such nets, and the three inputs then agreed within 1.1 ps.

With the repeaters, the first global route overflowed by one vertical track at one gcell of image 0's channel, at x 1,757 um, whose rows hold four halves' read registers and the image's merge:

==============================================  ============  ==========================
Try                                             Cells at      First global route, and
                                                global route  setup at the slow corner
==============================================  ============  ==========================
channel 150 um                                  -             1 gcell over by 1 track
channel 150 um, Metal4 reserve 0.1              41,426        none, +0.565 ns
channel 170 um                                  41,832        none, +0.594 ns
==============================================  ============  ==========================

The wider channel is kept, since the channel is where the cells crowd, and the band below the blocks still keeps 127.9 um from them.

Results
-------

The kept layout (``split/config.mk``) routed with no violation, and two rounds of hold repair added 38 cells and rerouted 73 nets with no setup lost::

    routed: setup WNS 0.465 ns at the slow corner, hold WNS 0.053 ns at the fast corner
    repaired: setup WNS 0.465 ns at the slow corner, hold WNS 0.101 ns at the fast corner

====================================  =====================  ===================
Figure, the flow's own                Release 1.3 (run 20)   Release 1.4
====================================  =====================  ===================
setup, func, slow                     +0.090 ns              +0.465 ns
hold, fast                            +0.101 ns              +0.101 ns
cells placed / routed                 37,088 / 39,477        39,122 / 41,860
cell area, routed                     833,049 um2            866,312 um2
core                                  3,262,556 um2          3,705,007 um2
utilization, placed / routed          53.2% / 54.7%          53.2% / 54.5%
``core_clk`` skew, slow / fast        0.719 / 0.309 ns       0.400 / 0.163 ns
``core_clk`` insertion, slow / fast   2.551 / 1.115 ns       2.416 / 1.061 ns
====================================  =====================  ===================

One balanced ``core_clk`` tree serves every register and memory clock pin, with no read lead. The read registers lead their memories by -0.04 to +0.27 ns, and the reads keep 0.77 to 1.22 ns of slack at the slow corner (``make split-read-lead``, the same in run 25). The own checks passed on the kept layout: the Gray buses and lane capture (worst delay 0.545 ns, spread 0.336 ns), the clocks at both corners in both modes with the port groups within 0.058 ns, the placed utilization, scan shift through the eight chains, the four-state checks, the correction latency of 8 cycles, the views, and the wrappers against 512-word memories. Not checked here: the function checks with the derivative's bench, which are run 24, and the whole sign-off, which is run 25.
