Run 35: deskew's schedule lag after a lost catch-up, releases 1.4 and 1.7
=========================================================================

Releases 1.4 and 1.7 were laid out anew with a second mend of deskew and signed off again, each alone. The first mend (run 34) kept the tags on the earliest lane's schedule only when the marker had bad parity in every aligned lane. Its lead was armed by a parity error in an aligned lane and measured from that error as though its word were the joining lane's marker, and it could only withhold ticks. Three variations of the same loss left the tags off until the next core reset:

- A second parity error in an aligned lane, on word m + k before the loss, loaded the count again k words late, so the tags came out k sets early.
- A parity error earlier in the frame, with a good marker that had not reached the aligned lanes before they stopped, armed a lead from a word that was not the marker, so the tags came out about d sets late for a joining lane d samples ahead.
- A catch-up cut short with no parity error took no lead at all, but the last release was then behind the joining lane's schedule by the sets not caught up, which only added ticks could make good.

The cause is common to the three: deskew placed the joining lane against the aligned lanes by a word, and no word places it when its marker never reaches them. Deskew does know the schedule in time. Before the joining lane left, every lane was aligned and each release was on the earliest lane's schedule, so the time since then, in timebase steps, less the sets released, is how far the last release trails that schedule. The second mend (``split/schedule.patch``, ``power/schedule.patch``, applied after each release's mend) keeps it as ``schedule_lag`` and adds it to the timebase when the refusal starts. The timebase is signed, so a negative lag withholds the early sets with their phase and a positive one issues the missing ticks at once (specification, Lead after a lost catch-up).

Bench runs
----------

``+test=catch_up_phases`` now takes ``+lead`` (the joining lane d samples ahead, the others at 12 samples of skew), ``+variation`` (0 the marker bad in every other lane, 1 with word m + ``+error`` bad as well in one of them, 2 the marker good and word m - ``+error`` bad in one of them, 3 no parity error), and ``+stop`` (samples from the joining lane's marker edge to the stop of the other lanes' clocks), and refuses a stimulus outside each variation's ranges. Its defaults give run 34's runs. Six runs of the variations are in each release's sign-off bench. Offsets per loss in sets, positive for tags that run early, before the mend from ``make power-schedule-base`` and ``make split-schedule-base``:

====================================================================  =================  =========  =================  =========
Run                                                                   1.7 before         1.7 after  1.4 before         1.4 after
====================================================================  =================  =========  =================  =========
``+seed=21 +phase=0.10 +variation=1 +lead=4 +error=4 +stop=9.8``      +4 +3 +4, fail     0 0 0      +4 +4 +4, fail     0 0 0
``+seed=35 +phase=random +variation=1 +lead=8 +error=3 +stop=12.5``   +2 +3 +2, fail     0 0 0      +3 +3 +3, fail     0 0 0
``+seed=21 +phase=0.10 +variation=2 +lead=8 +error=18 +stop=5.1``     -10 -10 -9, fail   0 0 0      -9 -9 -9, fail     0 0 0
``+seed=34 +phase=random +variation=2 +lead=11 +error=11 +stop=3.9``  -12 -12 -12, fail  0 0 0      -11 -11 -12, fail  0 0 0
``+seed=21 +phase=0.55 +variation=3 +lead=11 +stop=2.2``              -9 -9 -10, fail    0 0 0      -9 -9 -9, fail     0 0 0
``+seed=34 +phase=random +variation=3 +lead=4 +stop=1.7``             -3 -3 -4, fail     0 0 0      -3 -3 -3, fail     0 0 0
====================================================================  =================  =========  =================  =========

Run 34's six runs of the documented case give 0 0 0 in both releases after the mend, where release 1.7 gave -1 at one loss in four of them.

A sweep outside the bench lists made 100 runs per release: leads of 4, 8, 9, 10 and 11 samples, each variation at the ends and the middle of its ranges of stop and error, phases 0.10 and 0.55 equal among the lanes and two draws per lane (seeds 34 and 35). Over its 300 losses a release:

========  =========  ============================================  ============================================
Release   Variation  Before the mend, runs failed and offsets      After it
========  =========  ============================================  ============================================
1.7       0          0 of 12, 0 x17, -1 x19                        0 of 12, 0 x36
1.7       1          19 of 20, +1 to +7                            0 of 20, 0 x60
1.7       2          32 of 32, -2 to -12                           0 of 32, 0 x96
1.7       3          36 of 36, -1 to -11, 3 runs with no fit       0 of 36, 0 x108
1.4       0          0 of 12, 0 x36                                0 of 12, 0 x36
1.4       1          20 of 20, +2 to +7                            0 of 20, 0 x60
1.4       2          32 of 32, -2 to -10                           0 of 32, 0 x96
1.4       3          32 of 36, -1 to -10                           0 of 36, 0 x108
========  =========  ============================================  ============================================

Every loss after the mend is exact. A counter of ticks at the marker sets, bound into a copy of deskew for four of the runs, agreed with the bench's fit: the ticks between the marker sets on either side of each loss equal the samples between them.

A later version of the sweep's bench also moves a negative slip's point earlier where the sets that it passes over would reach the realigning marker. That change is not in the landed bench. Without it, one run before the mend (release 1.7, variation 3, lead 11, stop 1.5, seed 35) failed on its model comparison rather than on its slip, and the fit of a slip of about -10 sets near a short frame can miss in the same way. No run after the mend has a negative slip.

Deskew's own bench
------------------

``tests/deskew/lead_tb.sv`` drives deskew alone and counts ticks against the sample indices at its ports. Across every loss the ticks from the last set with a valid lane before it to the first after the realignment must equal the samples between them, exactly, and every other pair of valid sets one tick per sample. It makes 518 runs at each period in five steps: a bad marker with the joining lane one sample ahead (8 runs), a second parity error at leads of 4 and 8 (46), an earlier one at leads of 4, 8 and 11 (380), none (80), and a bad marker after 10,000 samples with lane 3 held in reset and the lane clocks 300 ppm slow or fast (4). Its broken cases each take out one part of the lag, and ``make power-lead-bad`` and ``make split-lead-bad`` show each failing in its step:

=================================  ===========================  ===========================
Broken case                        Release 1.7, runs failed     Release 1.4, runs failed
=================================  ===========================  ===========================
the refusal adds no lag            a 8, b 46, c 373, d 77, e 4  a 8, b 46, c 328, d 68, e 4
a positive lag dropped             c 373, d 77                  c 328, d 68
no move towards zero               e 4                          e 4
=================================  ===========================  ===========================

Without the move towards zero, step e gave 58 and 52 ticks for 54 samples at 8.51 ns, 2 to 4 sets off. The runs of steps c and d that pass on the broken cases are those with the stop within a set of the lead, where less than a set is left to issue. No refused marker shows at the ports in these runs, so the bench takes the refusal from the loss's timing and the realignment after it, and a copy with a probe inside deskew, outside the repository, saw one start of the refusal in every run.

Layouts
-------

Both layouts were built anew through the whole flow on commit ``a08cbe9``, with run 34's settings. The change adds 15 registers and takes out 11, and the timebase gains a bit. Release 1.7's netlist has 8,721 registers, against 8,716 in run 34.

==========================================  ======================  ======================
Figure, from the flow                       Release 1.4             Release 1.7
==========================================  ======================  ======================
synthesized cells, registers                32,462, 8,423           30,932, 8,721
start area, utilization at the start        1,927,294 um2, 52.0%    1,728,367 um2, 53.0%
global route                                no overflow             no overflow
setup after hold repair, slow corner        +0.601 ns               +1.076 ns
setup after sizing recovery                 -                       +0.576 ns
setup after the spare stage (85 groups)     -                       +0.557 ns
hold, fast corner                           +0.100 ns               +0.101 ns
==========================================  ======================  ======================

Release 1.7's start area is 788 um2 under the floorplan's stop at 53.0% of the frozen core, against 77 um2 in run 34 (DR-101). Its spare rule gives 85 groups on this placement, against 82 in run 34.

Sign-off
--------

Each release was signed off alone with ``make split-signoff`` and ``make power-signoff`` and ``SIGNOFF_FLAGS=--record RUN_NAME=35``. A first whole run of each was stopped after ``rebuilt`` failed on the views of run 34, and both were run again after ``make split-views-copy`` and ``make power-views-copy`` (commit ``4cea139``)::

    SIGNOFF PASS kangtega_mpm_140_split: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kangtega_mpm_power: 31 passed; not applicable: levels, faults, record

