# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

![Layout of kangtega_mpm, release 1.1](doc/layout.png)

This README describes release 1.2 at commit `71b1b3c`, from which run 17 built all three layouts. The commits after it add the run's record, its figures and the documents. Release 1.1 is release 1.0 with one functional change in deskew, made as an engineering change (ECO) on the routed release 1.0 layout: a rejoining lane whose aligned lanes are all lost while none of them holds its frame marker is dropped, and first markers are then refused for 41 cycles, so that no sample set leaves deskew twice after a marker with bad parity in every aligned lane (the specification's Deskew section). Release 1.2 is the 140 MHz grade of release 1.1: the same RTL, laid out anew for `core_clk` at 7.143 ns inside release 1.0's outline and pins (the specification's Release 1.2 speed grade section, `doc/integration.rst`, section Release 1.2). The picture above is release 1.1, and `doc/layout-1.2.png` is release 1.2.

Run 17 (`runs/17-release-1.2.rst`) built the three layouts from a clean checkout with an empty build folder and ran the whole sign-off of each: SIGNOFF PASS for release 1.0 (`signoff/kangtega_mpm.toml`) and release 1.1 (`signoff/kangtega_mpm_eco.toml`), and SIGNOFF OPEN for release 1.2 (`signoff/kangtega_mpm_140.toml`). Every physical and timing check of release 1.2 passed, with setup met at 7.143 ns. What stays open in release 1.2 is its RTL's, which is not changed for the grade: three bench runs fail at 7.143 ns because deskew's timebase assumes 47/16 core cycles a sample (design review DR-26), so coverage, mutants and the netlist simulations of those runs cannot pass either. These, and the own clock check's `core_clk` skew of 0.698 ns against 0.6 ns, are listed in `signoff/pending`. The project's own checks passed on the other two layouts and each rejected its broken case.

Release 1.1's bench gained six steps in `+test=marker_parity` at commit `034a85b` (`runs/13-release-1.1-bench.rst`): the review's DR-21 and DR-25, the double fault with lane 0 joining, two more lane orders of DR-19 so that every lane is refused in one step, and a marker in the last refused cycle. Only the test part of `eco/release-1.1.patch` and a comment of the ECO edit changed, so no layout changed, and run 17 signs both releases off again with that bench.

## Targets

