Run 14: the bench at the 7.143 ns grade
=======================================

Run 14 ran every run of the testbench on release 1.1's RTL with ``core_clk`` at 7.143 ns, the period of release 1.2, and again at 8.51 ns. The grade's design description (``grade/design.json``) is release 1.1's with the core clock at 7.143 ns and ``+period_ns=7.143`` on every run, with the same runs and seeds. The patched sources came from ``make eco-sources``, the grade's runs from ``make grade-test`` (the ``test`` rule with that description) and the runs at 8.51 ns from the ``test`` rule with release 1.1's description, on three threads at most. No flow or sign-off ran.

Results
-------

==========================  ==========  ==========  ====================================
Run                         8.51 ns     7.143 ns    7.143 ns, ``TIMEBASE_PERIOD`` 56
==========================  ==========  ==========  ====================================
``+test=workload``          pass        pass        -
``+test=lanes +late=12``    pass        pass        -
``+test=lanes +late=13``    pass        pass        -
``+test=lane_resets``       pass        pass        -
``+test=core_resets``       pass        pass        -
``+test=outage``            pass        FAIL        pass
``+test=config``            pass        pass        -
``+test=config_wait``       pass        pass        -
``+test=vectors``           pass        FAIL        pass
``+test=tiles``             pass        pass        -
``+test=rejoin``            pass        pass        pass
``+test=marker_parity``     pass        FAIL        FAIL
==========================  ==========  ==========  ====================================

At 7.143 ns the workload run sustained 40.00 MS/s on every lane, with 19,174 of 19,174 samples of each lane reaching the statistics and no sample dropped::

    FIGURE lane_msps 40.00
    FIGURE dropped_samples 0
    checked 16 tiles and 122 correction words, 0 errors

The last column is a copy of the RTL with the one change that the first two failures point to, run outside the grade's description. The three failing runs stay in the grade's description as they are.

``+test=outage`` and ``+test=vectors``
--------------------------------------

The timebase adds 16 per cycle and ticks at 47, which is the sample rate only at 8.51 ns. At 7.143 ns it issues 1.191 ticks per sample period, so every outage moves the position generator ahead of the scan head. The outage run failed on the tags after both outages, and then on every pixel and correction word behind them::

    ERROR 236541412 ns: no tick slip within 16 explains tile 3 after reset 0
    ERROR 236541412 ns: tags after the lanes rejoined are 1000 sets off
    ERROR 236541412 ns: no tick slip within 16 explains tile 6 after reset 0
    ERROR 236541412 ns: tags after the lane clocks restarted are 1000 sets off
    checked 7 tiles and 46 correction words, 40 errors

With the slip search of a copy of the bench widened to 200 sets, the slips are 17 sets across the reset of all four lanes and 120 across the 600-sample stop, 0.19 sets per sample period of the outage. In the vectors run the 65,535-sample vector counts its samples on 59,000 stopped sample periods, runs out before the lanes restart, and the pixels that its last samples should fill stay empty::

    ERROR 1795167708 ns: tile 19 image 0 pixel 283 (row 8 column 27): count 0 sum 0, expected count 111..111 sum 333000
    checked 15 tiles and 34 correction words, 6 errors

The bench measures the tags against board time, so it sees the fast timebase rather than hiding it. With ``TIMEBASE_PERIOD`` of 56 (one tick per 25.0 ns at 7.143 ns) both runs pass. This is DR-26.

``+test=marker_parity``
-----------------------

The run failed for two causes. The first is the timebase again, because each step's loss is followed by timebase ticks, so the slips after the steps fall outside the bench's search and the images are read against the wrong instants::

    ERROR 129224244 ns: no tick slip within 16 explains tile 2 after reset 0
    ERROR 129224244 ns: 2 board instants came out in two sets: 3226 3257
    ERROR 129224244 ns: lane 1 joining at marker 2240 with aligned lanes 0 2 3 whose clocks stop: 64 of its samples after its next marker are missing or wrong in image 1, the first set the marker set
    checked 7 tiles and 12 correction words, 51 errors

The two repeated instants lie before the marker at 3264, outside the sets that a catch-up sends early, and they vanish with the timebase corrected, so they come from the bench reading pixels at the wrong instants, not from deskew. With ``TIMEBASE_PERIOD`` of 56 every lane 0 tag is right and no instant repeats, but 12 errors remain::

    ERROR 130495876 ns: lane 1 joining at marker 1728 with aligned lanes 0: a trailer falls within 10 samples of the drop, so its counters are not decisive
    ERROR 130495876 ns: trailer of tile 1: 0 lost lanes and 1 parity errors, expected 1 and 1
    ERROR 130495876 ns: trailer of tile 2: 6 lost lanes and 6 parity errors, expected 5 and 6

The bench places its markers on the first frame boundary at least 640 samples after the stream goes idle, while the flushes follow the core clock, so at 7.143 ns they meet at other board times than at 8.51 ns. The trailers of tiles 1 to 5 appear at board times 1744.4, 2257.4, 2760.3, 3273.2 and 3775.3, each within 10 samples of a step's drop (1743.7, 2255.2, 2762.7, 3279.2 and 3791.4), so the bench cannot tell which trailer counts each drop, and one lost lane moves from tile 1 to tile 2. The sum of lost lanes is as expected. This is DR-30. The same copy with the model's refusal set to 41 cycles at 7.143 ns (11.71 samples) gave the same result.

The silence limit
-----------------

The bench's lane clocks are ideal and the simulator's synchronizers never resolve late, so a running lane's words come exactly 3 or 4 cycles apart at 7.143 ns and never reach the silence limit. ``make grade-late-word`` delays one word of all four lanes by a cycle in a simulation of deskew alone::

    core period 8.510 ns, word 300 one cycle late: 587 sets with a valid lane, 0 lost-lane events
    core period 7.143 ns, no word late: 587 sets with a valid lane, 0 lost-lane events
    core period 7.143 ns, word 300 one cycle late: 554 sets with a valid lane, 4 lost-lane events
    core period 7.143 ns, word 302 one cycle late: 556 sets with a valid lane, 4 lost-lane events

At 7.143 ns the late word makes a gap of 5 cycles, every lane is lost and 31 to 33 sets go without samples until the next marker. This is DR-27, and the check fails at 7.143 ns as a listed miss.

Not checked
-----------

The refusal of 41 cycles is 11.71 sample periods at 7.143 ns, short of the 12 that it must cover (DR-28). No run puts a marker in the uncovered part, and the bench's model takes the refusal as 13.96 samples and a word's arrival in deskew as 2.75 samples after its edge, both figures at 8.51 ns. Sign-off's function checks were not run on the grade, because its configuration is not yet written. The SRAM read budget at 7.143 ns (DR-29) needs the grade's layout.
