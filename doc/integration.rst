Kangtega-MPM integration
========================

Kangtega-MPM is a hard block with nine SRAMs inside, and it is the only instance on the die. The sensor heads connect on its west edge, the trajectory source on its north edge, and the frame store and laser modulator on its east edge. The port formats are given in *Kangtega-MPM interface* and the design in *Kangtega-MPM specification*.

The tables marked as generated are made by ``make tables`` from the layout and the project's own reports, and name the commit and the run that they come from. The other figures come from run 12, the sign-off of both releases on commit ``25f24ea`` (*Runs*, run 12), whose release 1.0 figures equal those of run 11. When a later run is recorded, ``make tables RUN_NAME=NN`` refreshes the tables, and the other figures must be updated by hand.

Outline and pins
----------------

The block is a rectangle with its long side east to west. Pins stand on the edge of the outline, on Metal3 on the west and east edges and on Metal2 on the north and south edges, grouped by interface. Each lane's clock pin lies between its two data nibbles, and lane 0 is at the top of the west edge. The pin groups are placed by the floorplan script from its settings (``PIN_PITCH`` of 4.2 um, snapped to the routing tracks). The east group is compressed to fit the gap between the two tile-bank pairs.

Generated from the final layout:

.. include:: generated/pins.rst

Every input is constrained for a ``sg13g2_buf_4`` driver and every output for a load of 20 fF. The chip's driver and load at each pin must be no weaker and no heavier than these, or the chip must time the port with its own.

Power and blockages
-------------------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its grid uses Metal1 rails, Metal5 straps over the SRAMs and vertical TopMetal1 straps 4 um wide. Every TopMetal1 strap is a supply pin (see the generated table above).