Every figure comes from run 17: the sign-off command's report and the project's own checks on each routed database. Timing is with extracted parasitics and 5% OCV. The figures of releases 1.0 and 1.1 equal those of run 12.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (140 MHz) | Source |
|---|---|---|---|---|---|
| `core_clk` period | 8.51 ns (1.0, 1.1), 7.143 ns (1.2) | 8.51 ns | 8.51 ns | 7.143 ns | sign-off goals |
| Setup slack, func, slow / fast corner | 0 or more, lanes at 25.0 ns | +1.038 / +1.786 ns | +1.038 / +1.786 ns | +0.113 / +1.670 ns | sign-off slack |
| Setup slack, shift, slow corner | 0 or more at 40 ns | +1.898 ns | +1.897 ns | +1.997 ns | sign-off slack |
| Hold slack, both modes, worst corner (fast) | 0 or more | +0.098 ns | +0.098 ns | +0.098 ns | sign-off slack |
| Sustained rate of the lowest lane | 40 MS/s on all four lanes | 40 MS/s | 40 MS/s | 40 MS/s | testbench `+test=workload` |
| Samples dropped in the workload | 0 | 0 | 0 | 0 | testbench `+test=workload` |
| Testbench runs that pass | every run | 12 of 12 | 12 of 12 | 9 of 12 (outage, vectors and marker_parity fail, DR-26 and DR-30) | sign-off bench |
| Updates each image accepts | one per core cycle | one per cycle: the accumulate loop closes in one cycle, with same-pixel updates back to back in `+test=tiles` | the same | the same, at 7.143 ns | sign-off slack, testbench |
| Last sample leaving deskew to its correction word | 8 core cycles at most | 8 on all 19 words | 8 on all 19 words | 8 on all 19 words (57.1 ns) | `make check-latency` (RTL) |
| Outline | rectangle, 1.6:1, long side east to west; die at most 3,343,700 um2 | die 2,303.52 x 1,451.52 um (3,343,605 um2), core 2,283.36 x 1,428.84 um (1.598:1) | the same, held by the frozen check | the same, held by the frozen check with the pins and their order | sign-off placement, goals and frozen |
| Starting utilization | 52% | 52.0% at the floorplan, 52.8% placed, 54.1% routed | 54.2% routed | 52.2% at the floorplan, 53.2% placed, 54.7% routed (reported, not tuned) | `make check-utilization` |
| Placed cells | about 31,000 (estimate) | 35,702 placed, 37,822 routed, at HISTORY_DEPTH 16 (the accepted depth nearest the estimate) | 37,996 routed | 36,911 placed, 39,278 routed | flow and sign-off placement |
| Synthesized cells | 62,000 at most | 31,075 | 31,069 (the changed RTL, resynthesized as the equivalence reference) | 31,542 (synthesized at 7.143 ns) | sign-off size |
| Cell area | (a figure) | 815,605 um2 | 818,039 um2 | 835,259 um2 | sign-off placement |
| SRAMs | nine | nine: four 256x32, four 512x32 two-port, one 512x64 | the same | the same, at release 1.0's places | sign-off macros |
| ECO: cells added, moved, nets routed again | goals of the change: 177, 0, 396 at most | - | 174, 0, 373 | - | sign-off frozen and goals |
| `core_clk` skew and insertion, slow / fast | 0.6 ns and 2.7 ns at most | 0.328 / 2.209 ns, 0.155 / 0.977 ns | the same | 0.698 / 2.592 ns (skew over the target, listed), 0.297 / 1.125 ns | `make check-clocks` |
| Lane clock skew and insertion, worst lane, slow / fast | 0.5 ns and 2.7 ns at most | 0.064 / 0.895 ns, 0.033 / 0.379 ns | the same | 0.042 / 0.915 ns, 0.033 / 0.394 ns | `make check-clocks` |
| `core_clk` port groups against their mean, both corners | 0.25 ns at most | 0.014 ns worst | the same | 0.008 ns worst | `make check-clocks` |
| Gray pointer bus, bit-to-bit spread, slow / fast | 2.0 ns at most | 0.314 / 0.132 ns | the same | 0.286 / 0.120 ns | `make check-gray` |
| Gray pointer bus, delay to the first synchronizer, slow / fast | 6.0 ns at most | 0.511 / 0.204 ns | the same | 0.472 / 0.193 ns | `make check-gray` |
| Lane capture margin, setup / hold, slow / fast | 0 or more | +2.524 / +2.422 ns, +2.536 / +2.721 ns | the same | +2.588 / +2.405 ns, +2.562 / +2.700 ns | `make check-gray` |
| Static IR drop per rail | 3% at most | 0.034% (VDD), 0.025% (VSS) | 0.034% worst rail | 0.036% worst rail | sign-off ir (fed at every TopMetal1 pin shape) |
| Power on the workload | (a figure, no limit) | 33.4 mW | 33.5 mW | 37.8 mW | sign-off power |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | no wire above Metal5 but the grid | the same | the same | sign-off routing |
| DRC and LVS | clean, no waiver | 0 and clean | 0 and clean | 0 and clean | sign-off drc, lvs |
| Scan shift through every chain | every bit | 8 chains, 8,197 flops, 8,709 bits | 8 chains, 8,205 flops, 8,717 bits (chain 4 eight flops longer) | 8 chains, 8,205 flops, 8,717 bits, stitched anew | `make check-scan` |
| Hand-off views | GDS, LEF, per-mode constraints, timing model | all built; models and constraints for func and shift at three corners, within 2.2 ps of the block | all built, in `views/eco/`; the same pins and arcs as release 1.0, figures within 6.0 ps of them | all built, in `views/grade/`, each model within 5.3 ps of the block; LEF as release 1.0's but for the pins' antenna figures | `make views`, `make eco-views`, `make grade-views`, sign-off rebuilt |

The IR figure feeds each rail at every one of its TopMetal1 pin shapes, as the chip's TopMetal2 grid would, and the chip's own drop adds to it. The correction latency is not seen at the ports, so a directed simulation of the RTL measures it, and it meets the limit with no cycle to spare.

## What release 1.1 changed

- Deskew drops a joining lane whose aligned lanes are all lost while none of them holds a marker, counts it as a lost lane, and after a catch-up that released sets while no aligned lane held a marker, refuses first markers for 41 cycles once every aligned lane is lost, counting each refusal as a lost lane. The RTL and test change is the patch `eco/release-1.1.patch`, which make applies to a copy of `rtl/`, `tb/` and `model/`. `rtl/` stays as release 1.0.
- The ECO stage (`eco/eco.tcl`, edit in `eco/deskew_orphan.tcl`) starts from the routed release 1.0 database. It added 174 cells beside deskew (165 of logic, among them eight scan registers and their clock leaf buffer, and 9 buffers at the fanout limit), moved or removed none, and ripped up only the 317 nets that it touched. Sign-off counts 373 nets whose wiring differs from the start, because the router also moved some neighbours, within the goal of 396.
- Scan chain 4 is eight registers longer (1,746 flops). The outline, pins, supply pins, blockages and LEF are unchanged, and the timing models keep every pin and arc (`doc/integration.rst`, section Release 1.1).
- The test change adds the double fault and the review's third-lane case to `+test=marker_parity`, which failed on the earlier RTL, and a lane 3 rejoin ahead to `+test=rejoin`. Run 13 added DR-21, DR-25, lane 0 joining, two more lane orders and the last refused cycle to `+test=marker_parity`. The review's findings are DR-19 to DR-25 in `doc/design_review.rst`.

