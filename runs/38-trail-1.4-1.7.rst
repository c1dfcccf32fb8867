Run 38: each lane's trail from the earliest lane's marker entry, releases 1.4 and 1.7
=====================================================================================

Releases 1.4 and 1.7 were laid out anew with a fifth mend of deskew and signed off again, each alone. Since run 37 the refusal takes out how far the joining lane trailed the earliest ALIGNED lane, but that trail was measured from the frame's first marker with good parity. Where the earliest lane's marker word had bad parity, the next lane's marker was taken as the frame's first and its trail written as zero. If that lane then left, and the earliest lane stopped for good while it was away, the refusal after a loss during its catch-up added the stopped lane's lead back, and every later tag was early by that lead, 2 to 5 sets in the reported runs, until the next core reset.

The mend (``split/trail.patch``, ``power/trail.patch``, applied after each release's stopped-lane patch) times every ALIGNED lane from the FIFO entry of the frame's first good marker (specification, Lead after a lost catch-up). The ALIGNED lanes release together, so that entry holds the same sample in each of them, whatever its parity:

- At the first good marker, ``marker_slot`` takes the entry, and every release lowers it.
- One cycle later each ALIGNED lane that holds the entry's word records the word's age in ``slot_age``: the sample periods of the words after it, rounded to whole cycles, and the cycles since its latest word.
- In the next cycle each of those lanes takes as its trail the cycles by which it falls short of the oldest, less half a cycle. A lane whose word of the entry arrives later is timed by ``marker_cycles`` from the oldest word.

Versions
--------

The first version took the leads and the trails in the cycle of the marker, in timebase steps. It passed deskew's own bench, but synthesis put 16,300 um2 more into release 1.7, and its start area came to 54.1%, over the band. With the leads in whole cycles the increase was 8,300 um2, but the path from the marker's parity through the four leads to ``lane_trail`` became the worst of the design in synthesis, 0.67 ns behind the next. Taking the ages one cycle after the marker and the trails one cycle later took the path off the top. A version that took the oldest age in one cycle and each lane's age in the next failed 16 runs of steps e, f, h and i of deskew's own bench, because an age moves by up to a cycle when a word arrives between the two, so all ages are taken in the same cycle. A synthesis of deskew alone, in a scratch run at 8.51 ns, gives 114,495 um2 with the mend against 105,748 um2 without it, and 30 registers more.

Bench runs
----------

``+test=catch_up_phases`` takes ``+bad_marker`` with ``+gone=S +ahead=s``: lane S runs into the job. Its marker word of the first frame 400 core cycles into the job has bad parity, the joining lane is held in lane reset from 6 samples after its own marker of that frame, and lane S from 100 to 300 samples later, for good. The joining lane is released before the first loss, a rejoin, 256 s x 25 ns / core period + 800 samples after the stop (752 s + 800 at 8.51 ns, 896 s + 800 at 7.143 ns), by when the lag has moved by the stopped lane's lead. ``+just_aligned`` resets the joining lane briefly before the marker ahead of that frame, so that the bad marker falls in its first frame after aligning. Ten runs are in each release's bench. Offsets per loss in sets, positive for tags that run early, before the mend from ``make power-trail-base`` and ``make split-trail-base``:

==========================================================================================================  ==========  =========  ==========  =========
Run                                                                                                         1.7 before  1.7 after  1.4 before  1.4 after
==========================================================================================================  ==========  =========  ==========  =========
``+bad_marker +gone=2 +ahead=3 +seed=34 +phase=random +joiner=3 +lead=5 +stop=8.9``                         3 0 0       0 0 0      3 0 0       0 0 0
``+bad_marker +gone=2 +ahead=2 +seed=35 +phase=random +joiner=3 +lead=8 +stop=11.0``                        2 0 0       0 0 0      2 0 0       0 0 0
``+bad_marker +gone=3 +ahead=5 +seed=21 +phase=random +joiner=2 +lead=3 +stop=6.8``                         4 0 0       0 0 0      4 0 0       0 0 0
``+bad_marker +gone=3 +ahead=2 +seed=21 +phase=0.10 +joiner=2 +lead=9 +stop=12.3``                          2 0 0       0 0 0      2 0 0       0 0 0
``+bad_marker +gone=2 +ahead=3 +seed=21 +phase=0.55 +joiner=3 +lead=8 +stop=10.5``                          3 0 0       0 0 0      3 0 0       0 0 0
``+bad_marker +gone=3 +ahead=4 +seed=21 +phase=0.20 +joiner=2 +lead=6 +stop=9.5``                           4 0 0       0 0 0      4 0 0       0 0 0
``+bad_marker +just_aligned +gone=2 +ahead=3 +seed=34 +phase=random +joiner=3 +lead=5 +stop=8.9``           3 0 0       0 0 0      3 0 0       0 0 0
``+bad_marker +just_aligned +gone=3 +ahead=4 +seed=21 +phase=0.75 +joiner=2 +lead=7 +stop=11.0``            4 0 0       0 0 0      4 0 0       0 0 0
``+bad_marker +just_aligned +gone=2 +ahead=5 +seed=35 +phase=random +joiner=3 +lead=4 +stop=7.5``           5 0 0       0 0 0      5 0 0       0 0 0
``+bad_marker +just_aligned +gone=3 +ahead=2 +seed=21 +phase=0.10 +joiner=2 +lead=3 +stop=6.0``             2 0 0       0 0 0      2 0 0       0 0 0
==========================================================================================================  ==========  =========  ==========  =========

The third run gives 4 sets at s = 5 because its drawn phases put the joining lane 4.2 samples behind the stopped lane.

Every run fails before the mend by how far the joining lane trailed the stopped lane, in whole sets, and gives 0 0 0 after it. In a copy of the bench that was not committed, the same inputs without the bad marker gave 0 0 0. The twelve stopped-lane runs of run 37 give 0 0 0 in each release after the mend, as before it.

Deskew's own bench
------------------

``tests/deskew/lead_tb.sv`` adds step k, 45 runs at each period: as step j, but the stopped lane's marker has bad parity in the joining lane's last frame before it leaves, 6 samples after its own marker, and in every other run that frame is the first after the lanes aligned. Before the mend step k fails 36 of 45 runs at both periods, one to nine ticks off by the stopped lane's lead, and the 9 runs at a lead of one sample are one tick off, which the step allows. After it every run is within one tick, and every run of steps a to k is exact at 7.143 ns; at 8.51 ns one run of step j is one tick off, as in run 37. ``make power-lead-bad`` and ``make split-lead-bad`` add ``no_slot``, which times a lane from the first good marker again and fails step k (36 of 45 at both periods) and the bad-marker runs of step l, and ``no_late`` now zeroes every trail taken from the entry.

Step l was added after release 1.7's sign-off left survivor 20 of its general draw: the trail of a lane timed from the entry one cycle long (``behind - 1`` with the 1 taken out). A third of a set stays within the one set that the loss runs allow. Step l aligns four lanes at skews of 0 to 11 samples and phases of their own and reads ``lane_trail`` after the second marker against the cycles by which each lane's word arrived after the earliest lane's, exact with every marker good and within a cycle with the earliest lane's marker bad. All 24 good-marker runs are exact at both periods, and 7 (8.51 ns) and 11 (7.143 ns) of the 24 bad-marker runs are a cycle off. The broken case ``trail_rounding``, the survivor's change, fails step l alone, in 31 and 35 of 48 runs.

Layouts
-------

Both layouts were built anew through the whole flow from commit ``e2ccdc2``, with the same settings as run 37. Release 1.7 needed no new setting: the start area, 1,757,214 um2, is 53.9% of the frozen core, inside its band of 2 points and a miss of the 52% target, and the trim stage removed two clock buffers that drove nothing. Release 1.4 starts at 52.8%, inside the flow's band of one point.

Release 1.4's first sign-off failed its electrical check: ``port_buffers: 1 ports meet logic with no buffer or pad between: lane1_rst_n``. The placed database has the port buffer; setup repair at the tree stage took it out of one path and left an and2 of the lane 1 reset on the port. Release 1.7's sizing recovery puts such buffers back, and release 1.4 has no recovery stage. An ECO stage on the routed database after hold repair (``split/ports.tcl``, ``make split-ports``, DR-115) puts a ``sg13g2_buf_2`` between each input port and the loads on it that are not buffers, inverters or antenna diodes, routes the touched nets again with every other cell locked, and repairs hold where it misses. Its first version also took antenna diodes and an inverter for logic and buffered five ``traj_data`` bits, which sign-off had passed; the stage now leaves them::

    PORTS: 1 input ports with logic on them: lane1_rst_n (1 pins)
    PASS placement: 1 port buffers added, 0 hold repair rounds; of the rest 0 moved, 0 removed, 0 resized, fillers aside
    PASS setup: slow corner WNS 0.146 ns, 0.146 ns at the start
    PASS hold: fast corner WNS 0.101 ns against the margin of 0.100 ns, 0.101 ns at the start

The first sign-off was stopped, and release 1.4 was signed off again on the layout with the ECO stage.

==========================================  ======================  ======================
Figure, from the flow                       Release 1.4             Release 1.7
==========================================  ======================  ======================
synthesized cells (flow)                    34,811                  33,205
start area, utilization at the start        1,956,473 um2, 52.8%    1,757,214 um2, 53.9%
global route                                no overflow             no overflow, unweighted
setup after hold repair, slow corner        +0.146 ns               +1.097 ns
setup after sizing recovery                 -                       +0.704 ns
setup after the spare stage (85 groups)     -                       +0.532 ns
setup and hold after the ECO stage          +0.146 ns, +0.101 ns    +0.532 ns, +0.100 ns
==========================================  ======================  ======================

Release 1.4's setup after hold repair fell from +0.351 ns in run 37 to +0.146 ns in the flow's own analysis. The path was not traced in the flow; sign-off's figure is below.

Sign-off
--------

Each release was signed off alone with ``make split-signoff`` and ``make power-signoff``, ``SIGNOFF_FLAGS=--record RUN_NAME=38``, after ``make split-views-copy`` and ``make power-views-copy``, side by side. The figures below and in ``signoff.csv`` are from these two sign-offs::

    SIGNOFF PASS kangtega_mpm_140_split: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS kangtega_mpm_power: 31 passed; not applicable: levels, faults, record

==========================================  ===============  ===============  ===============  ===============
Figure, from sign-off and the own checks    1.4, run 37      1.4, run 38      1.7, run 37      1.7, run 38
==========================================  ===============  ===============  ===============  ===============
setup, func, slow / fast (ns)               +0.391 / +1.698  +0.230 / +1.569  +0.279 / +1.781  +0.825 / +1.770
setup, shift, slow (ns)                     +1.204           +1.068           +0.671           +0.575
hold, fast (ns)                             +0.098           +0.099           +0.101           +0.099
power on the workload (mW)                  39.4             39.67            28.78            29.11
clock power (mW)                            10.7             10.70            7.81             8.03
cell area (um2)                             897,907          903,858          909,570          914,332
registers                                   8,540            8,570            8,838            8,868
placed cells, routed                        44,339           45,280           42,275           42,583
utilization, routed                         55.4%            55.6%            57.0%            57.2%
``core_clk`` skew, slow / fast (ns)         0.434 / 0.189    0.455 / 0.196    0.444 / 0.287    0.333 / 0.182
IR drop, worst rail                         0.047%           0.045%           0.049%           0.037%
coverage, lines / branches                  98.9 / 95.5%     98.9 / 95.7%     98.8 / 95.3%     98.9 / 95.6%
mutants, general / control                  96.7 / 95%       93.3 / 95%       100 / 85%        96.7 / 85%
second bench                                39 of 39         49 of 49         38 of 38         48 of 48
models, largest difference (ps)             3.3              6.5              2.6              3.5
==========================================  ===============  ===============  ===============  ===============

Release 1.7's worst setup is now the shift mode's, +0.575 ns at the slow corner; its functional setup is +0.825 ns. Its hold slack of +0.099 ns at the fast corner meets sign-off but is under the flow's 0.1 ns margin, as release 1.4's was in run 37. Release 1.4's functional setup fell from +0.391 ns in run 37 to +0.230 ns, in line with the flow's own figure after hold repair; its paths were not traced further. Coverage and mutant figures are sign-off's over both benches. By the design's own bench alone, which binds at a release, release 1.7 has 98.7% and 94.3% coverage and catches 93.3% and 80% of its draws. Release 1.4 has 98.9% and 95.3% by its own bench and catches 90% and 95%.

Release 1.7's general draw has one survivor in deskew, 20, the trail's rounding, which step l now catches. Its control draw keeps survivors 92 (``set_sample``, proven equal to the RTL), 96 (``generator_busy``, no test or proof) and 99 (``marker_held`` never reset, whose proof found no answer after 843 s). ``make power-signoff`` ends with an error for that proof alone. Release 1.4's general draw has survivors 11, the split banks' half select that only the wrapper check rejects, and 22, the same rounding of the trail, and its control draw survivor 92, whose proof now found it equal to the RTL.

Release 1.4's own utilization check fails on the placed layout, 54.1% against the 52% target, 2.1 points over, beyond its 2 points, after the mend raised the start from 52.6% to 52.8%; the miss is listed in ``signoff/pending`` and ``make split-signoff`` ends with an error for it. The other own checks passed on both layouts and rejected their broken cases: clocks in both modes at both corners, Gray buses and lane capture, scan shift, X, latency, views, the before-runs of the five mends, the lead bench, and for release 1.4 the wrappers, probes and the RTL outside the wrappers and deskew, and for release 1.7 the utilization, the gates' duty, the unit, tile and wrapper proofs against release 1.6, the LEF against release 1.6's and the event counter. Release 1.7's lead bench ran with step l, and its broken cases without ``trail_rounding``, which was added while they ran; release 1.4's ran with both, and CI on commit ``96dd556`` runs both for each release.

Not run or not covered
----------------------

The release run of all seven releases from a clean checkout was not made, and releases 1.0, 1.1, 1.3, 1.5 and 1.6 were not signed off again. The bench's new runs stop the earliest lane inside the job; a lane whose own marker has bad parity in the frame before it leaves is timed by its word of the entry but has no run of the full bench. A lane that leaves before it has been timed in any frame since it aligned is placed as the earliest lane, as the specification lists, with no run. Two lanes that start JOINING in the same cycle have no run. No test patterns were generated, and the tile accumulator's stress bench is not in the repository (DR-102).
