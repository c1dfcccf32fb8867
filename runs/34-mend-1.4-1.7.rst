Run 34: the mend of deskew's lead and of the tile start, releases 1.4 and 1.7
==============================================================================

Releases 1.4 and 1.7 were laid out anew from mended RTL and signed off again, each alone. Three faults had been seen at the block's ports with legal input:

- Release 1.7, after every aligned lane is lost during a catch-up past a marker with bad parity: release 1.6's slip count takes every word of the joining lane from the last parity error until the refusal. That exceeds the sets sent early by the joining lane's words after the last release and by its lead and phase, so the tags came out 2 or 3 sets late at most lane phases.
- Release 1.4, after the same loss: its deskew has no count, so the tags stayed 10 or 11 sets early.
- Release 1.7: a catch-up of 12 sets inside a tile of 179 ticks shortens it to about 490 cycles, under the 522 in which the pair before it is flushed and cleared, so the tile after it found no clean pair and was lost.

Each mend is a patch applied after the release's locked patches (``split/mend.patch``, ``power/mend.patch``). Deskew keeps each release's lead over the earliest lane and withholds as many ticks in the refusal (specification, Lead after a lost catch-up). Release 1.7's tile accumulator holds a tile whose pair still flushes, with up to 12 of its updates queued (specification, Tile accumulator, and Depths and widths).

Bench runs
----------

``+test=catch_up_phases`` makes the loss three times in a run, about 2,400 cycles apart, with frames of 48 to 80 samples, lane 1 one sample ahead and reset 8 samples before the marker, and the other lanes' clocks stopped 12.5 samples after its marker edge. After each loss it fits the pairing of trajectory samples with board instants against the pairing before it and fails beyond one set. Six runs are in each release's sign-off bench. Offsets per loss in sets, negative for late tags, before the mend from ``make power-mend-base`` and ``make split-mend-base``:

=============================  ==================  ==============  ==================  ==============
Run                            1.7 before          1.7 after       1.4 before          1.4 after
=============================  ==================  ==============  ==================  ==============
``+seed=21 +phase=0.10``       -2 0 0, fail        -1 0 0          +11 +11 +11, fail   0 0 0
``+seed=21 +phase=0.20``       -1 -2 -2, fail      -1 -1 0         +11 +11 +11, fail   0 0 0
``+seed=21 +phase=0.55``       -1 -2 -2, fail      -1 -1 0         +11 +11 +11, fail   0 0 0
``+seed=21 +phase=0.75``       -2 0 0, fail        0 0 0           +11 +11 +11, fail   0 0 0
``+seed=34 +phase=random``     -3 -3 -3, fail      -1 -1 -1        +11 +11 +11, fail   0 0 0
``+seed=35 +phase=random``     -2 -2 -3, fail      0 0 -1          +11 +11 +11, fail   0 0 0
=============================  ==================  ==============  ==================  ==============

A sweep outside the bench lists, 20 phases equal among the lanes (seed 21) and 10 drawn per lane (seeds 31 to 40), gave these offsets over its 90 losses:

===================================================  ==================================  ===========
Deskew                                               Offsets                             Runs failed
===================================================  ==================================  ===========
release 1.6, and release 1.7 before the mend         0 x26, -1 x38, -2 x18, -3 x8        14 of 30
release 1.7, mended                                  0 x43, -1 x47                       0 of 30
release 1.4 before the mend                          +11 x77, +10 x13                    30 of 30
release 1.4, mended                                  0 x88, -1 x1, +1 x1                 0 of 30
===================================================  ==================================  ===========

Every mended loss is within one set. At 8.51 ns about half of them are one set late, a residue that the rounding of the lead does not centre (DR-100).

``+test=short_tile`` runs four jobs of ten tiles of 179 to 182 ticks, with lane 3 twelve samples ahead and reset in every frame of 200 samples, ``flush_ready`` high. Before the mend::

    36 tiles flushed, 1140 updates dropped
    ERROR 320278105 ns: tile 5 was never flushed after reset 0

After it, with the holds at most 28 cycles and 8 entries::

    40 tiles flushed, 0 updates dropped
    checked 40 tiles and 0 correction words, 0 errors

Sign-off's mutant draw on the mended RTL left two survivors in the new lead logic of both releases: lane 3's level in the aligned lanes' maximum one less when odd, and the lead kept at releases without a parity error. No bench run makes their case, so ``tests/deskew/lead_tb.sv`` drives deskew alone, computes each release's lead from the sets and words at its ports and checks the ticks withheld in the refusal, in 28 runs at each period: the joining lane ahead on a bad marker, behind on a bad marker with lane 3 the earliest aligned lane, and a loss on a good marker, where none may be withheld. ``make power-lead-bad`` and ``make split-lead-bad`` fail each survivor in its step. A stress bench of the tile accumulator alone, outside the repository, found one fault of the first hold design (a tile start during a drain took the other, clean pair), which the mend as built excludes (DR-102).

Layouts
-------

==  =======================================================  ==================================================
#   Change                                                   Result
==  =======================================================  ==================================================
1   release 1.4 from the mended RTL, release 1.4's settings  global route: 2 gcells over by one vertical track,
                                                             at TopMetal1 strap gcells in the lane strip
2   1, Metal4 reserve 0.1 as in release 1.3                  global route: 3 gcells over
3   2, 100 rounds of the router's congestion repair           global route: the same 3 gcells over
4   1, strap keep-out 2.4 um in the lane strip               routes, no overflow; setup +0.203 ns (flow), signed
                                                             off
5   release 1.7 with the deskew mend alone                   routes, setup +0.576 ns after the spare stage
6   release 1.7 with both mends                              global route: 2 gcells over, lane clock leaf nets at
                                                             TopMetal1 strap gcells in the lane strip