## What release 1.2 changed

- The RTL, bench and model are release 1.1's. `grade/design.json` describes the grade with `core_clk` at 7.143 ns, and its bench runs pass `+period_ns=7.143`.
- The functional constraints take the core period from `CORE_PERIOD` (8.51 ns unless a grade sets it), and the grade's sign-off configuration sets it for its functional mode. Release 1.0's and 1.1's constraints, layouts and views rebuild unchanged.
- The flow gained two settings that are off for releases 1.0 and 1.1, and `grade/config.mk` sets them with their reasons: a design max transition of 1.0 ns on data nets (`MAX_TRANSITION`), and up to three clock buffers ahead of the registers that take a memory's read data (`MEMORY_READ_ROUNDS`, `flow/read_clock.tcl`), because the tile banks' and the limits table's read access at the slow corner leaves no room at 7.143 ns. The grade is synthesized at its own period. The floorplan, macro places and pins are release 1.0's. Run 16 (`runs/16-grade-layout.rst`) records the baseline and each attempt.
- The grade's views are in `views/grade/`, its generated tables in `doc/generated/grade/`, and its picture is `doc/layout-1.2.png`.
- `make signoff` builds and signs off release 1.0 and then release 1.1 beside release 1.2.

## Closed and open

Closed in release 1.2:

- A layout of release 1.1 for `core_clk` at 140 MHz, with the same outline, pins and pin order, setup and hold met in both modes at both corners, and every physical and timing check of sign-off passed. Its function at 140 MHz keeps the open items below.
- The review of the grade (DR-26 to DR-37) has a row for every finding, and each fault that it showed on the function, but the refusal window (DR-28), has a bench run or a directed run (`grade/review.mk`, run 15).
- Release 1.1's bench now runs the review's cases DR-21 and DR-25, the double fault with lane 0 joining and every lane's refusal, and a marker in the last refused cycle (run 13).

Closed in release 1.1:

- A marker with bad parity in every aligned lane, with every aligned lane lost during a rejoining lane's catch-up, no longer releases sets twice. `+test=marker_parity` makes the fault at the offsets that gave the most repeats on release 1.0 (11 sets) and failed on that RTL.
- The review of the change showed a third lane repeating the early sets after the loss (DR-19), and the bench work showed the same when the joining lane leaves first (DR-25). Both are fixed by the refusal of first markers, and the DR-19 case failed in `+test=marker_parity` before it. The review's corrections of the specification (DR-21 to DR-23) are made.
- Sign-off's mutant draw on release 1.1 left the orphan term of lane 3 without its aligned-lane condition. `+test=marker_parity` now catches it.

Open in release 1.2, listed in `signoff/pending` where sign-off or an own check sees them:

- Deskew's timebase issues 16 ticks every 47 cycles, a tick every 20.98 ns at 7.143 ns, so while no lane is aligned the tags run 19% fast and stay shifted until the next core reset (DR-26). `+test=outage`, `+test=vectors` and `+test=marker_parity` fail at 7.143 ns and pass at 8.51 ns. Sign-off's coverage and mutant checks, and its netlist simulations of those runs, need every run to pass, so they stay open for the grade; the same RTL and bench pass them under release 1.1. `TIMEBASE_PERIOD` of 56 would fix it.
- The silence limit of 4 cycles loses a running lane when two write-pointer changes reach its synchronizer more than 28.47 ns apart (DR-27, `make grade-late-word`, `make grade-silence-jitter`), and the exact 7:2 ratio keeps such a phase for microseconds (DR-31, `make grade-phase-drift`). The refusal window of 41 cycles is 11.71 sample periods, short of 12 (DR-28, not covered by a run). Each realignment adds about 2.5 ticks (`make grade-realign-ticks`), and a 178-tick tile is too short for the flush (DR-34, `make grade-tile-span`). These runs fail as listed misses.
- `core_clk` skew at the slow corner is 0.698 ns over every register and memory clock pin, against the 0.6 ns target, because the read registers must lead their memories by about 0.58 ns or more. A memory read over two core cycles in the RTL would close it (run 16).
- In `+test=marker_parity` at 7.143 ns the bench's trailers fall within 10 samples of its drops, so the bench cannot judge them even with the timebase fixed (DR-30).

Open in release 1.1 and, where it applies, release 1.2:

- After every aligned lane is lost during a catch-up, the position tags of later sets stay shifted until the next core reset, by the sets that left early (11 in `+test=marker_parity`, up to about 24 in the review's cases) or by the sets not yet caught up (DR-24). The losses are counted, the shift itself is not. Release 1.0 has the same shift.
- A lane 13 to 25 samples behind the others repeats up to its lag less 12 sets once the last aligned lane is lost (DR-20). This lies outside the 12 samples that the heads must keep, and no event counts it when the loss is a lane reset.
- Release 1.1 drops or refuses a clean lane in some losses where release 1.0 aligned it correctly, and that lane misses one frame, counted as a lost lane.
- DR-20 and DR-23 were shown by directed simulations of deskew alone, and are not runs of the bench. The bench places a marker in the last refused cycle, with a lane 16 samples behind, but none in the first cycle after it, so a refusal one cycle longer would pass. Within the lane budget the last 6 cycles of the refusal cannot be reached (specification, Deskew).
- The deskew `set_sample` mutant is proved equivalent in functional mode only, so sign-off lists it as the one survivor of the control draw in both releases (19 of 20 caught).
- Sign-off reads the fast-corner hold slack as +0.098 ns in both releases, 2 ps under the 0.1 ns to which the flow repairs. The flow's extraction reads it as +0.100 ns.
- The correction latency meets its limit with no cycle to spare.
- Sign-off did not check metal density or fill, and it treats the SRAMs as black boxes in DRC and LVS. The stricter antenna deck was not run.
- The IR figure assumes that the chip feeds every TopMetal1 strap, and the chip's own drop adds to it.
- Metal5 straps cross only the SRAMs. The core's rails reach the TopMetal1 straps through via stacks, which take vertical tracks under each strap.

## Build and test

    make test       # every testbench run in the simulator
    make ci         # what CI runs: the bench of releases 1.0 and 1.1 in the simulator, the X
                    # and correction-latency checks, the proofs of mutants that no test can
                    # catch, sign-off's lock, design, bench, coverage and mutant checks of
                    # releases 1.0 and 1.1 and its lock, design and bench checks of release 1.2
                    # at 7.143 ns, the flow of releases 1.0 and 1.2 through global placement with
                    # its gates, the floorplan and gate checks and their broken cases,
                    # equivalence of the placed netlists with the RTL with its summary in
                    # build/*/reports/equiv.rpt and its broken cases, and sign-off's early run on
                    # each placed DEF (19 minutes on a clean checkout)
    make signoff    # release 1.0 from a clean checkout to GDS and the views, its sign-off, the
                    # project's own checks and their broken cases and the tables of the
                    # integration notes, then the same for release 1.1 (make eco-signoff),
                    # beside the same for release 1.2 (make grade-signoff);
                    # SIGNOFF_FLAGS=--record renews runs/signoff.csv
    make views      # hand-off views: GDS, LEF, netlist, SPEF per corner, Liberty and SDC per mode and corner, with their checks
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # figure tables of the integration notes, from the layout; RUN_NAME=NN names a recorded run

The flow's stages can also be run one at a time (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Release 1.2 has `make grade-synth`, `grade-place`, `grade-cts`, `grade-groute`, `grade-route`, `grade` (to GDS), `grade-test` (the bench at 7.143 ns), `grade-review` (the review's directed runs), `grade-flow`, `grade-views`, `grade-views-copy`, `grade-checks`, `grade-checks-bad`, `grade-tables`, `grade-picture`, `grade-signoff`, `grade-timing-classes` and `grade-make-TARGET` for any other rule in its build folder. Release 1.1 has its own targets: `make eco-sources` (the patched copy of the RTL, bench and model), `eco-test`, `eco-synth`, `eco` (the change on the routed release 1.0 database), `eco-final`, `eco-views`, `eco-views-copy` (into `views/eco/`), `eco-checks`, `eco-checks-bad`, `eco-tables`, `eco-picture` and `eco-signoff`. Everything is built under `build/`, which is not committed.

## Tools

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`
- OpenROAD and OpenSTA for layout pictures and for reading the views back, KLayout, Verilator, GNU Make, Tcl 8.6 and Python 3
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs

## Repository

| Path | Contents |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model used by the testbench |
| `constraints/` | timing constraints for modes func and shift |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, hold repair and view scripts, and the flow's settings |
| `tools/` | the make include, synthesis script, hooks and notes for the installed tools |
| `scripts/` | the project's own checks and reports |
| `eco/` | release 1.1: the RTL and test patch, the change's make rules, settings and design description, and the ECO stage and its edit |
| `grade/` | release 1.2: its design description, flow settings, make rules and the review's directed runs |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.2, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, generated figure tables and the layout picture |
| `views/` | the committed LEF, timing models and hand-off constraints of release 1.0, generated by `make views-copy`, of release 1.1 in `views/eco/`, by `make eco-views-copy`, and of release 1.2 in `views/grade/`, by `make grade-views-copy` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project, scan and X-check benches |
| `design.json` | the design's description for sign-off |
| `Makefile` | every stage, the tests and the hand-off views |