===========================================  ====================  ====================  ====================  ====================
Figure                                       Release 1.4 (run 34)  Release 1.4 (run 35)  Release 1.7 (run 34)  Release 1.7 (run 35)
===========================================  ====================  ====================  ====================  ====================
Setup, func, slow / fast (ns)                +0.268 / +1.735       +0.653 / +1.785       +0.298 / +1.783       +0.664 / +1.772
Setup, shift, slow (ns)                      +1.432                +0.948                +0.577                +0.849
Hold, fast (ns)                              +0.098                +0.099                +0.100                +0.096
Power on the workload (mW)                   39.2                  39.0                  27.38                 28.40
Clock / sequential / combinational / macro   11.15 / 18.92 /       10.82 / 18.98 /       7.30 / 11.03 /        8.23 / 11.00 /
(mW)                                         3.59 / 5.54           3.63 / 5.54           2.59 / 6.47           2.70 / 6.47
Coverage, lines / branches                   99.5 / 97.6%          99.2 / 97.0%          99.3 / 97.1%          99.0 / 96.5%
Mutants, general / control                   93.3 / 90%            96.7 / 95%            96.7 / 80%            100 / 85%
Synthesized cells, registers (sign-off)      32,633, 8,415         32,448, 8,423         31,062, 8,716         30,923, 8,721
Placed / routed cells                        39,763 / 42,339       39,521 / 43,007       36,173 / 40,444       35,881 / 39,985
Utilization, start / placed / routed         52.0 / 53.4 / 54.7%   52.0 / 53.3 / 54.8%   53.0 / 53.9 / 56.2%   53.0 / 53.9 / 56.2%
``core_clk`` skew / insertion, slow (ns)     0.412 / 2.474         0.418 / 2.285         0.345 / 2.498         0.391 / 2.547
``core_clk`` skew / insertion, fast (ns)     0.177 / 1.089         0.240 / 1.029         0.158 / 1.116         0.170 / 1.139
IR drop, worst rail                          0.052%                0.038%                0.028%                0.057%
Scan flops / bits                            8,415 / 8,927         8,423 / 8,935         8,880 / 9,392         8,891 / 9,403
===========================================  ====================  ====================  ====================  ====================

Release 1.7's power rose by 1.0 mW, 0.93 mW of it clock power, on a layout that differs from run 34's in its placement and tree throughout, and is still 3.3 mW under its goal. Its hold slack at the fast corner, +0.096 ns, is under the flow's margin of 0.1 ns and met. The skews are the project's own clock check, the other timing sign-off's.

No mutant of the schedule lag survived either draw. Release 1.4's draw leaves 11 (the split banks' half select, rejected by the wrapper check) and 92 (``set_sample``). Release 1.7's leaves 92 (``set_sample``) and 100 (``marker_held`` never reset), both proven equal, and 96 (``generator_busy`` in the configuration wait), which is still open.

The own checks passed on both layouts and rejected their broken cases: clocks in both modes at both corners, Gray buses and lane capture, utilization, scan shift, X, latency, mutant proofs, views, both releases' before-runs of the two mends, the lead bench, and for release 1.4 the wrappers, probes and the RTL outside the wrappers and deskew, and for release 1.7 the spare groups with their gates, the abstract against release 1.6's (573 antenna lines and the listed strap segment), duty (79 gates), the unit proofs against release 1.6 on the clock gates before the mends and the counter bench. CI passed on ``8dcd685`` in 1,618 s on a clean checkout with an empty home folder, beside the two sign-offs.

Not run or not covered
----------------------

The release run of all seven releases from a clean checkout was not made, and releases 1.0, 1.1, 1.3, 1.5 and 1.6 were not signed off again. The lane clock edges stay at their nominal times in the catch-up runs. No run covers a lane that joins for the first time since a core reset, one that comes back with another latency, one that stops for good, or a realignment led by a lane other than the earliest (DR-105). No test patterns were generated, and the tile accumulator's stress bench is not in the repository (DR-102).
