Kangtega-MPM specification
==========================

Kangtega-MPM is the melt-pool monitoring correlator of the scan-head controller. Four sensor lanes arrive on the west edge: the coaxial photodiode (lane 0), the off-axis photodiode (lane 1) and the two pyrometer colours (lanes 2 and 3). Each lane is captured on its own forwarded 40 MHz clock and moved into the 117.5 MHz core clock through an elastic buffer. In the core the lanes are aligned on the frame marker and tagged with the scan position that the head had when the sample was taken. The position is corrected for field distortion and mapped to a pixel, and the two photodiode lanes are accumulated into two tile images that are flushed east to the frame store. All four lanes feed per-vector statistics, and a vector whose statistics leave the limits of its layer region produces a power-correction word for the laser modulator, also on the east edge. Vectors, tiles, tables, offsets and limits arrive as packets in the trajectory stream on the north edge.

The block is one flat level, ``kangtega_mpm``, in IHP SG13G2. It is the only instance on the die. The port, packet, register and flush formats are given in *Kangtega-MPM interface*.

The one parameter is ``HISTORY_DEPTH``, the depth of the position history. Any value from 16 to 48 is accepted, and it is set to come nearest 31,000 placed cells. The first placements gave 37,501 placed cells at 32 and 35,320 at 16, so the block is built with 16, which compensates up to 0.4 us of sensor latency.

Clocks
------

=================================  ===================  ==============  ===========  ===================
Clock                              Source               Functional      Scan shift   Uncertainty (setup)
=================================  ===================  ==============  ===========  ===================
``core_clk``                       chip clock pad       117.5 MHz       25 MHz       0.25 ns
``lane0_clk`` to ``lane3_clk``     each sensor head     40 MHz, DDR     25 MHz       0.5 ns
=================================  ===================  ==============  ===========  ===================

Hold uncertainty is 50 ps on every clock. The five clocks are mutually asynchronous. The lanes share one frequency because all heads sample on one board clock, but their phases are unknown, so each transfer from a lane into the core is a crossing. The core period is 8.51 ns and the lane period 25.0 ns. One sample period is 47/16 core periods exactly (2.9375).

Release 1.2 speed grade
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1's function laid out for ``core_clk`` at 140 MHz, a period of 7.143 ns, with release 1.1's outline, pins, pin order and macro positions. Release 1.1 is an ECO on release 1.0's routed layout, so these are release 1.0's. The lanes stay at 40 MHz (25.0 ns), scan shift stays at 25 MHz on all five clock pins, and the uncertainties are those of the table above. The RTL is release 1.1's, unchanged. One sample period is 3.5 core periods (3.49993), where the RTL's constants assume 47/16.

Every target of this specification holds for the grade as for release 1.1, and the correction latency stays at 8 core cycles or fewer. The interface budgets stay in nanoseconds because the neighbours' delays do not scale with the clock, so the share left inside the block shrinks by the 1.367 ns that the period loses:

======================  ==================================================  ==================  ==================
Path                    Budget at 7.143 ns                                  At 7.143 ns         At 8.51 ns
======================  ==================================================  ==================  ==================
Trajectory input        7.143 - 3.8 - 0.25, port to register, setup         3.093 ns            4.46 ns
                        included
``traj_ready`` output   register clock to port                              3.093 ns            4.46 ns
Flush output and input  7.143 - 4.3 - 0.25, each way                        2.593 ns            3.96 ns
Power correction        7.143 - 3.4 - 0.25, register clock to port          3.493 ns            4.86 ns
Lane capture            on the lane clocks, unchanged                       2.2 ns and 2.8 ns   2.2 ns and 2.8 ns
Scan ports, shift       40% of the 40 ns shift clock, unchanged             16.0 ns             16.0 ns
Gray pointer buses      delay 6.0 ns and spread 2.0 ns at most, unchanged.  1.14 ns             2.51 ns
                        A read pointer can change every core period, and
                        the delay limit leaves this margin within it.
Elastic-buffer data     6.0 ns at most, read two core periods after the     14.3 ns             17.0 ns
                        write at the earliest
Scan ports, functional  40% of the chain clock's period outside the         4.04 ns             4.86 ns
                        block, so 7.143 - 2.857 - 0.25 for chains 4 to 7.
                        Chains 0 to 3 keep 14.5 ns on their lane clocks.
SRAM read, two-port     7.143 - 0.25 - 1.05 x clock-to-output - 0.30        -0.37 ns            1.0 ns
SRAM read, 512x64       7.143 - 0.25 - 1.05 x clock-to-output - 0.30        -0.22 ns            1.15 ns
SRAM read, 256x32       7.143 - 0.25 - 1.05 x clock-to-output - 0.30        1.12 ns             2.49 ns
======================  ==================================================  ==================  ==================

The read registers of the tile banks and of the limits table cannot meet setup at the slow corner with a clock balanced to their macro. Their clock must arrive at least 0.37 ns (tile banks) and 0.22 ns (limits table) later than the macro's, plus their wire. With 5% OCV on the delayed branch the leads are about 0.47 ns and 0.30 ns, and they count inside the ``core_clk`` skew target of 0.6 ns. The clock-to-output times are those of the Memories section. The scan ports are timed in functional mode as in shift, at 40% of the period of the clock that times them, so chains 4 to 7 end at a register that reaches its ``scan_out`` pin within 4.04 ns.

The layout of release 1.2 gives the read registers of the tile banks and of the limits table a clock up to three buffers later than their macro's, which leaves the reads 0.12 to 0.17 ns at the slow corner. The read registers are then the latest sinks of the tree and the macros among its earliest, so the ``core_clk`` skew over every register and macro clock pin is 0.698 ns at the slow corner, over the 0.6 ns target, and 0.297 ns at the fast corner (*Runs*, run 16). A lead that just meets the reads would still be about 0.58 ns, at the target with nothing to spare. The skew target is therefore not met in release 1.2. A read over two core cycles cannot take these registers out of the lead. A tile bank is read in every cycle at one update per cycle, so its outputs change at every edge, and a bank holds exactly one 16x32 tile while the other bank of its image flushes, so a read whose data is held for two cycles would halve the update rate. The limit is stated with release 1.3's figures below.

The constants below are counted in core cycles and stand for a time or a rate on the lanes or ports. Each is given at both periods with what it must cover.

==========================  ================  ================  ================  ==============================  ==========================
Constant                    Value             At 8.51 ns        At 7.143 ns       Must cover                      Holds at 7.143 ns
==========================  ================  ================  ================  ==============================  ==========================
``TIMEBASE_STEP``,          16 ticks every    a tick every      a tick every      the sample period, so that the  no, 19.1% fast
``TIMEBASE_PERIOD``         47 cycles         25.0 ns (40.0     20.98 ns (47.7    tags keep pace through an
                                              MS/s)             MS/s)             outage
``TIMEBASE_TOP``            saturation 64     545 ns, 21.8      457 ns, 18.3      the time from the last release  yes
                            cycles after a    samples           samples           to the loss of the last lane,
                            release                                               under 2 samples
``SILENCE_LIMIT``           4 silent cycles   lost at a gap of  lost at a gap of  more than the longest gap of a  no, a running lane reaches
                                              5 cycles (42.6    5 cycles (35.7    running lane, less than that    it
                                              ns)               ns)               of one missed edge
``STALE_SETS``              6 sets            counted in sets   counted in sets   a lane 13 to 18 samples late    yes
``RELEASE_LEVEL``,          14 and 16         counted in        counted in        13 samples of skew, and the     yes, one word at most
``FIFO_DEPTH`` of deskew    entries           samples           samples           words that arrive while a       arrives meanwhile
                                                                                  release is decided
elastic buffer              16 entries, one   read 2.94 times   read 3.5 times    the write rate and the pointer  yes
                            read a cycle      as fast as        as fast as        round trip
                                              written           written
``REFUSE_CYCLES``           40, a refusal     349 ns, 13.96     293 ns, 11.71     12 sample periods after the     no, 0.29 sample periods
                            of 41 cycles      samples           samples           loss, and a margin              short
lane reset to read-side     4 cycles at most  34.0 ns           28.6 ns           the 50 ns minimum reset length  yes, 21.4 ns to spare
clear
bank clear                  512 cycles        4.36 us           3.66 us           no time                         yes
shortest tile               522 cycles        4.44 us, 178      3.73 us, 150      the flush of the pair before    yes, for tiles of 179
                                              ticks             ticks from the    it                              ticks or more
                                                                lanes or 178
                                                                from the
                                                                timebase
correction latency          8 cycles          68.1 ns           57.1 ns           8 cycles                        yes
==========================  ================  ================  ================  ==============================  ==========================

The timebase issues 16 ticks every 47 cycles, which at 7.143 ns is 1.191 ticks per sample period. While no lane is aligned the position generator then runs ahead of the scan head by 0.19 sets for every sample period of the outage, and 200 sample periods with all lanes stopped give 238 or 239 ticks, not 200 ± 1. The tags of every later set stay shifted until the next core reset. In ``+test=outage`` a reset of all four lanes shifts them by 17 sets and a stop of all four lane clocks for 600 samples by 120. The ticks that are owed when the last lane is lost are counted at the same rate. The timebase also paces the 13 samples that a realigned lane takes to reach the release level, so every realignment from no aligned lane adds about 2.5 ticks to the outage's own shift. A stop of 7 samples that ends one sample ahead of a marker shifts the tags by 4 sets.

A running lane delivers a word every 3 or 4 cycles at 7.143 ns. A gap of 5 cycles makes the lane reach 4 silent cycles, and it is lost with its samples up to its next marker. A directed simulation of deskew alone with one word a cycle late on all four lanes loses every lane and 31 to 33 sets. The same word is also never taken as a marker, so a joining lane whose marker comes late waits one frame more.

At exactly 7:2 the gap of 5 cycles comes from the interval between two successive write-pointer changes at the first stage of ``u_write_gray_sync``, not from a late resolution alone. That interval must stay below 28.47 ns, which is 4 core periods less a 0.1 ns synchronizer window. It is the lane clock's period plus the difference of the two bits' delays, and Gray bit 0 changes on every other increment, so the whole 2.0 ns spread enters it. With that spread a lane clock period must therefore never exceed 26.47 ns, and the spread is measured from the lane clock source, where the lane tree's skew adds to it. At 8.51 ns the same interval may reach 33.94 ns.

Because one sample period is exactly 3.5 core periods, a lane whose pointer changes fall within a synchronizer window has every other change there for as long as the two clocks keep their phase. With the lane clock 20 ppm off that lasts about 5 us, and 1 us at 100 ppm.

First markers are refused for 41 cycles after the loss, 11.71 sample periods at 7.143 ns. A lane 12 samples behind the joining lane can bring its marker after the refusal has ended, align alone and release again the sets that the catch-up sent early, as release 1.0 did.

These three are limitations of release 1.2, because its RTL is release 1.1's. Release 1.3 derives them from the core period.

Release 1.3 speed grade
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the 140 MHz grade with its cycle-counted constants set for 7.143 ns, and it replaces release 1.2. Its outline, pins, pin order, macro positions, clocks and budgets are release 1.2's. Its RTL is release 1.1's with one change in ``deskew``: the constants that stand for a time on the lanes are derived at elaboration from one stated core period, the macro ``KANGTEGA_CORE_PERIOD_PS`` in integer picoseconds. Without the macro the period is 8510 ps and every constant equals release 1.1's, and that RTL is proven equivalent to release 1.1's synthesized netlist. The grade's design description states 7143, and synthesis, simulation and equivalence take the macro from there.

The derivations use the sample period T = 25.0 ns, the Gray spread S = 2.0 ns, the lane clock jitter J = 1.5 ns and the synchronizer window W = 0.1 ns, with P the core period. J bounds each interval between successive rising edges of a lane clock to 25.0 ± 1.5 ns, which covers the DR-27 case of edges alternately 0.75 ns early and late. Divisions are integer divisions in picoseconds.

==========================  ==============================  =========  ==========  ==========================================
Constant                    Derivation                      8.51 ns    7.143 ns    Must cover
==========================  ==============================  =========  ==========  ==========================================
``SILENCE_LIMIT``           (2(T - J) - S - W) / P - 1      4          5           a lane is lost at a gap of SILENCE_LIMIT + 1
                                                                                   cycles, the shortest gap that a missed
                                                                                   lane edge leaves
``REFUSE_CYCLES``           (14 T + P/2) / P - 1            40         48          first markers are refused for
                                                                                   REFUSE_CYCLES + 1 cycles, 14 sample
                                                                                   periods to the nearest cycle
``TIMEBASE_PERIOD``         (16 T + P/2) / P                47         56          16 ticks in the time of 16 samples
``TIMEBASE_STEP``           16                              16         16          unchanged
``TIMEBASE_TOP``            1,023 - 16                      1007       1007        unchanged, the accumulator's saturation
==========================  ==============================  =========  ==========  ==========================================

The silence limit is set by the missed edge. Two lane intervals across a missed edge last at least 2(T - J) = 47.0 ns, and the Gray spread and the window leave 44.9 ns between the two pointer changes as the first synchronizer stage can see them. That is a gap of at least 5 cycles at 8.51 ns and 6 at 7.143 ns, one more than the limit at both periods, so the lane is caught with no cycle to spare, and 2.35 ns and 2.04 ns to spare in time. A running lane's longest interval at the first stage is T + J + S = 28.5 ns, and with a late resolution its longest gap is floor((28.5 + W) / P) + 1 cycles, 4 at 8.51 ns and 5 at 7.143 ns, which the limit keeps, with 5.44 ns and 7.12 ns to spare. The limit takes the largest value that still catches a missed edge, so it does not move with J on the running side. In cycles of the lane clock, the two bounds become:

======================================================  ==============  ==============
Lane clock, at the first synchronizer stage             8.51 ns         7.143 ns
======================================================  ==============  ==============
one interval between edges, plus the Gray spread        below 33.94 ns  below 35.61 ns
two successive intervals, less the Gray spread          at least        at least
                                                        42.65 ns        42.96 ns
======================================================  ==============  ==============

The first word after ``SILENCE_LIMIT`` or more silent cycles is never taken as a marker, so that threshold moves with the limit, and a marker after a running lane's gap of 5 cycles at 7.143 ns is accepted.

The refusal is counted from the joining lane's marker M, because the loss comes at least one cycle after it. A lane 12 samples behind, at any phase, brings the same marker less than 13 sample periods after M, which with the spread, J and a late resolution is at most 39 cycles at 8.51 ns and 47 cycles at 7.143 ns. The refusal ends no earlier than M + 42 and M + 50, so 3 cycles are spare at both periods. It ends long before any lane's next marker, because frames are 32 samples or more.

The timebase issues 16 ticks every 56 cycles at 7.143 ns, one every 25.0005 ns, 20 ppm slow, against 75 ppm fast at 8.51 ns. A realignment from no aligned lane then adds no ticks beyond the outage's own, and tags keep pace through an outage as at 8.51 ns. The accumulator saturates 64 cycles after the last release. The longest time that it must cover is a parity pause of the catch-up, about 13 samples without a release, followed by the loss of every aligned lane SILENCE_LIMIT + 1 cycles later: 51.5 cycles at 7.143 ns and 43.2 at 8.51 ns.

With the timebase at the sample rate a tile of 150 ticks lasts the 522 cycles of a bank clear at 7.143 ns. The shortest tile stays 179 ticks at both periods (DR-34). A lane that rejoins 12 samples ahead inside a tile adds 12 sets to it, so at 8.51 ns a tile of 179 ticks can then last only 490.6 cycles (DR-48), which release 1.7 meets with its hold queue (Tile accumulator).

The derivations hold at these two periods, and are not claimed for others. Between them the rate error of the timebase reaches 0.5% or more at some periods, and from 8.98 to 9.53 ns no silence limit catches a missed edge. The layout flow checks that the grade's clock, the macro and every bench run state the same period, and that the elaborated constants equal this table.