The chip's TopMetal2 grid must run across the block and connect through TopVia2 to every VDD and every VSS strap. The block's static IR drop in run 11 was 0.034% on VDD (0.40 mV) and 0.025% on VSS, against its limit of 3% (36 mV of the nominal 1.2 V). Sign-off fed each rail at every one of its TopMetal1 pin shapes over the whole shape, so this figure holds only when the chip feeds every strap. The chip's own drop, from its pads through TopMetal2 and the vias and along each TopMetal1 strap between the chip's vias, adds to the block's and must fit the chip's share of its total limit.

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip reaches the signal pins from outside the block and routes nothing over it below TopMetal2. TopMetal2 is free over the whole block. TopMetal2 lines over the block must keep 5 um apart where one of them is wider than 5 um and they run side by side for more than 50 um (the kit's rule TM2.bR), in straps and rings too.

Clocks
------

==================================  ===========  ===========  ================================================
Clock                               Functional   Shift        Source on the chip
==================================  ===========  ===========  ================================================
``core_clk``                        117.5 MHz    25 MHz       chip clock pad
``lane0_clk`` to ``lane3_clk``      40 MHz       25 MHz       forwarded by each sensor head, from the test
                                                              clock in shift
==================================  ===========  ===========  ================================================

The five clocks are asynchronous to one another, and the block synchronizes every crossing itself. The insertion delay of each tree runs from the clock pin to the register and SRAM clock pins, with extracted wiring and the 5% derate. Earliest is the smallest early arrival, latest is the largest late arrival, and skew is the spread of the late arrivals.

Generated from the routed layout:

.. include:: generated/clocks.rst

The north and east ports are timed against the mean clock arrival at their ``core_clk`` port registers, so the chip balances its own ``core_clk`` tree to that mean.

Lane data window
~~~~~~~~~~~~~~~~

Each lane is source synchronous, and data is captured on both edges of its clock. At the block's pins each data bit must be valid from 3.0 ns before to 3.0 ns after each lane clock edge, which the constraints give as an input delay of 3.0 ns minimum and 9.5 ns maximum against both edges of the clock at its pin. Any difference between the chip's route of a lane's clock and of its data pins, from the pads to the block, narrows that window. The chip must therefore route each lane group from its pads as a matched bundle and keep the window at the block's pins.

The capture margins in the crossing table below are what the block leaves beyond the window at each corner. A data route longer than the clock route takes from the setup margin and a shorter one from the hold margin.

Sensor heads
~~~~~~~~~~~~

Every head samples on the same board clock at 40 MHz and sets the frame marker on the same sample. The frame marker period must be at least 32 samples, and the lanes may arrive up to 12 samples apart at the block's pins. A lane that stops its clock is declared lost within 4 core cycles, and the other lanes go on. A lane that rejoins up to 12 samples ahead of or behind the aligned lanes loses no sample from its frame marker on. A rejoining lane that cannot find its frame marker in the aligned lanes is dropped and counted as a lost lane (*Kangtega-MPM specification*, section Known limitations). In release 1.1 a rejoining lane is also dropped, and markers are refused for 41 core cycles, when every aligned lane is lost while none of them holds the marker, and each such lane counts as a lost lane. A tile whose trailer counts lost lanes can therefore be followed by position tags that are shifted by as many sets as a catch-up sent early, up to about 24 (*Kangtega-MPM specification*, section Known limitations). A controller that needs exact tags after such a tile can restart the job after a core reset.

Crossings and capture
---------------------

Each lane's elastic buffer passes a 5-bit Gray write pointer into ``core_clk`` and a 5-bit Gray read pointer back into the lane clock. Every bit must reach the first stage of its synchronizer within 6.0 ns of its launching edge, and the bits of one bus must arrive within 2.0 ns of one another, at both corners. The spread runs from the earliest early arrival to the latest late one, derates included. A lane's capture margin is the worse of its two edges over its eight data pins.

Generated from the routed layout:

.. include:: generated/crossings.rst

Resets
------

Every reset is active low, asserted asynchronously and released through a two-stage reset synchronizer in each domain that it clears. The resets can be asserted and released in any order and at any time.

====================================  ==========  =====================================  =============================================
Reset                                 Minimum     Clears                                 After release
                                      low time
====================================  ==========  =====================================  =============================================
``core_rst_n``                        50 ns       every core register and both sides of  core logic runs two ``core_clk`` edges later,
                                                  all four elastic buffers, not the      and ``traj_ready`` stays low for the
                                                  SRAMs                                  512-cycle bank clear (4.36 us)
``lane0_rst_n`` to ``lane3_rst_n``    50 ns       the lane's capture registers and both  the lane side runs two lane clock edges later,
                                                  sides of its elastic buffer            and the lane rejoins at its next frame marker
====================================  ==========  =====================================  =============================================

A lane reset and a core reset together keep the lane out until both are released. ``flush_valid`` and ``pwr_valid`` are low in reset and stay low until there is something to send.

A core reset leaves the field-correction grid and the limits table undefined, and the configuration registers (``latency`` and the eight steps) return to their reset values. The trajectory source must reload both tables and the registers that it needs before the next vector. The two tables take 1,536 configuration packets of 2 words and at least 3 cycles each, so at least 4,608 core cycles (39.2 us) after ``traj_ready`` rises.

In scan shift every reset pin must be held high, because ``test_mode`` connects the reset pins to the flip-flops directly.

Scan
----

=========  ===========  =============  ============================================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ============================================================
func       0            0              normal operation
shift      1            1              scan shift on eight chains at 25 MHz
=========  ===========  =============  ============================================================

``scan_en`` and ``test_mode`` are static within a mode. Shift runs at 25 MHz on all five clock pins, so the chip must be able to drive each lane clock pin from its test clock. Chain N (0 to 3) shifts on ``laneN_clk`` and holds only that lane's domain, and chains 4 to 7 shift on ``core_clk``. No chain crosses a domain. Every scan port is timed at 40% of its clock's period, in both modes.

Generated from the placement:

.. include:: generated/scan.rst

Release 1.1
-----------

Release 1.1 changes the deskew unit only, as an engineering change on the routed layout of release 1.0 (*Kangtega-MPM specification*, section Deskew; *Runs*, run 12). For the chip the block is the same hard block. The outline, the pins with their shapes, layers and order, the supply pins, the blockages and the clock pins are those of release 1.0, and sign-off's frozen check held them against the release 1.0 layout. The LEF of release 1.1 is identical to release 1.0's. Its timing models have the same pins and arcs, with figures that differ from release 1.0's by at most 6.0 ps (at the slow corner), and its hand-off constraints differ by at most 0.2 ps. The change adds 174 cells beside deskew and moves none.

Scan chain 4 (``scan_in[4]`` to ``scan_out[4]``) is eight registers longer in release 1.1, 1,746 flops, and test patterns must be made from the release 1.1 netlist. The other chains are unchanged. The views of release 1.1 are in ``views/eco/``, and those of release 1.0 stay in ``views/``. The generated tables of this document come from the release 1.0 layout, and ``doc/generated/eco/`` holds the same tables from the release 1.1 layout.

Release 1.2
-----------

Release 1.2 is the 140 MHz grade of release 1.1: the same function, laid out anew for ``core_clk`` at 7.143 ns (*Kangtega-MPM specification*, section Release 1.2 speed grade; *Runs*, runs 16 and 17). The chip must supply ``core_clk`` at 140 MHz at most, with the same uncertainty as before. The lane clocks stay at 40 MHz and scan shift at 25 MHz on all five clock pins.

For the chip the block drops into release 1.1's place. The outline, the pins with their shapes, layers and order, and the supply pins are those of release 1.0, and sign-off's frozen check held them against the release 1.0 layout. The LEF of release 1.2 differs from release 1.0's only in the antenna figures of the pins, because the wiring behind them is new. Its views are in ``views/grade/``, and ``doc/generated/grade/`` holds the generated tables from its layout.

The port budgets outside the block are unchanged in nanoseconds (3.8 ns on the trajectory stream, 4.3 ns on the flush interface, 3.4 ns on the power correction, and the lane data window), so the block keeps 1.367 ns less of each cycle inside. The hand-off constraints of release 1.2 give them at 7.143 ns. The registers that take the tile banks' and the limits table's read data are clocked up to three buffers later than the rest of the tree, because the memories' read access at the slow corner leaves no room at 7.143 ns with a balanced clock. None of them is a port register, and the port register groups keep their 0.25 ns of the mean.

=============================  ==============================================  ==============================
What the chip gets             Release 1.2                                     Release 1.1
=============================  ==============================================  ==============================
``core_clk``                   140 MHz (7.143 ns) at most                      117.5 MHz (8.51 ns) at most
Trajectory stream, in and out  3.8 ns outside, 3.093 ns inside the block       3.8 ns outside, 4.46 ns inside
Tile flush, in and out         4.3 ns outside, 2.593 ns inside                 4.3 ns outside, 3.96 ns inside
Power correction, out          3.4 ns outside, 3.493 ns inside                 3.4 ns outside, 4.86 ns inside
Power on the workload          37.8 mW                                         33.5 mW
Outline, pins, supply pins     release 1.0's                                   release 1.0's
=============================  ==============================================  ==============================

The power is sign-off's figure on the testbench's workload at the period of each release (run 17). The scan chains of release 1.2 are stitched anew, so test patterns must be made from its own netlist. The three limitations of its RTL constants at 7.143 ns (the timebase while no lane is aligned, the silence limit and the refusal window) are given in the specification, and a controller that sees a lost lane after an outage must restart the job after a core reset to have exact tags.

Release 1.3
-----------

Release 1.3 replaces release 1.2 as the 140 MHz grade (*Kangtega-MPM specification*, section Release 1.3 speed grade; *Runs*, runs 18 to 21). Its function at 7.143 ns is release 1.1's at 8.51 ns: deskew's silence limit, refusal of first markers and timebase are derived from the core period that the grade states. The clock, the port budgets, the outline and the pins with their shapes, layers and order are release 1.2's, and sign-off's frozen check held them against the release 1.0 layout again. The supply pins are release 1.0's but one: release 1.3 has no rows in the gap between the upper field-correction banks, and the VSS TopMetal1 strap segment over those rows (x 941.28 to 945.28 um, y 759.15 to 964.53 um) is gone from its layout and its LEF. The chip's grid must not count on a via there.

For the chip, release 1.3 changes the following against release 1.2:

- The tags stay exact through outages and realignments at 140 MHz, so a controller no longer needs a core reset after an outage to restore them.
- Each lane clock must keep every interval between successive rising edges within 25.0 ± 1.5 ns at the block's pins. The silence limit counts on it: it keeps a running lane whose interval plus the Gray spread stays below 35.61 ns, and it catches a missed edge while two successive intervals less the spread last at least 42.96 ns. A lane whose clock misses an edge loses its samples up to its next marker, as before.
- The layout is new, so the LEF's pin antenna figures, the timing models, the hand-off constraints and the scan chains are new. Test patterns must be made from release 1.3's netlist. The views are in ``views/grade/`` and replace release 1.2's.
- Power on the workload is 37.3 mW at 7.143 ns (release 1.2: 37.8 mW), sign-off's figure from run 21.

The ``core_clk`` skew inside the block is 0.719 ns at the slow corner, over the 0.6 ns target, because the tile banks' and the limits table's read registers are clocked later than their memories. None of them is a port register, and the port register groups stay within 0.25 ns of their mean, so the chip's budgets are not affected.

Release 1.4
-----------

Release 1.4 is a derivative of release 1.3 with 256-word memories, a product of its own beside it (*Kangtega-MPM specification*, section Release 1.4; *Runs*, runs 23 to 25). Its clocks, port budgets and port names are release 1.3's at 7.143 ns, and it meets the ``core_clk`` skew target that release 1.3 misses. Its function is release 1.3's but after every aligned lane is lost during a catch-up, where the tags keep the schedule of the earliest lane still running with or without parity errors, however long the rejoining lane was away and when another lane has stopped for good, whatever the parity of that lane's last marker, instead of shifting by up to 11 sets (*Kangtega-MPM specification*, section Lead after a lost catch-up; *Runs*, runs 34 to 37). It does not fit release 1.0's place in the chip.

For the chip, release 1.4 differs from release 1.3 as follows:

- The outline is 2,452.32 x 1,546.02 um (3.79 mm2), against 2,303.52 x 1,451.52 um (3.34 mm2). The core is 2,432.16 x 1,523.34 um at 10.08 and 11.34 um from the die's edges, as before.
- The pins keep release 1.0's sides, groups and order, which sign-off's frozen check held against the release 1.0 layout, but their positions are new. The lane groups are spread over the taller west edge, the trajectory group is centred a quarter of the width from the west corner, the flush group lies at the height of the gap between the two tile blocks, the correction group near the south-east corner, and the south group between the limits halves and the field-correction cluster, with ``core_clk`` at x 1,232.64 um. ``doc/generated/split/pins.rst`` gives every pin.
- The block holds 14 SRAMs: four RM_IHPSG13_1P_256x32_c2_bm_bist, eight RM_IHPSG13_2P_256x32_c2_bm_bist and two RM_IHPSG13_1P_256x64_c2_bm_bist. Their BIST inputs are tied off in the block, as before.
- The supply pins are TopMetal1 straps 4 um wide at release 1.0's pitch of 50.4 um over the new outline, so there are more of them, and the chip's TopMetal2 grid must reach every one.
- ``core_clk`` is one balanced tree, with a skew of 0.455 ns at the slow corner and 0.196 ns at the fast corner, and the port register groups stay within 0.064 ns of their mean (run 38).
- The LEF, timing models, hand-off constraints and scan chains are new, and test patterns must be made from release 1.4's netlist. The views are in ``views/split/``, and ``doc/generated/split/`` holds the generated tables of its layout.
- Power on the workload is 39.7 mW at 7.143 ns (release 1.3: 37.3 mW), of which 10.7 mW is clock, and the static IR drop 0.045% (0.54 mV) on the worst rail, sign-off's figures from run 38.

Release 1.5
-----------

Release 1.5 is release 1.1 with spare cells added to its routed layout, so that a later change of function can be made in metal and via alone (*Kangtega-MPM specification*, section Releases 1.5 and 1.6). Its function, clocks, port budgets, trailers and tags are release 1.1's at 8.51 ns, and for the chip the block drops into release 1.1's place. The outline, the pins with their shapes, layers and order, the supply pins and the blockages are release 1.0's. The frozen check of its sign-off holds the ports, pins, pin order, outline, placement and clock tree against the release 1.1 layout, with the spare cells excepted.

For the chip, release 1.5 differs from release 1.1 as follows:

- Each of the 81 spare groups has two scan flops, and they join the core chains, so chains 4 to 7 are longer (table below). Chains 0 to 3 are unchanged. Test patterns must be made from release 1.5's netlist. The spare flops shift like any other register, are cleared by ``core_rst_n`` and hold 0 in functional mode.
- Every mask changes, base layers included, because the spare cells stand in sites that held fillers. A later change on release 1.5 is meant to need metal and via masks alone.
- The scan chain description, the test patterns and their coverage figure must be made again from release 1.5's netlist, and the tied spare cells are to be reported as tied.
- The LEF keeps release 1.1's outline, pin shapes and blockages, and the views are in ``views/spare/``. The timing models and hand-off constraints are built from release 1.5's layout and differ from release 1.1's where the spares join a tree: the recovery of ``core_rst_n``, the load of ``scan_en`` (162 more pins) and the ``core_clk`` latency.
- The 162 spare flops and their 81 clock leaf buffers are clocked in every cycle, which adds to the clock power.

=====================  ================  ================
Scan chain             Release 1.5       Release 1.1
=====================  ================  ================
4                      1,794 flops       1,746 flops
5                      1,768 flops       1,738 flops
6                      1,768 flops       1,738 flops
7                      1,789 flops       1,735 flops
0 to 3                 312 flops each    312 flops each
all eight              8,367 flops       8,205 flops
=====================  ================  ================

Release 1.5 was signed off in run 29 (*Runs*, run 29), and its pin, clock, crossing and scan tables, generated from its layout, are in ``doc/generated/spare/``. Its worst setup slack is +1.026 ns in the functional mode and +0.874 ns in shift, the recovery of ``core_rst_n`` at a far spare group, and its worst hold slack +0.099 ns, all at 8.51 ns. Its power on the workload is 35.2 mW, 1.7 mW over release 1.1's, of which 0.8 mW is clock power.

Release 1.6
-----------

Release 1.6 is release 1.5 with a change of deskew's timebase made in metal and via alone (*Kangtega-MPM specification*, sections Releases 1.5 and 1.6 and The metal edit). The outline, pins, pin order, supply pins, blockages and every base layer are release 1.5's, and the frozen check of its sign-off holds base layers, ports, pins, pin order and outline against release 1.5's layout. For the chip the block drops into release 1.5's place, and its views are in ``views/metal/``.

For the chip, release 1.6 differs from release 1.5 as follows:

- Tags: after every aligned lane is lost during a catch-up on a marker with a parity error in every aligned lane, the position tags of later sets are on schedule to within one set, where releases 1.1 and 1.5 leave them shifted by up to about 24 sets until the next core reset. The residual shifts that the specification lists remain. During the refusal that follows such a loss, up to 13 fewer sets without a valid lane leave deskew than in release 1.5.
- Trailers and ports: unchanged. The trailers count lost lanes, refused markers and parity errors as before, and no field shows the withheld ticks. A controller need no longer restart a job after a tile whose trailer counts lost lanes only because its later tags may be shifted.
- Masks: Metal1 to Metal5 and Via1 to Via4 change. TopMetal1, TopMetal2 and every base layer are release 1.5's.
- Scan: the chains, their order and lengths are release 1.5's. Five spare flops in the core chains now hold ``slip_armed`` and ``slip_sets[3:0]``, and 40 spare gates now compute, so the test patterns and their coverage figure must be made again from release 1.6's netlist, and these cells are no longer to be reported as tied.
- LEF: byte for byte release 1.5's. Timing models and hand-off constraints are built from release 1.6's layout. No port path was edited, but the router moved some neighbouring wires, and the figures differ from release 1.5's by up to 23 ps in the slow functional model and about 1 ps in the constraints' port delays.

Release 1.6 was signed off in run 31 (*Runs*, run 31), and its pin, clock, crossing and scan tables, generated from its layout, are in ``doc/generated/metal/``.

Release 1.7
-----------

Release 1.7 is release 1.6's function with clock gates of its own, laid out anew from RTL in release 1.0's outline with release 1.6's ports, pins and pin order (*Kangtega-MPM specification*, section Release 1.7: power recovery). Its ports, formats, budgets and trailers are release 1.6's at 8.51 ns, and for the chip the block drops into release 1.6's place. The frozen check of its sign-off holds the ports, pins, pin order and outline against release 1.6's layout, and its views are in ``views/power/``.

For the chip, release 1.7 differs from release 1.6 as follows:

- Function: after every aligned lane is lost during a catch-up, the tags keep the earliest running lane's schedule with or without parity errors, however long the rejoining lane was away and when another lane has stopped for good, whatever the parity of that lane's last marker, and for a first join since a core reset whose marker has bad parity in the aligned lanes, where release 1.6 leaves them up to 3 sets late after a marker with bad parity and shifted by the sets not caught up after a catch-up cut short, and a tile whose bank pair is still being flushed waits for it with up to 12 of its updates held, so with ``flush_ready`` high every tile of 179 ticks or more is flushed (*Kangtega-MPM specification*, sections Lead after a lost catch-up and Tile accumulator). The ports and formats are unchanged.
- Power: 29.1 mW on the workload at the typical corner, against 35.3 mW, with 8.0 mW of clock power against 9.0 mW (*Runs*, run 38).
- LEF: the outline, pins, pin order and obstructions are release 1.6's. The pins' antenna figures differ, since every wire is routed anew. One segment of a ``VSS`` strap on TopMetal1, at x 941.28 to 945.28 um between the two upper field-correction banks, is drawn only at its ends, y 759.15 to 775.12 um and 948.56 to 964.53 um, where release 1.6 has one shape from 759.15 to 964.53 um. The chip must not connect to the strap between those ends.
- Timing views: the timing models and hand-off constraints are built from release 1.7's layout. The ``core_clk`` tree now reaches its registers through 264 clock gates, and the port registers' clock arrival moves the input and output delays of the hand-off constraints on ``core_clk`` ports by up to 0.29 ns at the slow corner and 0.13 ns at the fast corner against release 1.6's in run 34's views, which runs 35 to 38 did not measure again. The lane data delays at the pins are unchanged.
- Masks: every layer changes, base layers included.
- Scan: eight chains, none crossing a domain, restitched on the new placement. Chains 0 to 3 hold 312 flops each as before, and chains 4 to 7 hold 1,955, 1,939, 1,939 and 1,957 flops (release 1.6: 1,794, 1,768, 1,768 and 1,789), 9,038 in all with the spare flops of the 85 spare groups. The chain description and the test patterns must be made again from release 1.7's netlist. In test mode every clock gate of the RTL is open, so scan capture loads the registers behind the new gates on every cycle, and a fault on a gate's enable cannot be seen by a pattern.
- Timing at sign-off: setup +0.825 ns in the functional mode and +0.575 ns in shift at the slow corner, hold +0.099 ns at the fast corner, all at 8.51 ns (run 38). The ``core_clk`` insertion is 2.567 ns at the slow corner, against 2.306 ns in release 1.6.
- Spare cells: 85 groups by release 1.5's rule, where release 1.6 has 81. Each group's two flops sit behind a clock gate whose enable is the first flop's output, which the core reset clears and a tie keeps at 0, and whose test pin is on the scan enable, so they shift but take no clock in the functional mode after a reset. A metal edit that uses one moves the gate's enable.

Hand-off views
--------------

====================  ==========================================================================  ==============
View                  Contents                                                                    Kept in
====================  ==========================================================================  ==============
GDS                   the routed layout                                                           build only
LEF                   the abstract: outline, pins, blockages on Metal1 to TopMetal1               ``views/``
Netlist               the routed Verilog netlist, with the scan chains stitched                   build only
SPEF                  parasitics of the routed layout, for each corner                            build only
Liberty               a timing model for each mode (func, shift) at each corner                   ``views/``
SDC                   the block's constraints for each mode at each corner                        ``views/``
====================  ==========================================================================  ==============

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the files are named ``kangtega_mpm_MODE_CORNER.lib`` and ``kangtega_mpm_MODE_CORNER.sdc``. ``make views`` builds every view from the final layout and checks it, and ``make views-copy`` replaces the committed ones with the views just built. Sign-off confirms that the committed LEF, Liberty and SDC equal the built ones. The first line of each committed file names its generator.

Each timing model is written with one corner loaded, from the mode's constraints without the port drivers, because the chip adds its own. Setup and hold arcs include the block's 5% on-chip variation, so the chip must not derate them again. Every input of a gate is timed on its own, with no reduction for inputs that switch together, as sign-off times the block. Clock-to-output arcs are cell delays, so the chip's own derates apply to them.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints time the north, east and south ports against the clock arrival at a register near the mean of the tree. The hand-off constraints hold the same budgets moved to the block's clock pins, so they read without any file of this repository. Every port delay counts from the ideal clock edge at the block's clock pin, and the clocks are propagated inside the block. An input delay is the budget plus that register's clock arrival at the corner, and an output delay is the budget less it. The late arrival is used for ``-max`` and the early arrival for ``-min``.

==================  ==========================  ===========================  ===========================
Ports               Budget (func)               ``-max`` at the pin          ``-min`` at the pin
==================  ==========================  ===========================  ===========================
Inputs on core_clk  3.8 ns (``traj_*``),        budget + late arrival        early arrival
                    4.3 ns (``flush_ready``)
Outputs on core     3.8, 4.3 and 3.4 ns         budget - late arrival        - early arrival
Lane data           valid 3.0 ns each side of   9.5 ns from each lane clock  3.0 ns from each lane clock
                    each edge                   edge, unchanged              edge, unchanged
Scan ports          40% of the clock's period   as the core ports            as the core ports
==================  ==========================  ===========================  ===========================

The lane data is already constrained at the pins, so its delays are the same at every corner. The arrival differs by corner, so each corner has its own constraints file.

The views are checked in both modes at each corner:

- Each constraints file is read by OpenSTA in an empty folder that holds only the kit's Liberty, the routed netlist, its SPEF and that file. No object may be unmatched and no endpoint unconstrained. The setup and hold slack at every port and timing endpoint must be within 2 ps of the block's own constraints, read as sign-off reads them. The largest difference in run 11 is 0.9 ps.
- Each timing model is placed as a cell in a wrapper and timed with the mode's clocks, loads and derates, with no external delay. The routed netlist is timed as the top design with its SPEF and the same constraints. For every input the setup and hold slack must agree within 20 ps, and for every output the longest and shortest clock-to-output within 20 ps or 2%, whichever is larger. The largest difference in run 11 is 2.2 ps (``pwr_data[13]`` at the slow corner, in both modes). The models are written by the router's timer and the block is timed by OpenSTA, so the tolerance leaves room for a difference in their delay calculation and still rejects an arc that is off by a buffer stage.

Each model holds the wire from every pin to its first cell, so the chip must not add it again. On ``lane0_clk`` that wire is 49 fF at the slow corner and adds 21 ps to the lane's clock insertion.

The GDS is the routed layout merged with the kit's cell and SRAM layouts, and its netlist has the scan chains stitched. The SPEF is extracted with the nominal rules, with the wiring capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner.

Timing at sign-off
------------------

Run 12 met setup and hold for both releases in both modes at the slow, typical and fast corners, with extracted wiring and 5% on-chip variation. The worst setup slack was +1.038 ns in the functional mode in both releases and +1.898 ns (release 1.0) and +1.897 ns (release 1.1) in shift, all at the slow corner, and the worst hold slack was +0.098 ns at the fast corner. DRC and LVS were clean with no waiver.

What was not covered
--------------------

- Metal density and fill. The layout holds no metal fill, so the chip must fill the block's area and check its density.
- The inside of the SRAMs in DRC and LVS. The kit's SRAM layouts were taken as they are, and their inside was not checked.
- The typical corner, which has views but no sign-off of its own, and every mode other than func and shift. The models cover only these two modes, so a chip test mode that drives the block otherwise must be timed on the netlist and SPEF.
- The chip's drop from its pads to the TopMetal1 straps, which the block's IR figure leaves out.
