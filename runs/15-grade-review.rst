Run 15: directed runs of the release 1.2 review
===============================================

The review of the 7.143 ns grade took the specification and the grade's plan and looked for what breaks at the faster core clock, at the ratio limits, in resets and in mode changes. Its findings are rows DR-26 to DR-37 of the design review. Run 15 ran a directed simulation for each finding that concerns the design's function, on release 1.1's RTL as ``make eco-sources`` patches it, with three threads. The testbenches are in ``tests/deskew`` and the make rules in ``grade/review.mk``. No flow, bench or sign-off ran.

The lane receivers and deskew are simulated without the rest of the block. Two testbenches model what RTL simulation lacks. In ``lane_jitter_tb`` each write-pointer bit reaches ``u_write_gray_sync`` after 1.0 ns, bit 0 after 3.0 ns (the 2.0 ns spread), and a bit that arrives within 50 ps of a core edge resolves to either side of it at random. In ``reset_order_tb`` the lane reset reaches ``u_lane_reset_sync`` later than it clears the write pointer by a set delay.

Results
-------

=========================  =======  ======================================================  ===========
Rule                       Rows     Cases                                                   Result
=========================  =======  ======================================================  ===========
``grade-silence-jitter``   DR-27    7:2 with 0.5 and 0.75 ns of edge jitter, 8.51 ns        FAIL
``grade-phase-drift``      DR-31    7:2 with the lane 20 and 100 ppm slow, with and         FAIL
                                    without jitter, 8.51 ns
``grade-realign-ticks``    DR-26    stops of 7 and 71 samples at 7.143 ns, 7 at 8.51 ns     FAIL
``grade-tile-span``        DR-34    178 and 179 ticks at both periods                       FAIL
``grade-reset-order``      DR-35    lane reset 6.0 and 7.0 ns late at 7.143 ns, 6.0 ns at   pass
                                    8.51 ns
=========================  =======  ======================================================  ===========

The four failing rules show faults of the grade and stay as listed misses, as ``grade-late-word`` does.

Silence limit and phase
-----------------------

At exactly 7:2 the pointer changes of one lane alternate between two phases, so a lane whose even changes land in a window keeps them there. Lane 0 is placed at the worst phase, the three other lanes elsewhere. Edges alternately 0.75 ns early and late stretch the interval between two changes to 28.5 ns, and with both ends in a window the gap reaches 5 cycles::

    core period 7.142857 ns, lane period 25.000 ns +0 ppm, jitter 0.50 ns, spread 2.00 ns
    lane 0: word gaps 3 to 4 cycles, 0 gaps of 5 or more, 0 lost-lane events (0.00 to 0.00 us), in 518 of 518 sets, ...
    core period 7.142857 ns, lane period 25.000 ns +0 ppm, jitter 0.75 ns, spread 2.00 ns
    lane 0: word gaps 2 to 5 cycles, 67 gaps of 5 or more, 2 lost-lane events (2.20 to 10.15 us), in 8 of 518 sets, ...
    core period 8.510000 ns, lane period 25.000 ns +0 ppm, jitter 0.75 ns, spread 2.00 ns
    lane 0: word gaps 2 to 4 cycles, 0 gaps of 5 or more, 0 lost-lane events (0.00 to 0.00 us), in 518 of 518 sets, ...

The lane is lost and then fails to join again, because a joining lane that meets the silence limit is dropped, so it takes part in 8 of 518 sets. With the lane clock slightly slow the phase walks through the window instead, and the time that it spends there is the risky phase:

==========================  ===================  ==========================  ==================  ===============
Case                        Changes in window    Longest run of candidates   Lost-lane events    Lane 0 in sets
==========================  ===================  ==========================  ==================  ===============
7:2, 20 ppm                 100 of 1,197         4.95 us                     0                   1,119 of 1,119
7:2, 100 ppm                40 of 1,197          0.95 us                     0                   1,119 of 1,119
7:2, 20 ppm, 0.75 ns        200 of 1,197         8.58 us                     1 (at 5.35 us)      1,058 of 1,119
8.51 ns, 20 ppm, 0.75 ns    16 of 1,197          none                        0                   1,118 of 1,118
==========================  ===================  ==========================  ==================  ===============

The drift alone loses no lane. It holds one lane in the window for microseconds, and any jitter that meets DR-27's condition in that time loses it.

Realignment and shortest tile
-----------------------------

Deskew alone runs with all four lanes stopped and restarted one sample before a marker. The restart lands one sample ahead because the first word after a silence is never taken as a marker::

    core period 8.510 ns, lanes stopped for samples 120 to 126: 4 lost-lane events, sample 350 is 250 ticks after sample 100, a slip of 0
    core period 7.143 ns, lanes stopped for samples 120 to 126: 4 lost-lane events, sample 350 is 254 ticks after sample 100, a slip of 4
    core period 7.143 ns, lanes stopped for samples 120 to 190: 4 lost-lane events, sample 350 is 266 ticks after sample 100, a slip of 16

The timebase is in charge from the last release before the stop to the first release after the marker, 13 sample periods more than the stop. At 0.19 sets per sample period the 7-sample stop alone gives 1.3 sets and the 71-sample stop 13.6, so each realignment adds 2.4 to 2.7 sets.

The same runs give the shortest span of 178 and 179 ticks in core cycles. A tile needs 522::

    core period 8.510 ns, lanes stopped for samples 120 to 126: longest run of ticks 2 cycles, shortest 178-tick tile 520 cycles
    core period 8.510 ns, lanes stopped for samples 120 to 126: longest run of ticks 2 cycles, shortest 179-tick tile 523 cycles
    core period 7.143 ns, lanes stopped for samples 120 to 254: longest run of ticks 2 cycles, shortest 178-tick tile 519 cycles
    core period 7.143 ns, lanes stopped for samples 120 to 254: longest run of ticks 2 cycles, shortest 179-tick tile 523 cycles

At 7.143 ns the lanes pace a tile at 3.5 cycles a tick, so only a stop long enough for the timebase to pace 178 ticks shows it. The owed ticks after a loss never ran longer than 2 cycles, against the 21 that the review allowed, because the silence limit loses the last lane within 2 samples of its last release. A deskew run without a stop gives 521 cycles at 8.51 ns, so release 1.1 has the same case.

Lane reset order
----------------

Sixteen lane resets of 50 ns in mid-traffic, stepped by an eighth of a core period, check that no word leaves the read side from a cleared write pointer::

    core period 7.143 ns, lane reset 6.00 ns late at the core synchronizer: 16 resets, 630 words, 0 read again from a cleared pointer
    core period 7.143 ns, lane reset 7.00 ns late at the core synchronizer: 16 resets, 630 words, 0 read again from a cleared pointer
    core period 8.510 ns, lane reset 6.00 ns late at the core synchronizer: 16 resets, 629 words, 0 read again from a cleared pointer

With ``RESET_ORDER_RUNS`` set on the command line to delays of 7.5 ns at 7.143 ns and 9.0 ns at 8.51 ns, one word is read again in each, and 8.5 ns at 8.51 ns reads none. The limit is one core period, and the reset pins are bounded at 6.0 ns from the pin, so the order holds.

Not checked
-----------

The refusal window of DR-28 has no run. The SRAM read leads (DR-29), the port budgets (DR-32), the static IR drop at 140 MHz (DR-33) and the functional scan ports (DR-36) need the grade's layout and its sign-off. The synchronizers' MTBF at 7.143 ns was not computed. The return from shift to functional mode was not simulated. The edge jitter and the window in ``lane_jitter_tb`` are the figures that the review worked with, not measured ones.