The other constants of the Release 1.2 table are counted in samples, sets or entries, or their time holds at both periods, and they are unchanged.

The ``core_clk`` skew target is not met in release 1.3. Its layout keeps release 1.2's later clocks for the read registers. At the slow corner the tile banks' read registers lead their memories by 0.52 to 0.61 ns with 0.10 to 0.18 ns of read slack, and the limits table's by 0.44 ns with 0.09 ns, so the reads need about 0.43 to 0.50 ns and 0.35 ns of lead. Without the 320 read registers the tree's skew is 0.356 ns (0.328 ns in release 1.0), and with them 0.719 ns. A tree that builds the lead in before it is balanced spans 0.645 ns before routing, with the reads met (*Runs*, run 20). The skew can come down no further than the tile banks' lead plus the spread of their read registers, about 0.6 ns, so the target cannot be met with single-cycle reads of these memories at 7.143 ns. It is met only with 256-word memories in a larger outline: release 1.4, with the same function at 7.143 ns in 2,452.32 x 1,546.02 um, has a ``core_clk`` skew of 0.400 ns at the slow corner and 0.163 ns at the fast corner with one balanced tree (Release 1.4, *Runs*, run 25).

Resets
------

Every reset is active low, asserted asynchronously and released through a reset synchronizer (``reset_sync``, two stages) in the domain that it clears.

====================================  ==================================================================
Reset                                 Clears
====================================  ==================================================================
``core_rst_n``                        every core register, and both sides of all four elastic buffers
``lane0_rst_n`` to ``lane3_rst_n``    the lane's capture registers and both sides of its elastic buffer
====================================  ==================================================================

The core reset drives ``core_rst_sync_n``, which resets the core units. Each lane domain is reset by a synchronizer on its lane clock whose input is ``laneN_rst_n`` AND ``core_rst_n``. The core side of a lane sees the lane reset through a two-stage synchronizer on ``core_clk`` (``u_lane_reset_sync``), which the core reset holds in its asserted state. While that synchronized reset is high, the read side of the elastic buffer (read pointer, synchronized write pointer and output register) is cleared synchronously, the buffer's output is blocked and deskew drops the lane. The raw lane reset never reaches a core register asynchronously.

An elastic buffer is cleared from either side because a pointer cleared on one side alone corrupts the occupancy seen by the other. The write pointer reaches the core through three stages (``u_write_gray_sync`` and ``write_gray_late``), one more than the lane reset, so the pointer's jump to zero is always seen after the synchronized lane reset has blocked the output.

No port accepts a transfer while the logic behind it is in reset. ``traj_ready`` is a register that is low in reset and during the bank clear that follows each core reset (512 cycles, see Tile accumulator). ``flush_valid`` and ``pwr_valid`` are registers that are low in reset. A lane's words are discarded while the lane is in reset, and deskew takes the lane back only at its next frame marker.

A core reset clears no SRAM itself. The tile banks are cleared after every core reset (see Tile accumulator), but the field-correction grid and the limits table keep no defined contents, so both must be loaded again before the next vector.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must be held low for at least 50 ns. The length is derived from what each reset must clear.

A lane reset clears the lane side at assertion and needs no lane clock edge. The core side must catch it in ``u_lane_reset_sync`` and clear the read side while the lane side still holds its write pointer at zero. From assertion to the clearing edge takes at most four core periods (34.0 ns): up to one period to reach an edge, one more when that edge falls in the setup window of the first stage, the second stage, and the clearing edge itself.

The core reset clears all core registers and all lane sides at assertion. Its synchronizer release and the bank clear act after release, so they set no minimum length.

The 50 ns figure is two lane periods and 5.9 core periods. It covers the lane reset's 34.0 ns with 16 ns to spare and is used for all five resets. After release, the core logic leaves reset two core edges later, a lane side two lane edges later, and ``traj_ready`` rises after the 512-cycle bank clear (4.36 us).

After scan test, ``core_rst_n`` must be held low for at least 50 ns before the first transfer in functional mode. Shift leaves the reset synchronizers and both sides of every elastic buffer in unrelated states, and a core reset is the one that clears both sides.

Clock-domain crossings
----------------------

Each crossing is listed below with the registers that it passes through. The constraints find them by these names.

===================================  ======================================  ==========================================
Crossing                             From                                    Through
===================================  ======================================  ==========================================
write pointer, lane to core          ``write_gray`` (5 bits)                 ``u_write_gray_sync``, then
                                                                             ``write_gray_late``
read pointer, core to lane           ``read_gray`` (5 bits)                  ``u_read_gray_sync``
elastic-buffer data, lane to core    ``g_entry[i].value`` (17 bits)          read into ``word_data`` only after the
                                                                             write pointer shows the entry
lane reset into the core             ``laneN_rst_n``                         ``u_lane_reset_sync``
lane-domain reset                    ``laneN_rst_n`` AND ``core_rst_n``      ``u_lane_domain_reset``
core reset                           ``core_rst_n``                          ``u_core_reset_sync``
===================================  ======================================  ==========================================

All of them are in ``lane_rx`` except ``u_core_reset_sync`` at the top. A ``sync_2ff`` has stages ``stage1`` and ``stage2``, and so has a ``reset_sync``. The entries' clock gates are ``g_entry[i].u_gate``, and every clock gate holds one ``sg13g2_slgcp_1`` named ``u_cell``.

Modes
-----

=========  ===========  =============  ============================================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ============================================================
func       0            0              normal operation, clocks at their functional rates
shift      1            1              scan shift at 25 MHz on all five clock pins
=========  ===========  =============  ============================================================

``test_mode`` bypasses every reset synchronizer, so that a reset pin drives its flip-flops directly, and holds all clock gates open. The reset pins must be held high during shift. Only these two combinations of ``scan_en`` and ``test_mode`` are timed.

Ports
-----

The ports are listed with their formats and handshakes in *Kangtega-MPM interface*, section Ports. In summary:

=======  ================================================================  ==================================
Side     Ports                                                             Timing
=======  ================================================================  ==================================
West     ``laneN_clk``, ``laneN_data[7:0]``, ``laneN_rst_n``,              ``laneN_clk``, both edges, reset
         ``scan_in[N]``, ``scan_out[N]`` for N = 0 to 3                    asynchronous
North    ``traj_data[63:0]``, ``traj_valid``, ``traj_ready``               ``core_clk``
East     ``flush_data[63:0]``, ``flush_valid``, ``flush_last``,            ``core_clk``
         ``flush_ready``, ``pwr_data[15:0]``, ``pwr_valid``
South    ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,         ``core_clk``, reset asynchronous,
         ``scan_in[7:4]``, ``scan_out[7:4]``                               mode pins static
=======  ================================================================  ==================================

Data flow
---------

A tick is one sample set leaving deskew. Ticks can come on consecutive cycles (catch-up ticks and deskew bursts), so each core unit takes one input per core cycle. The sample path never stalls, because the lanes cannot be held. Whatever cannot be taken is dropped and counted: elastic-buffer overflow, parity errors, lanes out of alignment, untagged sets, out-of-tile samples and updates for a tile that has no clean bank. The counters go out in the flush trailer. Only the trajectory stream has back pressure.

Each lane delivers 40 MS/s sustained, one sample per 2.94 core cycles, and each image accepts one update per core cycle. In a sustained workload on all four lanes the lowest lane's rate of samples reaching the statistics must be at least 40 MS/s, and no sample may be lost.

Ticks continue while at least one lane is aligned, and a lane that is not aligned is invalid in the set. While no lane is aligned, ticks come from a core-clock timebase at the nominal sample rate with all lanes invalid. The position generator advances once per tick, so the position history keeps pace with the scan head whatever happens to the lanes.

Cycles are numbered from the deskew output:

=========  ================================================================================
Cycle      Registers
=========  ================================================================================
0          deskew output: ``tick``, ``set_valid``, ``set_sample``
1          position history output: ``tagged_valid``, ``tagged_entry``, ``tagged_set_valid``,
           ``tagged_sample``
2 to 8     vector statistics, with ``pwr_data`` and ``pwr_valid`` registered at cycle 8
2 to 7     field correction, corrected position at cycle 7
8 to 9     pixel map, update at cycle 9
10 to 13   tile accumulator, written into its bank at the end of cycle 13
=========  ================================================================================

Every latency is fixed. A flush has no bound on its latency, because the frame store can hold ``flush_ready`` low.

Units
-----

==========================  ====================================  ==============================================
Unit                        Module                                Storage
==========================  ====================================  ==============================================
Lane receiver (x4)          ``lane_rx``                           16 x 17 flip-flops
Deskew                      ``deskew``                            4 x 16 x 16 flip-flops
Trajectory parser           ``traj_parser``                       command queue, at least 4 entries
Configuration registers     ``config_regs``                       latency and eight steps
Position generator          ``position_gen``                      two 16.16 position accumulators
Position history            ``position_history``                  HISTORY_DEPTH x 37 flip-flops
Region FIFO, tile queue     ``small_fifo`` (x2)                   QUEUE_DEPTH x 8 and QUEUE_DEPTH x 44 flip-flops
Field correction            ``field_correction``                  four 256x32 SRAMs
Pixel map                   ``pixel_map``                         current tile descriptor
Tile accumulator            ``tile_accumulator``,                 four 512x32 two-port SRAMs
                            ``image_accumulator`` (x2)
Vector statistics           ``vector_stats``                      one 512x64 SRAM
==========================  ====================================  ==============================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``sram_1p_256x32``, ``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Each SRAM wrapper registers the read data at the macro, so data appears two clock edges after the edge that samples the address. Register banks that share one enable (queue, FIFO, history and buffer entries) are clock gated, one ``clock_gate`` per entry.

Lane receiver
~~~~~~~~~~~~~

The rising edge of ``laneN_clk`` captures ``laneN_data`` into the low byte and the falling edge captures the high byte. At the next rising edge the word {high, low} is written into the elastic buffer. The first rising edge after a reset captures only the low byte and writes nothing, so no partial word enters the buffer.

The elastic buffer has 16 entries of 17 bits, {overflow flag, word}. Its write side is in the lane domain and its read side in the core domain. Each side keeps a 5-bit binary pointer and its Gray code (b XOR b >> 1) in registers of their own (``write_gray``, ``read_gray``), and each Gray register feeds a ``sync_2ff`` of width 5 on the other side with no logic between. The write side is full when ``write_gray`` equals the synchronized read pointer with its two top bits inverted. A word that meets a full buffer is dropped and a sticky dropped flag is set. The flag is written with the next accepted word and then cleared.

Whenever the buffer is not empty and the lane is not held in reset, the read side pops one word per cycle into its output register. ``word_valid`` pulses for one cycle with ``word_data`` and ``word_overflow`` (the flag). An entry is read through the storage multiplexer only after the synchronized write pointer shows it. ``word_valid`` can still be high in the first cycle in which ``lane_reset`` is high. That word is correct, and deskew ignores it.

Deskew
~~~~~~

Counts of core cycles in this section are given at 8.51 ns. Their values at the grade's 7.143 ns are those of Release 1.3 speed grade.

Each word is checked for even parity over its 16 bits. Every word that arrives outside lane reset raises its events, whatever the state of its lane. A word with bad parity pulses ``event_parity`` for its lane and is entered as an invalid sample, never as a marker, so that it keeps its slot in time. A word with its overflow flag set pulses ``event_overflow`` once.

Each lane has a 16-entry FIFO of {valid, marker, sample[13:0]} and one of three states:

============  =========================================================================================
State         Behaviour
============  =========================================================================================
UNALIGNED     words are discarded until a marker with good parity is accepted. The marker is kept at
              the FIFO head and moves the lane to JOINING, or to ALIGNED when no lane is ALIGNED.
JOINING       the marker waits at the head for the set that matches it
ALIGNED       the lane's head is taken into every released set
============  =========================================================================================

A set is released in a core cycle in which at least one lane is ALIGNED and some ALIGNED or JOINING lane holds 14 entries, counting a word that arrives in that cycle, or a JOINING lane is catching up (below). A JOINING lane that is dropped in that cycle (below) triggers no release. At most one set is released per cycle, and a word that arrives in the release cycle is never part of that set. The set takes the head of each ALIGNED lane, valid as its entry says. ``tick`` pulses in the next cycle with ``set_valid[3:0]`` and ``set_sample`` (lane l at bits 14l + 13 to 14l), and the sample of a lane that is invalid in the set is zero.

The set of sample instant s therefore leaves when the earliest ALIGNED lane's word s + 13 arrives, 16.0 to 16.4 sample periods after that lane's clock edge for s. The delay is the same whatever the lane mask, at start-up too. A lane up to 12 samples behind the earliest lane always joins. A lane 13 samples behind does not join, except that when one of its synchronizers resolves a cycle late it can join for two cycles, after which its FIFO runs dry and it is lost with one lost-lane event.

A JOINING lane joins at the marker set, the release whose ALIGNED heads carry a marker, and its head is part of that set. If every ALIGNED lane is lost first, the JOINING lane becomes ALIGNED in the next cycle, provided that an ALIGNED lane held a marker in the cycle in which the last of them was lost. Otherwise it is dropped in that next cycle: ``event_lost`` pulses for it, its FIFO is flushed and it becomes UNALIGNED. Its catch-up (below) may then have released sets from its own marker set on, because the bound is too high when the marker has a parity error in every ALIGNED lane, and those sets would leave a second time if the lane took their place. A register (``marker_was_missing``) holds for one cycle whether some lane was ALIGNED and none of them held a marker.

A lane that aligns alone at that same marker after the loss could release those sets again too, so the loss is followed by a time in which first markers are refused. A register (``early_risk``) is set one cycle after a release in which some lane was ALIGNED and none of them held a marker, when a lane is JOINING in that later cycle. It is kept, even if the joining lane leaves, until the cycle after a marker set or until no lane is ALIGNED. In the cycle after the last ALIGNED lane is lost while none of them holds a marker and ``early_risk`` is set, and in the ``REFUSE_CYCLES`` cycles after it (``refuse_count``), an UNALIGNED lane's first marker is refused: ``event_lost`` pulses for the lane, its FIFO stays empty, and it waits for its next marker. ``REFUSE_CYCLES`` is 40 at 8.51 ns, so the refusal lasts 41 cycles, 13.96 sample periods (49 cycles at 7.143 ns, see Release 1.3 speed grade). A lane within 12 samples of the joining lane, at any phase, brings the same marker less than 13 sample periods after the joining lane's, and so within 13 sample periods of a loss during the catch-up.

The end of the refusal cannot be reached by a lane within the lane budget. Deskew takes a word in the fourth core cycle after the first core edge that follows its write into the elastic buffer, and the word arrives, for the release rules, in the fifth. Deskew stops counting a reset lane as ALIGNED in the second cycle after the first core edge that follows the reset. A loss during a catch-up comes at least one cycle after the joining lane's marker is taken, so a lane 12 samples behind that lane brings its marker no later than about 38 cycles after the loss at 8.51 ns, with its phase, the Gray spread, the jitter and a late resolution, and the last 3 cycles of the refusal are seen only with a lane further behind (the same 3 cycles at 7.143 ns, see Release 1.3 speed grade). At the ports the length also depends on the synchronizers, each of which can resolve a cycle late in silicon, so it is known there to within a cycle or two. In simulation the synchronizers resolve at the first edge. The testbench places a marker in the last refused cycle with a lane 16 samples behind at 8.51 ns, and at 7.143 ns the same step's marker comes 48 cycles after the loss, also the last refused cycle. Lanes 12.0 to 12.75 samples behind bring theirs 33 to 36 cycles after the loss at 8.51 ns and 40 to 43 at 7.143 ns.

