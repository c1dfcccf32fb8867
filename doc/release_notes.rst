Kangtega-MPM release notes
==========================

Every release of Kangtega-MPM is built from one checkout. Release 1.0 is the block built from ``rtl/``, which stays as release 1.0. Each later release is built from a patch of the RTL, bench and model that make applies to a copy, from a stage on an earlier release's routed database, or from both.

Run 31 built the layouts of releases 1.0, 1.1, 1.3, 1.4 and 1.5 on commit ``4825791`` and release 1.6's on ``3878f26``, whose changes to the build touch release 1.6 alone. It started from a clean checkout with an empty build folder, ran in three parts, and ran the whole sign-off of each of these six releases. Each gave SIGNOFF PASS. Runs 34 and 35 laid out releases 1.4 and 1.7 anew from their mended RTL and signed each off alone with SIGNOFF PASS. The other releases were not signed off again in that run. The project's own checks passed on every layout and each rejected its broken case, except the clock check of release 1.3, whose ``core_clk`` skew of 0.719 ns is over the 0.6 ns target and listed in ``signoff/pending``.

=======  =======================================  ========  =================================================================
Release  Sign-off configuration                   Period    Built as
=======  =======================================  ========  =================================================================
1.0      ``signoff/kangtega_mpm.toml``            8.51 ns   the block, from ``rtl/``
1.1      ``signoff/kangtega_mpm_eco.toml``        8.51 ns   an ECO in deskew on the routed release 1.0 layout
1.2      ``signoff/kangtega_mpm_140.toml``        7.143 ns  release 1.1's RTL laid out at 140 MHz, replaced by release 1.3
         at ``71b1b3c``
1.3      ``signoff/kangtega_mpm_140.toml``        7.143 ns  the 140 MHz grade of release 1.1 in release 1.0's outline
1.4      ``signoff/kangtega_mpm_140_split.toml``  7.143 ns  a derivative of release 1.3 with 256-word memories and deskew's
                                                            schedule after a lost catch-up
1.5      ``signoff/kangtega_mpm_spare.toml``      8.51 ns   release 1.1's routed layout with 81 groups of spare cells
1.6      ``signoff/kangtega_mpm_metal.toml``      8.51 ns   a change of deskew in metal and via on 45 of release 1.5's spares
1.7      ``signoff/kangtega_mpm_power.toml``      8.51 ns   release 1.6's function with 63 clock gates of its own, deskew's
                                                            schedule and a hold of a tile on a flushing pair, laid out anew,
                                                            with gated spare groups
=======  =======================================  ========  =================================================================

The period is that of ``core_clk``. The lanes run at 25.0 ns and scan shift at 40 ns in every release.

Release 1.0
-----------

Release 1.0 (``kangtega_mpm``) is the block built from ``rtl/`` with ``HISTORY_DEPTH`` 16, the accepted depth nearest the estimate of about 31,000 placed cells. Its figures equal those of run 12. Its committed LEF, timing models and hand-off constraints are in ``views/``, from ``make views-copy``.

Results
~~~~~~~

The die is 2,303.52 x 1,451.52 um (3,343,605 um2, under the limit of 3,343,700 um2) and the core 2,283.36 x 1,428.84 um (1.598:1). The nine SRAMs are four 256x32, four 512x32 two-port and one 512x64. The static IR drop is 0.034% on VDD and 0.025% on VSS. Every hand-off view is built, with models and constraints for func and shift at three corners, and each model is within 2.2 ps of the block. The one survivor of the control draw is the ``set_sample`` mutant, which is proved equal in functional mode.

Open
~~~~

A marker with bad parity in every aligned lane, with every aligned lane lost during a rejoining lane's catch-up, releases sets twice in release 1.0 (11 sets at the worst offsets of ``+test=marker_parity``). Release 1.1 corrects it. The open items of release 1.1 that name release 1.0 hold for it too: the shift of the position tags after such a loss, the ``set_sample`` survivor and the fast-corner hold slack of +0.098 ns.

Release 1.1
-----------

Release 1.1 (``kangtega_mpm_eco``) is release 1.0 with one functional change in deskew, made as an engineering change (ECO) on the routed release 1.0 layout. A rejoining lane whose aligned lanes are all lost while none of them holds its frame marker is dropped, and first markers are then refused for 41 cycles, so that no sample set leaves deskew twice after a marker with bad parity in every aligned lane (*Kangtega-MPM specification*, section Deskew).

.. figure:: layout.png

   Release 1.1.

Changes
~~~~~~~

- Deskew drops a joining lane whose aligned lanes are all lost while none of them holds a marker, and counts it as a lost lane. After a catch-up that released sets while no aligned lane held a marker, it refuses first markers for 41 cycles once every aligned lane is lost, and counts each refusal as a lost lane. The RTL and test change is the patch ``eco/release-1.1.patch``, which make applies to a copy of ``rtl/``, ``tb/`` and ``model/``. ``rtl/`` stays as release 1.0.
- The ECO stage (``eco/eco.tcl``, with the edit in ``eco/deskew_orphan.tcl``) starts from the routed release 1.0 database. It added 174 cells beside deskew (165 of logic, among them eight scan registers and their clock leaf buffer, and 9 buffers at the fanout limit), moved or removed none, and ripped up only the 317 nets that it touched. Sign-off counts 373 nets whose wiring differs from the start, because the router also moved some neighbours. The change's goals are 177 cells added, none moved and 396 nets routed again at most.
- Scan chain 4 is eight registers longer (1,746 flops). The outline, pins, supply pins, blockages and LEF are unchanged, and the timing models keep every pin and arc (*Kangtega-MPM integration*, section Release 1.1).
- The test change adds the double fault and the review's third-lane case to ``+test=marker_parity``, which failed on the earlier RTL, and a lane 3 rejoin ahead to ``+test=rejoin``. Run 13 added DR-21, DR-25, lane 0 joining, two more lane orders and the last refused cycle to ``+test=marker_parity``. The review's findings are DR-19 to DR-25 (*Kangtega-MPM design review*, section Deskew double fault (release 1.1)).

Results
~~~~~~~

The changed RTL is synthesized again as the equivalence reference (31,069 cells). The frozen check holds release 1.0's outline. Release 1.1's mutants run in ``make signoff`` only. Every hand-off view is built, in ``views/eco/`` from ``make eco-views-copy``, with the same pins and arcs as release 1.0 and figures within 6.0 ps of them.

Closed
~~~~~~

