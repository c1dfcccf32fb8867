Run 13: release 1.1 bench
=========================

Run 13 adds six steps to ``+test=marker_parity`` in the test part of the release 1.1 patch, so that the review's deskew cases run in the bench. The RTL part of the patch, ``rtl/``, the constraints and the flow are unchanged, and no layout was built again. The patched ``rtl/deskew.v`` equals the one of run 12, byte for byte.

Steps added
-----------

=====  ============================================================================  ======================================
Step   Case                                                                          Outcome checked
=====  ============================================================================  ======================================
8      DR-19 with lanes 2 and 3 reset one core cycle before lane 0 (DR-25)          lane 1 refused and counted, the joining
                                                                                     lanes not counted, nothing repeated
9      clean markers: lane 3 joins 4 behind lane 0 and 6 ahead of lane 1, lane 0    lane 3 dropped with one lost lane, its
       is reset once lane 3 joins and lane 1 before its marker is sent (DR-21)      frame missing in the statistics
10     the double fault with lane 0 joining and the clocks of lanes 1 to 3 stopped  lane 0 dropped, four lost lanes, tags
11     DR-19 with lane 0 joining, lane 1 aligned, lanes 2 and 3 behind               lanes 2 and 3 refused, three lost lanes
12     DR-19 with lane 2 joining, lane 3 aligned, lanes 0 and 1 behind               lanes 0 and 1 refused, three lost lanes
13     DR-19 with lane 1 16 samples behind, lane 0 reset so that lane 1's marker    lane 1 refused and counted
       is taken in the last refused cycle
=====  ============================================================================  ======================================

The model now keeps the refusal when the joining lane leaves by itself before the last aligned lane is lost, drops a joining lane when the aligned lane that held the marker is lost first and the last one never held it, and counts the refusal in core cycles when a lane reset started it. The step of the window takes the cycle of lane 1's marker from its clock phase: the marker is taken in the fourth core cycle after the first core edge that follows its write, and the loss is seen in the second after the first edge that follows the reset.

Failing cases
-------------

Each was made on a scratch copy of the patched RTL and run as ``+test=marker_parity +seed=11``.

Without the DR-25 fix (``early_risk`` cleared when no lane is joining)::

    ERROR 214081815 ns: 14 board instants came out in two sets: 5057 5058 5059 5060 5061 5699 6190 6197 6428 6984 7277 7355 7429 7558
    ERROR 214081815 ns: lanes 2 3 joining at marker 5056 with aligned lanes 0 that are reset a cycle after the joining lanes, lane 1 behind: lane 1: 28 of its samples in the frame of the bad marker reached image 1, the first
    ERROR 214081815 ns: trailer of tile 8: 0 lost lanes and 1 parity errors, expected 1 and 1
    BENCH FAIL

With lane 0's orphan term off (the term stuck at 0 in lane 0 alone)::

    ERROR 214379665 ns: 19 board instants came out in two sets: 6081 6082 6083 6084 6085 6086 6087 6088 6089 6090 6190 6428 6593 6594 6595 6596
    ERROR 214379665 ns: lane 0 joining at marker 6080 with aligned lanes 1 2 3 whose clocks stop: 37 of its samples in the frame of the bad marker reached image 0, the first set marker set + 11
    BENCH FAIL

Lane 0's orphan term without its aligned-lane condition failed as well (46 errors, 3 instants repeated). With a load value of 39::

    ERROR 214379665 ns: trailer of tile 13: 2 lost lanes and 1 parity errors, expected 3 and 1
    BENCH FAIL

With a load value of 41 the bench passes, because no step places a marker in the first cycle after the refusal.

Results
-------

====================================  ===================  ===================
Figure                                Run 12               Run 13
====================================  ===================  ===================
steps of ``+test=marker_parity``      7                    13
wall time of that run                 4 s                  13 s
release 1.1 bench runs passed         12 of 12             12 of 12
sign-off bench, release 1.1           PASS                 PASS, 19 of 19
lines and branches covered            99.4% / 97.6%        99.4% / 97.6%
mutants caught, all / control         100% / 95%           100% / 95%
====================================  ===================  ===================

The function checks of release 1.1 (``signoff run signoff/kangtega_mpm_eco.toml --only lock,design,bench,coverage,mutants``, four threads) passed. Its one control survivor is still the ``set_sample`` mutant that ``make mutant-proofs`` proves equal in functional mode. Sign-off notes that the bench runs now take 61 s in all, over the 40 s above which its netlist simulations and mutant runs slow down, and ``+test=marker_parity`` takes 41 s of that under sign-off's simulator (13 s under the team's). The time of ``make ci`` was not measured after the change.

Not checked
-----------

- No step places a first marker in the cycle after the refusal. A step that let lane 1 align alone 16 samples behind, one cycle after the refusal, showed in the simulator that deskew accepts it there, but the tags of every later set then move beyond what the model follows, and the step was left out. A load value of 41 therefore passes the bench.
- The end of the refusal is reached only by a lane beyond the lane budget, and in simulation only, where the synchronizers resolve at the first edge.
- The comment in the patched ``rtl/deskew.v`` still gives the refusal as 40 cycles and a margin. It lies in the RTL part of the patch, which is not changed.
- DR-20 and DR-23 remain directed simulations of deskew alone.