A lane that rejoins d samples ahead of the ALIGNED lanes becomes the earliest lane, so d sets must leave beyond the ALIGNED lanes' own pace before its marker set can leave. If the lane waited for 14 entries and then released those sets one per cycle, 3 or 4 words (one per 2.94 cycles) would arrive during the 12 or 13 releases of d = 12, and 16 entries hold only 2. Instead the JOINING lane counts the sets that are known to leave before its marker set as entries of its own, and catches up from its marker on:

- Each lane keeps the number of its entries ahead of the marker while its FIFO holds one, and otherwise all of its entries, up to 15. Every entry of an ALIGNED lane that has not yet received the marker belongs to a set before the marker set, so the least of these numbers over the ALIGNED lanes is a lower bound on the sets still to leave before it. It is exact once every ALIGNED lane holds the marker. It is too high only when the marker has arrived with a parity error in every ALIGNED lane, because such a lane then counts its entries behind the marker as well.
- The bound is registered every cycle, and a release in that cycle lowers it by one. Arrivals and a marker that leaves only raise the true number, and no lane becomes JOINING within 6 sets of a marker set, so registering never makes the bound too high.
- A JOINING lane whose entries, counting a word that arrives, plus the bound reach 14 (15 when a set is released in the same cycle) triggers a release in the next cycle.

While the bound is not too high, a set s is never released before the JOINING lane's word s + 13 arrives, which is the 13-sample delay with that lane as the earliest. While the latest ALIGNED lane has not yet received the marker, the joining lane's entries and that lane's entries each trigger a release, two per sample period, so one set is caught up per sample period. With every lane within 12 samples of the others, the latest ALIGNED lane receives the marker before the JOINING lane holds 14 entries, and by then d sets are caught up. The marker set m leaves in the cycle in which the JOINING lane's word m + 13 arrives, or in the next, and the lane holds at most 14 entries between cycles. A lane behind the ALIGNED lanes finds the marker already in them, its sum stays below 14 and it adds no release, so its marker set leaves at the ALIGNED lanes' pace. This is not so when the marker has a parity error in every ALIGNED lane, because the bound is then too high for a lane behind them as well (see Known limitations). A JOINING lane that holds 14 entries while an ALIGNED lane holds the marker triggers a release in every cycle. If the ALIGNED lanes run empty first they are lost, because their skew is beyond 12 samples.

A JOINING lane that holds 14 entries, counting a word that arrives in that cycle, while no ALIGNED lane holds a marker in its FIFO, is dropped: ``event_lost`` pulses for it, its FIFO is flushed, it becomes UNALIGNED, and it triggers no release in that cycle nor catches up. A lane that is lost in that cycle still counts as ALIGNED. While no lane is ALIGNED the rule does not apply, and a JOINING lane whose ALIGNED lanes were all lost in an earlier cycle becomes ALIGNED or is dropped as described above. With every lane within 12 samples of the others, every ALIGNED lane holds the marker by then, so this happens only when the marker is missing from every ALIGNED lane (a parity error on it) or when the lanes are more than 12 samples apart. The ALIGNED lanes then carry on at their own pace, no set is released twice, and the dropped lane rejoins at its next marker (see Known limitations).

A JOINING lane that holds 16 entries when a word arrives is lost in the same way. This can happen only when the lanes are more than 12 samples apart.

Two rules keep an UNALIGNED lane from accepting a wrong marker:

- The first word after ``SILENCE_LIMIT`` (4 at 8.51 ns) or more cycles without a word is never taken as a marker, because a lane clock that stops leaves one stale word in the capture registers, which is sent when the clock restarts.
- While any lane is ALIGNED, a marker is ignored while fewer than 6 sets have followed the last marker set. Such a marker comes from a lane 13 to 18 samples late, whose own set has already left. A marker from a lane up to 12 samples early is still accepted, because with frames of 32 samples or more it arrives at least 7 sets after the previous marker set.

An ALIGNED lane is lost in three cases, and ``event_lost`` then pulses for it, its FIFO is flushed and it becomes UNALIGNED:

- A release finds its FIFO empty. The lane is invalid in that set.
- It delivers no word for ``SILENCE_LIMIT`` core cycles, 4 at 8.51 ns, and is lost in the next cycle, whether or not a word arrives in it.
- It delivers a word with the overflow flag set, which shows that at least one word before it was dropped, so its samples have slipped.

A lane lost for silence or an overflow flag takes no part in the release of that cycle.

A running lane delivers a word every 2 or 3 cycles, one more when a synchronizer resolves late, so it never reaches 4 silent cycles. A lane clock that misses even one edge leaves a gap of about 5.9 cycles, and the lane is lost before its next word can join the wrong set. A JOINING lane that falls silent for 4 cycles or delivers a flagged word drops its marker and becomes UNALIGNED with no event. A lane whose ``lane_reset`` is high becomes UNALIGNED, its FIFO is flushed and its words are ignored, and a lane reset is never counted as lost.

While no lane is ALIGNED, and while the ALIGNED lanes have not yet released a set since aligning, ticks come from the timebase. The timebase is an accumulator that adds 16 per core cycle, saturates at 1,023 and is cleared by every release. While it is in charge, each cycle in which it holds ``TIMEBASE_PERIOD`` (47 at 8.51 ns) or more issues a tick with ``set_valid`` = 0 and subtracts it, which gives 16 ticks every 47 cycles, the nominal sample rate. Because the accumulator counts from the last release, every tick owed since then is issued, one per cycle, when the last lane is lost, and the ticks then continue at the nominal rate. With all lanes stopped, 200 ± 1 ticks are issued in 200 sample periods. Ticks never stop. After a loss during a catch-up, releases 1.4 and 1.7 add the schedule lag, less the joining lane's trail, to the timebase (Lead after a lost catch-up), and release 1.6 withholds a count of its own (Release 1.6).

Lead after a lost catch-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

When every ALIGNED lane is lost during a catch-up, the timebase's ticks start from a release that is off the earliest lane's schedule. The release is ahead of it when the catch-up has run past the marker set, and behind it when the loss comes before the catch-up is done. Releases 1.4 and 1.7 keep that offset as a time, the schedule lag, and the refusal adds it to the timebase, less the part that belongs to lanes other than the joining lane. These registers in ``deskew`` serve it. The core reset clears each of them, but sets ``lag_low`` to 1,023, ``marker_cycles`` to 63 and ``anchor_due`` and ``base_due`` to 1. The timebase is signed:

==================  ===========  ==============================================================
Register            Bits         Function
==================  ===========  ==============================================================
``schedule_lag``    11, signed   how far the last release trails the earliest lane's schedule,
                                 in timebase steps, ``TIMEBASE_PERIOD`` to a set
``lag_anchor``      11, signed   the value to which ``schedule_lag`` is held while the ALIGNED
                                 lanes stay the same
``lag_low``         11, signed   the least ``schedule_lag`` of the releases counted in
                                 ``lag_releases``
``lag_releases``    4            releases since ``schedule_lag`` could last move towards
                                 ``lag_anchor``, or since a lane was last JOINING
``paced_before``    4            the lanes that were ALIGNED at the last release
``anchor_due``      1            ``lag_anchor`` is still to be taken
``lanes_placed``    4            the lanes that have been ALIGNED at a release since the core
                                 reset
``join_lead``       10           steps from a joining lane's marker to the first parity error
                                 in an ALIGNED lane
``lead_found``      1            ``join_lead`` has met that error
``lead_unplaced``   1            the lane joining at that error was not in ``lanes_placed``
``was_joining``     1            a lane was JOINING in the cycle before
``lag_base``        11, signed   the lag's floor before the first lane left since the lag was
                                 cleared
``base_due``        1            ``lag_base`` is still to be taken
``marker_cycles``   6            cycles since the frame's first marker with good parity in an
                                 ALIGNED lane, up to 63
``marker_slot``     6            the FIFO entry of that marker's word, counted from the head and
                                 lowered by every release
``slot_age``        4 x 6        for each ALIGNED lane that held the word of that entry one
                                 cycle after the marker, the word's age in cycles, plus one
``lane_trail``      4 x 11,      for each lane while it is ALIGNED, how far its word of the
                    signed       marker's entry trailed the earliest ALIGNED lane's, and after it
                                 left that plus the rise of the lag's floor
``join_base``       11, signed   what the refusal takes out of the lag for the lane that last
                                 started JOINING
``timebase``        11, signed   the timebase, which a negative lag takes below zero
==================  ===========  ==============================================================

A release while all four lanes are ALIGNED is on the earliest lane's schedule, because the earliest ALIGNED lane releases set s in the cycle in which its word s + 13 arrives, and it clears ``schedule_lag``. So does the first release after a lane aligns with none ALIGNED before it, because the timebase ran free until then. Every other release adds the steps since the release before it, the timebase's value plus 16, less ``TIMEBASE_PERIOD``, and the sum is limited to 14 sets either way (658 steps at 8.51 ns, 784 at 7.143 ns). While a lane that was ALIGNED is away, the releases wait for the next lane, which raises the lag by the lead of the lane that left. When it rejoins ahead of the others, each set that its catch-up sends early lowers the lag by one set. A catch-up cut short before the marker set leaves the lag positive by the sets not caught up, and one that runs past the marker set, for a marker with bad parity in every ALIGNED lane, leaves it negative by the sets that left early. Parity errors elsewhere in the frame play no part. A release in which a lane joins leaves the lag at zero or above, because a lane that joins ahead of every ALIGNED lane is the earliest lane from then on.

The lag also takes up the rate error of the timebase (75 ppm at 8.51 ns, 20 ppm at 7.143 ns) and that of the clocks, up to 1,300 ppm together at 8.51 ns and 1,100 ppm at 7.143 ns, which would build up while a lane stays out. While no lane is JOINING, at every 16th release ``lag_low`` is compared with ``lag_anchor``, and the lag moves one step towards the anchor where they differ. One step is 1/47 set at 8.51 ns, which covers 1,330 ppm. The anchor is ``lag_low`` at the first such release after the lag was cleared or the ALIGNED lanes changed. It therefore holds the lead of a lane that left for as long as the lane is away, and only the rate error is taken out. The least lag of 16 releases is used rather than the lag of one, because the one gap of 2 cycles among the 3-cycle gaps at 8.51 ns drops the lag by a cycle, and where it falls among the 16 releases drifts with the clocks. ``lag_releases`` and ``lag_low`` start again in every cycle in which a lane is JOINING, at a release that clears the lag, at a release after the ALIGNED lanes changed and while no lane is ALIGNED, and ``lag_low`` also after every 16th release. While no lane is ALIGNED the lag is held at zero and the anchor is to be taken anew.

A lane that has not been ALIGNED at a release since the core reset has no lead in the lag. ``join_lead`` is loaded with 24 in the first cycle in which a lane is JOINING and adds 16 in each cycle after it, up to the first word with a parity error in an ALIGNED lane, and is limited to 14 sets. With the marker's parity broken in every ALIGNED lane that word is the marker, so the count is the joining lane's lead in steps, whole cycles from its marker's arrival to the marker's, and half a cycle more. ``lead_unplaced`` records whether the lane then joining was outside ``lanes_placed``. Both are kept until a lane next starts JOINING, so that they hold when the joining lane is dropped before the refusal. The half cycle puts the count in the middle of the offsets at which every first-join run of deskew's own bench at 8.51 ns gives one tick per sample, from 4 to 12 steps (*Runs*, run 36).

The lag holds the lead of every lane that has left since it was last cleared, for as long as the lane is away, and a lane that stops for good keeps its lead in the lag, which the refusal leaves out. The refusal adds only the joining lane's own lead and catch-up, so it takes out ``join_base``: how far the joining lane trailed the lag's reference when it started JOINING. For a lane that left, that is how far its word of the last marker's entry trailed the earliest ALIGNED lane's while it was ALIGNED, plus the rise of the lag's floor at the first release after it left, and for a first join it is the floor's rise. ``join_base`` is loaded in the first cycle in which a lane is JOINING and kept until a lane next starts JOINING. The lag's floor is ``lag_anchor``, or while ``anchor_due`` is set the lesser of ``lag_low`` and ``schedule_lag``. Its rise is the floor less ``lag_base``, the floor taken at the first release after the first lane left since the lag was cleared, before that release adds the lane's lead, so the rise is zero until a lane has left. While a lane is ALIGNED, its ``lane_trail`` holds how far its word of the frame's marker entry trailed the earliest ALIGNED lane's word of that entry, whatever the parity of either. The ALIGNED lanes release their sets together, so the words in one FIFO entry of every ALIGNED lane are of the same sample. The frame's first marker with good parity in an ALIGNED lane starts ``marker_cycles`` and loads ``marker_slot`` with its entry. One cycle later every ALIGNED lane that holds the word of that entry loads its ``slot_age`` with the word's age: the sample periods of the words after it, rounded to whole cycles (3 cycles for one word and 6 for two at 8.51 ns, 4 and 7 at 7.143 ns), and the cycles since the lane's latest word. The ages are taken in the same cycle because each is off by up to a cycle as the lanes' words arrive. In the next cycle each of those lanes takes the cycles by which its age falls short of the oldest, and a lane whose word of the entry arrives later takes the cycles from the oldest word to its own, counted by ``marker_cycles``. A trail of n cycles is 16 steps a cycle less half a cycle, and the earliest lane's is zero. At the first release after the lane leaves, its ``lane_trail`` adds the floor's rise. It is zeroed for a lane that is ALIGNED at a release after one at which it was not, and for every lane that is not ALIGNED when the lag is cleared. For a lane that rejoins, ``join_base`` is its ``lane_trail``, with the floor's rise added when the lane starts JOINING before the first release after it left. For a lane outside ``lanes_placed`` it is the floor's rise, and ``join_lead`` places the lane. So the lead that a lane away, or stopped for good, holds in the lag adds nothing to another lane's refusal, and a lane that left behind another ALIGNED lane keeps the time by which it trailed that lane. The markers of one frame reach the ALIGNED lanes within 14 sample periods, under 63 cycles at either period, and the next frame's first marker comes at least 34 sample periods later. Where two lanes start JOINING in the same cycle, the lower-numbered one is taken.

In the cycle in which the refusal of first markers starts, the timebase takes its next value plus ``schedule_lag`` less ``join_base``, and plus ``join_lead`` when ``lead_found`` and ``lead_unplaced`` are both set, limited to -1,024 and 1,023. A positive sum then issues the missing ticks one per cycle, and a negative one holds the ticks back by as many sets with their phase kept. From 14 sets below zero the timebase climbs to its next tick in at most 42 cycles at 8.51 ns and 52 at 7.143 ns. A lane that aligns when the refusal ends releases its first set 13 sample periods later, so no release meets a negative timebase. No lane can be ALIGNED before the refusal ends, so the sets that carry a lane after the loss are tagged on the earliest lane's schedule. Every run of the bench in *Runs*, run 37, finds them on it, but for one first join at 8.51 ns, which is one set late.

The lag's reference is the schedule of the earliest lane that has been ALIGNED since the last release with all four lanes ALIGNED, or since the core reset. Through ``join_base`` the refusal refers to the joining lane's own schedule, placed from the lag's reference. This gives these limits:

- A lane that joins for the first time since a core reset is placed by a parity error on its marker in every ALIGNED lane. With a good marker, or another word with bad parity in an ALIGNED lane between its marker and the marker's arrival in those lanes, it is placed by that word or not at all, and after a loss during its catch-up the tags are off by up to its lead.
- A lane whose latency changed while it was away is placed by its old lead.
- A lane that left behind another ALIGNED lane is placed by how far its word of the last marker's entry trailed that lane's, in whole cycles, so the ticks after a loss during its catch-up may be one off. A lane is timed in each frame whose marker has good parity in an ALIGNED lane, and one that leaves before it has been timed since it aligned is placed as the earliest lane.
- After the loss the ticks keep time. Where the first lane to realign is not the earliest lane, the tags follow that lane's schedule. A lane that was away then has no lead in the lag, which that realignment clears, so after a loss during its catch-up the tags are off by up to its lead.

