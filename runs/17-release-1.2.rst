Run 17: release 1.2
===================

Run 17 is the release run of release 1.2, the 140 MHz grade of release 1.1, and signs releases 1.0 and 1.1 off again with release 1.1's bench of run 13. It was made on commit ``71b1b3c`` from a clean checkout with an empty build folder and an empty home folder, as ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=17``, and took 90 minutes. The flow built release 1.0 and release 1.2 to GDS side by side, then signed off release 1.0 and made release 1.1's change on its routed database, beside the sign-off of release 1.2. Each sign-off ran on seven threads and was followed by the project's own checks and their broken cases.

Verdicts
--------

=======  =================================  =======================================================================
Release  Configuration                      Verdict
=======  =================================  =======================================================================
1.0      ``signoff/kangtega_mpm.toml``      SIGNOFF PASS, 30 checks passed
1.1      ``signoff/kangtega_mpm_eco.toml``  SIGNOFF PASS, 31 checks passed
1.2      ``signoff/kangtega_mpm_140.toml``  SIGNOFF OPEN, 27 checks passed, open: bench, coverage, mutants, gatesim
=======  =================================  =======================================================================

The closing lines of release 1.2's::

    OPEN  bench        16 of 19 items passed, 1917 s
    OPEN  coverage     1 of 2 items passed, 2310 s
    OPEN  mutants      0 of 1 items passed, 2322 s
    PASS  ir           2 of 2 items passed, 2431 s
    OPEN  gatesim      18 of 24 items passed, 2435 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kangtega_mpm_140 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record

Everything that is open in release 1.2 comes from its RTL, which is release 1.1's and not changed for the grade. ``+test=outage``, ``+test=vectors`` and ``+test=marker_parity`` fail at 7.143 ns, on the RTL and on both netlists, because deskew's timebase counts 47/16 core cycles to a sample (design review DR-26), and ``+test=marker_parity`` also on its trailers (DR-30)::

    fail run/test=outage,seed=6,period_ns=7.143: BENCH FAIL, after: ERROR 236534268 ns: no tick slip within 16 explains tile 3 after reset 0
    fail run/test=vectors,seed=8,period_ns=7.143: BENCH FAIL, after: ERROR 1795153420 ns: tile 19 image 0 pixel 283 (row 8 column 27): count 0 sum 0, expected count 111..111 sum 333000
    fail run/test=marker_parity,seed=11,period_ns=7.143: BENCH FAIL, after: ERROR 129224244 ns: no tick slip within 16 explains tile 2 after reset 0

Coverage and the mutant runs need every run of the bench to pass, so they stop on the first of these. The same RTL and bench pass both under release 1.1 at 8.51 ns. Each item stands in ``signoff/pending`` with its reason. Every physical and timing check of release 1.2 passed: placement, frozen outline and pins, routing, antennas, the grid, IR, DRC, LVS, parasitics, slack at every corner in both modes, clocks, electrical rules, crossings, equivalence and the views.

Figures
-------

=======================================  ==================  ==================  ====================
Figure                                   Release 1.0         Release 1.1         Release 1.2
=======================================  ==================  ==================  ====================
``core_clk`` period                      8.51 ns             8.51 ns             7.143 ns
setup, func, slow / fast                 +1.038 / +1.786 ns  +1.038 / +1.786 ns  +0.113 / +1.670 ns
setup, shift, slow                       +1.898 ns           +1.897 ns           +1.997 ns
hold, worst (fast)                       +0.098 ns           +0.098 ns           +0.098 ns
synthesized cells                        31,075              31,069              31,542
placed cells, routed                     37,822              37,996              39,278
registers                                8,197               8,205               8,205
standard-cell area                       815,605 um2         818,039 um2         835,259 um2
utilization, routed                      54.1%               54.2%               54.7%
wire length                              2.333 m             2.350 m             2.370 m
static drop, worst rail                  0.034%              0.034%              0.036%
power on the workload                    33.4 mW             33.5 mW             37.8 mW
clock power                              8.0 mW              8.1 mW              10.7 mW
sign-off ``clock_skew_ns``               0.161 ns            0.161 ns            0.495 ns
``core_clk`` skew, own check, slow       0.328 ns            0.328 ns            0.698 ns (limit 0.6)
``core_clk`` insertion, own check, slow  2.209 ns            2.209 ns            2.592 ns
lines and branches covered               99.4% / 97.6%       99.4% / 97.6%       open
mutants caught, all / control            100% / 95%          100% / 95%          open
=======================================  ==================  ==================  ====================

Release 1.0's figures equal those of run 12. Release 1.2 meets setup at 7.143 ns with +0.113 ns at the slow corner, where release 1.1 had +1.038 ns at 8.51 ns, and it keeps hold at +0.098 ns. It takes 1,282 more cells than release 1.1 and 2.1% more cell area, from synthesis at the shorter period, the data slews held to 1.0 ns and the clock buffers ahead of the memory read registers. Its power rises by 13% at a clock 19% faster.

Own checks
----------

Every own check ran on all three layouts, and every broken case was rejected on each. On release 1.2 the clock check fails at the slow corner in both modes, with ``core_clk`` skew 0.698 ns against 0.6 ns, because the read registers lead their memories (run 16); it is listed in ``signoff/pending``. The fast corner passes with 0.297 ns. The crossing and capture report (worst Gray delay 0.472 ns, spread 0.286 ns, capture margins +2.588 and +2.405 ns at the slow corner), the scan shift through all eight chains (8,205 flops, 8,717 bits), both four-state checks, the correction latency (8 of 8 cycles on all 19 words), the utilization report (52.2% at the floorplan, 53.2% placed) and the view checks (every model within 5.3 ps of the block) passed.

Not checked
-----------

- Release 1.2's coverage and mutants, and its netlists on the three failing runs. They are judged on the same RTL and bench at 8.51 ns under release 1.1 only.
- The faults of the grade's review that rest on directed runs (DR-27, DR-31, DR-34 and the extra ticks of DR-26) are not bench runs. DR-28, the refusal window at 7.143 ns, has no run.
- What earlier runs left out holds for all three releases: metal density and fill, the inside of the SRAMs in DRC and LVS, the stricter antenna deck, and the chip's drop to the TopMetal1 straps.
