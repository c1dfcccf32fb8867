Kangtega-MPM interface
======================

Kangtega-MPM takes four sensor lanes on the west edge, a trajectory and configuration stream on the north edge, and returns tile images and laser power corrections on the east edge. Everything on the north and east edges is synchronous to ``core_clk``. Each lane is synchronous to its own forwarded clock.

Ports
-----

=================  =====  ===  ==============================  ==========================================
Port               Width  Dir  Clock                           Function
=================  =====  ===  ==============================  ==========================================
``core_clk``       1      in                                   core clock, 117.5 MHz
``core_rst_n``     1      in   asynchronous                    core reset, active low
``laneN_clk``      1      in                                   forwarded lane clock, 40 MHz (N = 0 to 3)
``laneN_rst_n``    1      in   asynchronous                    lane reset, active low
``laneN_data``     8      in   ``laneN_clk``, both edges       lane data, double data rate
``traj_data``      64     in   ``core_clk``                    trajectory and configuration word
``traj_valid``     1      in   ``core_clk``                    ``traj_data`` holds a word
``traj_ready``     1      out  ``core_clk``                    the block takes the word in this cycle
``flush_data``     64     out  ``core_clk``                    tile flush beat
``flush_valid``    1      out  ``core_clk``                    ``flush_data`` holds a beat
``flush_last``     1      out  ``core_clk``                    the beat is a tile's trailer
``flush_ready``    1      in   ``core_clk``                    the frame store takes the beat
``pwr_data``       16     out  ``core_clk``                    power correction, two's complement
``pwr_valid``      1      out  ``core_clk``                    one-cycle strobe for ``pwr_data``
``scan_en``        1      in   static per mode                 scan shift enable
``test_mode``      1      in   static per mode                 scan test mode
``scan_in``        8      in   chain's clock, shift mode       scan chain inputs
``scan_out``       8      out  chain's clock, shift mode       scan chain outputs
=================  =====  ===  ==============================  ==========================================

A word moves on ``traj_*`` and a beat on ``flush_*`` in a cycle where both valid and ready are high. ``flush_data`` and ``flush_last`` hold while ``flush_valid`` is high and ``flush_ready`` is low. ``pwr_data`` has no back pressure. ``scan_en`` and ``test_mode`` are low in functional mode. Scan chain N (0 to 3) is clocked by ``laneN_clk`` and chains 4 to 7 by ``core_clk``.

Lane format
-----------

Each lane carries one 16-bit word per lane clock cycle. The rising edge carries bits 7 to 0 and the following falling edge carries bits 15 to 8. Data is valid at the pins from 3.0 ns before to 3.0 ns after each lane clock edge. Every interval between successive rising edges of a lane clock must lie within 25.0 ± 1.5 ns, on which the silence limit of deskew counts (*Kangtega-MPM specification*, section Release 1.3 speed grade).

=====  ================================================================
Bits   Field
=====  ================================================================
15     parity, chosen so that the 16 bits hold an even number of ones
14     frame marker, set on the first sample of each frame
13:0   sample, unsigned
=====  ================================================================

All heads sample on one board clock and set the frame marker on the same sample, so the lanes differ only by their latency. The frame marker period must be at least 32 samples. The lanes may arrive up to 12 samples apart.

Trajectory stream
-----------------

A packet is one or more 64-bit words, and the kind is in bits 63 to 60 of its first word. A word with an unknown kind is dropped. Bits that the tables do not name are ignored. A packet that finds its queue full is taken whole and waits in the parser with ``traj_ready`` low, so the tile queue and the parser hold QUEUE_DEPTH + 1 tile packets (QUEUE_DEPTH is ceil(HISTORY_DEPTH / 4) + 2, 6 at the default HISTORY_DEPTH of 16).

Vector packet (kind 1, three words):

====  ======  =======================================================================
Word  Bits    Field
====  ======  =======================================================================
0     63:60   kind = 1
0     59      laser on
0     55:48   layer region, 0 to 255
0     47:32   sample count, 1 to 65,535 (a count of 0 is taken as 1)
1     63:32   start X, unsigned 16.16
1     31:0    start Y, unsigned 16.16
2     47:24   step X per sample, signed 8.16
2     23:0    step Y per sample, signed 8.16
====  ======  =======================================================================

Sample k (0 to count - 1) of a vector is taken at position start + k x step, accumulated in 16.16 with wrap-around. A vector is checked when its laser is on and its count is at least 4. A vector with its laser on and fewer than 4 samples is not checked and is counted as a short vector.

Tile packet (kind 2, one word):

=====  =======================================================================
Bits   Field
=====  =======================================================================
63:60  kind = 2
59     close: end the current tile and start none
58:56  pixel shift, 0 to 7
55:48  tile id
31:16  origin X, unsigned integer position
15:0   origin Y, unsigned integer position
=====  =======================================================================

A tile packet takes effect at one tick of its own between the vectors around it. Later samples fall into the new tile; with close set they fall into no tile. The current tile is flushed once the next tile packet of either kind takes effect, so a job ends its last tile with a close packet. A tile must last at least 179 ticks.

Configuration packet (kind 3, two words):