Trajectory parser
~~~~~~~~~~~~~~~~~

A word is taken when ``traj_valid`` and ``traj_ready`` are both high. ``traj_ready`` is registered, and it is low in reset, while the bank clear runs, in the cycle after the last word of every packet, while a packet waits for queue room and while a configuration packet waits. A vector packet therefore takes at least 4 cycles, a tile packet 2 and a configuration packet 3. A word with an unknown kind is dropped and costs no extra cycle.

Vector packets and tile marks go into the command queue (at least 4 entries). A vector entry holds laser, region, count, start X and Y and step X and Y. The head is visible to the position generator, which pops it. A tile packet needs room in both the command queue and the tile queue. It pushes its descriptor into the tile queue and a tile mark into the command queue in the same cycle. A packet that finds its queue full is taken whole and waits in the parser with ``traj_ready`` low, so the tile queue and the parser hold QUEUE_DEPTH + 1 tile packets.

A configuration packet takes both its words and is held, with ``traj_ready`` low, until the sample path is empty. It is then applied for one cycle as a grid, limits or register write with the address from word 0 bits 15 to 0 and the data from word 1. The parser drops a grid address above 1,023, a limits address above 511 and a register number of 0x100 or more, because each unit decodes only the low address bits that it needs. Target 3 waits like any other configuration packet and writes nothing. The sample path is empty when the command queue, the region FIFO and the tile queue are empty, the position generator is idle, and the position history, field correction, pixel map, vector statistics and accumulate pipelines report no work in flight.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

``latency`` resets to HISTORY_DEPTH. A write takes data bits 31 to 0 as an unsigned number and clamps it into 1 to HISTORY_DEPTH, so 0 gives 1 and 64 gives HISTORY_DEPTH. Bits 63 to 32 are ignored. ``step[i]`` takes data bits 15 to 0 and resets to 0. A write to any other register number is ignored. The register numbers are in *Kangtega-MPM interface*, section Registers.

Position generator
~~~~~~~~~~~~~~~~~~

The generator holds the history entry for the next tick. At a tick that entry is written into the history, and the state advances.

- Idle with a vector at the command head, the entry is the vector's sample 0: tag valid, X and Y from the integer parts of the start point, last when the count is 1 (a count of 0 is taken as 1), checked when the laser is on and the count is 4 or more, and laser on as the packet says. The vector is popped, and one sample follows per tick. After the last sample the next command starts at the very next tick.
- A tile mark takes one tick. Its entry is not tag valid and inverts the tile toggle, which stays inverted. The mark is popped. At most one tile mark is taken per tick.
- Idle with no command, the entry is not tag valid and carries the current tile toggle.

Each axis is a 32-bit 16.16 accumulator that adds the step, sign-extended from 24 bits, with wrap-around. A checked vector pushes its region into the region FIFO, and a vector with its laser on and fewer than 4 samples pulses ``event_short``, at the tick that emits sample 0. The push cannot come later, because at ``latency`` 1 the limits reach the limits queue in the very cycle in which the statistics first use them. The generator is busy while a vector is in progress.

Position history
~~~~~~~~~~~~~~~~

The history is a ring of HISTORY_DEPTH entries of 37 bits, reset to zero, whose write pointer advances at each tick. At tick t, slot (t - ``latency``) mod HISTORY_DEPTH is read before the entry of tick t is written into slot t. With ``latency`` equal to HISTORY_DEPTH both are the same slot, so the full depth is usable and ``latency`` runs from 1 to HISTORY_DEPTH. The output registers carry the read entry with the set of the same tick.

``event_untagged`` pulses with a set that has any valid lane and an entry that is not tag valid. The history counts the ticks since the last entry that was tag valid or changed the tile toggle, up to HISTORY_DEPTH. It is busy until the count reaches HISTORY_DEPTH, and in any cycle in which its output register holds such an entry, so that a change of ``latency`` can never repeat or skip a tag or a tile edge.

Region FIFO and tile queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are ``small_fifo`` instances of QUEUE_DEPTH = ceil(HISTORY_DEPTH / 4) + 2 entries. The region FIFO is pushed by the position generator with the region of each checked vector and popped by the vector statistics as each region's limits are fetched. The tile queue is pushed by the parser with each tile descriptor and popped by the pixel map when the tagged tile toggle changes. Vector and tile boundaries therefore travel with the tags, never with the parser.

Field correction
~~~~~~~~~~~~~~~~

The position is split at the grid pitch of 2,048 units into grid point gx = X[15:11], an 8-bit fraction fx = X[10:3] and three bits that are dropped, and likewise gy and fy for Y. In the last cell of an axis (g = 31) the fraction of that axis is forced to 0.

The four corners are (cx, cy) with cx in {gx, gx + 1 mod 32} and cy in {gy, gy + 1 mod 32}. Corner (cx, cy) is held in bank 2 x cy[0] + cx[0] at address {cy[4:1], cx[4:1]}, so the four corners always fall one in each bank and all four banks are read in one cycle. In the last cell the far corner's address wraps, and its weight of zero removes it.

Each offset component is interpolated with 8-bit weights (256 is 1.0), where o00 is corner (gx, gy), o10 is (gx + 1, gy), o01 is (gx, gy + 1) and o11 is (gx + 1, gy + 1)::

    value  = (256 - fx)(256 - fy) o00 + fx (256 - fy) o10 + (256 - fx) fy o01 + fx fy o11
    offset = (value + 32768) >>> 16

The result must equal this formula exactly, with one arithmetic rounding (half up) at the end. The corrected coordinate is X + offset saturated to 0 to 65,535, and likewise for Y. The tag flags and the samples of lanes 0 and 1 travel alongside.

The unit has a fixed latency of 6 cycles, with its registers at these cycles:

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
2      grid point, fractions with the last-cell rule, bank addresses
3      SRAM read registers, one grid word from each bank
4      corners sorted out of the banks, differences between corners
5      blend along x at full precision
6      blend along y, then the one rounding
7      corrected position, added and saturated
=====  ======================================================================


A grid write with address gy x 32 + gx writes bank 2 x gy[0] + gx[0] at address {gy[4:1], gx[4:1]} in the cycle that it is applied. The unit is busy while a tag-valid set is in its pipeline. Untagged sets do not count, because their corrected position is never used.

Pixel map
~~~~~~~~~

On each set (every tick, with or without a valid lane) the pixel map compares the tagged tile toggle with the last one seen (0 after reset). On a change it pops the tile queue, or acts as for a close when the queue is empty, and signals a tile start with the tile id and close flag. The popped descriptor becomes the current tile, and a close leaves no current tile. A set that changes the toggle is not tag valid and carries no update. A tile start never falls in the same cycle as an update.

An update for image i (lane i, i = 0 or 1) is due when the set is tag valid, laser on and valid for lane i. The column is (x - origin X) >> shift and the row (y - origin Y) >> shift, with unsigned 16-bit differences. The update is in the tile when a tile is current, x >= origin X, y >= origin Y, the column is below 32 and the row below 16, and its pixel is row x 32 + column. An update out of the tile pulses ``event_out_of_tile`` for its image and goes no further. Both images share one pixel index. The pixel map takes 2 cycles.

Tile accumulator
~~~~~~~~~~~~~~~~

Bank pair k (0 or 1) is bank k of image 0 and bank k of image 1, and both images share the pair's state: CLEAN, ACCUMULATING, FULL or FLUSHING.

============  ============================================================  ==============================================
State         Entered when                                                  Left when
============  ============================================================  ==============================================
CLEAN         the bank clear after reset ends, or a flushed pair has        a tile start takes the pair
              sent its trailer and cleared all 512 pixels
ACCUMULATING  a tile start finds the pair CLEAN                             the next tile start, with or without close
FULL          a tile start ends the pair's tile                             the flush port is free and no update for the
                                                                            pair is in flight
FLUSHING      the flush begins                                              the trailer is taken and every pixel is clear
============  ============================================================  ==============================================

A tile start without close makes the ACCUMULATING pair FULL and gives the new tile the other pair than the last one taken, but only if that pair is CLEAN. Otherwise the new tile has no bank, its updates are dropped and counted, and it is not flushed. A tile start with close makes the ACCUMULATING pair FULL and starts no tile.

In release 1.7 a tile start also takes the other pair while it is FLUSHING, provided the hold queue is empty, and the tile is then held. Each of its updates, both images in one entry, waits in the hold queue of HOLD_DEPTH = 12 entries. When the flush ends, the pair becomes ACCUMULATING in place of CLEAN and the queue drains into the image accumulators at one entry per cycle, ahead of newer updates, which join the queue until it is empty. The held tile is abandoned when an update finds the queue full, or when the next tile start comes before the flush ends. The pair then becomes CLEAN at the end of its flush and is offered to the next tile again, the queued entries are dropped and counted as they leave the queue, one per cycle, and the tile's later updates are dropped and counted as they arrive. A tile start that abandons a held tile takes no pair. A flushed tile therefore holds every update of its tile, and a tile that cannot be held whole is not flushed. Because no tile takes a pair while the queue holds anything, every queued entry belongs to the current pair, and a FULL pair starts its flush only once its queued entries have been written too. The flush keeps its tile id in a register of its own, because a held tile writes its id into the pair while the flush still runs.

====================  ==============  ===========================================================================
Register              Bits            Function
====================  ==============  ===========================================================================
``u_hold_queue``      12 x 39         held updates, {valid[1:0], pixel, image 1 sample, image 0 sample}, each
                                      entry behind its own clock gate
``holding``           1               the current tile waits for its pair's flush to end
``discarding``        1               the queue drains an abandoned tile's entries
``flush_id``          8               the tile id of the flush, loaded while the pair waits FULL
====================  ==============  ===========================================================================

The queue head and an arriving update meet in a multiplexer ahead of the read stage, so at most one update enters each image's pipeline per cycle, and the merge, the write history and the accumulate loop are those of release 1.6. The queue is a ``small_fifo`` with ``PUSH_ON_POP`` set, which lets a full queue take an arrival in the cycle in which its head leaves.

Each image accumulates {count[31:24], sum[23:0]} per pixel by read-modify-write at one update per cycle, reading through port B and writing through port A. An update that leaves the pixel map in cycle t presents its pixel to port B in cycle t + 1, meets the read data in the merge stage in cycle t + 3 and is held in the accumulate register in cycle t + 4, at the end of which port A writes it.

A two-port bank gives no defined result for a read and a write to one address in one cycle, and its read data cannot yet show the three updates ahead. An update therefore takes as its previous value the newest of those updates to the same pixel of the same bank pair, in this order:

1. the update that entered one cycle earlier, from the accumulate register,
2. else the newer of the updates that entered two and three cycles earlier, from the two write-history registers,
3. else the bank's read data.

An update four or more cycles after another to the same pixel reads the bank, which then holds the earlier result. The compares are made a cycle ahead and registered as four one-hot selects, so the accumulate loop holds only the select, the 24-bit add and the saturation. Once the count is 255 the pixel is written back unchanged, count and sum both, whichever value was selected. Otherwise the count adds 1 and the sum adds the sample.

A flush is 512 pixel beats {image 1 pixel, image 0 pixel} in pixel order, read through port B, followed by the trailer with ``flush_last``. A FULL pair starts its flush only when neither image has an update for it in flight, because the flush reads must see every update of the tile. Each pixel is cleared through port A one cycle after its flush read, so that the clear never meets the read of the same address. A beat takes four cycles from its read to the output register and up to four beats are in flight, so with ``flush_ready`` held high the 513 beats take 513 cycles. A skid buffer of 3 entries behind the read registers holds the beats that arrive behind a stalled one, and ``flush_valid``, ``flush_data`` and ``flush_last`` hold while ``flush_ready`` is low.

The trailer carries the tile id and every event counted up to the cycle before it first appears on ``flush_data``. The counters restart from zero at that clock edge, so the trailer stays stable under back pressure and an event in the cycle in which it first appears counts into the next trailer. Each counter is an ``event_counter`` of 8 bits that saturates at 255, and several events in one cycle all count:

=====================  ==============================================================
Counter                Counts
=====================  ==============================================================
short vectors          ``event_short``
dropped updates        each image update dropped for want of a clean bank, and in release 1.7 each
                       update of an abandoned tile
outside the tile       ``event_out_of_tile``, both images
untagged sets          ``event_untagged``
lost lanes             ``event_lost``, all lanes
parity errors          ``event_parity``, all lanes
overflows              ``event_overflow``, all lanes
=====================  ==============================================================

After each core reset all four macros are cleared at once, with 512 writes of zero through port A. ``clear_busy`` is high from reset until 512 cycles after its release and holds ``traj_ready`` low. SRAM contents are unknown at power-up and a reset can cut a flush short, so no bank is trusted until this clear ends.

The accumulator is busy while any update is in its accumulate pipelines or, in release 1.7, in the hold queue.

Vector statistics
~~~~~~~~~~~~~~~~~

A sample of lane l counts when the set is tagged, its entry is tag valid and checked, and lane l is valid. Per lane the unit keeps the sum (30 bits), the sum of squares (44 bits) and four limit accumulators of 24 bits (low and high mean, low and high mean square), which add the region's 8-bit limits for each counted sample. The limits are scaled by 2^6 (mean) and 2^20 (mean square) only at the compare, where the factor is a run of zero bits appended to the accumulator.

The region at the head of the region FIFO is read ahead from the limits table into a two-entry limits queue. A fetch pops the FIFO at once and reads words 2r and 2r + 1 on consecutive cycles, so an entry is complete 4 cycles after its region appears at the FIFO head. The accumulators use the head of the limits queue. At the tagged last sample of a checked vector the head is dropped, and every accumulator restarts from 0 for the next vector.

At the last sample, which is included, each lane's two statistics are compared with their limit accumulators:

==============  ================================================  ================================================
Statistic       Below                                             Above
==============  ================================================  ================================================
mean            sum < low mean accumulator x 2^6                  sum > high mean accumulator x 2^6
mean square     sum of squares < low mean-square accumulator      sum of squares > high mean-square accumulator
                x 2^20                                            x 2^20
==============  ================================================  ================================================

Statistic i is lane i / 2, the mean for even i and the mean square for odd i. The correction word is the sum, saturated to 16 bits, of ``+step[i]`` for each statistic below and ``-step[i]`` for each statistic above. A statistic that is both below and above, which happens only when its low limit is above its high limit, adds no step but still fails. ``pwr_valid`` pulses with ``pwr_data`` only when at least one comparison fails, so a word of 0 can be sent. ``pwr_data`` resets to 0 and holds its value between strobes.

``pwr_valid`` follows the last sample's ``tagged_valid`` by 7 cycles, so ``pwr_data`` is registered at cycle 8. The registers are at these cycles:

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
2      capture, which carries the samples across the block
3      partial products of the 7-bit halves of each sample
4      squares
5      sums, sums of squares and limit accumulators, which use the head of the
       limits queue and release it at the last sample
6      compare
7      step sum
8      saturation, ``pwr_data`` and ``pwr_valid``
=====  ======================================================================

The unit is busy while a sample or result is in its pipeline or the limits queue holds an entry.

Internal formats
----------------

History entry, 37 bits:

=====  ===================================================
Bits   Field
=====  ===================================================
36     tile toggle
35     checked
34     last sample of the vector
33     laser on
32     tag valid
31:16  Y, integer part of the 16.16 position
15:0   X, integer part of the 16.16 position
=====  ===================================================

Tile descriptor, 44 bits: close [43], pixel shift [42:40], tile id [39:32], origin X [31:16], origin Y [15:0].

Side data through field correction, 33 bits:

=====  ===================================================
Bits   Field
=====  ===================================================
32     tile toggle
31     laser on
30     tag valid
29:28  set valid, lanes 1 and 0
27:14  lane 1 sample
13:0   lane 0 sample
=====  ===================================================

Pixel word in a tile bank: count [31:24], sum [23:0]. Grid word: offset Y [31:16], offset X [15:0], both signed.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows.

=========================================  ===========================================================================
Requests                                   Outcome
=========================================  ===========================================================================
configuration behind queued vectors        held until every earlier vector has left the sample path, then applied,
                                           so tables, steps and ``latency`` change in stream order between jobs
grid or limits write against a read        cannot meet, because a write is applied only when the sample path is
                                           empty and the limits queue holds nothing
release and a due timebase tick            one tick, for the release, and the timebase is cleared
two updates to one pixel within 3 cycles   merged in flight, with the same result as if each had read the bank after
                                           the previous write
image 0 and image 1 at one pixel           separate macros, both written in the same cycle
accumulate and flush clearing              on different bank pairs, so port A of a macro serves one of them only
tile start with the next pair not CLEAN    the new tile's updates are dropped and counted in the next trailer sent,
                                           and the tile is never flushed. In release 1.7 a FLUSHING pair is taken
                                           when the hold queue is empty, and the updates wait there until the flush
                                           ends, unless the queue overflows or the tile ends first
event as a trailer first appears           counted in the next trailer
flush start against updates in flight      the flush starts only once the pair's last update is written
flush read and clear of one pixel          the clear follows the read by one cycle, never in the same cycle
tile packet while the tile queue is full   taken whole and held in the parser with ``traj_ready`` low until a
                                           descriptor is popped, so QUEUE_DEPTH + 1 tile packets are held
two tile packets back to back              each takes one tick of its own, so each tile edge reaches the pixel map
core reset during a flush                  the flush stops at once with no trailer, and all four banks are cleared
                                           before ``traj_ready`` rises
lane reset and core reset together         the lane stays out until both are released and rejoins at its next marker
``pwr_data`` against flush beats           no order between the two ports
=========================================  ===========================================================================

Known limitations
-----------------

A rejoining lane is dropped when it holds 14 entries while no ALIGNED lane holds a marker (see Deskew). With the lanes within 12 samples of each other, this happens only when the marker of its frame has a parity error in every ALIGNED lane, and it is not excluded when the lanes are more than 12 samples apart. Its samples of that frame are missing from the sets and counted as one lost-lane event, and it rejoins at its next marker. In the parity case no set is released twice.

Note that while such a lane catches up on a marker with a parity error, the bound counts the ALIGNED lanes' entries behind that marker, so sets leave before the 13-sample point of any lane, down to about one entry in the latest ALIGNED lane. Releases then pause until the earliest ALIGNED lane holds 14 entries again. Every set in between still carries the head of each ALIGNED lane, and the sets keep their order. If every ALIGNED lane is also lost during this catch-up, the joining lane is dropped in the next cycle, and first markers are refused for 41 cycles (see Deskew), so that neither the joining lane nor a lane behind it can release those sets a second time. The samples of that frame from the joining lane, and from every lane whose marker is refused, are missing from the sets, and each of these lanes is counted as one lost-lane event, beside the events of the ALIGNED lanes.

The same drop, and the refusal, apply without any parity error whenever every ALIGNED lane is lost while a lane is JOINING and none of them holds a marker: for a lane that rejoins ahead of them before its marker has reached any of them, and for a lane that rejoins behind the earliest of them when that lane was lost before the others, holding the marker. Such a lane would be right to align alone, but deskew cannot tell this case from the parity case, so its samples of that frame are missing and counted as one lost-lane event, and so are those of a lane whose marker falls in the refusal. Release 1.0 let such a lane become ALIGNED at once, and in the parity case that released up to 24 instants a second time (a lane rejoining 12 samples behind), or 11 with the aligned lanes lost during the catch-up of a lane one sample ahead.

The ticks that the timebase issues after the last ALIGNED lane is lost count from the last release. During a catch-up that release is off the joining lane's own schedule, so the position tags of every later set are shifted until the next core reset, by the sets caught up less the joining lane's lead d. A catch-up cut short with a good marker shifts them by at most d sets. With the marker's parity broken in every ALIGNED lane, the sets that left early from the marker set on shift them by as many sets: 11 in ``+test=marker_parity``, where the joining lane is one sample ahead, and up to about 24 for a lane rejoining 12 samples behind, the most that left early in the review's cases. No event counts the shift, but the losses that cause it are counted. This holds for releases 1.0, 1.1, 1.3 and 1.5. Releases 1.4 and 1.7 keep the tags on the schedule of the earliest lane still running after every such loss, with or without parity errors, within the limits listed in Lead after a lost catch-up. Release 1.6 keeps them within one set at the bench's phase and up to 3 sets late at others, and its other shifts are listed in Release 1.6.

A lane 13 to 25 samples behind the others never joins while some lane is ALIGNED. Once the last ALIGNED lane is lost it aligns alone at its next marker, and if that marker's set has already left, its sets from the marker on leave a second time, up to its lag less 12 (2 at 15 samples behind, 13 at 25). Lanes that far apart are outside the 12 samples that the sensor heads must keep.

Sizes and margins
-----------------

Outline
~~~~~~~

The standard cells are estimated bottom up at 0.61 mm2: about 5,700 scan flip-flops at 63.5 um2 (0.36 mm2) and 25,300 other cells at about 10 um2 (0.25 mm2). The nine SRAMs take 0.95 mm2.

==================================  =====  ==================  ==========
SRAM                                Count  Size (um)           Area (mm2)
==================================  =====  ==================  ==========
RM_IHPSG13_1P_256x32_c2_bm_bist     4      416.6 x 118.8       0.198
RM_IHPSG13_2P_512x32_c2_bm_bist     4      685.5 x 219.8       0.603
RM_IHPSG13_1P_512x64_c2_bm_bist     1      784.5 x 191.3       0.150
==================================  =====  ==================  ==========

At 52% starting utilization the core is (0.61 + 0.95) / 0.52 = 3.0 mm2. At 1.6 to 1, long side east to west, that is 2,195 x 1,372 um.

The outline was frozen at RTL freeze from the measured netlist. The synthesized cells, counted with scan flops in place of plain ones and one tie cell for every 8 tied pins, take 0.743 mm2, so with the SRAMs the start area is 1.694 mm2. At 52% that needs a core 1,426.9 um high and 2,283.0 um wide, which rounds up to 378 rows of 3.78 um and 4,757 sites of 0.48 um:

===========  =============================  ==========================
Outline      Size (um)                      Placement (um)
===========  =============================  ==========================
Core         2,283.36 x 1,428.84            10.08, 11.34 to 2,293.44, 1,440.18
Die          2,303.52 x 1,451.52            0, 0 to 2,303.52, 1,451.52
===========  =============================  ==========================

The margins of 10.08 um (21 sites) and 11.34 um (3 rows) keep the routing tracks in step with the cells. The die is 3,343,589 um2. The flow holds these numbers as settings, and a later netlist changes only the utilization. The floorplan stops when the start area exceeds 53% of the frozen core, one point over the plan. For release 1.7, whose mends take its start area to 53.2% of this outline, the band is 1.5 points.

The four tile banks stand in one column on the east edge, 4 x 219.8 = 879 um high. Each image's two banks face each other across a channel of 135 um, which leaves 1,372 - 879 - 270 = 223 um for the gap between the pairs and the edges. Less two 40 um halos the channel is 55 um wide, and over the 685.5 um bank width at 0.65 density it holds about 24,500 um2. That is what the read registers, the input hold cells and the shared tie cells need, so the merge, adders and write-history registers are placed at the channel's west mouth.

Timing budgets
~~~~~~~~~~~~~~

======================  =====================================================================================
Path                    Budget
======================  =====================================================================================
SRAM read to register   8.51 - 0.25 uncertainty - 1.05 x the two-port clock-to-output (derated) - 0.30 setup =
                        1.0 ns for wire, skew and clock variation, so each read register sits at its macro.
                        The 512x64 table leaves 1.15 ns and the 256x32 banks 2.49 ns.
Accumulate loop         one cycle, from the merge compare against three updates in flight through the 24-bit add
                        and saturation back to the accumulate register
Correction latency      8 registers, 68.1 ns, from the deskew output to the ``pwr_data`` register: tag, capture,
                        partial products, squares, sums, compare, step sum and output. The capture register
                        carries the samples across the block, and no register is spare.
Trajectory input        8.51 - 3.8 - 0.25 = 4.46 ns from the port to the registers, setup included
``traj_ready`` output   4.46 ns from the register's clock to the port
Flush output and input  8.51 - 4.3 - 0.25 = 3.96 ns each way
Power correction        8.51 - 3.4 - 0.25 = 4.86 ns from the register's clock to the port
Lane capture            data is valid 3.0 ns either side of each edge at the pin (input delay 3.0 ns minimum,
                        12.5 - 3.0 = 9.5 ns maximum, against both edges). The data delay may exceed the clock
                        insertion by 3.0 - 0.5 - setup, about 2.2 ns, and the clock insertion may exceed the data
                        delay by 3.0 - 0.05 - hold, about 2.8 ns, so the lane trees are kept short at the west pins.
Gray pointer buses      delay to the first synchronizer stage at most 6.0 ns, bit-to-bit spread at most 2.0 ns,
                        at both corners. A pointer changes at most once per core period (8.51 ns), so with this
                        spread a sample sees at most one bit in motion.
Elastic-buffer data     at most 6.0 ns through the core's 16-to-1 multiplexer. The entry is read only after its
                        pointer has passed the synchronizer, at least two core periods (17.0 ns) after the write.
======================  =====================================================================================

The port budgets count from the mean clock arrival at the port registers. The ``core_clk`` registers on port paths (trajectory in the north-west, flush and correction in the east) must arrive within 0.25 ns of their group's mean at both corners.

Depths and widths
~~~~~~~~~~~~~~~~~

One history entry covers one tick, 25 ns at 40 MS/s, so ``latency`` = L compensates L x 25 ns of sensor latency.

=============  =================  ===================  ===========  ===============
HISTORY_DEPTH  latency range      compensated latency  QUEUE_DEPTH  history bits
=============  =================  ===================  ===========  ===============
16             1 to 16            0.025 to 0.4 us      6            592
32             1 to 32            0.025 to 0.8 us      10           1,184
48             1 to 48            0.025 to 1.2 us      14           1,776
=============  =================  ===================  ===========  ===============

A checked vector has at least 4 samples. Its region is pushed at its first tick and leaves the limits queue at its last sample's tag, L + count - 1 ticks later, so at most ceil((L + 3) / 4) checked vectors are in flight, 5 at L = 16. The limits queue holds two of them and the region FIFO of ceil(HISTORY_DEPTH / 4) + 2 = 6 entries the rest, so the FIFO needs no back pressure. The tile queue has the same depth, and the parser stops at ``tile_full``.

Deskew releases a set at 14 entries, 13 samples behind the earliest lane, so a lane 12 samples late has its sample of that instant in place with one sample period left for lane phase and crossing delay. The two further entries of the 16-entry FIFO take the words that arrive while a release is decided. A lane 13 samples late never joins.

With ``flush_ready`` held high, a pair is CLEAN again at most 522 cycles after the tile start that made it FULL: up to 4 cycles for its last update to be written, 1 to start the flush, 513 beats and 4 for the trailer to reach the port. A tile must therefore last at least 522 core cycles (4.44 us, 178 ticks at the nominal rate), or the tile after it finds no clean pair. Ticks bunch by up to 3 cycles where the timebase hands over to the releases or pays the ticks owed at a loss, so the shortest tile is 179 ticks.

A lane that rejoins d samples ahead inside a tile adds d sets to it, so at 8.51 ns a tile of 179 ticks lasts only 167 sample periods, 490.6 cycles, with d = 12. In releases 1.0, 1.1, 1.5 and 1.6 the tile after it then finds no clean pair and is lost (DR-48). At 7.143 ns the same tile lasts 584.5 cycles. Release 1.7 holds the tile after it instead. Lanes within 12 samples let the release schedule run ahead of the nominal pace by at most 12 sets over any span, so with 1 cycle for rounding to the core clock the j-th tick after a tile start comes no earlier than (j - 12) x 2.938 - 4 cycles after it. A held tile that follows a tile of 179 ticks or more therefore starts no earlier than cycle 487 and waits at most 35 cycles, to cycle 521, and its start tick carries no update. At most the ticks 180 to 190 fall in the wait, so 11 entries are queued, and 12 when a lane's lead with its phase reaches 12.9 samples, which sets HOLD_DEPTH. A hold delays the flush after it by as long, so the next tile can be held too. The 12-set lead is spent once over any run of tiles, and a flush that follows another ends 518 cycles after it, so each tile of 179 ticks at the nominal pace (525.9 cycles) shortens the next hold by 7.9 cycles. With ``flush_ready`` held high, every tile of 179 ticks or more is flushed whole in release 1.7. A shorter tile, or a flush that ``flush_ready`` holds back, can overflow the queue, and the tile after it is then abandoned.

====================  ==========================================================================================
Quantity              Range
====================  ==========================================================================================
position              16.16 with a signed 8.16 step. A step rounded to 2^-16 errs by at most 2^-17 per sample,
                      under 0.5 unit at the end of a 65,535-sample vector.
sum, 30 bits          16,383 x 65,535 = 1,073,659,905, below 2^30
sum of squares        16,383^2 x 65,535 = 1.75898e13, below 2^44 = 1.75922e13
limit accumulators    24 bits, 255 x 65,535 = 16,711,425, below 2^24 = 16,777,216
pixel sum, 24 bits    saturation at count 255 keeps it at most 255 x 16,383 = 4,177,665
correction word       sum of eight signed 16-bit steps, saturated to 16 bits
====================  ==========================================================================================

Memories
--------

=========================  ===================================  =====  =================================================
Use                        Macro                                Count  Access
=========================  ===================================  =====  =================================================
Field-correction banks     RM_IHPSG13_1P_256x32_c2_bm_bist      4      read every tick, written by configuration when
                                                                       no read is due
Tile banks, two per image  RM_IHPSG13_2P_512x32_c2_bm_bist      4      port B reads, port A writes, every cycle
Statistics limits          RM_IHPSG13_1P_512x64_c2_bm_bist      1      two reads per checked vector, written by
                                                                       configuration
=========================  ===================================  =====  =================================================

BIST inputs are tied off, ``*_DLY`` is tied to 1 and the byte masks are all ones. At the slow corner (1.08 V, 125 C), with 0.19 ns of clock slew and 8 fF of load, the kit's Liberty gives a clock-to-output time of 6.63 ns for the two-port banks (``B_DOUT``), 6.49 ns for the 512x64 table and 5.21 ns for the 256x32 banks (``A_DOUT``), rising data being the slower. Every budget in this specification uses these figures. Read data is registered at the macro and does not pass through logic in the same cycle. The address hold requirement of the macros is large, and hold buffers are expected on their inputs.

Floorplan
---------

::

    north: trajectory pins, west half
    +----------------------------------------------------------------------+
    | parser, position generator,         | image 1 bank 0, R0, pins down  |
    | history                             |   image 1 accumulate           |
    |                                     | image 1 bank 1, MX, pins up    |
    | lanes   deskew  FC0 R0   FC1 R0     |   flush logic, east pins       |
    |                 interpolation       | image 0 bank 1, R0, pins down  |
    |                 FC2 MX   FC3 MX     |   image 0 accumulate           |
    |         statistics logic            | image 0 bank 0, MX, pins up    |
    |         limits table, MX, pins up   |                                |
    +----------------------------------------------------------------------+
    south: core_clk, core_rst_n, scan_en, test_mode, core scan pins

