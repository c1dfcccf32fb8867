# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

![Layout of kangtega_mpm](doc/layout.png)

This README describes release 1.1 at commit `25f24ea`, from which run 12 built both layouts. The commits after it add a make rule for the README's picture, the run's record, its figures, the picture and the documents. Release 1.1 is release 1.0 with one functional change in deskew, made as an engineering change (ECO) on the routed release 1.0 layout: a rejoining lane whose aligned lanes are all lost while none of them holds its frame marker is dropped, and first markers are then refused for 41 cycles, so that no sample set leaves deskew twice after a marker with bad parity in every aligned lane (the specification's Deskew section). Both releases were built from a clean checkout of that commit with an empty build folder and passed the whole sign-off in run 12 (`runs/12-release-1.1.rst`): SIGNOFF PASS for release 1.0 (`signoff/kangtega_mpm.toml`, 30 checks passed) and for release 1.1 (`signoff/kangtega_mpm_eco.toml`, 31 checks passed), none open. The project's own checks passed on both layouts and each rejected its broken case. The layout above is release 1.1. Its outline, pins and LEF are those of release 1.0, and its timing models keep every pin and arc (`doc/integration.rst`, section Release 1.1). Release 1.0 can still be rebuilt and signed off as it was.

Release 1.1's bench gained six steps in `+test=marker_parity` at commit `034a85b` (`runs/13-release-1.1-bench.rst`): the review's DR-21 and DR-25, the double fault with lane 0 joining, two more lane orders of DR-19 so that every lane is refused in one step, and a marker in the last refused cycle. Only the test part of `eco/release-1.1.patch` and a comment of the ECO edit changed, so no layout changed and run 12's figures stand.

## Targets

Every figure comes from run 12: the sign-off command's report and the project's own checks on each routed database. Timing is with extracted parasitics and 5% OCV. Release 1.0's figures equal those of its first sign-off, run 11.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup slack, func, slow / fast corner | 0 or more at `core_clk` 8.51 ns, lanes 25.0 ns | +1.038 / +1.786 ns | +1.038 / +1.786 ns | sign-off slack |
| Setup slack, shift, slow corner | 0 or more at 40 ns | +1.898 ns | +1.897 ns | sign-off slack |
| Hold slack, both modes, worst corner (fast) | 0 or more | +0.098 ns | +0.098 ns | sign-off slack |
| Sustained rate of the lowest lane | 40 MS/s on all four lanes | 40 MS/s | 40 MS/s | testbench `+test=workload` |
| Samples dropped in the workload | 0 | 0 | 0 | testbench `+test=workload` |
| Updates each image accepts | one per core cycle | one per cycle: the accumulate loop closes in one 8.51 ns cycle, with same-pixel updates back to back in `+test=tiles` | the same | sign-off slack, testbench |
| Last sample leaving deskew to its correction word | 8 core cycles at most | 8 on all 19 words | 8 on all 19 words | `make check-latency` (RTL) |
| Outline | rectangle, 1.6:1, long side east to west; die at most 3,343,700 um2 | die 2,303.52 x 1,451.52 um (3,343,605 um2), core 2,283.36 x 1,428.84 um (1.598:1) | the same, held by the frozen check | sign-off placement, goals and frozen |
| Starting utilization | 52% | 52.0% at the floorplan, 52.8% placed, 54.1% routed | 54.2% routed | `make check-utilization` |
| Placed cells | about 31,000 (estimate) | 35,702 placed, 37,822 routed, at HISTORY_DEPTH 16 (the accepted depth nearest the estimate) | 37,996 routed | flow and sign-off placement |
| Synthesized cells | 62,000 at most | 31,075 | 31,069 (the changed RTL, resynthesized as the equivalence reference) | sign-off size |
| SRAMs | nine | nine: four 256x32, four 512x32 two-port, one 512x64 | the same | sign-off macros |
| ECO: cells added, moved, nets routed again | goals of the change: 177, 0, 396 at most | - | 174, 0, 373 | sign-off frozen and goals |
| `core_clk` skew and insertion, slow / fast | 0.6 ns and 2.7 ns at most | 0.328 / 2.209 ns, 0.155 / 0.977 ns | the same | `make check-clocks` |
| Lane clock skew and insertion, worst lane, slow / fast | 0.5 ns and 2.7 ns at most | 0.064 / 0.895 ns, 0.033 / 0.379 ns | the same | `make check-clocks` |
| `core_clk` port groups against their mean, both corners | 0.25 ns at most | 0.014 ns worst | the same | `make check-clocks` |
| Gray pointer bus, bit-to-bit spread, slow / fast | 2.0 ns at most | 0.314 / 0.132 ns | the same | `make check-gray`, `doc/generated/crossings.rst` |
| Gray pointer bus, delay to the first synchronizer, slow / fast | 6.0 ns at most | 0.511 / 0.204 ns | the same | `make check-gray`, `doc/generated/crossings.rst` |
| Lane capture margin, setup / hold, slow / fast | 0 or more | +2.524 / +2.422 ns, +2.536 / +2.721 ns | the same | `make check-gray`, `doc/generated/crossings.rst` |
| Static IR drop per rail | 3% at most | 0.034% (VDD), 0.025% (VSS) | 0.034% worst rail | sign-off ir (fed at every TopMetal1 pin shape) |
| Power on the workload | (a figure, no limit) | 33.4 mW | 33.5 mW | sign-off power |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | no wire above Metal5 but the grid | the same | sign-off routing |
| DRC and LVS | clean, no waiver | 0 and clean | 0 and clean | sign-off drc, lvs |
| Scan shift through every chain | every bit | 8 chains, 8,197 flops, 8,709 bits | 8 chains, 8,205 flops, 8,717 bits (chain 4 eight flops longer) | `make check-scan` |
| Hand-off views | GDS, LEF, per-mode constraints, timing model | all built; models and constraints for func and shift at three corners, within 2.2 ps of the block | all built, in `views/eco/`, each model within 2.2 ps of the block; the same pins and arcs as release 1.0, figures within 6.0 ps of them | `make views`, `make eco-views`, sign-off rebuilt |

The IR figure feeds each rail at every one of its TopMetal1 pin shapes, as the chip's TopMetal2 grid would, and the chip's own drop adds to it. The correction latency is not seen at the ports, so a directed simulation of the RTL measures it, and it meets the limit with no cycle to spare.

## What release 1.1 changed

- Deskew drops a joining lane whose aligned lanes are all lost while none of them holds a marker, counts it as a lost lane, and after a catch-up that released sets while no aligned lane held a marker, refuses first markers for 41 cycles once every aligned lane is lost, counting each refusal as a lost lane. The RTL and test change is the patch `eco/release-1.1.patch`, which make applies to a copy of `rtl/`, `tb/` and `model/`. `rtl/` stays as release 1.0.
- The ECO stage (`eco/eco.tcl`, edit in `eco/deskew_orphan.tcl`) starts from the routed release 1.0 database. It added 174 cells beside deskew (165 of logic, among them eight scan registers and their clock leaf buffer, and 9 buffers at the fanout limit), moved or removed none, and ripped up only the 317 nets that it touched. Sign-off counts 373 nets whose wiring differs from the start, because the router also moved some neighbours, within the goal of 396.
- Scan chain 4 is eight registers longer (1,746 flops). The outline, pins, supply pins, blockages and LEF are unchanged, and the timing models keep every pin and arc (`doc/integration.rst`, section Release 1.1).
- The test change adds the double fault and the review's third-lane case to `+test=marker_parity`, which failed on the earlier RTL, and a lane 3 rejoin ahead to `+test=rejoin`. Run 13 added DR-21, DR-25, lane 0 joining, two more lane orders and the last refused cycle to `+test=marker_parity`. The review's findings are DR-19 to DR-25 in `doc/design_review.rst`.

## Closed and open

Closed in release 1.1:

- A marker with bad parity in every aligned lane, with every aligned lane lost during a rejoining lane's catch-up, no longer releases sets twice. `+test=marker_parity` makes the fault at the offsets that gave the most repeats on release 1.0 (11 sets) and failed on that RTL.
- The review of the change showed a third lane repeating the early sets after the loss (DR-19), and the bench work showed the same when the joining lane leaves first (DR-25). Both are fixed by the refusal of first markers, and the DR-19 case failed in `+test=marker_parity` before it. The review's corrections of the specification (DR-21 to DR-23) are made.
- Sign-off's mutant draw on release 1.1 left the orphan term of lane 3 without its aligned-lane condition. `+test=marker_parity` now catches it.

Open:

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
    make ci         # what CI runs: the bench of both releases in the simulator, the X and
                    # correction-latency checks, the proofs of mutants that no test can catch,
                    # sign-off's lock, design, bench, coverage and mutant checks of both
                    # releases, the flow through global placement with its gates, the floorplan
                    # and gate checks and their broken cases, equivalence of the placed netlist
                    # with the RTL with its summary in build/kangtega_mpm/reports/equiv.rpt and
                    # its broken cases, and sign-off's early run on the placed DEF (16 minutes
                    # on a clean checkout)
    make signoff    # release 1.0 from a clean checkout to GDS and the views, its sign-off, the
                    # project's own checks and their broken cases and the tables of the
                    # integration notes, then the same for release 1.1 (make eco-signoff);
                    # SIGNOFF_FLAGS=--record renews runs/signoff.csv
    make views      # hand-off views: GDS, LEF, netlist, SPEF per corner, Liberty and SDC per mode and corner, with their checks
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # figure tables of the integration notes, from the layout; RUN_NAME=NN names a recorded run

The flow's stages can also be run one at a time (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Release 1.1 has its own targets: `make eco-sources` (the patched copy of the RTL, bench and model), `eco-test`, `eco-synth`, `eco` (the change on the routed release 1.0 database), `eco-final`, `eco-views`, `eco-views-copy` (into `views/eco/`), `eco-checks`, `eco-checks-bad`, `eco-tables`, `eco-picture` and `eco-signoff`. Everything is built under `build/`, which is not committed.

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
| `signoff/` | sign-off configurations of release 1.0 and release 1.1, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, generated figure tables and the layout picture |
| `views/` | the committed LEF, timing models and hand-off constraints of release 1.0, generated by `make views-copy`, and of release 1.1 in `views/eco/`, by `make eco-views-copy` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project, scan and X-check benches |
| `design.json` | the design's description for sign-off |
| `Makefile` | every stage, the tests and the hand-off views |
