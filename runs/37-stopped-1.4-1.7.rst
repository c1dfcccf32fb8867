Run 37: a lane stopped for good adds no lead to another lane's refusal, releases 1.4 and 1.7
============================================================================================

Releases 1.4 and 1.7 were laid out anew with a fourth mend of deskew and signed off again, each alone. Since the lead hold of run 36 the schedule lag kept the lead of every lane that had left until the next release with all four lanes ALIGNED. A lane held in lane reset for good never lets that release come, and the refusal added the whole lag, so after a loss during another lane's catch-up, a rejoin (case A) or a first join (case B), every later tag was off by the stopped lane's lead until the next core reset.

The mend (``split/stopped.patch``, ``power/stopped.patch``, applied after each release's rejoin patch) keeps, for each lane, how far it trailed the lag's reference when it left, and the refusal takes that out for the joining lane (specification, Lead after a lost catch-up):

- The rise of the lag's floor, the anchor or the least lag of the window, over the floor before the first lane left since the lag was cleared, taken at the first release after the lane left.
- For a lane that left behind another ALIGNED lane, the cycles by which its last marker trailed the first marker of the same frame in an ALIGNED lane, in steps less half a cycle.
- For a first join, the floor's rise when the join starts, with ``join_lead`` placing the lane as before.

Versions and what deskew's own bench found
------------------------------------------

The first version kept for each lane only the floor at its leaving. Deskew's own bench, with a new step i (a lane ahead of the joining lane stops for good, then a rejoin after a short or a long absence, or a first join), failed 3 of 90 runs at both periods by one or two ticks: with a lead of 9 or 10 samples the joining lane started JOINING again before the first release after it left, so its rise was not yet kept. A lane that starts JOINING before that release now takes the rise that it will keep.

A step j was then added: the joining lane leaves first, behind a lane that is ahead of it and that stops for good while it is away. Its own lead over the lanes still running is then nowhere in the lag, and the version above failed all 45 runs by the stopped lane's lead. Three ways of measuring how far the lane trailed were tried on it:

========================================================  ================  ================  =============
How far the lane trailed the earliest ALIGNED lane        8.51 ns, step j   7.143 ns, step j  Registers
========================================================  ================  ================  =============
difference of FIFO entries in its last cycle ALIGNED      5 of 45 +1 tick   4 of 45 +1 tick   83
marker lateness in steps, no offset                       2 of 45 -1 tick   1 of 45 -1 tick   117
marker lateness less 4 steps                              1 of 45 -1 tick   0 of 45           117
marker lateness less 8 steps (half a cycle)               1 of 45 +1 tick   0 of 45           117, then 73
========================================================  ================  ================  =============

The marker's lateness is counted in whole cycles, which leaves no offset that makes every run of step j exact at 8.51 ns. Half a cycle is kept, and step j allows one tick. The last version holds each lane's lateness and, once it has left, its floor's rise in one register per lane, with the cycle count in 6 bits, 73 registers in all.

Bench runs
----------

``+test=catch_up_phases`` takes ``+gone=S +ahead=s``: lane S, not the joining lane, is placed s samples ahead of the joining lane (skew 12 - d - s, with d + s at most 11) and held in lane reset for good once every running lane is aligned, before the job, so that every set of the job leaves at the pace of the running lanes. The losses see parity errors and stopped clocks on the running lanes only. Twelve runs are in each release's sign-off bench, six of case A and six of case B (with ``+first``). Offsets per loss in sets, positive for tags that run early, before the mend from ``make power-stopped-base`` and ``make split-stopped-base``:

==========================================================================================  ==========  =========  ==========  =========
Run                                                                                         1.7 before  1.7 after  1.4 before  1.4 after
==========================================================================================  ==========  =========  ==========  =========
``+gone=2 +ahead=4 +seed=21 +phase=0.10 +joiner=1 +lead=4 +stop=7.1``                       4 0 0       0 0 0      4 0 0       0 0 0
``+gone=2 +ahead=3 +seed=34 +phase=random +joiner=1 +lead=8 +stop=10.6``                    4 0 0       0 0 0      3 0 0       0 0 0
``+gone=3 +ahead=2 +seed=21 +phase=0.55 +joiner=0 +lead=9 +stop=10.5``                      2 0 0       0 0 0      2 0 0       0 0 0
``+gone=3 +ahead=2 +seed=34 +phase=random +joiner=0 +lead=9 +stop=12.1``                    2 0 0       0 0 0      2 0 0       0 0 0
``+gone=3 +ahead=9 +seed=21 +phase=0.10 +joiner=1 +lead=2 +stop=12.5``                      9 0 0       0 0 0      9 0 0       0 0 0
``+gone=2 +ahead=5 +seed=35 +phase=random +joiner=0 +lead=6 +stop=8.0``                     5 0 0       0 0 0      5 0 0       0 0 0
``+gone=3 +ahead=5 +first +seed=21 +phase=0.20 +joiner=2 +lead=6 +stop=8.9``                11 0 0      0 0 0      11 0 0      0 0 0
``+gone=3 +ahead=4 +first +seed=34 +phase=random +joiner=2 +lead=7 +stop=11.4``             11 0 0      0 0 0      11 0 0      0 0 0
``+gone=2 +ahead=4 +first +seed=21 +phase=0.75 +joiner=3 +lead=6 +stop=10.2``               10 0 0      0 0 0      10 0 0      0 0 0
``+gone=2 +ahead=2 +first +seed=34 +phase=random +joiner=3 +lead=9 +stop=11.5``             12 0 0      0 0 0      11 0 0      0 0 0
``+gone=2 +ahead=8 +first +seed=35 +phase=random +joiner=3 +lead=3 +stop=12.5``             11 0 0      0 0 0      12 0 0      0 0 0
``+gone=3 +ahead=2 +first +seed=21 +phase=0.55 +joiner=2 +lead=3 +stop=4.5``                5 0 0       0 0 0      5 0 0       0 0 0
==========================================================================================  ==========  =========  ==========  =========

Every run fails before the mend and passes after it. The second and third losses of each run come after the first realignment, which cleared the lag, and are 0 before the mend too. The 24 catch-up runs of runs 34 to 36 in each bench still give 0 0 0, but for the first join at lead 11 and seed 34 at 8.51 ns, one set late as in run 36.

The reported cases were run as well, outside the bench lists, each at equal phases (0.10) and at phases drawn from seed 21: the four case A inputs at 8.51 ns and three at 7.143 ns gave s sets before the mend (4, 3, 2 and 2 at 8.51 ns; 4, 3 and 2 at 7.143 ns), and the eight case B inputs 10 or 11 sets, at every loss of the first. All thirty give 0 0 0 after it. A sweep of 144 runs a release, cases A and B on every pair of lanes at leads d and s from 1 and 1 to 9 and 2, at equal and drawn phases, gave 0 0 0 in 140 at each period. The other four are not the mend's: two are stimuli that the bench refuses, the lanes' marker edges too close to the stop, and two are ``+joiner=2 +seed=35 +phase=random``, the bench fault listed in run 36.

The first choice of the tenth listed run, ``+gone=2 +ahead=2 +first +seed=34 +phase=random +joiner=3 +lead=9 +stop=12.3``, failed on both sides of the mend with no slip that explains tile 1. The same input without ``+gone``, with or without ``+first``, fails in the same way on run 36's RTL, so it is a second bench fault of the kind listed in run 36, and the run lists the stop of 11.5.

Deskew's own bench
------------------

``tests/deskew/lead_tb.sv`` adds two steps to run 36's eight and makes 998 runs at each period:

- i, 90 runs: a lane 1 to 9 samples ahead of the joining lane runs aligned and stops for good 192 to 255 samples in. The joining lane, at leads of 2 to 10, then rejoins after a short reset, or in every other rejoin after 1,600 to 2,400 samples away, or joins for the first time, and its catch-up is lost with a bad marker in the lanes still running. Two runs in five have the lane clocks 300 ppm fast or slow. Every run must be exact.
- j, 45 runs: the joining lane leaves first, for 1,600 to 2,400 samples, and the lane ahead of it stops for good while it is away. One tick off is allowed.

Before the mend, i fails 89 of 90 runs at 8.51 ns and all 90 at 7.143 ns, and j 35 and 36 of 45. After it every run of a to i is exact at both periods, and j is exact but for one run at 8.51 ns one tick off. The broken cases, ``make power-lead-bad`` and ``make split-lead-bad``, each fail in their steps, with run 36's cases made again on the new code:

=========================================================  ==============================  ==============================
Broken case                                                Release 1.7, runs failed        Release 1.4, runs failed
=========================================================  ==============================  ==============================
the refusal takes out no other lane's lead (``no_left``)   i 89, j 35                      i 90, j 36
no rise for a lane that rejoins before the release         i 2                             i 2
after it left (``no_early_left``)
no marker lateness (``no_late``)                           j 35                            j 36
=========================================================  ==============================  ==============================

Layouts
-------

Both layouts were built anew through the whole flow. Release 1.4 needed no new setting. Release 1.7 needed three:

- The start area, 1,748,115 um2, is 53.6% of the frozen core, over the floorplan's band of 1.5 points. A synthesis of deskew alone gives 105,715 um2 with the mend against 94,747 without it, 3,580 of the difference in its 73 registers and the rest in the adders and limits of the floor and the trails. The band is 2 points for release 1.7 (DR-109), and the start area misses the 52% target. An earlier version with 117 registers, separate trail and lateness registers per lane, needed 53.7%.
- The first global route went two tracks over the adjusted capacity at two gcells of the lane strip, (194.4, 439.2) and (194.4, 1101.6) um, where the leaf nets of the lane 2 and lane 1 clocks cross it beside two data nets, with free tracks left on the layers. Unweighted by slack, as release 1.4 since run 36, the router cleared both (DR-113).
- Sign-off failed the clock check with 165 ps of clock slew at the typical corner, against 150 ps, at spare group 4_3_0's two flops. The tree builder put a ``sg13g2_buf_16`` under five spare groups' clock gates, and the spare stage hangs each group's flops on the gate's own output, which left each buffer with nothing behind it; in group 4_3_0 its load and a flop 50 um from the gate slowed the edge. An ECO stage on the spare stage's routed database (``power/trim.tcl``, ``make power-trim``) removes the five buffers and their empty nets, routes the gates' nets again, and repairs hold on the spare flops' scan hops, which the earlier edge took to +0.063 ns, with four buffers in one round (DR-114). ``signoff run --only clocks`` then passed, and the whole sign-off was made again.

==========================================  ======================  ======================
Figure, from the flow                       Release 1.4             Release 1.7
==========================================  ======================  ======================
synthesized cells (flow)                    34,272                  32,425
start area, utilization at the start        1,949,155 um2, 52.6%    1,748,115 um2, 53.6%
global route                                no overflow             no overflow, unweighted
setup after hold repair, slow corner        +0.351 ns               +0.823 ns
setup after sizing recovery                 -                       +0.520 ns
setup after the spare stage (85 groups)     -                       +0.206 ns
setup and hold after the ECO stage          -                       +0.206 ns, +0.100 ns
hold, fast corner                           +0.100 ns               +0.100 ns
==========================================  ======================  ======================

Sign-off
--------

Each release was signed off alone with ``make split-signoff`` and ``make power-signoff``, ``SIGNOFF_FLAGS=--record RUN_NAME=37``, after ``make split-views-copy`` and ``make power-views-copy``. The first sign-off of release 1.7 was stopped after its clock check failed, and made again after the ECO stage.

The machine was then replaced, with an empty build folder. Both layouts were built again from commit ``657953c``, with the same thread counts: every flow figure above came out the same, and all 26 committed views were byte-identical to the rebuilt ones. The first sign-off of release 1.4 on the new machine ended its frozen check with an error, because release 1.0's layout, which that check starts from, had not been built; ``make signoff`` builds it first, but ``make split-signoff`` alone did not. Both sign-offs were stopped, release 1.0's and release 1.6's layouts were built (``make final``, ``make metal-final``), and both were made again side by side. ``make split-signoff`` and ``make power-signoff`` now depend on those layouts. The figures below and in ``signoff.csv`` are from these two sign-offs::

    SIGNOFF PASS kangtega_mpm_140_split: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kangtega_mpm_power: 31 passed; not applicable: levels, faults, record

==========================================  ===============  ===============  ===============  ===============
Figure, from sign-off and the own checks    1.4, run 36      1.4, run 37      1.7, run 36      1.7, run 37
==========================================  ===============  ===============  ===============  ===============
setup, func, slow / fast (ns)               +0.644 / +1.779  +0.391 / +1.698  +0.615 / +1.760  +0.279 / +1.781
setup, shift, slow (ns)                     +1.369           +1.204           +0.752           +0.671
hold, fast (ns)                             +0.096           +0.098           +0.098           +0.101
power on the workload (mW)                  39.7             39.4             28.22            28.78
clock power (mW)                            11.2             10.7             7.79             7.81
cell area (um2)                             883,301          897,907          888,648          909,570
registers                                   8,467            8,540            8,765            8,838
placed cells, routed                        43,154           44,339           40,750           42,275
utilization, routed                         55.0%            55.4%            56.4%            57.0%
``core_clk`` skew, slow / fast (ns)         0.417 / 0.198    0.434 / 0.189    0.348 / 0.168    0.444 / 0.287
IR drop, worst rail                         0.030%           0.047%           0.024%           0.049%
coverage, lines / branches                  99.1 / 96.7%     98.9 / 95.5%     99.0 / 96.5%     98.8 / 95.3%
mutants, general / control                  96.7 / 95%       96.7 / 95%       100 / 85%        100 / 85%
second bench                                27 of 27         39 of 39         26 of 26         38 of 38
models, largest difference (ps)             4.0              3.3              4.8              2.6
==========================================  ===============  ===============  ===============  ===============

Release 1.7's worst setup paths at sign-off run from the core reset synchronizer's second stage to the two flops of spare group 7_3_0 (+0.279 ns) and to ``pwr_data`` (+0.310 ns); run 36's worst was +0.615 ns. The paths were read in sign-off's report and not traced further. The spare stage's repair took the flow's own setup from -0.159 ns after placing the groups to +0.206 ns.

The project's mutant proofs stay as in run 36. Release 1.4's proof of the ``set_sample`` survivor (92) ended with no answer after 691 s of search, so ``make split-signoff`` ends with an error in ``make split-checks`` for that proof alone. Release 1.7's proof of survivor 92 passed, and that of survivor 99 (``marker_held`` never reset) ended with no answer after 836 s, so ``make power-signoff`` ends with an error in ``make power-checks`` for that proof alone. Survivor 96 of release 1.7 (``generator_busy``) has no test or proof.

The other own checks passed on both layouts and rejected their broken cases: clocks in both modes at both corners, Gray buses and lane capture, utilization, scan shift, X, latency, views, the before-runs of the four mends, the lead bench, and for release 1.4 the wrappers, probes and the RTL outside the wrappers and deskew, and for release 1.7 the gates' duty, the unit, tile and wrapper proofs against release 1.6, the LEF against release 1.6's and the event counter. On deskew's own bench step j is exact at 7.143 ns and one run of 45 is one tick off at 8.51 ns.

Not run or not covered
----------------------

The release run of all seven releases from a clean checkout was not made, and releases 1.0, 1.1, 1.3, 1.5 and 1.6 were not signed off again. The stopped lane of the bench runs stops before the job, not inside the rasters as in cases A and B, because the bench's model takes one release delay for a whole run; deskew's own bench stops it inside the run. Step j runs only on deskew's own bench. A first join with a good marker, a lane whose latency changed while away and a realignment led by another lane are listed in the specification and not run. Two lanes that start JOINING in the same cycle, and a lane timed from the next lane's marker because the earliest lane's had bad parity in that frame, have no run. No test patterns were generated, and the tile accumulator's stress bench is not in the repository (DR-102).