The tile banks form one column on the east edge, and each image's banks face each other across their channel. The gap between the two pairs holds the flush logic and the east pins. The field-correction banks form a 2 x 2 cluster whose upper pair faces down and lower pair faces up onto one channel with the read registers and interpolation. The limits table lies on the south edge with its pins up, under the statistics logic. The lane receivers and deskew lie along the west edge beside their pins, lane 0 at the top. Macros keep a halo of 40 um and are placed only in R0 or MX. These positions are a starting point, to be confirmed at placement and global route.

Pins are grouped by interface. Each lane's clock pin is in the middle of its eight data pins, and lane 0 is at the top of the west edge. Signals are routed on Metal2 to Metal5, inside the Metal1 to Metal5 that the targets allow, and Metal1 carries the cell pins and rails.

Clock trees
-----------

==============  ==========  ==============  ==========================================================
Tree            Skew        Insertion       Sinks
==============  ==========  ==============  ==========================================================
``core_clk``    0.6 ns      2.7 ns          all core flip-flops and SRAM clock pins
``laneN_clk``   0.5 ns      2.7 ns          the lane's capture registers, elastic-buffer storage and
                                            pointer synchronizer, in the west strip
==============  ==========  ==============  ==========================================================

The core tree is rooted at the middle of the south edge. Its farthest sinks are about 2,400 um away, so it needs a placed trunk of strong buffers. The port register groups get matched branches to hold them within 0.25 ns of their mean arrival. A lane tree stays short because its insertion eats into the 2.8 ns hold side of the lane capture window.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, and the block's supply pins are on TopMetal1. TopMetal2 is left to the chip. Metal5 straps cross each SRAM, whose VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Static IR drop is at most 3% on each rail, 32.4 mV at 1.08 V.

Scan
----

There are eight chains. Chain N (0 to 3) holds lane N's domain on ``laneN_clk``, and chains 4 to 7 split the core domain. No chain crosses a domain, and no chain ends on the first stage of a synchronizer. In a lane chain the falling-edge capture flip-flops come ahead of the rising-edge ones, or a lockup latch is placed between them. Shift runs at 25 MHz (40 ns), and each port is timed at 40% of its clock's period in shift mode.

Release 1.4: 140 MHz derivative with split memories
---------------------------------------------------

Release 1.4 is a product of its own beside release 1.3, the level ``kangtega_mpm_140_split``. Its clocks, modes, ports, port names, pin sides and pin order are release 1.3's, and so are its constants at 7.143 ns (Release 1.3 speed grade). Its function is release 1.3's but for deskew's schedule after a lost catch-up (Lead after a lost catch-up), five patches applied after the derivative's (``split/mend.patch``, ``split/schedule.patch``, ``split/rejoin.patch``, ``split/stopped.patch``, then ``split/trail.patch``). Its bench is release 1.3's with three more runs for the split memories and for release 1.3's open refusal cases (*Runs*, run 24), release 1.6's expectations after a lost catch-up, six runs of ``+test=catch_up_phases`` (*Runs*, run 34), six more of the loss's variations (*Runs*, run 35), twelve of a long absence and a first join (*Runs*, run 36) twelve of a rejoin and a first join after another lane stopped for good (*Runs*, run 37) and ten of a rejoin after a bad marker in the stopped lane (*Runs*, run 38). It changes the memories, so that every read is met in one cycle with one balanced ``core_clk`` tree, and with them the outline and the floorplan. Release 1.3 misses the 0.6 ns ``core_clk`` skew at 7.143 ns because the read registers of its 512-word macros must be clocked 0.35 to 0.50 ns after their macros. The cause is the macros' access time, and a 256-word macro of either kind is about 1.2 ns faster.

Memories
~~~~~~~~

===============================  ====================================  =====  ================  ====================
Use                              Macro                                 Count  Size (um)         Clock to output
===============================  ====================================  =====  ================  ====================
Field-correction banks           RM_IHPSG13_1P_256x32_c2_bm_bist       4      416.64 x 118.78   5.21 ns (unchanged)
Tile banks, two halves each      RM_IHPSG13_2P_256x32_c2_bm_bist       8      702.83 x 136.97   5.34 ns (512x32:
                                                                                                6.63 ns)
Statistics limits, two halves    RM_IHPSG13_1P_256x64_c2_bm_bist       2      784.48 x 118.78   5.23 ns (512x64:
                                                                                                6.49 ns)
===============================  ====================================  =====  ================  ====================

The clock-to-output times are the kit's slow Liberty (1.08 V, 125 C) at one condition, 0.19 ns of clock slew and 8 fF of load, the worse of rising and falling read data, on port B of a two-port macro and port A of a single-port one, interpolated in its tables by ``scripts/access_times.py`` (``make split-access-times``). The 14 macros take 0.198 + 0.770 + 0.186 = 1.154 mm2, against 0.951 mm2 in release 1.3.

Each 512-word tile bank is a pair of 256-word two-port halves behind one wrapper, ``sram_2p_512x32``, with release 1.3's ports. Bit 8 of the pixel index (bit 3 of the tile row) selects the half and bits 7 to 0 are the half's address, on each port alike. A port enables only the half that its address selects: an update's read, a flush read, an accumulate write and a clear write each enable one half, and the other half of the same port is idle in that cycle. Each half's read data is registered at the macro. The read port's half select is registered with the address, in the cycle that the macro takes it, only when the port reads, and once more with the read data, and it picks one of the two read registers after them. The wrapper's read data therefore shows the last read of either half, a cycle after the macro's, as a 512-word macro's read register does. The select registers have no reset, like the read registers, so the read data is unknown until the first read, as in release 1.3. Bank clears and flushes go through both halves in pixel order, so pixel 255 is in the lower half and pixel 256 in the upper one. ``flush_ready`` reaches no macro enable in the cycle in which it falls: it stops the issue of beats, and the flush read enable is the registered ``read_issue``, so the port's input budget ends at registers beside the east pins.

The 512-word limits table is a pair of 256x64 single-port halves behind ``sram_1p_512x64``, with release 1.3's ports. Its address is {region, word}, word 0 the mean limits and word 1 the mean-square limits, and bit 8 of the address, bit 7 of the region, selects the half. Words 2r and 2r + 1 of region r are therefore in one half, at half addresses 2r mod 256 and 2r + 1 mod 256, and a fetch reads them in consecutive cycles from one half. A configuration write and a fetch read enable only the half that they address. The read data is registered at each half and the half select is registered as in the tile banks, on reads only.

The merge in each image accumulator compares the full pixel index, 9 bits, and the bank within its bank pair, as in release 1.3. Pixels p and p + 256 share a macro address in different halves, and they never merge.

Read budget
~~~~~~~~~~~

==========================  ===========================================================  ============
Read                        Slack for wire, skew and clock variation at 7.143 ns         Release 1.3
==========================  ===========================================================  ============
Tile halves                 7.143 - 0.25 uncertainty - 1.05 x 5.34 - 0.30 setup = 0.99   -0.37 ns
Limits halves               7.143 - 0.25 - 1.05 x 5.23 - 0.30 = 1.10 ns                  -0.22 ns
Field-correction banks      7.143 - 0.25 - 1.05 x 5.21 - 0.30 = 1.12 ns                  1.12 ns
==========================  ===========================================================  ============

The factor 1.05 is the timing derate of the flow and sign-off, and 0.30 ns is the scan flop's setup at the slow corner. Release 1.0's tile banks had 1.00 ns at 8.51 ns, so the derivative's reads keep release 1.0's margin at 7.143 ns, and no read register is clocked apart from the tree. The half select after the read registers adds one two-input multiplexer at the start of the accumulate loop and of the flush and limits paths, which each have a whole cycle. The limits table is not read over two cycles: a fetch reads words 2r and 2r + 1 in consecutive cycles, and at ``latency`` 1 the entry is complete only in the cycle in which the statistics first use it, so a longer read would take sample 0 against no limits or the previous vector's (DR-51).

Outline
~~~~~~~

The plan's estimate was about 0.76 mm2 of cells with scan flops and 1.154 mm2 of memories, a core of 3.68 mm2 at 52% starting utilization and 1.6 to 1, long side east to west, and 3.77 mm2 of die within the locked ceiling of 3.9 mm2. The outline was set at the derivative's RTL freeze from the measured netlist. Synthesis gives 32,029 standard cells beside the 14 memories. Counted as for release 1.0, with scan flops in place of plain ones and one tie cell for every 8 tied pins, they take 0.768 mm2, so with the memories the start area is 1.922 mm2. At 52% that needs a core 1,519.9 um high and 2,431.9 um wide, which rounds up to 403 rows of 3.78 um and 5,067 sites of 0.48 um:

===========  =============================  ==========================
Outline      Size (um)                      Placement (um)
===========  =============================  ==========================
Core         2,432.16 x 1,523.34            10.08, 11.34 to 2,442.24, 1,534.68
Die          2,452.32 x 1,546.02            0, 0 to 2,452.32, 1,546.02
===========  =============================  ==========================

The margins are release 1.0's. The die is 3,791,336 um2, and the starting utilization 51.9%. The flow holds these numbers as settings, a later netlist changes only the utilization, and the floorplan stops at one point over 52%.

The derivative does not fit release 1.0's outline or its slot in the chip. Its pins keep release 1.0's sides, groups and order, placed on the new edges by the same rules.

Floorplan
~~~~~~~~~

::

    north: trajectory pins, west half
    +---------------------------------------------------------------------------------+
    | parser,            | image 1 bank 0 half 1, R0 |  | image 1 bank 1 half 1, R0 |   |
    | position           |   image 1 channel: read registers, merge and adders    | f |
    | generator,         | image 1 bank 0 half 0, MX |  | image 1 bank 1 half 0, MX | l |
    | history,           |                                                        | u |
    | deskew             | image 0 bank 0 half 1, R0 |  | image 0 bank 1 half 1, R0 | s |
    |                    |   image 0 channel: read registers, merge and adders    | h |
    | lanes              | image 0 bank 0 half 0, MX |  | image 0 bank 1 half 0, MX |   |
    | (west   +--------------------+       +----------------------------+             |
    |  strip) | limits half 1, R0  |       | FC0 R0            FC1 R0   |             |
    |         |  statistics       |       |   interpolation channel    |             |
    |         | limits half 0, MX  |       | FC2 MX            FC3 MX   |             |
    +---------------------------------------------------------------------------------+
    south: core_clk, core_rst_n, scan_en, test_mode, core scan pins (between the limits and FC)

Every signal pin of a 256-word half is on its south edge, so one channel serves the halves that face it from both sides: a half above the channel stands in R0 with its pins down, one below in MX. Eight halves in one east column would take 8 x 136.97 + 4 x 135 = 1,636 um, taller than the core (DR-50), and two columns of four would wall each image's merge off from its channels behind the backs of two halves (DR-54). Each image's four halves therefore stand as a 2 x 2 block around one channel, bank 0 to the west, image 1 above image 0. The channel takes the image's read registers, the half selects, the merge, the adders and the write history, and a bank's two halves face each other across it, so that the half select is local. The flush logic lies in a strip at the east edge beside the blocks, between the two images' channels, with the flush pins.

All macros keep a halo of 40 um, so two facing halos leave a channel's width less 80 um to cells. Each dimension of the floorplan follows from the macro sizes and these spaces:

================================  ==================================================  ==========
Dimension                         Derivation                                          um
================================  ==================================================  ==========
tile block width                  2 x 702.83 + 120 between the banks                  1,525.66
tile block height                 2 x 136.97 + a channel of 170                       443.94
tile region height                2 x 443.94 + 120 between the images                 1,007.88
flush strip                       east of the blocks                                  120
band height                       2 x 118.78 + a channel of 150, on the south edge    387.56
space between band and blocks     1,523.34 - 1,007.88 - 387.56                        127.90
limits pair, from the lane strip  320 + 40, then 784.48                               360 to 1,144
south pins                        a gap of 160                                        1,144 to 1,305
field-correction cluster          2 x 416.64 + 100                                    1,305 to 2,238
================================  ==================================================  ==========

The band below the tile blocks holds the limits halves, facing across the statistics channel, east of the lane strip, and the field-correction cluster under the tile blocks, its four banks facing one channel as in release 1.0. The statistics logic lies in the statistics channel and north of the limits, beside deskew, and the correction word travels to the east pins through one register stage. The lane receivers and deskew lie along the west edge beside their pins, and the parser, position generator and history in the north-west. The core clock pin is at the middle of the south edge. The kept floorplan gave 53.2% placed utilization and no overflow at global route (*Runs*, run 23).

Clock tree
~~~~~~~~~~

``core_clk`` is one balanced tree over every register and macro clock pin, with release 1.0's targets of 0.6 ns skew and 2.7 ns insertion at both corners. No register is clocked apart from the tree, and no clock latency or read lead is set on the read registers, which the flow's settings of release 1.3 did. The read budget's 0.99 ns covers the wire, the clock skew between a macro and its own read registers, and the clock variation on their uncommon path. The flow reports each memory's lead of its read registers and their read slack on the routed layout (``make split-read-lead``), and the lead must stay within the tree's skew. The lane trees and the port groups keep release 1.0's targets.

Power grid
~~~~~~~~~~

The grid is release 1.0's. The array supply ``VDDARRAY!`` of a 256-word half runs upright on Metal4 over 83.6 um of a two-port half's height and 73.3 um of a single-port one's, against 146 to 166 um in the 512-word macros. The memories' Metal5 straps, 2.0 um wide at a pitch of 20.0 um, cross every such band in both orientations, and sign-off's grid check found every supply pin of every macro connected (*Runs*, run 25).

Releases 1.5 and 1.6: spare cells and a metal-only change
---------------------------------------------------------

Release 1.5, the level ``kangtega_mpm_spare``, is release 1.1's routed layout with spare cells added in its free sites by a scripted layout stage. The spares are in the base layers, so that a later change of function costs only metal and via masks. Release 1.5 keeps release 1.1's function, clocks, outline, pins and pin order at 8.51 ns, under the locked limits of release 1.0. Release 1.6, the level ``kangtega_mpm_metal``, is a change of deskew's timebase made in metal alone on release 1.5's layout: 45 of its spare cells are rewired by a scripted stage, and no cell is added, removed, moved or resized (see Release 1.6 and The metal edit below).

======================  =======  ============================  ==============================================
Level                   Release  Start                         What may change
======================  =======  ============================  ==============================================
``kangtega_mpm_spare``  1.5      release 1.1's routed layout   spare cells in free sites, their tie nets, and
                                                               the spare flops' clock, reset and scan
                                                               connections
``kangtega_mpm_metal``  1.6      release 1.5's routed layout   metal and via only, with the same cells in the
                                                               same places
======================  =======  ============================  ==============================================

At both levels the outline, ports, pins and pin order are kept, and no cell of the start is moved, removed or resized.

Spare groups
~~~~~~~~~~~~

The spare set is generic. It was fixed before any change was chosen for it, and release 1.6 did not alter it. It is placed in groups of 13 cells, each taking 138 sites (66.24 um) of row:

=====================  =====  ================================================
Cell                   Count  Use in an edit
=====================  =====  ================================================
``sg13g2_nand2_1``     1      two-input logic
``sg13g2_nor2_1``      1      two-input logic
``sg13g2_inv_1``       2      inversion
``sg13g2_a21oi_1``     1      AND-OR-invert
``sg13g2_o21ai_1``     1      OR-AND-invert
``sg13g2_mux2_1``      1      2:1 selection
``sg13g2_xor2_1``      1      parity and counters
``sg13g2_buf_8``       1      drive for a long new net
``sg13g2_inv_8``       1      inverting drive for a long new net
``sg13g2_antennanp``   1      antenna diode for a new net
``sg13g2_sdfrbpq_1``   2      register with asynchronous reset, in a scan chain
=====================  =====  ================================================