7   6, strap keep-out 2.4 um in the lane strip               routes, no overflow; signed off
==  =======================================================  ==================================================

The via stacks under each TopMetal1 strap take a third of the vertical tracks of their gcell. A keep-out of 2.4 um each side spans the strap's whole 7.2 um gcell, so no cell pins draw wires into it (DR-103). Attempt 5 was a trial of the flow only. The deskew mend adds about 270 cells to deskew (3,677 to 3,947 synthesized alone), and release 1.4's netlist grew from 32,043 to 32,633 cells. Release 1.7's hold queue adds 491 registers and 15 clock gates, and its start area is 1,729,078 um2, 77 um2 under the floorplan's stop at 53.0% of the frozen core (DR-101).

Release 1.7's flow figures, slow corner setup and fast corner hold:

==========================================  ============  ============
Stage                                       Setup         Hold
==========================================  ============  ============
hold repair after routing                   +1.107 ns     +0.101 ns
sizing recovery                             +0.513 ns     +0.100 ns
spare stage (82 groups, 1,148 new cells)    +0.194 ns     +0.100 ns
==========================================  ============  ============

The spare stage takes setup from +0.513 to +0.194 ns on the core reset's recovery paths, which now reach the spare flops too. Sign-off reads +0.298 ns there, the core reset synchronizer to ``u_deskew.event_overflow[0]``.

Sign-off
--------

Each release was signed off alone with ``make split-signoff`` and ``make power-signoff`` and ``SIGNOFF_FLAGS=--record RUN_NAME=34`` on commit ``531e509``. An earlier whole run of each failed ``frozen`` (the start layouts of releases 1.0 and 1.6 were not yet built on this machine), ``rebuilt`` (the views were not yet copied) and ``record``. The recorded runs gave::

    SIGNOFF PASS kangtega_mpm_140_split: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kangtega_mpm_power: 31 passed; not applicable: levels, faults, record

===========================================  ====================  ====================  ====================  ====================
Figure                                       Release 1.4 (run 31)  Release 1.4 (run 34)  Release 1.7 (run 33)  Release 1.7 (run 34)
===========================================  ====================  ====================  ====================  ====================
Setup, func, slow / fast (ns)                +0.494 / +1.769       +0.268 / +1.735       +0.694 / +1.771       +0.298 / +1.783
Setup, shift, slow (ns)                      +1.201                +1.432                +1.573                +0.577
Hold, fast (ns)                              +0.097                +0.098                +0.102                +0.100
Power on the workload (mW)                   38.6                  39.2                  26.86                 27.38
Clock / sequential / combinational / macro   -                     11.15 / 18.92 /       7.21 / 10.60 /        7.30 / 11.03 /
(mW)                                                               3.59 / 5.54           2.58 / 6.47           2.59 / 6.47
Coverage, lines / branches                   99.5 / 97.7%          99.5 / 97.6%          99.5 / 97.5%          99.3 / 97.1%
Mutants, general / control                   96.7 / 95%            93.3 / 90%            96.7 / 85%            96.7 / 80%
Synthesized cells, registers                 32,029, 8,404         32,633, 8,415         29,783, 8,219         31,062, 8,716
Placed / routed cells                        39,122 / 41,860       39,763 / 42,339       34,485 / 38,472       36,173 / 40,444
Utilization, start / placed / routed         51.9 / 53.2 / 54.5%   52.0 / 53.4 / 54.7%   51.8 / 52.6 / 54.8%   53.0 / 53.9 / 56.2%
``core_clk`` skew / insertion, slow (ns)     0.400 / 2.416         0.412 / 2.474         0.313 / 2.556         0.345 / 2.498
``core_clk`` skew / insertion, fast (ns)     0.163 / 1.061         0.177 / 1.089         0.153 / 1.129         0.158 / 1.116
IR drop, worst rail                          0.051%                0.052%                0.045%                0.028%
Scan flops / bits                            8,404 / 8,916         8,415 / 8,927         8,387 / 8,899         8,880 / 9,392
===========================================  ====================  ====================  ====================  ====================

Release 1.7's draw leaves five survivors: 20 and 105 of the lead, which ``make power-lead-bad`` rejects, 91 (``set_sample``) and 98 (``marker_held`` never reset), both proven equal, and 95 (``generator_busy`` in the configuration wait), which is still open. Release 1.4's leaves four: 11 (the split banks' half select, rejected by the wrapper check), 22 and 106 of the lead, rejected by ``make split-lead-bad``, and 91. Release 1.7 has 82 spare groups by release 1.5's rule, where run 33's placement gave 84.

The own checks passed on both layouts and rejected their broken cases: clocks in both modes at both corners, Gray buses and lane capture, utilization, scan shift, X, latency, mutant proofs, views, and for release 1.7 the spare groups with their gates, the abstract against release 1.6's (antenna figures and the listed strap segment), duty (79 gates), the unit proofs against release 1.6 on the clock gates before the mend, and the counter bench. ``make split-mend-base``, ``split-lead`` and ``split-lead-bad`` were run after release 1.4's recorded run, since its own check list took them only from the next commit, and passed.

Not run or not covered
----------------------

The release run of all seven releases from a clean checkout was not made, and releases 1.0, 1.1, 1.3, 1.5 and 1.6 were not signed off again. Their start layouts of releases 1.0 and 1.6 were rebuilt on this machine for the frozen checks and not compared with run 31's DEF, which this machine no longer holds. No test patterns were generated. The tile accumulator's stress bench is not in the repository, and no run drains a hold queue for 500 cycles. The catch-up runs keep the lane clock edges at their nominal times, and the lead is not checked with a second parity error, several joining lanes or a lane reset inside the refusal.
