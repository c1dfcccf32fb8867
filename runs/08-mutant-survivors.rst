Run 08: the two surviving mutants of the control draw
=====================================================

Run 06 left two mutants of the control draw alive, and both had been judged unobservable by reading the RTL:

    rtl/deskew.v:254: 'release_set || timebase_tick' stuck at 1 as the condition of 'set_sample <= head_sample & set_mask;', in the logic of u_deskew.set_sample
    rtl/field_correction.v:282: 'read_valid & read_side[TAG_BIT]' stuck at 0, in the logic of u_field_correction.busy

The field-correction mutant is observable. Its read-stage term is the only part of the sample path that is busy in cycle 3 of a tag-valid set when the set is the last one in flight, the vector is not checked, and ``latency`` is HISTORY_DEPTH, so that the history stops counting at the tick that reads the set out. The mutated path reports empty for that one cycle, and a waiting configuration packet is applied there. ``traj_ready`` then rises at cycle 4 of the set instead of cycle 15, which is 11 cycles early. No table is written under the set, because its grid words are already in the difference stage. The new testbench run ``+test=config_wait`` sends a checked vector, whose correction word fixes the tick of its last sample, then a second tile and, ten samples later, a single-sample vector followed by a configuration packet. The board samples of both vectors are read back from their tiles, and the run checks that ``traj_ready`` rises at cycle 15 of the single sample, within two cycles for where the ticks fall between core clock edges:

    configuration released 98 cycles after the correction word, sets 31 apart, expected 98.1 +- 2

With the mutant the same run measures 87 cycles and fails. The run takes 0.22 s in Verilator, and the ten runs together take 14.0 s.

The deskew mutant loads ``set_sample`` in every cycle instead of only with a tick. The position history takes ``set_sample`` only in the cycle after a release or a timebase tick, when both designs hold the same value, so no test can see it in functional mode. ``make mutant-proofs`` applies ``tests/cases/mutant_deskew_set_sample_always.patch`` to a copy of the RTL and proves it equal to the RTL from reset with ``test_mode`` and ``scan_en`` low. Every unit at the top except deskew, the position history and the core reset synchronizer is cut out of both designs and compared at its pins. All 1,316 compare points (92 outputs and 981 pins of the cut-out units) are proved, none is left open, and the proof takes 19 s:

    PASS mutant proof: mutant_deskew_set_sample_always equals the RTL

``make mutant-proofs-bad`` gives the same proof a ``set_sample`` that never loads, which it finds different at the statistics unit's sample input in frame 44.

The proof does not cover test mode or the whole design undivided. With ``test_mode`` free the cut-down proof fails, because open clock gates let the history register load ``set_sample`` in every cycle and pass the difference to the pins of field correction and vector statistics. On the whole design the checker gave no answer within its budget, in functional mode (673 s) and with ``test_mode`` free (701 s, and 1,098 s with only the trajectory parser, the configuration registers, the position generator, the lane receivers and the FIFOs cut out). Sign-off's own proof leaves ``test_mode`` free, so it still lists the deskew mutant as a survivor.

Sign-off's design, bench and mutant checks on commit 09fa80a:

    PASS  mutants      2 of 2 items passed, 497 s
            note: survivor 90 (control): rtl/deskew.v:254: 'release_set || timebase_tick' stuck at 1 as the condition of 'set_sample <= head_sample & set_mask;', in the logic of u_deskew.set_sample

=====================================  ==============  ==============
Figure                                 Run 06          Run 08
=====================================  ==============  ==============
mutants caught, all draw               100% (30)       100% (30)
mutants caught, control draw           90% (18)        95% (19)
control survivors                      2               1
testbench runs, Verilator run time     9               10, 14.0 s
=====================================  ==============  ==============