A metal edit can neither resize a cell nor insert a buffer or diode, so each group carries its own strong drivers and diode for the nets that an edit adds (DR-65).

The core is cut into 12 x 8 equal bins, the fewest that keep each side at or under 200 um, so each bin is 2,283.36 / 12 = 190.28 um wide and 1,428.84 / 8 = 178.605 um high. Columns are counted from the west edge and rows from the south edge. A bin whose standard cells and free sites cover 15% of its area or more takes one group, and a bin that holds 250 registers or more takes a second one. On release 1.1, 80 bins take a group and the 16 bins under the tile banks and the limits table take none. One bin on the north edge beside the position history (column 5, row 7) holds 250 registers or more and takes two. That gives 81 groups. A group is named ``spare_COLUMN_ROW_COPY`` after its bin, with COPY 0 or 1. Its place is the free site nearest the middle of the bin's free sites, the second group of a dense bin standing a quarter bin east of the first, and its cells are packed into the runs of free sites nearest that place inside the bin. The 81 groups hold 81 x 13 = 1,053 spare cells, 2.8% of release 1.1's 37,996 routed cells. The project's group check on the final layout (``make spare-groups``) finds every bin's groups complete and every spare cell inside its bin.

All spare flops are on ``core_clk``, so a change in a lane clock domain cannot take a register from the spares.

Every logic input and each flop's data input is tied low through ``sg13g2_tielo`` cells of the group. A group has 19 logic inputs and 2 data inputs, so three tie cells drive seven pins each, within the fanout limit of 8. The diode's pin stays open until an edit needs it, and every output is open. With their inputs low, the inverting cells (NAND2, NOR2, both inverters, AOI21, OAI21 and the strong inverter) give a constant 1 and the multiplexer, XOR2 and strong buffer a constant 0, and the structure check must accept these constant outputs.

Spare flops
~~~~~~~~~~~

A metal edit cannot add a clock buffer, the leaf buffers of ``core_clk`` are at the fanout limit, and the fast-corner hold slack is under 0.1 ns at sign-off (0.098 ns in release 1.1) with no cell that an edit could add to repair it (DR-62). The spare flops are therefore connected in release 1.5 itself, and an edit rewires only their D and Q:

- Clock: each group has a leaf buffer of its own, ``spare_<group>_clock``, of the same cell as the leaf buffers of the branch that it hangs on. The branch is the nearest of the 58 branches that drive the core clock's ungated leaf buffers with a load to spare. The tree gains 81 leaf buffers, each with two sinks.
- Reset: the nearest net of the core reset tree with room for two loads. The tree is the one below the test-mode reset multiplexer, so the spare flops are reset with every core register, from ``core_rst_n`` directly in shift.
- Scan enable: the nearest net of the scan-enable tree with a load to spare, for each flop.
- Scan chain: both flops of a group join a core chain one after the other, behind the nearest ``core_clk`` register whose output drives its successor's scan input directly.

===========================  ==========================  ==========================
Connection                   Farthest from its group     Median
===========================  ==========================  ==========================
clock branch                 405 um                      65 um
core reset                   620 um                      112 um
scan chain                   382 um                      10 um
scan enable                  250 um                      26 um
===========================  ==========================  ==========================

Chains 4 to 7 grow by 48, 30, 30 and 54 registers, to 1,794, 1,768, 1,768 and 1,789 flops (release 1.1: 1,746, 1,738, 1,738 and 1,735). Chains 0 to 3 are unchanged at 312 flops each. Hold on the new scan hops is repaired with buffers alone, with every cell of the start held. The stage adds 1,053 spare cells, 243 tie cells, 81 clock leaf buffers and 10 hold buffers, 1,387 cells in all.

The spare flops are registers that release 1.1 does not have. In functional mode they are not observable at the ports, because their D is tied low, their Q drives only the next scan input, and ``scan_en`` is held low. Release 1.5's function is release 1.1's, and equivalence with release 1.1 treats the 162 spare registers as unobservable.

Kept from release 1.1
~~~~~~~~~~~~~~~~~~~~~

The stage fails when a cell of the start has been moved, removed or resized. It legalizes the new cells with every cell of the start locked, and routes again only the nets that the spares join. Sign-off's frozen check holds placement, ports, pins, pin order, outline and the clock tree against release 1.1's routed layout, with the spare cells and their leaf buffers excepted by the name ``spare_*``. Its goals bound the cells added to 1,400, the cells moved to 0 and the nets routed again to 1,000. The stage touched 786 nets, and its one round of hold repair routed 20 nets again.

The figures below are the layout stage's own readings, with its own extraction, at its start (release 1.1's routed layout) and after it. Sign-off's figures are in *Runs*, run 29: setup +1.026 ns in the functional mode and +0.874 ns in shift at the slow corner, and hold +0.099 ns at the fast corner.

=============================================  ==========  ==============  =================
Figure                                         Start       After routing   After hold repair
=============================================  ==========  ==============  =================
setup WNS, slow corner, worst of both modes    0.928 ns    0.823 ns        0.823 ns
setup WNS, slow corner, functional mode                                    0.915 ns
hold WNS, fast corner, worst of both modes     0.100 ns    0.075 ns        0.101 ns
cells, fillers aside                           37,996                      39,383
router and antenna violations                                              0 and 0
=============================================  ==========  ==============  =================

The worst setup path after the stage is the reset recovery from ``core_rst_n`` to the spare flops of group ``spare_10_1_0`` in shift mode, where ``test_mode`` takes the pin to the flops within the 6.0 ns bound on the reset pins. The flow repairs hold to a margin of 0.100 ns. After routing, 11 endpoints were under that margin, the worst a scan input 25 ps short, and ten hold buffers restored it.

Release 1.6
~~~~~~~~~~~

The weakness of release 1.1 that matters most to the user is given in Known limitations. After every ALIGNED lane is lost during a catch-up, the timebase counts its ticks from the last release, which the catch-up sent off the joining lane's schedule, and the position tags of every later set stay shifted until the next core reset. The shift is not counted. Release 1.6 keeps the timebase on the joining lane's schedule. Two registers are added to ``deskew``, each reset to 0 by the core reset:

==================  ====  =====================================================================
Register            Bits  Function
==================  ====  =====================================================================
``slip_armed``      1     a parity error has arrived since the last marker set
``slip_sets``       4     words of the joining lane after the last parity error, inverted when
                          the refusal starts
==================  ====  =====================================================================

During a catch-up, deskew counts the words of the lowest-numbered JOINING lane that arrive after the last parity error in any lane. The count is armed by a parity error while some lane is ALIGNED, and disarmed by the next marker set or when no lane is ALIGNED. It is cleared by every parity error while some lane is ALIGNED and by every release in which no lane is JOINING. In the cycle in which the refusal of first markers starts, the count is inverted. In each later cycle of the refusal in which no lane is ALIGNED, a timebase tick that falls due while the count is not all ones is withheld and raises the count by one. No lane can be ALIGNED during a refusal, so the condition on the ALIGNED lanes changes nothing that a bench can see. It is written into the RTL because no set is released while no lane is ALIGNED, so the tick register's input in a cycle of withholding is the timebase's alone, and the edit can take the existing input of that register (The metal edit). A withheld tick still subtracts ``TIMEBASE_PERIOD`` from the accumulator, so the ticks that follow keep their phase. The count is cleared when the refusal ends.

A marker that reaches every ALIGNED lane with a parity error leaves the catch-up running past the marker set. The count is at least the sets that left early but can exceed them: a word of the joining lane that arrives after the last release, while the stopped lanes run out their silence limit, releases nothing, and the count does not allow for the joining lane's lead and phase. The catch-up lasts at most 13 words, so at most 13 ticks are withheld, and the last of them falls due no later than 39 cycles after the loss, inside the refusal of 41 cycles. Releases 1.4 and 1.7 keep the schedule lag instead (Lead after a lost catch-up).

For the host, the sets after such a loss keep their tags, tile toggles, last and checked flags, so vectors, tiles, flushes and configuration packets go on as before. The tags of the sets that carry a lane are on the joining lane's schedule to within one set at the bench's lane phase, and up to 3 sets late at others (``+test=catch_up_phases`` on release 1.6's deskew, run 34), where release 1.1 left them shifted by up to about 24 sets. Up to 13 timebase ticks are withheld during the refusal, so up to 13 fewer sets, each with no valid lane, leave deskew in that time than in release 1.1. The trailers are unchanged. They count the lost lanes, refused markers among them, and the parity errors as in release 1.1, and no counter or field shows the withheld ticks.

The change removes the shift in the case that the bench makes, and it leaves smaller shifts in these cases:

- The count starts at the last parity error in any lane. A second parity error between the marker and the loss shortens it, and the tags are then late by the sets that the catch-up sent between the two errors.
- A parity error earlier in the same frame arms the count for a lane that rejoins ahead of the ALIGNED lanes before their marker has reached deskew. If they are lost then, the tags are early by the joining lane's lead d, where release 1.1 left them early by d less the sets caught up.
- A catch-up cut short without any parity error in the frame shifts the tags by at most d sets, as in release 1.1.
- If the joining lane is dropped at 14 entries and the ALIGNED lanes are lost before they release again, the whole count is still withheld, and the tags are late by the ALIGNED lanes' words between the drop and the loss.
- For a lane that rejoins behind the ALIGNED lanes, the count starts at its own marker, because their parity error came first. The withheld ticks then put the timebase on the ALIGNED lanes' schedule, which is correct when a lane at their latency aligns first after the loss. If only the joining lane returns, the tags are late by its lag behind them, at most 12 sets.

The RTL, model and bench change is a patch applied after release 1.1's. Its bench run ``+test=catch_up_loss`` makes the failing case: lane 1 rejoins one sample ahead of lanes 0, 2 and 3, whose marker word has bad parity, and their clocks stop 12.5 samples after lane 1's marker edge for 20 samples. It then checks the tags of every later set against the board samples with no slip fitted, and a configuration packet and a vector after the loss (DR-61, DR-63). The run fails on release 1.1's RTL, with tags 11 sets off, and passes on release 1.6's, where the slip that best fits the tile after the loss must be 0 sets. In ``+test=marker_parity`` the tags after each loss on a bad marker are 0 sets off, against 9 to 11 sets in release 1.1 (11 for the lane one sample ahead that Known limitations names), and one set early for the two losses that come earlier in the catch-up. When a word of the joining lane arrives in the cycle in which the refusal starts, the inversion takes precedence and the word is not counted.

Trial synthesis
~~~~~~~~~~~~~~~

The changed RTL was synthesized against release 1.1's, and the changed logic alone was mapped onto the spare group's cell types, untimed. Against release 1.1's netlist the design gains 49 cells and 5 registers (``slip_armed`` and ``slip_sets[3:0]``), each of which can take a spare flop with its D and Q rewired. The other cell types move by up to 100 cells each because the whole design is mapped again, so only the mapping of the changed logic says what the edit needs:

=====================  ==================  ===================  ==============================
Cell                   Mapped by           Spares in six        Mapping on paper, with
                       synthesis           groups               stand-ins
=====================  ==================  ===================  ==============================
``sg13g2_nand2_1``     10                  6                    6
``sg13g2_nor2_1``      10                  6                    6
``sg13g2_inv_1``       5                   12                   9
``sg13g2_a21oi_1``     8                   6                    6
``sg13g2_o21ai_1``     6                   6                    4
``sg13g2_mux2_1``      0                   6                    5
``sg13g2_xor2_1``      3                   6                    4
logic cells            42                  48                   40
``sg13g2_sdfrbpq_1``   5                   12                   5
=====================  ==================  ===================  ==============================

The changed logic is the parity OR over four lanes, the joining lane's word select, the all-ones detect and the withhold gate on the timebase tick, the arm and clear terms, and the 4-bit counter with clear, inversion and increment. Synthesis maps it onto 10 NAND2, 10 NOR2 and 8 AOI21 cells. The 49 cells of the table's first line are the difference of the whole design, and the changed logic alone is the 42 cells and 5 flops of the second column.

Reach was first taken as 400 um (Manhattan) from the middle of deskew's 41 control registers (the timebase, the refusal count, ``released``, ``frame_position``, the lane states, the input and event registers and ``tick``), at (351, 675) um, which is about the farthest clock branch that the spare stage itself used (405 um). Ten groups lie within that reach (``spare_1_2_0``, ``2_2_0``, ``0_3_0``, ``1_3_0``, ``2_3_0``, ``3_3_0``, ``1_4_0``, ``2_4_0``, ``3_4_0`` and ``1_5_0``), five within 300 um and three within 200 um. The synthesized mapping fits those ten groups by count, with no NAND2 or NOR2 left over. The mapping on paper needs fewer, and an OAI21 stands in for a NOR2 there only with its AND input held high by the constant 1 of a spare inverter, since the groups tie low.

The trial read the changed logic against release 1.1's synthesized netlist, in which the signals that it reads (``any_settled``, ``lane_joining``, ``release_set``, ``timebase_tick``, ``refuse_start``, ``marker_set_left``) are not nets of their own, and the edit was first judged not to fit for that reason. That was wrong for the layout that the edit changes. Release 1.1's own change was made on release 1.0's routed layout with gates of its own, and those gates left ``any_settled``, each lane's ``lane_joining`` and their OR, ``refuse_start``, ``refusing``, ``refuse_count`` non-zero and the inverse of ``marker_set_left`` as nets of release 1.1's, and so of release 1.5's, layout (DR-74). Two registers that the change reads or drives also lie outside the first reach: ``tick``, 616 um from deskew's middle, and ``event_parity[3]``, 1,300 um away beside the trailer counters. Reach is therefore taken from the cells that each gate joins (The metal edit).

The metal edit
~~~~~~~~~~~~~~

The edit is a scripted stage on release 1.5's routed database (``make metal``, ``metal/metal.tcl``), and its gates are a list of their own (``metal/edit.tcl``). Each gate names its function, its inputs and an anchor, the middle of the cells that it joins. The stage takes for each gate the free spare nearest its anchor that can serve it, and fails if that spare lies more than 400 um from the anchor. A NOR2 may also be an AOI21 with both AND inputs joined, or an OAI21 whose AND input is held at 1 by a spare inverter left on its tie, and a NAND2 an OAI21 with both OR inputs joined or an AOI21 with its OR input on its tie. A second choice counts as 40 um farther. The stage then moves each input pin from its tie net to its source, gives each output a new net, and moves the D pin of ``tick`` from its old input to the new gate. It names the output nets of the five spare flops after the RTL's registers, so that equivalence pairs them, routes again only the nets that it touched, and would join a group's diode to a net that broke the antenna rule. It fails when any cell is added, removed, moved or resized, fillers included, when the router or the antenna check leaves a violation, when a slew, capacitance or fanout limit is broken, and when setup or hold is negative.

The gates read nets that release 1.1's change left, the outputs of ``released``, ``in_valid[1:0]`` and ``event_parity`` as registers, a buffer of ``in_valid[2]`` and the inverse of ``in_valid[3]`` (whose registers already drive eight pins), and ``tick``'s old input. No source is loaded past the library's fanout limit of 8, and ``refuse_start`` reaches the counter through a spare buffer for that reason:

=====================================  ==============================================================
Signal                                 Made as
=====================================  ==============================================================
``parity_seen``                        two NOR2 and a NAND2 on ``event_parity``, lane 3's through the
                                       strong buffer of the group beside its register (1,300 um east)
``slip_armed``'s input                 an AOI21 on ``slip_armed``, the inverse of ``marker_set_left``
                                       and ``parity_seen``, and a NOR2 with the inverse of
                                       ``any_settled``
``joining_word``                       four MUX2 in a chain from lane 3 to lane 0, lane 3's
                                       selected by the inverse of ``in_valid[3]``
``withholding``                        two NAND2 and a NOR2 for a full count, a NOR2 with
                                       ``any_settled``, and a MUX2 on ``refuse_count`` non-zero
``tick``'s input                       a MUX2 beside ``tick`` that gives 0 while withholding
``slip_step``                          a MUX2 on ``any_settled`` of the armed word and the withheld
                                       tick, the tick brought west by a strong buffer
``slip_clear``                         an AOI21, a MUX2 on ``any_settled`` and a strong inverter
``slip_sets``' inputs                  a toggle counter: for each bit, the toggle (on
                                       ``refuse_start``, or on ``slip_step`` with every lower bit
                                       1), an XOR2 and a NOR2 with ``slip_clear``
