Run 25: release 1.4
===================

Run 25 is the release run of release 1.4, the 140 MHz derivative with split memories, and signs releases 1.0, 1.1 and 1.3 off again. It was made on commit ``8759096`` from a clean checkout with an empty build folder and an empty home folder, as ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=25``, and took 143 minutes, the last 110 of them beside a CI run on the same machine. The flow synthesized release 1.1's RTL for the equivalence references, built release 1.0, release 1.3 and release 1.4 to GDS side by side, then signed off release 1.0 and made release 1.1's change on its routed database, beside the sign-offs of release 1.3 and release 1.4. Each sign-off ran on five threads and was followed by the project's own checks and their broken cases.

Verdicts
--------

=======  ========================================  ======================================================
Release  Configuration                             Verdict
=======  ========================================  ======================================================
1.0      ``signoff/kangtega_mpm.toml``             SIGNOFF PASS, 30 checks passed
1.1      ``signoff/kangtega_mpm_eco.toml``         SIGNOFF PASS, 31 checks passed
1.3      ``signoff/kangtega_mpm_140.toml``         SIGNOFF PASS, 31 checks passed
1.4      ``signoff/kangtega_mpm_140_split.toml``   SIGNOFF PASS, 31 checks passed
=======  ========================================  ======================================================

Releases 1.0, 1.1 and 1.3 built the same DEF as in runs 21 and 22, their views rebuilt equal to the committed ones (13 of 13 each), and their figures matched the record. Release 1.4's layout is run 23's kept layout, and its views rebuilt equal to those committed from run 23 (13 of 13). ``make signoff`` exits with status 2 only because release 1.3's own clock check fails, as listed in ``signoff/pending``.

Release 1.4's mutant check passed its bars, 29 of 30 in the general draw and 19 of 20 in the control draw, with these survivors::

    survivor 11 (all): rtl/sram_2p_512x32.v:37: u_tile_accumulator.u_image0.u_bank1.macro_half inverted in 'macro_half <= read_address[8];'
    survivor 91 (control): rtl/deskew.v:380: 'release_set || timebase_tick' stuck at 1 as the condition of 'set_sample <= head_sample & set_mask;'

The second is the known ``set_sample`` mutant. The first inverts the half select's hold, so that the select toggles in every cycle without a read. The read data then changes between reads, but no register of the block takes a tile bank's read data after the cycle in which it arrives, so the mutant cannot show at the ports. ``make split-wrappers`` compares the wrapper's read data with a 512-word memory in every cycle and rejects the same change (``tests/cases/split_hold_select.sed``), after this run.

Figures
-------

=======================================  ==================  ==================  ==================  ======================
Figure                                   Release 1.0         Release 1.1         Release 1.3         Release 1.4
=======================================  ==================  ==================  ==================  ======================
``core_clk`` period                      8.51 ns             8.51 ns             7.143 ns            7.143 ns
setup, func, slow / fast                 +1.038 / +1.786 ns  +1.038 / +1.786 ns  +0.090 / +1.680 ns  +0.494 / +1.769 ns
setup and recovery, shift, slow          +1.898 ns           +1.897 ns           +1.192 ns           +1.201 ns
hold, slow / fast                        +0.193 / +0.098 ns  +0.193 / +0.098 ns  +0.269 / +0.094 ns  +0.266 / +0.097 ns
synthesized cells                        31,075              31,069              31,573              32,029
placed cells, routed                     37,822              37,996              39,477              41,860
registers                                8,197               8,205               8,202               8,404
standard-cell area                       815,605 um2         818,039 um2         833,049 um2         866,312 um2
memories                                 9, 950,657 um2      9                   9                   14, 1,154,448 um2
die                                      3,343,605 um2       3,343,605 um2       3,343,605 um2       3,791,336 um2
utilization, routed                      54.1%               54.2%               54.7%               54.5%
wire length                              2.333 m             2.350 m             2.404 m             3.108 m
static drop, worst rail                  0.034%              0.034%              0.046%              0.051%
power on the workload                    33.4 mW             33.5 mW             37.3 mW             38.6 mW
clock power                              8.0 mW              8.1 mW              10.2 mW             10.8 mW
sign-off ``clock_skew_ns``               0.161 ns            0.161 ns            0.536 ns            0.251 ns
``core_clk`` skew, own check, slow/fast  0.328 / 0.155 ns    0.328 / 0.155 ns    0.719 / 0.309 ns    0.400 / 0.163 ns
``core_clk`` insertion, slow / fast      2.209 / 0.977 ns    2.209 / 0.977 ns    2.551 / 1.115 ns    2.416 / 1.061 ns
lines and branches covered               99.4% / 97.6%       99.4% / 97.6%       99.4% / 97.6%       99.5% / 97.7%
mutants caught, all / control            100% / 95%          100% / 95%          100% / 95%          96.7% / 95%
=======================================  ==================  ==================  ==================  ======================

Release 1.4 meets setup at 7.143 ns with +0.494 ns at the slow corner, 0.40 ns more than release 1.3, and hold with +0.097 ns at the fast corner. Its ``core_clk`` skew is 0.400 ns at the slow corner with one balanced tree and no read lead, against release 1.3's 0.719 ns. It has 2,383 cells more than release 1.3, 4.0% more cell area, 13.4% more die and 29% more wire, and 3.5% more power on the workload. Its static drop is 0.051% (0.61 mV) on the worst rail.

Own checks
----------

Every own check ran on all four layouts, and every broken case was rejected on each. On release 1.4 the clock check passes at both corners in both modes: ``core_clk`` skew 0.400 and 0.163 ns, insertion 2.416 and 1.061 ns, lane trees within 0.070 ns of skew and 1.019 ns of insertion, and port groups within 0.058 ns of their mean. The crossing and capture report passes (worst Gray delay 0.545 ns and spread 0.336 ns, capture margins +2.625 and +2.326 ns at the slow corner), as do scan shift through all eight chains (8,404 flops, 8,916 bits), both four-state checks, the correction latency (8 of 8 cycles on all 19 words), the utilization report (53.2% placed) and the view checks (every model within 6.8 ps of the block). The derivative's own checks passed: its period and constants (5, 48 and 56), the access-time table, the read leads (-0.04 to +0.27 ns, with 0.77 to 1.22 ns of read slack), the wrappers against 512-word memories, and all fifteen runs with the probes bound, each with its broken case rejected. ``make split-rtl-same`` was added after this commit and passed in the CI run of commit ``890996f``.

The CI run of commit ``890996f`` passed, in 106 minutes beside this run.