====  ======  =======================================================================
Word  Bits    Field
====  ======  =======================================================================
0     63:60   kind = 3
0     57:56   target: 0 grid point, 1 limits word, 2 register
0     15:0    address
1     63:0    data
====  ======  =======================================================================

==========  ======================  ========================================================
Target      Address                 Data
==========  ======================  ========================================================
grid point  gy x 32 + gx (0..1023)  bits 31:16 offset Y, bits 15:0 offset X, both signed
limits      table word (0..511)     see the limits table
register    register number         see the register table
==========  ======================  ========================================================

Registers
---------

=======  ===============  =====  =======  ==========================================================
Number   Name             Bits   Reset    Function
=======  ===============  =====  =======  ==========================================================
0x00     ``latency``      31:0   16       history latency L in ticks, 1 to HISTORY_DEPTH; a write outside the range is clamped into it
0x10+i   ``step[i]``      15:0   0        signed correction step of statistic i
=======  ===============  =====  =======  ==========================================================

Statistic i is lane i / 2 with the mean for even i and the mean square for odd i. Writes to other numbers are ignored.

Limits table
------------

Region r uses table words 2r (mean) and 2r + 1 (mean square). Bits 16l + 7 to 16l are the low limit of lane l and bits 16l + 15 to 16l + 8 its high limit, both unsigned. A mean limit m compares with the lane's sum against m x 64 per valid sample, and a mean-square limit q compares with the sum of squares against q x 2^20 per valid sample.

Tile flush
----------

A flush is 512 pixel beats in pixel order (index = row x 32 + column, row 0 to 15, column 0 to 31), then one trailer beat with ``flush_last`` high.

=====  ==========================================================
Bits   Pixel beat
=====  ==========================================================
63:56  image 1 count
55:32  image 1 sum
31:24  image 0 count
23:0   image 0 sum
=====  ==========================================================

=====  ==========================================================
Bits   Trailer beat (each counter saturates at 255)
=====  ==========================================================
63:56  tile id
55:48  short vectors
47:40  updates dropped for want of a clean bank
39:32  samples outside the tile
31:24  untagged sample sets
23:16  lost-lane events
15:8   parity errors
7:0    elastic-buffer overflows
=====  ==========================================================

A trailer holds the events counted before the cycle in which it first appears on ``flush_data``, and counting restarts from zero in that cycle, so the trailer stays stable while ``flush_ready`` is low.

Power correction
----------------

At the last sample of a checked vector, each of the eight statistics (four lanes, mean and mean square) is compared with the region's limits. ``pwr_data`` is the sum, saturated to 16 bits, of ``+step[i]`` for each statistic below its low limit and ``-step[i]`` for each above its high limit. It is sent only when at least one comparison fails, at most 8 core cycles after the last sample leaves deskew.

Resets
------

Every reset input must be held low for at least 50 ns. ``traj_ready`` is low during a core reset and for the 512 cycles after it in which the tile banks are cleared. ``flush_valid`` and ``pwr_valid`` are low during a core reset. A core reset during a flush ends that tile without a trailer. A core reset leaves the field-correction grid and the limits table undefined, so both must be loaded again before the next vector. A lane reset drops the lane until its next frame marker aligns it again.

Ordering
--------

A configuration packet takes both its words and then waits, with ``traj_ready`` low, until every earlier vector has left the sample path, so tables, steps and ``latency`` change between vectors and never under one. A tile that finds no clean bank is not flushed, and its updates are counted in the next trailer. In release 1.7 a tile whose bank is still being flushed waits for it with up to 12 of its updates held, so every tile of 179 ticks or more is flushed with ``flush_ready`` held high, and a tile that would hold more, or that ends first, is not flushed and its updates are counted. An event in the cycle in which a trailer first appears counts in the next trailer. The power-correction and flush ports have no order between them.

Position tags after a lost catch-up
-----------------------------------

When every aligned lane is lost while a lane is rejoining ahead of them on a frame marker with a parity error in every aligned lane, releases 1.0, 1.1, 1.3 and 1.5 leave the position tags of all later sample sets shifted until the next core reset, by up to about 24 sets, and a catch-up cut short by the loss shifts them by the sets not caught up. Release 1.6 keeps them within one set in the first case at some lane phases and up to 3 sets late at others. Releases 1.4 and 1.7 keep them on the earliest running lane's schedule after every loss during a catch-up, with or without parity errors and wherever those fall, however long the rejoining lane was away, provided that, before it left, it was aligned with each other lane that is not held in lane reset from then on, and that it realigns first. They do the same for a lane that joins for the first time since a core reset when its marker has a parity error in every aligned lane. A lane held in lane reset for good, as when a sensor head fails, adds nothing to either. Where the rejoining lane left behind an aligned lane that was then held in lane reset for good while it was away, they keep the tags within one set. After the loss they send up to 14 more sets without a valid lane, one per cycle, or up to 14 fewer in the 42 cycles after it (52 at 7.143 ns), and release 1.6 up to 13 fewer. The ports, the stream formats and the trailers are the same in every release: a trailer counts the lost lanes and the parity errors, and no field shows the shift or its correction (*Kangtega-MPM specification*, sections Known limitations, Lead after a lost catch-up and Release 1.6).