=====================================  ==============================================================

The edit takes 45 spares, 40 gates and 5 flops, from nine groups: 10 each in ``spare_2_3_0`` and ``spare_1_3_0``, 7 each in ``spare_2_4_0`` and ``spare_1_4_0``, 5 in ``spare_0_3_0``, 2 each in ``spare_3_5_0`` (beside ``tick``) and ``spare_1_2_0``, and 1 each in ``spare_8_3_0`` (beside ``event_parity[3]``) and ``spare_1_5_0``. By function they are 12 NOR2 (on 5 NOR2, 2 AOI21 and 5 OAI21 cells), 5 NAND2, 4 AOI21, 8 MUX2, 4 XOR2, 4 inverters (one the strong inverter, one the constant 1 of the OAI21 cells), 3 strong buffers and 5 flops. No diode was needed. The farthest spare lies 248 um from its anchor. It moved 94 pins and touched 89 nets, which were routed again on Metal1 to Metal5 with Via1 to Via4; TopMetal1 and TopMetal2 and every base layer are unchanged. The router, the antenna check and the electrical check left no violation.

The stage's own timing, with its own extraction, is that of its start: setup +0.915 ns in the functional mode and +0.823 ns in shift at the slow corner, and hold +0.100 ns at the fast corner (+0.101 ns at the start). The new nets' worst setup path has +0.99 ns at the slow corner, from a lane state through ``joining_word`` into ``slip_sets[3]``, and their worst hold path +0.30 ns at the fast corner. ``tick``'s input has +2.78 ns of setup at the slow corner. Sign-off's figures are in *Runs*, run 31.

Of the earlier attempts (run 30), one with fixed anchors stopped on the reach, and one missed setup by 0.08 ns where the NAND2 beside ``tick`` drove the 600 um wire west. One read ``frame_position`` as if its registers held their values, where synthesis keeps a register that resets to 1 inverted in a register that resets to 0, and equivalence found ``slip_armed`` different (DR-75). Another loaded ``refuse_start`` and two ``in_valid`` registers past the fanout limit, which sign-off's electrical check found and the stage now checks itself. The edit as listed is proven equal to release 1.6's RTL and to its synthesized netlist (run 30).

A metal edit on release 1.5 uses only spares within reach and the tie cells already placed, and it is never made by adding cells. Its layout is proven equal to the changed RTL, the bench step that shows the fault must fail on the earlier release and pass on the edit, and every target of this specification holds at 8.51 ns. Its new nets are timed at both corners with the spares' own drive, and an antenna violation is fixed by routing or by the group's diode.

Release 1.7: power recovery
---------------------------

Release 1.7, the level ``kangtega_mpm_power``, is the block's next tapeout. It has release 1.6's function, with a change of its own that only gates clocks and a mend of two faults (Mend of deskew and the tile start), and it is laid out anew from RTL through the whole flow in release 1.0's outline, with release 1.6's ports, pins and pin order, at 8.51 ns under the locked limits of release 1.0. It carries release 1.5's spare set and bin rule. Its power on the sign-off workload must be at most 31.7 mW, 10% under release 1.6's 35.3 mW (run 31), and every other target of this specification holds. The sign-off power figure is the locked testbench's workload on the final netlist with its parasitics at the typical corner, so a gain can come only from the design.

Release 1.6's power
~~~~~~~~~~~~~~~~~~~

The measures were chosen from a breakdown of release 1.6's sign-off power, before any was made. ``make power-breakdown`` writes it (*Power breakdown of kangtega_mpm_metal*, generated from run 31's sign-off) from sign-off's figures and its per-instance power, with each cell given a role by the netlist and a unit by its name. A cell that synthesis left without a unit in its name takes the unit of most of the registers and memories that it drives, and a clock buffer the unit of most of its sinks.

==============================  ======  ========  ===============================================
Role                            Cells   mW        Note
==============================  ======  ========  ===============================================
registers clocked every cycle   2,061   10.14     about 4.9 uW each, nearly all of it clock pin
gated registers                 6,144   5.92      behind the 186 clock gates of the RTL
clock buffers                   1,685   7.92      of which leaf buffers 4.83 mW
clock gates                     186     0.35
macros                          9       6.53      four field-correction banks 4.30 mW
logic                           21,609  1.86
repair and hold buffers         5,281   1.01
spare cells                     1,377   1.54      162 flops 0.83 mW, 81 clock leaf buffers
                                                  0.60 mW, the edit's spares the rest
all                                     35.27     clock 8.95, sequential 16.90, combinational
                                                  2.89, macro 6.53; internal 28.37, switching
                                                  6.88, leakage 0.01
==============================  ======  ========  ===============================================

A flop whose clock runs on every cycle takes about 4.9 uW at the typical corner whether its data moves or not (a configuration register whose value never changes takes 5.1 uW), and a gated flop takes that share of it for which its gate is open. The registers clocked on every cycle are listed per unit in the breakdown. By unit they are the tile accumulator (714 bits, 3.67 mW), deskew (273, 1.57), the lane receivers (340, 1.39, of which 160 on the lane clocks), the pixel map (164, 0.80), the configuration registers (132, 0.65), the position generator (133, 0.62), vector statistics (117, 0.59), field correction (134, 0.58) and the small units (54, 0.27). Of these, 1,083 bits already have an enable that synthesis builds as a feedback multiplexer, 5.3 mW, and 978 load on every cycle, 4.9 mW.

The memories are enabled only on an access. A read of a field-correction bank takes 26 pJ, and the four banks are read on 34% of the cycles for the two words of each correction (4.3 mW). Fewer reads would need a cache of the last grid cell, which changes the unit's pipeline, so release 1.7 leaves them (DR-91).

Measures
~~~~~~~~

Each gain is planned from the breakdown before the layout, at a flop cost of 4.9 uW clocked and 2 uW for each new clock gate. The duty is the share of core cycles that a gate is open on the workload. The sample pipeline's valids are high on 31 to 34% of the cycles, a tile bank is read on 22%, the limits table on under 1%, and the configuration registers are written a few times in the run.

========================================  ===========================================  ========  =========
Measure                                   Where                                        Duty      Planned
                                                                                                 gain (mW)
========================================  ===========================================  ========  =========
memory read registers behind a gate on    nine memory wrappers, 320 flops (1.57 mW)    0.01 to   1.15
the cycle after a read                                                                 0.34
existing enables of data registers onto   tile accumulator, deskew, lanes (core        0 to      3.00
clock gates, in banks that pay for the    side), configuration registers, position     0.34
gate                                      generator, pixel map (about 900 bits,
                                          4.4 mW)
data registers that load every cycle but  deskew samples, pixel map values, tile       0.31 to   0.90
are read only with their valid take that  accumulate data (about 250 bits, 1.33 mW)    0.34
valid as a gated enable
spare flops behind one gate a group,      81 groups: 162 flops and 81 leaf buffers     0         1.25
enable held low, test enable on the       (1.43 mW) for 81 gates at 1.9 uW, less five
gate's test pin                           registers that release 1.6 took from spares
leaf buffers behind the new gates         ``core_clk`` tree                            0.3       0.60
sizing recovery after routing on paths    whole block                                  -         0.10
with margin
new clock gates                           about 60                                     -         -0.12
sum                                                                                              6.88
========================================  ===========================================  ========  =========

The sum is 6.9 mW against the 3.6 mW needed (35.27 to 31.7 mW), so the measures leave about half of their planned gain in hand against duties that come out higher than planned. Without the clock-tree measure and sizing recovery they still give 6.2 mW. The registers of the flush port (``flush_data``, ``flush_last``, ``flush_valid`` and the skid buffer) load on ``flush_ready``, an input that arrives 4.3 ns into the cycle, too late for a gate's latch. Their gate opens on a register-driven superset of their load (``source_valid``), and the multiplexer on ``flush_ready`` stays inside (DR-81). Vector statistics' every-cycle registers are its table's read data, which the first measure takes, and valids and control, which stay as they are (DR-83). The measured gain of each is recorded after the layout (*Runs*, run 33).

Clock gates
~~~~~~~~~~~

Every new gate is an instance of the ``clock_gate`` wrapper named ``u_<what>_gate``, with the unit's ``test_mode`` on its test pin, so the clock runs in test mode as it does behind the RTL's 186 gates of release 1.6. Scan capture then loads such a register on every cycle, so a fault on its enable cannot be seen by a scan pattern (DR-82). Its enable is a register output or shallow logic on register outputs, because the gate's latch takes it while the clock is low. A gate holds at least six register bits, or the registers of one enable in a unit share one gate. No enable may delay a valid or a handshake, and the correction latency stays at 8 core cycles or fewer (``make check-latency``). The planned duty of each gate stands in ``power/duty.tsv``, and ``make power-duty`` runs the workload with a probe that counts each gate's open cycles and fails where one is open more often than planned or is missing.

A register whose next value equals its value whenever its new enable is low needs no proof. A register that now holds older data where release 1.6 loaded new data that no consumer reads changes the unit's state, and each unit with such registers has a proof that its outputs, qualified by their valids, equal release 1.6's from reset for every input sequence (``make power-proofs``). A data output is compared only while its valid is high, and valids and handshakes on every cycle. An output that the interface defines between strobes, such as ``pwr_data``, which holds its value between them, is compared on every cycle (DR-86). Where no proof closes, a bench assertion takes its place. For a register that loaded on every cycle in release 1.6, an enable forced on changes no output, and sign-off's mutant check replaces such a mutant by a proof, so no bench run is added for it (DR-79). Where a gate takes over an enable that release 1.6 built as a multiplexer, the gate is the register's only hold, an enable forced on is a real fault, and the locked testbench must detect it (DR-85).

Clock tree
~~~~~~~~~~

The ``core_clk`` tree keeps release 1.0's trunk and is built again for the new gates, which stand at their sinks' clusters so that a gated subtree stops at its gate. Sink internal power rises with clock slew. A scan flop's clock pin takes 0.0107 pJ on a rising edge at 0.1 ns and 0.0119 pJ at 0.64 ns, and about 0.020 pJ on a falling edge in most states, so a cycle costs about 0.031 pJ (3.7 uW at 117.5 MHz), and the flop's internal nodes bring it to the breakdown's 4.9 uW. Both edges rise by about 11% from 0.1 to 0.64 ns of slew (DR-88). The read budgets assume 0.19 ns at the memory clock pins, so the leaf slew target is chosen by counting the sinks' power against the buffers' and stays at or under 0.19 ns at the memories (DR-77). The tree stays within the 0.6 ns skew and 2.7 ns insertion of the own clock check. Hold buffers stay on the port and memory inputs, where the need comes from the input delays and the memories' hold times. Register pairs may take skew-based hold repair only while the own check's ``core_clk`` skew stays at or under 0.6 ns (DR-78).

Sizing recovery
~~~~~~~~~~~~~~~

After hold repair, a scripted stage on the routed layout (``make power-recover``, ``flow/recover.tcl``) lets every path with setup slack give its cells a smaller size, down to 0.5 ns of setup at the slow corner, with no buffer added or taken out. It repairs hold again where that cost hold, places only the changed cells with all others held, and routes again only the nets whose pins changed or moved. It also puts a buffer between any input port and logic (DR-97). It fails on a routing or antenna violation, on setup under its margin less 0.05 ns for the routing, and on hold under 0.1 ns at the fast corner.

Spare groups
~~~~~~~~~~~~

The spare set, the bins and the bin rule are release 1.5's (see Spare groups above). Each group's two flops sit behind a ``sg13g2_slgcp_1`` of the group's own, ``spare_<group>_clock_gate``, which takes the place of release 1.5's leaf buffer. The flow puts each gate and its two flops in ahead of the clock tree (``spare/clock_gates.tcl``), at the middle of its bin's rows (a quarter bin east and west of it in a dense bin), with the bin rule applied to the placed layout, where a bin's rows stand for its cells and free sites. The tree builder then balances the spare flops behind their gates as it does the RTL's gated registers. The spare stage places the rest of each group beside its gate on the layout after sizing recovery, gives the gate's enable the output of the group's first flop, puts its test pin on the nearest net of the scan-enable tree, and gives the flops their data, reset, scan enable and chain. The core reset clears that flop and its tied data input keeps it at 0, so the gate stays shut outside shift and the spare flops are clocked only in shift. A gate with its enable tied low passed no clock in the timer in any mode, which left the chain hops behind the spare flops untimed (DR-98). The rule gives release 1.7's layout 85 groups in run 35 (82 in run 34's layout), where release 1.5's has 81.

A gate hung after routing on the nearest clock branch with a load to spare, as release 1.5 hung its leaf buffers, lifted the tree's insertion by up to 0.11 ns where its wire reached 400 um, and a gate beside its branch drove its wire to the group 0.95 ns late (DR-94). A metal edit that puts a spare flop to use moves the gate's enable from the first flop to the register's own enable or to a constant 1, which a group holds only as the output of an inverting spare on its tie (DR-87). The group check counts the gate as a member of the group and checks its enable. The groups' flops join chains 4 to 7 as in release 1.5.

Mend of deskew and the tile start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five patches applied after the clock gates change two units. The first (``power/mend.patch``) replaces release 1.6's count in deskew, the second (``power/schedule.patch``) replaces that with the schedule lag of release 1.4 (Lead after a lost catch-up), so the tags after such a loss keep the earliest lane's schedule, and the third to fifth (``power/rejoin.patch``, ``power/stopped.patch``, ``power/trail.patch``) carry release 1.4's lead hold, its refusal without the leads of other lanes and its trails from the marker's FIFO entry. The tile accumulator holds a tile whose pair is still flushing (Tile accumulator), so that with ``flush_ready`` high a tile of 179 ticks or more is flushed whole even when a catch-up shortens the tile before it. The unit proofs against release 1.6 (Clock gates) take the clock gates before the mend, and the patches themselves are shown by the bench. ``+test=short_tile`` and six ``+test=catch_up_phases`` runs fail on the RTL before the first patch (``make power-mend-base``, *Runs*, run 34), six runs of the loss's variations fail on the RTL before the second (``make power-schedule-base``, *Runs*, run 35), twelve of a long absence and a first join on the RTL before the third (``make power-rejoin-base``, *Runs*, run 36) twelve after another lane stopped for good on the RTL before the fourth (``make power-stopped-base``, *Runs*, run 37) and ten after a bad marker in the stopped lane on the RTL before the fifth (``make power-trail-base``, *Runs*, run 38), and all pass after them. The first patch adds 491 registers and 15 clock gates, all under 0.1% duty on the workload.

What the chip sees
~~~~~~~~~~~~~~~~~~

The pins, pin order, outline, scan chain count and the block's name (``kangtega_mpm``) are release 1.6's. The LEF differs in the pins' antenna figures and in one segment of a ``VSS`` strap on TopMetal1 (x 941.28 to 945.28 um) between the two upper field-correction banks, which the cut of the gap's rows leaves as its two ends, y 759.15 to 775.12 um and 948.56 to 964.53 um, in place of one shape from 759.15 to 964.53 um (DR-95). ``make power-lef`` fails on any other difference. New test patterns, new timing views and new masks are needed, since every layer is drawn anew, and the chains' lengths and members change with the new placement. Release 1.6 stays buildable beside release 1.7 (DR-89).
