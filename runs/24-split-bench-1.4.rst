Run 24: release 1.4 bench
=========================

Run 24 writes the test part of the release 1.4 patch and runs it on the derivative's RTL at 7.143 ns. Release 1.3's twelve runs are unchanged in the derivative's design description, and every check of release 1.3's bench stays. Three runs are added for what the split can get wrong and for release 1.3's open refusal cases (DR-41, DR-42, DR-49, DR-51, DR-52, DR-59). Sign-off's bench takes twelve runs at most and may not reach inside the design, so the three runs are a second bench of the same testbench in ``signoff/kangtega_mpm_140_split.toml`` (``[[extra_bench]]``), which sign-off runs and counts for coverage and mutants, though not under its release bars. The checks that need to see inside the design are probes bound to the RTL, which ``make split-probes`` compiles in with every run.

Runs added
----------

==================  ============================================================================================
Run                 Steps
==================  ============================================================================================
``+test=split``     Lane 3 leads by 11 samples and rejoins four times, so that its catch-ups release a set every
                    cycle. The upper rows of the first tile get one or two updates a pixel and the lower rows
                    none, then groups of vectors update p, p + 256, p, p + 256 on successive ticks. Tile 3 has
                    counts 1 to 6 at pixels 254 to 257, 510 and 511, with ``flush_ready`` held low for 6 cycles
                    on beats 255 and 256, and tile 5, the same pair's next tile, must read zero there.
``+test=limits``    ``latency`` 1, lane 0 constant at 5,120, and 150 back-to-back checked vectors of 4 samples
                    across four catch-ups, in regions r and r + 128 of the two halves with different limits: a
                    low mean limit of 100 (a correction word), every bound met exactly (none), and two that
                    fail one bound of the mean square each.
``+test=refusal``   A marker after exactly 4 silent cycles (taken) and 5 (not taken, DR-41), lane 1's marker
                    in the first cycle after the refusal (taken, DR-42), and a core reset 8 cycles after lane
                    3's loss, while the refusal counts 44, after which lane 1's marker is taken and the first
                    trailer counts no lost lane (DR-49).
==================  ============================================================================================

Probes
------

``tb/kangtega_mpm_probes.sv`` binds a probe to each tile bank's and the limits table's wrapper, which keeps a 512-word shadow memory from the write port and compares every read, to each image accumulator, which counts update pairs p and p + 256 by their distance, to the position history, which sees the latency-1 fetch, and to deskew, which reads the refusal count. Where any probe is bound, all of them must be, and each memory must have had reads compared. ``split-probes`` fails a run that binds none. Without the probes, as in sign-off's bench and on the netlists, the bench prints one note and runs every check that reads the ports.

Each new step was seen to fail on a scratch copy of the RTL with the fault that it targets, and to pass on the derivative's RTL:

==================================================  ==================  =====================================================
Fault                                               Fails               First message
==================================================  ==================  =====================================================
merge compare on the 8-bit macro address            split               tile 1 image 0 pixel 0: count 3 sum 9003, expected
                                                                        count 5..5 sum 15005
half select one stage late, or one stage early      all, at the         image 0 bank 0 read at address 0 gives xxxxxxxx,
                                                    shadows             the last word written there is 0
both halves written                                 13 of 15            image 0 bank 0 read at address 256 gives ...
upper half never cleared                            all                 read at address 256 gives xxxxxxxx
limits read one cycle late in the wrapper           all                 limits table read at address ... gives xxxxxxxx...
table written into both halves                      limits              limits table read at address 0 gives
                                                                        ff00ff00ff00ff51, the last word written there is ...64
limits one cycle late in ``vector_stats``           limits              correction word 68 after reset 0 is 012c, expected fd44
refusal one cycle longer (``REFUSE_CYCLES`` + 1)    refusal             lane 1's marker 3072 in the first cycle after the
                                                                        refusal was not taken
refusal count kept through the core reset           refusal             the trailer after the core reset inside the refusal
                                                                        counts 1 lost lanes, expected 0
marker threshold one lower                          refusal             lane 1's marker 2048 after 4 silent cycles was not taken
marker threshold one higher                         refusal,            lane 1's marker 2560 after 5 silent cycles was taken
                                                    lane_resets
``SILENCE_LIMIT`` one lower / one higher            refusal and         no tick slip within 16 explains the tile
                                                    marker_parity
==================================================  ==================  =====================================================

The faults of the wrappers fail at the shadows, which only ``make split-probes`` binds. In sign-off's bench the same faults must show at the ports, which the mutant check measures (run 25). ``make split-wrappers`` checks each wrapper on its own against a 512-word memory under random reads, writes and idle cycles, and rejects the half select one stage late and one stage early.

All fifteen runs pass on the derivative's RTL at 7.143 ns, with the probes and without them (``make split-test``, ``make split-probes``), and sign-off's gate-level check built the bench, with the probe file compiled in and binding nothing, on both flat netlists of the run 23 layout and passed every run (30 of 30 items). Run 25 repeats that check with the bench as released.

Weak points
-----------

- A half select taken with the address alone in the limits table (one stage early) fails no run, because ``vector_stats`` never reads the table in the cycle after a fetch's second word. Only ``make split-wrappers`` rejects it.
- No limits vector has all four samples on consecutive cycles. The run reaches the region's push and its first tagged sample on consecutive cycles, which is what ``latency`` 1 makes tight.
- The shadows skip a read and a write of one address in the same cycle, whose data the two-port macro does not define, and do not check that the read data holds between reads.
- The core reset of DR-49 is timed by a count of 8 cycles from lane 3's loss, which fits this run's lane skews and phases. Runs with the probes check that the refusal counts 44 there; runs without them do not.
- The refusal run moves lane 1's clock while the lane runs, later only, where the model's notes assume phase changes during a reset.
- Each new run uses one seed.
