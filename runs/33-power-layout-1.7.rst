Run 33: release 1.7, power recovery
===================================

Release 1.7 (specification, Release 1.7: power recovery) is release 1.6's function with 63 clock gates of its own, laid out anew from RTL in release 1.0's outline and pins, with release 1.5's spare set and each group's flops behind a gate. Its goal is 31.7 mW on the sign-off workload, against release 1.6's 35.27 mW (run 31). The measures were planned from the breakdown of release 1.6's power (*Power breakdown of kangtega_mpm_metal*) before the first layout, and every attempt below was judged by the flow's global route, its own timing and clock check and a sign-off run of the power check alone (``signoff run --only power``), on the same workload and corner as the full sign-off.

Attempts
--------

===  ============================================================  ===============================================
#    Change                                                        Result
===  ============================================================  ===============================================
1    release 1.6's RTL laid out anew, no RTL change; spare gates   33.61 mW (spare cells 1.54 to 0.15 mW); own
     hung after routing on the nearest clock branch with a load    clock check: ``core_clk`` insertion 2.844 ns,
     to spare; tree without ``sg13g2_buf_16``                      over 2.7 ns
2    as 1, with release 1.0's tree buffers                         33.73 mW, insertion 2.491 ns, skew 0.705 ns:
                                                                   the tile banks at 1.79 ns, some read
                                                                   registers at 2.49 ns
3    the memory, tile and field-correction half of the change,     29.43 mW; clock check passes in both modes
     sizing recovery after routing
4    both halves of the change                                     global route: one gcell over by one vertical
                                                                   track, in the gap between the upper
                                                                   field-correction banks
5    4, Metal4 reserve 0.1 or Metal2 reserve 0.55                  global route: 36 or 7 gcells over
6    4, field-correction channel 170 um                            routes, 26.40 mW; the banks move, and with them
                                                                   two ``VSS`` strap segments of the abstract
7    4, release 1.3's row cut in the gap                           routes, 26.47 mW; the abstract loses a ``VSS``
                                                                   strap segment
8    4, placement blockage in the gap's 20 um strip                routes, abstract kept; insertion 2.753 ns: a
                                                                   spare gate's wire of up to 420 um on a branch
                                                                   slows its leaves (2.641 ns before the spares)
9    8, spare gates on branches near the median arrival, on leaf   insertion 2.668 to 3.249 ns in one mode or the
     nets, beside their branch, or chosen by an arrival estimate   other: a far group's wire, on the branch or on
                                                                   the gate's output, of 450 to 1,140 um
10   8, each gate and its flops put in ahead of the tree           global route: 9 gcells over in the gap, among
                                                                   the tree's upper nets
11   10, with the field-correction read gates left out             global route: 2 gcells over
12   10, row cuts of parts of the gap, with and without the        global route: 1 or 2 gcells over
     blockage
13   10, the gap's rows cut but one at each end, no blockage       routes; clock check passes in both modes;
                                                                   26.85 mW; the abstract's one strap segment is
                                                                   cut to its ends
14   13, whole sign-off                                            FAIL, electrical: ``lane2_rst_n`` meets a
                                                                   synchronizer with no buffer between (DR-97)
15   14, sizing recovery buffers every input port that meets       FAIL, constrained: 81 chain hops behind the
     logic and takes out no buffer                                 spare flops untimed, since a gate with its
                                                                   inputs constant passes no clock (DR-98)
16   15, each spare gate's enable from its group's first flop      released
===  ============================================================  ===============================================

Attempts 1 and 2 separate the layout's own effects from the RTL's. The spare gates alone saved 1.38 mW, and the tree without the strongest buffer 0.12 mW, at an insertion over the limit, so the tree keeps release 1.0's buffers (DR-93). Attempt 3 already met the goal. The gap between the upper field-correction banks is the one way north and south between them, and with both halves of the change the banks' gated read-data leaves and the tree's upper nets crowd it (DR-95). Moving the banks or cutting all the gap's rows routed, but changed the abstract's supply pins, which the chip takes in place of release 1.6's. Spare gates hung on the tree after routing could not find a branch near every group, and their wires lifted the tree's insertion in one mode or the other (DR-94). Put in ahead of the tree with their flops, they are balanced as the RTL's gated registers are.

Release 1.7's layout
--------------------

The figures are the flow's own, at 8.51 ns, with its extraction.

==========================================  ============  ==============================================
Stage                                       Setup (slow)  Hold (fast)
==========================================  ============  ==============================================
tree                                        +1.113 ns     +0.100 ns
hold repair after routing                   +1.085 ns     +0.102 ns
sizing recovery (1,042 cells resized)       +0.563 ns     +0.102 ns
spare stage (84 groups, 1,176 new cells)    +0.562 ns     +0.101 ns
==========================================  ============  ==============================================

The own clock check on the final layout gives ``core_clk`` skew 0.318 ns and insertion 2.558 ns at the slow corner, 0.155 and 1.131 ns at the fast corner, in both modes. The slew at the register clock pins is at most 0.228 ns and at the memory clock pins 0.107 ns at the slow corner, under the 0.19 ns that the read budgets assume. ``make power-lef`` finds the abstract equal to release 1.6's but for the pins' antenna figures and the listed strap segment.