- A marker with bad parity in every aligned lane, with every aligned lane lost during a rejoining lane's catch-up, no longer releases sets twice. ``+test=marker_parity`` makes the fault at the offsets that gave the most repeats on release 1.0 (11 sets) and failed on that RTL.
- The review of the change showed a third lane repeating the early sets after the loss (DR-19), and the bench work showed the same when the joining lane leaves first (DR-25). Both are fixed by the refusal of first markers, and the DR-19 case failed in ``+test=marker_parity`` before it. The review's corrections of the specification (DR-21 to DR-23) are made.
- Sign-off's mutant draw on release 1.1 left the orphan term of lane 3 without its aligned-lane condition. ``+test=marker_parity`` now catches it.

Open
~~~~

These items are open in release 1.1 and, where they apply, in releases 1.3, 1.4 and 1.5:

- After every aligned lane is lost during a catch-up, the position tags of later sets stay shifted until the next core reset, by the sets that left early (11 in ``+test=marker_parity``, up to about 24 in the review's cases) or by the sets not yet caught up (DR-24). The losses are counted, the shift itself is not. Release 1.0 has the same shift, and so does release 1.5. Release 1.6 removes it in the bench's case and leaves the smaller shifts that the specification lists.
- A lane 13 to 25 samples behind the others repeats up to its lag less 12 sets once the last aligned lane is lost (DR-20). This lies outside the 12 samples that the heads must keep, and no event counts it when the loss is a lane reset.
- Release 1.1 drops or refuses a clean lane in some losses where release 1.0 aligned it correctly, and that lane misses one frame, counted as a lost lane.
- DR-20 and DR-23 were shown by directed simulations of deskew alone, and are not runs of the bench. The synchronizers never resolve late in the bench, and the silence limit's edges are held by directed runs alone.
- The deskew ``set_sample`` mutant is proved equivalent in functional mode only, so sign-off lists it as the one survivor of the control draw in releases 1.0, 1.1, 1.3 and 1.4 (19 of 20 caught).
- Sign-off reads the fast-corner hold slack as +0.098 ns in releases 1.0 and 1.1, and +0.094 ns in release 1.3, under the 0.1 ns to which the flow repairs. The flow's extraction reads +0.100 and +0.101 ns.
- The correction latency meets its limit with no cycle to spare.
- Sign-off did not check metal density or fill, and it treats the SRAMs as black boxes in DRC and LVS. The stricter antenna deck was not run.
- The IR figure assumes that the chip feeds every TopMetal1 strap, and the chip's own drop adds to it.
- Metal5 straps cross only the SRAMs. The core's rails reach the TopMetal1 straps through via stacks, which take vertical tracks under each strap.

Make targets
~~~~~~~~~~~~

``make eco-sources`` (the patched copy of the RTL, bench and model), ``eco-test``, ``eco-synth``, ``eco`` (the change on the routed release 1.0 database), ``eco-final``, ``eco-views``, ``eco-views-copy`` (into ``views/eco/``), ``eco-checks``, ``eco-checks-bad``, ``eco-tables``, ``eco-picture`` and ``eco-signoff``.

Release 1.2
-----------

Release 1.2 was the 140 MHz grade of release 1.1: release 1.1's RTL, unchanged, laid out for ``core_clk`` at 7.143 ns inside release 1.0's outline and pins (*Kangtega-MPM specification*, section Release 1.2 speed grade). Run 17 left its bench, coverage, mutants and gate-level simulation open, because the cycle-counted constants of that RTL are set for 8.51 ns. Release 1.3 replaces it, closes the items that it left open (DR-26, DR-27, DR-28 and DR-30) and keeps its layout flow.

Release 1.2 stays buildable from its release commit (run 17). The first command builds its layout and the second signs it off::

    git worktree add ../kangtega-1.2 71b1b3c && make -C ../kangtega-1.2 grade
    make -C ../kangtega-1.2 grade-signoff

Release 1.3
-----------

Release 1.3 (``kangtega_mpm_140``) is the 140 MHz grade of release 1.1: the same function, with deskew's cycle-counted constants derived from the stated core period, laid out for ``core_clk`` at 7.143 ns inside release 1.0's outline and pins (*Kangtega-MPM specification*, section Release 1.3 speed grade). It replaces release 1.2.

.. figure:: layout-1.3.png

   Release 1.3.

Changes
~~~~~~~

- Deskew's silence limit, refusal of first markers and timebase are derived at elaboration from one stated core period, the macro ``KANGTEGA_CORE_PERIOD_PS`` in picoseconds (4, 40 and 47 at the default 8.51 ns, 5, 48 and 56 at 7.143 ns). The RTL and test change is the patch ``grade/release-1.3.patch``, which make applies after ``eco/release-1.1.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/``. ``rtl/`` stays as release 1.0, and release 1.1's patch is unchanged.
- Without the macro, release 1.3's RTL is proven equivalent to release 1.1's synthesized netlist (2,790 of 2,790 points, ``make grade-equiv-release-1.1``), and release 1.1's bench passes on it. ``grade/design.json`` states 7143, and synthesis, simulation and equivalence take the macro from the design description (``RTL_DEFINES``). ``make grade-constants`` checks that the clock, the macro and every bench run state the same period and that the elaborated constants equal the specification's table.
- The bench and model take their period-dependent figures from the period and the constants from the specification's table, ``+test=marker_parity`` places its steps from the period, and three steps sweep a lane 12 to 12.75 samples behind across one sample period for DR-28 (run 18). The changed bench passes on release 1.1's RTL at 8.51 ns (``make grade-bench-eco``) and still fails on release 1.0's in the double-release cases (``make grade-bench-release-bad``). The review's directed runs use release 1.3's RTL at each run's own period (run 19).
- The layout is release 1.2's flow, which synthesizes at the grade's period, holds data slews to 1.0 ns (``MAX_TRANSITION``) and clocks the memories' read registers up to three buffers later than the tree (``MEMORY_READ_ROUNDS``, ``flow/read_clock.tcl``). Three more settings in ``grade/config.mk`` are off for releases 1.0 and 1.1. The rows of the gap between the upper field-correction banks are removed (``ROW_CUTS``), Metal4's global-route reserve is 0.1 (``ROUTE_LAYER_ADJUSTMENTS``), and repair on the global routes keeps 15% of each capacitance limit in hand (``REPAIR_CAP_MARGIN``). Run 20 records each attempt. The flow can also build the read registers' lead into the tree (``MEMORY_READ_LEAD``, ``make grade-lead-attempt``), which release 1.3 does not use.
- The LEF differs from release 1.0's in the pins' antenna figures and in one VSS TopMetal1 shape fewer, the strap segment over the rows removed from the gap (x 941.28 to 945.28 um, y 759.15 to 964.53 um).
- The grade's views in ``views/grade/`` (from ``make grade-views-copy``), its generated tables in ``doc/generated/grade/`` and its picture ``layout-1.3.png`` are release 1.3's.

Results
~~~~~~~

Release 1.3's figures equal those of runs 21 and 22. Its mutant draws caught 96.7% and 95% in run 21, before the saturation step was added to the bench, and 100% and 95% in run 22. Synthesis runs at 7.143 ns, and the bench passes 12 of 12 runs at that period. The correction latency of 8 cycles on all 19 words is 57.1 ns. The utilization is reported, not tuned. The SRAMs stand at release 1.0's places, the frozen check holds the outline with the pins and their order, and the scan chains are stitched anew. Every hand-off view is built, each model within 3.0 ps of the block.

Closed
~~~~~~

- The grade's function at 7.143 ns: every bench run passes, with coverage, mutants and the netlist simulations (the items that release 1.2 left open, DR-26, DR-27, DR-28 and DR-30).
- The review of the change's plan (DR-38 to DR-49) has a row for every finding with its fix and its run, or the reason that none exists. The review's directed runs of release 1.2 pass at 7.143 ns with the new constants, and two more runs hold the silence limit at both of its edges (run 19).
- DR-28 has its run, and the refusal's margin is counted from the joining lane's marker, with 3 cycles to spare at both periods.
- The claim that a read over two core cycles would close the ``core_clk`` skew is withdrawn in the specification and in run 16.

Open
~~~~

These items are listed in ``signoff/pending`` where sign-off or an own check sees them:

- ``core_clk`` skew at the slow corner is 0.719 ns over every register and memory clock pin, against the 0.6 ns target. The tile banks' read registers need 0.43 to 0.50 ns of lead over their memories and the limits table's 0.35 ns, and without them the tree's skew is 0.356 ns (0.328 ns in release 1.0). A tree that builds the lead in before it is balanced spans 0.645 ns before routing (run 20), so the target cannot be met with single-cycle reads of these memories at 7.143 ns. It is met only with 256-word memories in a larger outline, as release 1.4 shows (0.400 ns, run 25).
- The derivations hold at 8.51 ns and 7.143 ns only (DR-39). The model stops at any other period, and ``make grade-constants`` checks the grade's.
- Release 1.3's own bench has no step for a refusal one cycle longer than the derived one (DR-42), a reset while the refusal counts above 40 (DR-49) or a marker after exactly 5 silent cycles (DR-41). Release 1.4's bench has them, on the same deskew RTL. A lane within the budget reaches neither end of the refusal.
- At 8.51 ns a tile of 179 ticks with a lane rejoining 12 samples ahead inside it can last 490.6 cycles, under the bank clear's 522 (DR-48), and a 178-tick tile fails ``make grade-tile-span`` at 8.51 ns (DR-34). Both hold at 7.143 ns.

The open items of release 1.1 apply where they name release 1.3.

Make targets
~~~~~~~~~~~~

``make grade-sources`` (the patched copy of the RTL, bench and model), ``grade-synth``, ``grade-place``, ``grade-cts``, ``grade-groute``, ``grade-route``, ``grade`` (to GDS), ``grade-test`` (the bench at 7.143 ns), ``grade-constants``, ``grade-equiv-release-1.1``, ``grade-bench-eco``, ``grade-bench-release-bad``, ``grade-review`` and ``grade-late-word`` (the review's directed runs), ``grade-flow``, ``grade-views``, ``grade-views-copy``, ``grade-checks``, ``grade-checks-bad``, ``grade-read-lead``, ``grade-lead-attempt``, ``grade-tables``, ``grade-picture``, ``grade-signoff``, ``grade-timing-classes`` and ``grade-make-TARGET`` for any other rule in its build folder.

Release 1.4
-----------

Release 1.4 (``kangtega_mpm_140_split``) is a derivative of release 1.3 beside it, not a replacement, with 256-word memories in a larger outline of its own (*Kangtega-MPM specification*, section Release 1.4).

.. figure:: layout-1.4.png

   Release 1.4.

Changes
~~~~~~~

- Each 512-word tile bank is two 256-word two-port halves selected by bit 8 of the pixel index, and the 512x64 limits table is two 256x64 halves with the two words of a region in one half, 14 SRAMs in all. Each half is enabled only when addressed, its read data is registered at the macro, and a registered half select picks the read register after them, so the wrappers keep release 1.3's ports. The RTL and test change is the patch ``split/release-1.4.patch``, which make applies after release 1.1's and release 1.3's patches. ``rtl/`` and both earlier patches are unchanged.
- The 256-word macros read in 5.34 and 5.23 ns at the slow corner, against 6.63 and 6.49 ns, which leaves 0.99 and 1.10 ns of each 7.143 ns cycle for wire, skew and clock variation (``make split-access-times``). One balanced ``core_clk`` tree then serves every register and memory clock pin, with no read lead (``MEMORY_READ_ROUNDS`` 0).
- The outline is set from the synthesized cells at 52% and 1.6:1, a die of 2,452.32 x 1,546.02 um (3.79 mm2). Each image's four halves stand as a 2 x 2 block around one channel in the north-east, and the limits halves and the field-correction cluster lie along the south edge (``flow/floorplan_split.tcl``, ``MACRO_PLACEMENT`` in ``split/config.mk``). The pins keep release 1.0's sides, groups and order, which the frozen check holds, at new positions. Run 23 records the floorplan trial and each attempt.
- Two flow settings are new and off for the other releases: a bound on the wire that one driver takes (``MAX_WIRE_LENGTH``, 500 um in the derivative), and the derivative's floorplan script.
- The bench adds three runs: p and p + 256 in the split banks with a held flush, the limits fetch at ``latency`` 1 across both halves, and the refusal's end, a core reset inside it and a marker after 4 and 5 silent cycles (run 24). Sign-off's bench takes twelve runs at most, so the three are a second bench of the same testbench in ``signoff/kangtega_mpm_140_split.toml``, which sign-off counts for coverage and mutants but not under its release bars. Shadow memories of every bank, bound inside the RTL, run by ``make split-probes``, and ``make split-wrappers`` checks each wrapper against a 512-word memory.
- The derivative's views are in ``views/split/`` (from ``make split-views-copy``), its generated tables in ``doc/generated/split/`` and its picture in ``layout-1.4.png``.
- Deskew keeps the lead of each release over the earliest lane and withholds as many ticks in the refusal after a lost catch-up (``split/mend.patch``, applied after the derivative's patch), so the tags after such a loss are within one set of the earliest lane's schedule, where they stayed 10 or 11 sets early. The patch carries release 1.6's bench and model expectations after such a loss and six ``+test=catch_up_phases`` runs, which fail on the deskew before the mend (``make split-mend-base``), The layout was made again from the mended RTL, with a strap keep-out of 2.4 um in the lane strip (run 34).
- A second mend, ``split/schedule.patch``, replaces that lead with the schedule lag (specification, Lead after a lost catch-up). Deskew keeps how far the last release trails the earliest lane's schedule as a time, and the refusal adds it to the timebase, so after every loss during a catch-up the tags keep the earliest lane's schedule, with or without parity errors. The patch adds six runs of the loss's variations to the second bench, which fail on the deskew before it (``make split-schedule-base``), and ``make split-lead`` checks the lag on deskew's own bench. The layout was made again (run 35).
- A third mend, ``split/rejoin.patch``, keeps the lead of a lane that left in the lag however long it is away, by moving the lag towards an anchor in place of zero, and places a lane that joins for the first time since a core reset by the time from its marker to the marker's bad parity in the aligned lanes (specification, Lead after a lost catch-up). Twelve runs of a long absence and a first join join the second bench and fail on the deskew before it (``make split-rejoin-base``). The layout was made again, with its global routes unweighted by slack (run 36).
- A fourth mend, ``split/stopped.patch``, takes out of the refusal the leads that the lag holds for lanes other than the joining one, so a lane held in reset for good adds nothing when another lane rejoins or joins for the first time. Twelve runs of a rejoin and a first join after another lane stopped for good join the second bench and fail on the deskew before it (``make split-stopped-base``), and steps i and j join deskew's own bench. The layout was made again (run 37).
- A fifth mend, ``split/trail.patch``, times each aligned lane from its word in the FIFO entry of the frame's first good marker, whatever the parity of the earliest lane's marker, so a lane that left behind another aligned lane is placed by how far it trailed that lane, in whole cycles (specification, Lead after a lost catch-up). Ten runs of a rejoin after the stopped lane's marker had bad parity join the second bench and fail on the deskew before it (``make split-trail-base``), and steps k and l join deskew's own bench. The layout was made again, with an ECO stage after hold repair that puts a buffer between each input port and logic (``make split-ports``, DR-115, run 38).

Results
~~~~~~~

The outline was set at the derivative's RTL freeze: a die of 2,452.32 x 1,546.02 um (3,791,336 um2, under its ceiling of 3,900,000 um2) and a core of 2,432.16 x 1,523.34 um (1.597:1). The frozen check holds the ports and the pin order. The 14 SRAMs are four 256x32, eight 256x32 two-port and two 256x64. Synthesis runs at 7.143 ns. In run 38 the bench passes 12 of 12 runs and the 49 of the second bench at 7.143 ns, and the correction latency of 8 cycles on all 19 words is 57.1 ns. Sign-off gives setup +0.230 ns in the functional mode and +1.068 ns in shift at the slow corner, hold +0.099 ns at the fast corner, and 39.7 mW on the workload. The three survivors of the mutant draws (93.3% and 95%) are the hold of the split banks' half select, which the ports cannot show and the wrapper check rejects, the trail's rounding (22), which step l of deskew's own bench rejects, and ``set_sample``, proven equal to the RTL. Every hand-off view is built, each model within 6.5 ps of the block.

Closed
~~~~~~

- The ``core_clk`` skew target at 7.143 ns: 0.400 ns at the slow corner and 0.163 ns at the fast corner, with insertion 2.416 and 1.061 ns, from one balanced tree over every register and memory clock pin with no read lead, with 256-word memories in a larger outline. Every other target of the specification is met at 7.143 ns, and sign-off has no pending row for release 1.4. The own check of placed utilization has one since run 38.
- The review of the derivative's plan (DR-50 to DR-53) and the review of its specification before the RTL (DR-54 to DR-60) have a row for every finding with its fix and its run, or the reason that none exists.
- Release 1.3's three uncovered refusal cases have steps in release 1.4's bench, on the same deskew RTL: a refusal one cycle longer than derived (DR-42), a core reset while the refusal counts 44 (DR-49), and a marker after exactly 4 and 5 silent cycles (DR-41). Each step fails on a copy of the RTL with its fault (run 24).

Open
~~~~

- Sign-off's bench takes twelve runs at most, so the derivative's three runs are a second bench of the same testbench, which sign-off counts for coverage and mutants but would not count under its release bars. Folding them into the twelve runs is not done.
- The shadow memories and the runs' reach checks need probes inside the RTL, which sign-off's bench may not have, so they run only in ``make split-probes``. Without them, the faults of the wrappers must show at the ports.
- The mutant that toggles a split bank's half select between reads survives sign-off's bench, because no register takes a bank's read data after the cycle of its read. Only ``make split-wrappers`` rejects that change.
- The proof that the ``set_sample`` survivor (92) equals the RTL found no answer in runs 36 and 37, with budgets of 900 and 2,700 s, and passed in runs 35 and 38.
- Miss: the placed utilization is 54.1%, 2.1 points over the 52% target, beyond the own check's 2 points, after the fifth mend raised the start to 52.8% (``signoff/pending``, run 38).
- Region 127 followed by region 128 in one catch-up, a limits write to one half just before a fetch from the other, and a core reset in the bank clear at pixel 255 to 256 have no step of their own (DR-59). The limits table's half select taken one stage early fails no bench run, only the wrapper check. The derivative's RTL equals release 1.3's outside the four wrapper files (``make split-rtl-same``), which was not run as an equivalence proof with the wrappers as black boxes.
- Sign-off reads the fast-corner hold slack of release 1.4 as +0.099 ns (0.0986), under the flow's 0.1 ns margin.
- After a lost catch-up the tags keep the joining lane's own schedule, placed from that of the earliest lane that has been aligned since the last release with all four lanes aligned. A first join with a good marker, a lane that comes back with another latency and a realignment led by another lane leave them on another lane's schedule, and a lane that left behind an aligned lane that then stopped for good is placed to within one set, unless it left before any marker with good parity reached an aligned lane since it aligned, as the specification lists (DR-105, DR-112).

The open items of release 1.1 apply where they name release 1.4.

Make targets
~~~~~~~~~~~~

``make split-sources``, ``split-synth``, ``split-floorplan``, ``split-place``, ``split-cts``, ``split-groute``, ``split-route``, ``split-ports``, ``split`` (to GDS), ``split-test`` (its 49 runs at 7.143 ns), ``split-mend-base``, ``split-schedule-base``, ``split-rejoin-base``, ``split-stopped-base``, ``split-trail-base``, ``split-lead``, ``split-lead-bad``, ``split-probes``, ``split-wrappers``, ``split-rtl-same``, ``split-constants``, ``split-access-times``, ``split-read-lead``, ``split-flow``, ``split-views``, ``split-views-copy``, ``split-checks``, ``split-checks-bad``, ``split-tables``, ``split-picture``, ``split-signoff``, ``split-timing-classes`` and ``split-make-TARGET``.

Release 1.5
-----------

Release 1.5 (``kangtega_mpm_spare``) is release 1.1's routed layout with spare cells in its free sites, so that a later change of function costs metal and via masks alone. Its function, clocks, outline, pins and pin order are release 1.1's at 8.51 ns, under the locked limits of release 1.0 (*Kangtega-MPM specification*, section Releases 1.5 and 1.6, and *Kangtega-MPM integration*, section Release 1.5).

.. figure:: layout-1.5.png

   Release 1.5 with its spare groups marked.

Changes
~~~~~~~

- The stage (``spare/spare.tcl``, settings in ``spare/config.mk``) moves, removes and resizes no cell of the start, and sign-off's frozen check holds placement, ports, pins, pin order, outline and the clock tree against release 1.1, with ``spare_*`` excepted.
- The set was fixed before the change of release 1.6 was chosen. A group of 13 cells (two-input NAND and NOR, two inverters, an AOI21 and an OAI21, a 2:1 mux, an XOR, a strong buffer and a strong inverter, an antenna diode and two scan flops with reset) stands in every bin of 190.28 x 178.61 um whose standard cells and free sites cover 15% of it, and a second in a bin of 250 registers or more, 81 groups and 1,053 spare cells in all. Their inputs are tied low by three tie cells a group, seven pins each. ``make spare-groups`` checks a whole group in every bin and the counts by type on the final DEF, and rejects a copy with one inverter resized.
- The spare flops are clocked by ``core_clk`` from a leaf buffer of each group's own, reset by the core reset and stitched into the core's scan chains in release 1.5 itself, so that an edit rewires only D and Q (DR-62). Chains 4 to 7 grow by 48, 30, 30 and 54 flops, and the chip needs new test patterns. Hold repair on the new scan hops added 10 buffers. The stage added 1,387 cells in all.
- Runs 27 and 29 record the stage and its sign-off, and the picture shows the groups.

Results
~~~~~~~

The synthesized netlist is release 1.1's (31,069 cells), which is the equivalence reference. The frozen check holds release 1.1's outline. Sign-off counts 1,306 cells added, none moved and 1,005 nets routed again, against goals of 1,400, 0 and 1,013. The correction latency is that of release 1.1's RTL. The shift-mode setup slack of +0.874 ns is the recovery of ``core_rst_n`` at a far spare group. The one survivor of the control draw is ``set_sample``. The clock takes 8.9 mW of the 35.2 mW on the workload. Every hand-off view is built, in ``views/spare/`` from ``make spare-views-copy``, and the LEF is release 1.1's.

Closed
~~~~~~

- Release 1.5's spare groups stand in every bin that needs one, with the flops clocked, reset and in the chains, and sign-off passes it at 8.51 ns (run 29).
- The reviews of the plan (DR-61 to DR-65) and of the specification (DR-66 to DR-73) have a row each with its fix and its run, or the reason that none exists.

The reduction of CI time, closed with releases 1.5 and 1.6, is described in section CI and sign-off.

Open
~~~~

These items stand for release 1.6 as well:

- The spare flops arrive -0.085 to +0.145 ns from their bin's mean at the slow corner (``make spare-clock-report``), with no bound set, and their leaf buffers hang up to 405 um from their group (DR-67). The core reset reaches some groups over 620 um.
- Chains 4 to 7 were not balanced again, and test patterns were not generated on release 1.5 (DR-72).
- Sign-off reads the fast-corner hold slack of release 1.5 as +0.099 ns, under the flow's 0.1 ns, as in release 1.1. The shift-mode setup is +0.874 ns, the recovery of ``core_rst_n`` at a far group.

The open items of release 1.1 apply where they name release 1.5.

Make targets
~~~~~~~~~~~~

``make spare`` (the spare stage on the routed release 1.1 database), ``spare-final``, ``spare-groups`` and ``spare-groups-bad`` (the group check and its broken case), ``spare-bad``, ``spare-views``, ``spare-views-copy``, ``spare-checks``, ``spare-checks-bad``, ``spare-tables``, ``spare-picture`` and ``spare-signoff``.

Release 1.6
-----------

Release 1.6 (``kangtega_mpm_metal``) is a change of deskew's timebase made in metal and via alone on 45 of release 1.5's spares, so that the position tags after a loss during a catch-up keep to schedule (*Kangtega-MPM specification*, section Releases 1.5 and 1.6, and *Kangtega-MPM integration*, section Release 1.6). It was the current release until release 1.7, at commit ``3878f26``.

.. figure:: layout-1.6.png

   Release 1.6 with its spare groups in green and its edited nets in yellow, among them the 1,300 um hop from ``event_parity[3]`` in the east.

Changes
~~~~~~~

- Release 1.6 removes the shift of the position tags after every aligned lane is lost during a catch-up. Deskew counts the joining lane's words after the last parity error (``slip_armed``, ``slip_sets[3:0]``) and, once the refusal starts, withholds as many timebase ticks, so that later tags keep to the joining lane's schedule. The RTL and test change is ``metal/release-1.6.patch``, applied after release 1.1's. ``+test=catch_up_loss`` shows the shift. It fails on release 1.1's RTL with tags 11 sets off and passes on release 1.6's, with a configuration packet and a vector after the loss (``make metal-shift``, ``make metal-shift-base``, both in CI).
- The change is made in metal and via alone on release 1.5's routed layout, by the stage ``make metal`` (``metal/metal.tcl``) from the gate list ``metal/edit.tcl``. It uses 45 spares (40 gates and 5 flops) in nine groups, each within 248 um of the cells that it joins, with their tie cells, and adds, removes, moves or resizes no cell. It moved 94 pins and routed 89 nets again on Metal1 to Metal5.
- The gates read nets that release 1.1's own deskew change left (``make metal-nets`` finds them), which the trial of run 28 had missed by reading the synthesized netlist (DR-74). Ticks are withheld only while no lane is aligned, as in every refusal, so that the edit can gate the existing input of ``tick``.
- Runs 30 and 31 record the edit and its sign-off.

Results
~~~~~~~

The changed RTL is synthesized again as the equivalence reference (31,125 cells). The placed cells are release 1.5's (39,383). The frozen check holds release 1.5's outline with the base layers, pins and pin order. Against goals of no cell added, removed or resized, the edit added, removed, resized and moved none, rewired 45 spares and moved 94 pins, and sign-off counts 95 nets routed again where the stage counts 89. The edit rewired Metal1 to Metal5 and Via1 to Via4, and no wire but the grid lies above Metal5. The bench passes 12 of 12 runs and ``catch_up_loss`` in the second bench. The one survivor of the control draw is ``set_sample``. The scan chains are release 1.5's. The clock takes 9.0 mW of the 35.3 mW on the workload. Every hand-off view is built, in ``views/metal/`` from ``make metal-views-copy``, each model within 2.1 ps of the block, and the LEF is release 1.5's.

Closed
~~~~~~

- Release 1.6 is built. Its change is made in metal and via alone on 45 of release 1.5's spares, with no cell added, and its layout is proven equal to its RTL and signed off at 8.51 ns with every target met (runs 30 and 31). Its step fails on release 1.1 and passes on release 1.6, and its coverage and mutants pass.
- The trial's verdict that the edit could not be made (run 28) rested on the synthesized netlist and is corrected (DR-74). The findings of the metal edit (DR-74 and DR-75) have a row each with its fix and its run, or the reason that none exists.

Open
~~~~

The open items of release 1.5 stand for release 1.6, and these are its own:

- Release 1.6's edit used no spare diode, so the stage's diode path has never run.
- Its gates read nets of release 1.1's change by name, and a change of release 1.1's layout would need them found again (``make metal-nets``).
- Test patterns were not generated on release 1.6, whose spare gates and five flops now compute.
- Release 1.6's count is cleared by parity errors of an unaligned lane and follows the lowest-numbered joining lane, so a noisy lane or two joining lanes leave the tags shifted (DR-69). The residual shifts of the specification have no bench step.
- ``metal/slip_cone.v``, the trial's hand copy of the change, lacks the condition on the aligned lanes and is checked against nothing. The edit is proven against the RTL itself.
- Sign-off reads the fast-corner hold slack of release 1.6 as +0.098 ns, under the flow's 0.1 ns, as in releases 1.1 and 1.5. A metal edit cannot repair hold, and the edit's own paths have +0.30 ns. The shift-mode setup is +0.874 ns, as in release 1.5.
- The stricter antenna deck, metal density and fill, and test pattern generation were not run on any release (run 31).

Make targets
~~~~~~~~~~~~

``make metal-sources``, ``metal-synth``, ``metal-spare-map`` (the trial's mapping of the changed logic on the spare types), ``metal-shift``, ``metal-shift-base``, ``metal-test``, ``metal-function`` (sign-off's function checks alone), ``metal-nets`` (the nets that carry the signals the edit reads), ``metal`` (the edit on the routed release 1.5 database), ``metal-final``, ``metal-bad``, ``metal-views``, ``metal-views-copy``, ``metal-checks``, ``metal-checks-bad``, ``metal-tables``, ``metal-picture`` and ``metal-signoff``.

Release 1.7
-----------

Release 1.7 (``kangtega_mpm_power``) is the power recovery of release 1.6 and the block's next tapeout: release 1.6's function with 63 clock gates of its own, laid out anew from RTL in release 1.0's outline with release 1.6's pins, carrying release 1.5's spare set and bin rule with each group's flops behind a gate (*Kangtega-MPM specification*, section Release 1.7: power recovery, and *Kangtega-MPM integration*, section Release 1.7).

.. figure:: layout-1.7.png

   Release 1.7.

Changes
~~~~~~~

- The RTL change is ``power/release-1.7.patch``, applied after release 1.1's and release 1.6's. It puts the memory read registers, the tile and image pipelines, the flush data, the event counters, deskew's inputs, lane control and set sample, the lane read side, the pixel map, the position generator, the configuration registers, vector statistics and the small FIFOs' pointers behind 63 gates of the ``clock_gate`` wrapper, each with its planned duty in ``power/duty.tsv``. The locked testbench passes unchanged, and the correction latency stays at 8 cycles.
- The units whose registers now hold older data are proven equal to release 1.6's at their valid-qualified outputs, the others at every output, and the memory wrappers are compared on the kit's macro models (``make power-proofs``, ``make power-proofs-bad``). ``make power-duty`` measures each gate's open cycles on the workload against its plan and fails on a gate forced open (``make power-duty-bad``).
- The layout adds two stages to the flow: sizing recovery after hold repair (``make power-recover``), and the spare groups' gates and flops ahead of the clock tree (``spare/clock_gates.tcl``) for the spare stage of release 1.5 to complete after recovery. The gap between the upper field-correction banks loses its rows but one at each end.
- Runs 32 and 33 record the sign-off measurement and release 1.7's layout and sign-off.
- A second patch, ``power/mend.patch``, applied after the clock gates, mends two faults. Deskew keeps the lead of each release over the earliest lane in place of release 1.6's count, so after a lost catch-up the tags are within one set of the earliest lane's schedule, where they came out up to 3 sets late. The tile accumulator holds a tile whose pair still flushes, with up to 12 of its updates queued behind clock gates of their own, so with ``flush_ready`` high a tile of 179 ticks or more is flushed whole even when a catch-up shortens the tile before it. ``+test=short_tile`` and six ``+test=catch_up_phases`` runs join the sign-off bench, each fails on the RTL before the mend (``make power-mend-base``), The unit proofs against release 1.6 take the clock gates before the mend. The layout was made again from the mended RTL, with a strap keep-out of 2.4 um in the lane strip (run 34).
- A third patch, ``power/schedule.patch``, replaces deskew's lead with release 1.4's schedule lag, so after every loss during a catch-up the tags keep the earliest lane's schedule, with or without parity errors. Six runs of the loss's variations join the sign-off bench and fail on the RTL before the patch (``make power-schedule-base``), and ``make power-lead`` checks the lag on deskew's own bench. The layout was made again (run 35).
- A fourth patch, ``power/rejoin.patch``, is release 1.4's third mend: the lag keeps the lead of a lane that left however long it is away, and a lane that joins for the first time since a core reset is placed by the time from its marker to the marker's bad parity in the aligned lanes. Twelve runs join the sign-off bench and fail on the RTL before the patch (``make power-rejoin-base``). The layout was made again, with the floorplan's band at 1.5 points (run 36).
- A fifth patch, ``power/stopped.patch``, is release 1.4's fourth mend: the refusal takes out the leads that the lag holds for lanes other than the joining one, so a lane held in reset for good adds nothing when another lane rejoins or joins for the first time. Twelve runs join the sign-off bench and fail on the RTL before the patch (``make power-stopped-base``). The layout was made again, with the floorplan's band at 2 points, its global routes unweighted by slack and an ECO stage after the spare stage that removes the clock buffers left with nothing behind them (``make power-trim``, run 37, DR-109, DR-113 and DR-114).
- A sixth patch, ``power/trail.patch``, is release 1.4's fifth mend: each aligned lane is timed from its word in the FIFO entry of the frame's first good marker, whatever the parity of the earliest lane's marker. Ten runs join the sign-off bench and fail on the RTL before the patch (``make power-trail-base``). The layout was made again with the same settings (run 38).

Results
~~~~~~~

Release 1.7 was signed off on its own in run 33 on commit ``3d9550d``, and with each mend of deskew in runs 34 to 38. In run 38, on the layout of commit ``e2ccdc2``, it gives SIGNOFF PASS at 8.51 ns, with setup +0.825 ns in the functional mode and +0.575 ns in shift at the slow corner and hold +0.099 ns at the fast corner, under the flow's 0.1 ns margin. Its power on the workload is 29.11 mW, 8.03 mW of it clock power, against 35.27 mW in release 1.6 and 26.86 mW in run 33. The bench passes 12 of 12 runs and the 48 of the second bench, coverage is 98.9% and 95.6%, and the mutant draws catch 96.7% and 85%. The layout has 42,583 placed cells, 8,868 registers and 85 spare groups, at 57.2% utilization and 0.037% of IR drop. The frozen check holds release 1.6's ports, pins, pin order and outline. Every hand-off view is built, in ``views/power/`` from ``make power-views-copy``, each model within 3.5 ps of the block. *Power breakdown of kangtega_mpm_power* gives its power by kind, role and unit.

Closed
~~~~~~

- The power on the workload is 26.9 mW in run 33, 27.4 mW with the first mend in run 34, 28.4 mW with the schedule lag in run 35, 28.2 mW with the lead hold in run 36, 28.8 mW with the stopped lanes' leads in run 37 and 29.1 mW with the trails in run 38, under the goal of 31.7 mW, with every measure's planned and measured gain recorded (run 33).
- ``make signoff`` runs in one run, three sign-offs side by side within the cores and the memory that run 32 measured, and writes each one's time and peak memory.
- The plan's review findings (DR-76 to DR-80), the fresh review's (DR-81 to DR-89) and the designers' own (DR-90 to DR-97) have a row each with their fix and run.

Open
~~~~

- The release run of release 1.7, one ``make signoff SIGNOFF_FLAGS=--record`` of all seven releases from a clean checkout, has not been run. Release 1.7 was signed off alone (runs 33 to 38).
- The abstract's ``VSS`` strap between the upper field-correction banks is drawn only at its ends (DR-95).
- The ``core_clk`` insertion came out between 2.47 and 2.75 ns over layouts that differed only in their floorplan's row cuts, so its margin depends on the layout (DR-96).
- In test mode the new gates are open, so scan capture cannot see a fault on a gate's enable (DR-82). Test patterns were not generated.
- The field-correction banks still take 4.3 mW on their reads (DR-91).
- The gains of sizing recovery and of the new placement are not separated.
- Survivor 96 of release 1.7's mutant draw in runs 37 and 38 (``generator_busy`` stuck at 0 in the configuration wait, 95 in run 34's) has no test or proof yet. Survivor 92 is the ``set_sample`` case, proven equal, and survivor 99 is ``marker_held`` never reset, whose proof found no answer in runs 36 to 38 (after 843 s of search in run 38), where it passed in run 35. Survivor 20 of run 38's general draw, the trail's rounding, fails step l of deskew's own bench. Survivor 10 of run 33's draw is caught by ``make power-counter-bad``.
- Miss: the start area is 1,757,214 um2, 53.9% of the frozen core, against the 52% target, after the hold queue's 491 registers, the lead hold's 44, the stopped lanes' 73 and the trails' 30. The floorplan's band is 2 points for release 1.7 (DR-101, DR-109). The cases outside the schedule lag's reference are listed in DR-105 and DR-112. The tile accumulator's stress bench that found a fault of the first hold design is not in the repository (DR-102).

Make targets
~~~~~~~~~~~~

``make power-sources``, ``power-synth``, ``power-place``, ``power-cts``, ``power-groute``, ``power-route``, ``power-hold``, ``power-recover``, ``power-spare``, ``power-trim``, ``power`` (the final layout), ``power-views``, ``power-views-copy``, ``power-checks``, ``power-checks-bad``, ``power-groups``, ``power-groups-bad``, ``power-lef``, ``power-lef-bad``, ``power-duty``, ``power-duty-bad``, ``power-proofs``, ``power-proofs-bad``, ``power-counter``, ``power-counter-bad``, ``power-latency``, ``power-test``, ``power-extra``, ``power-mend-base``, ``power-schedule-base``, ``power-rejoin-base``, ``power-stopped-base``, ``power-trail-base``, ``power-lead``, ``power-lead-bad``, ``power-flow``, ``power-tables``, ``power-breakdown``, ``power-breakdown-base``, ``power-picture`` and ``power-signoff``.

Measured results
----------------

The figures in the README's section Targets are run 31's, from the sign-off report and from the project's own checks on each routed database. Timing is with extracted parasitics and 5% OCV. Before run 31, the figures came from run 25 for releases 1.0 to 1.4 and from run 29 for release 1.5. Run 31 built the same DEF for releases 1.0 to 1.5 and found their figures within the record. The figures of releases 1.0 and 1.1 equal those of run 12, and those of release 1.3 those of runs 21 and 22.

======================================================  =================================================================
Target                                                  Measured by
======================================================  =================================================================
``core_clk`` period                                     sign-off goals
Setup slack (func and shift), hold slack                sign-off slack, hold at the worst corner (fast) in both modes
Sustained rate of the lowest lane, samples dropped      testbench ``+test=workload``
Testbench runs that pass                                sign-off bench
Coverage, lines and branches                            sign-off coverage
Mutants caught, general and control draw                sign-off mutants
Updates each image accepts                              sign-off slack and the testbench: the accumulate loop closes in
                                                        one cycle, with same-pixel updates back to back in
                                                        ``+test=tiles``
Last sample leaving deskew to its correction word       ``make check-latency`` on the RTL, over all 19 words
Outline                                                 sign-off placement, goals and frozen check (a rectangle of
                                                        1.6:1, long side east to west)
Starting utilization                                    ``make check-utilization``
Placed cells                                            the flow and sign-off placement
Synthesized cells                                       sign-off size
Cell area                                               sign-off placement
SRAMs                                                   sign-off macros
Cells added, moved, nets routed again                   sign-off frozen check and goals
Clock skew and insertion, port groups against the mean  ``make check-clocks``, the port groups at both corners
Gray pointer buses, lane capture margin                 ``make check-gray``
Static IR drop per rail                                 sign-off ir, fed at every TopMetal1 pin shape
Power on the workload                                   sign-off power
Signals on Metal1 to Metal5, grid on Metal5 and         sign-off routing
TopMetal1, TopMetal2 free
DRC and LVS                                             sign-off drc and lvs
Scan shift through every chain                          ``make check-scan``
Hand-off views                                          ``make views``, ``make eco-views``, ``make grade-views``,
                                                        ``make split-views``, sign-off rebuilt
======================================================  =================================================================

The IR figure feeds each rail at every one of its TopMetal1 pin shapes, as the chip's TopMetal2 grid would, and the chip's own drop adds to it. The correction latency is not seen at the ports, so a directed simulation of the RTL measures it, and it meets the limit with no cycle to spare.

CI and sign-off
---------------

CI runs ``make ci`` on every landing. It contains:

- the bench of releases 1.0 and 1.1 in the simulator, the X and correction-latency checks, and the proofs of mutants that no test can catch
- sign-off's lock, design, bench and coverage checks of release 1.0, its lock, design and bench checks of releases 1.1 and 1.3, and its bench, coverage and mutant checks of release 1.4
- release 1.3's period and constants checks and its bench on releases 1.1 and 1.0
- release 1.4's constants, access-time, wrapper, probe and RTL checks with their broken cases
- release 1.6's step on its RTL and its failure on release 1.1's
- sign-off's lock, design, bench, coverage and mutant checks of release 1.7, and its correction latency, event counter bench, gate duty probe and unit proofs with their broken cases
- the flow of releases 1.0, 1.3, 1.4 and 1.7 through global placement with its gates, and the floorplan and gate checks with their broken cases
- equivalence of the placed netlists with the RTL, with its summary in ``build/*/reports/equiv.rpt``, and its broken cases
- sign-off's early run on each placed DEF

The mutants of releases 1.0, 1.1 and 1.3 and the coverage of releases 1.1 and 1.3 run in ``make signoff``.

Run 26 measured CI at 112 minutes alone before its changes, and at 17 minutes alone on the landing's content and 28 with two sign-off runs beside it after them, so CI is back under 30 minutes. The derivative's bench compiled in one C++ routine of 177,584 lines, and each run now starts from an initial block of its own, so its bench and coverage take 272 s. The locked testbench of releases 1.0, 1.1 and 1.3 is built once or twice in CI, and its remaining builds run in ``make signoff``.

``make signoff`` builds the layouts of releases 1.0, 1.1, 1.5, 1.6, 1.3, 1.4 and 1.7 from a clean checkout to GDS, one at a time at eight threads, then runs the sign-off of each with its views, the project's own checks and their broken cases and the tables of *Kangtega-MPM integration* (``make release-signoff``, ``eco-signoff``, ``spare-signoff``, ``metal-signoff``, ``grade-signoff``, ``split-signoff`` and ``power-signoff``), three side by side at three threads each. Run 32 measured a sign-off at up to 13.1 GB and 4,800 s with three side by side, so four would not fit the machine's 47 GB. ``build/signoff/usage.tsv`` gets each sign-off's time and peak memory. ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``.

CI on the landing of release 1.7's layout took 1,059 s alone on a clean checkout with an empty home folder.

Repository layout
-----------------

==================  ================================================================================
Path                Contents
==================  ================================================================================
``rtl/``            synthesizable RTL, one module per file
``tb/``             self-checking testbench
``model/``          reference model used by the testbench
``constraints/``    timing constraints for modes func and shift
``flow/``           floorplan, power grid, scan, placement, clock tree, routing, hold repair and view
                    scripts, and the flow's settings
``tools/``          the make include, synthesis script, hooks and notes for the installed tools
``scripts/``        the project's own checks and reports, and the finder of nets by function for the
                    metal edit
``eco/``            release 1.1: the RTL and test patch, the change's make rules, settings and design
                    description, and the ECO stage and its edit
``grade/``          release 1.3: the RTL and test patch applied after release 1.1's, its design
                    description, flow settings, make rules, the bench's rules on earlier releases and
                    the review's directed runs
``split/``          release 1.4: the RTL and test patch applied after release 1.3's, its design
                    description, flow settings and make rules
``spare/``          release 1.5: the spare set and bin rule, the layout stage that adds the spares to
                    release 1.1's routed database, and its make rules
``metal/``          release 1.6: the RTL and test patch applied after release 1.1's, its design
                    description and second bench, the metal edit's stage (``metal.tcl``) and gate
                    list (``edit.tcl``), the trial's hand copy of the changed logic for the spare
                    mapping, and its make rules
``signoff/``        sign-off configurations of releases 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6, locked
                    limits and open items
``doc/``            specification, interface, integration notes, design review, release notes,
                    generated figure tables and the layout pictures
``views/``          the committed LEF, timing models and hand-off constraints of release 1.0,
                    generated by ``make views-copy``, of release 1.1 in ``views/eco/``, by
                    ``make eco-views-copy``, of release 1.3 in ``views/grade/``, by
                    ``make grade-views-copy``, of release 1.4 in ``views/split/``, by
                    ``make split-views-copy``, of release 1.5 in ``views/spare/``, by
                    ``make spare-views-copy``, and of release 1.6 in ``views/metal/``, by
                    ``make metal-views-copy``
``runs/``           table of runs and a record of each run that decided something
``tests/``          test inputs written by the project, scan and X-check benches
``design.json``     the design's description for sign-off
``Makefile``        every stage, the tests and the hand-off views
==================  ================================================================================