Power by measure
----------------

Release 1.7's power on the workload is 26.86 mW at sign-off, against 35.27 mW in release 1.6, 8.41 mW less and 4.84 mW under the goal. Each measure's gain is read from the two breakdowns (*Power breakdown of kangtega_mpm_metal* and *Power breakdown of kangtega_mpm_power*), by the registers and cells that it changed.

==============================================  ========  ========  ==========
Measure                                         Planned   Measured  Release 1.6 to 1.7
==============================================  ========  ========  ==========
memory read registers (320 flops)               1.15      1.05      1.48 to 0.39 mW, and 9 new read flags
existing enables onto gates (1,083 flops)       3.00      3.31      5.26 to 1.95 mW
registers loading every cycle (658 flops)       0.90      1.09      3.40 to 2.08 mW, and deskew's renamed inputs
spare flops behind a gate (84 groups)           1.25      1.38      spare cells 1.54 to 0.16 mW
leaf buffers behind the new gates               0.60      1.47      clock buffers 7.92 to 6.45 mW
sizing recovery                                 0.10      0.28      repair and hold buffers 1.01 to 0.85 mW,
                                                                    logic 1.86 to 1.73 mW
new clock gates                                 -0.12     -0.26     clock gates 0.35 to 0.61 mW
memories                                        -         0.07      6.53 to 6.47 mW
sum                                             6.88      8.41
==============================================  ========  ========  ==========

The tree's gain is larger than planned, because the gates stand at their sinks' clusters and the leaf buffers below them switch only on the gates' duty. The sizing recovery's share is not separated from the new placement's, since one layout was built without it only as far as its start.

Sign-off
--------

The whole sign-off of attempt 16 (``make power-signoff``) passed 31 of its checks and failed only ``record``, since ``runs/signoff.csv`` had no row of release 1.7. A second whole run with ``--record`` on the same layout wrote that row and gave SIGNOFF PASS with 31 checks passed, ``record`` having nothing to compare in the run that writes it. Its figures:

==========================================  ===========================  ===========================
Figure                                      Release 1.6 (run 31)         Release 1.7
==========================================  ===========================  ===========================
Setup, func, slow / fast                    +1.026 / +1.786 ns           +0.694 / +1.771 ns
Setup, shift, slow                          +0.874 ns                    +1.573 ns
Hold, slow / fast                           +0.195 / +0.098 ns           +0.306 / +0.102 ns
Power on the workload (clock)               35.27 mW (8.95)              26.86 mW (7.21)
Sequential, combinational, macro            16.90, 2.89, 6.53 mW         10.60, 2.58, 6.47 mW
Internal, switching, leakage                28.37, 6.88, 0.013 mW        21.17, 5.67, 0.013 mW
Coverage, lines / branches                  99.5 / 97.8%                 99.5 / 97.5%
Mutants, general / control                  100 / 95%                    96.7 / 85%
Registers, placed cells                     8,210, 39,383                8,219, 38,472
Cell area, utilization                      841,731 um2, 54.9%           836,761 um2, 54.8%
IR drop, worst rail                         0.034%                       0.045%
``clock_skew_ns``                           0.232                        0.231
==========================================  ===========================  ===========================

The mutant draw leaves four survivors. Survivor 10 holds the event counters' gate shut but at a restart, and the locked testbench reads no count, so ``make power-counter-bad`` now catches it on the counter's own bench. Survivor 91 is the known ``set_sample`` case, proven equal (``power_mutant_deskew_set_sample_always``). Survivor 97 (``g_lane[1].marker_held`` never reset) is proven equal to the RTL in the functional mode with the reset taken off every lane's ``marker_held`` (``power_mutant_deskew_marker_held_reset``, in ``make power-checks``). Survivor 95 (``generator_busy`` stuck at 0 in the configuration wait) is listed and not yet answered by a test or a proof.

The own checks passed on the layout and rejected their broken cases: clocks (``core_clk`` 0.313 / 2.556 ns slow, 0.153 / 1.129 ns fast, in both modes), Gray buses and lane capture, utilization, scan shift through 8 chains (8,387 flops, 8,899 bits), X checks, latency (8 cycles), mutant proofs, views (largest model difference 4.9 ps), the spare groups with their gates, the abstract against release 1.6's, the gate duty probe, the unit proofs and the counter bench.

Not run or not covered
----------------------

No test patterns were generated. The leaf slew was not chosen by counting the sinks' power against the buffers', as the plan asks: the tree builder's own choice stands, with the register clock pins at 0.228 ns at most (release 1.6: 0.096 ns) and the memory clock pins at 0.107 ns (0.111 ns) at the slow corner, the memories under their 0.19 ns. The first layout without sizing recovery, run to measure that stage's own gain, was stopped when the layout changed. Survivor 95 of the mutant draw has no test. The release run of all seven releases was not made.
