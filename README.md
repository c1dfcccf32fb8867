# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

![Layout of kangtega_mpm](doc/layout.png)

This README describes release 1.0 at commit `8026127`. The layout above was built from a clean checkout of that commit with an empty build folder and passed the whole sign-off in run 11 (`runs/11-release.rst`): SIGNOFF PASS, 30 checks passed and none open. The commits after it add only the run's record, the figures and the documents. The project's own checks on the same layout passed, and each rejected its broken case. The outline is frozen at 2,303.52 x 1,451.52 um, HISTORY_DEPTH is 16, and the integration notes (`doc/integration.rst`) give what a chip team needs to place and connect the block.

## Targets

Every figure comes from run 11: the sign-off command's report and the project's own checks on the same routed database. Timing is with extracted parasitics and 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, func, slow / fast corner | 0 or more at `core_clk` 8.51 ns, lanes 25.0 ns | +1.038 / +1.786 ns | sign-off slack |
| Setup slack, shift, slow corner | 0 or more at 40 ns | +1.898 ns | sign-off slack |
| Hold slack, both modes, worst corner (fast) | 0 or more | +0.098 ns | sign-off slack |
| Sustained rate of the lowest lane | 40 MS/s on all four lanes | 40 MS/s | testbench `+test=workload` |
| Samples dropped in the workload | 0 | 0 | testbench `+test=workload` |
| Updates each image accepts | one per core cycle | one per cycle: the accumulate loop closes in one 8.51 ns cycle, with same-pixel updates back to back in `+test=tiles` | sign-off slack, testbench |
| Last sample leaving deskew to its correction word | 8 core cycles at most | 8 on all 19 words | `make check-latency` (RTL) |
| Outline | rectangle, 1.6:1, long side east to west; die at most 3,343,700 um2 | die 2,303.52 x 1,451.52 um (3,343,605 um2), core 2,283.36 x 1,428.84 um (1.598:1) | sign-off placement and goals |
| Starting utilization | 52% | 52.0% at the floorplan, 52.8% placed, 54.1% routed | `make check-utilization` |
| Placed cells | about 31,000 (estimate) | 35,702 placed, 37,822 routed, at HISTORY_DEPTH 16 (the accepted depth nearest the estimate) | flow and sign-off placement |
| Synthesized cells | 62,000 at most | 31,075 | sign-off size |
| SRAMs | nine | nine: four 256x32, four 512x32 two-port, one 512x64 | sign-off macros |
| `core_clk` skew and insertion, slow / fast | 0.6 ns and 2.7 ns at most | 0.328 / 2.209 ns, 0.155 / 0.977 ns | `make check-clocks` |
| Lane clock skew and insertion, worst lane, slow / fast | 0.5 ns and 2.7 ns at most | 0.064 / 0.895 ns, 0.033 / 0.379 ns | `make check-clocks` |
| `core_clk` port groups against their mean, both corners | 0.25 ns at most | 0.014 ns worst | `make check-clocks` |
| Gray pointer bus, bit-to-bit spread, slow / fast | 2.0 ns at most | 0.314 / 0.132 ns | `make check-gray`, `doc/generated/crossings.rst` |
| Gray pointer bus, delay to the first synchronizer, slow / fast | 6.0 ns at most | 0.511 / 0.204 ns | `make check-gray`, `doc/generated/crossings.rst` |
| Lane capture margin, setup / hold, slow / fast | 0 or more | +2.524 / +2.422 ns, +2.536 / +2.721 ns | `make check-gray`, `doc/generated/crossings.rst` |
| Static IR drop per rail | 3% at most | 0.034% (VDD), 0.025% (VSS) | sign-off ir (fed at every TopMetal1 pin shape) |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | no wire above Metal5 but the grid | sign-off routing |
| DRC and LVS | clean, no waiver | 0 and clean | sign-off drc, lvs |
| Scan shift through every chain | every bit | 8 chains, 8,197 flops, 8,709 bits | `make check-scan` |
| Hand-off views | GDS, LEF, per-mode constraints, timing model | all built; models and constraints for func and shift at three corners, within 2.2 ps of the block | `make views`, sign-off rebuilt |

The IR figure feeds each rail at every one of its TopMetal1 pin shapes, as the chip's TopMetal2 grid would, and the chip's own drop adds to it. The correction latency is not seen at the ports, so a directed simulation of the RTL measures it, and it meets the limit with no cycle to spare.

## Closed and open

Closed in release 1.0:

- The outline is frozen as settings, and the floorplan stops on a netlist that no longer fits it.
- A lane that rejoins up to 12 samples ahead of the aligned lanes loses no sample (DR-17), and a lane whose marker is missing from every aligned lane is dropped and counted instead of slipping the tags (DR-18). Both have testbench runs that failed on the earlier RTL.
- The two mutants that survived run 06 have a test (field correction) and an equivalence proof (deskew, functional mode).
- The four-state check after reset also runs on the routed netlist, and the equivalence summary counts every compare point.
- A hold repair on the routed layout holds the fast-corner hold slack at the flow's 0.1 ns margin.
- The hand-off views cover both modes at three corners, with standalone constraints, and each model is checked against the block.

Open:

- The deskew `set_sample` mutant is proved equivalent in functional mode only, so sign-off lists it as the one survivor of the control draw (19 of 20 caught).
- A marker with bad parity in every aligned lane, together with every aligned lane being lost during a rejoining lane's catch-up, can release up to about 12 sets twice (specification, Known limitations). Each lost lane is counted.
- Sign-off reads the fast-corner hold slack as +0.098 ns, 2 ps under the 0.1 ns to which the flow repairs. The flow's extraction reads it as +0.100 ns.
- The correction latency meets its limit with no cycle to spare.
- Sign-off did not check metal density or fill, and it treats the SRAMs as black boxes in DRC and LVS. The stricter antenna deck was not run.
- The IR figure assumes that the chip feeds every TopMetal1 strap, and the chip's own drop adds to it.
- Metal5 straps cross only the SRAMs. The core's rails reach the TopMetal1 straps through via stacks, which take vertical tracks under each strap.

## Build and test

    make test       # every testbench run in the simulator
    make ci         # what CI runs: the bench in the simulator, the X and correction-latency
                    # checks, the proofs of mutants that no test can catch, sign-off's lock,
                    # design, bench, coverage and mutant checks, the flow through global
                    # placement with its gates, the floorplan and gate checks and their broken
                    # cases, equivalence of the placed netlist with the RTL with its summary in
                    # build/kangtega_mpm/reports/equiv.rpt and its broken cases, and sign-off's
                    # early run on the placed DEF (about 17 minutes on a clean checkout)
    make signoff    # every stage from a clean checkout to GDS and the views, then sign-off, the
                    # project's own checks and their broken cases, and the tables of the
                    # integration notes; SIGNOFF_FLAGS=--record renews runs/signoff.csv
    make views      # hand-off views: GDS, LEF, netlist, SPEF per corner, Liberty and SDC per mode and corner, with their checks
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # figure tables of the integration notes, from the layout; RUN_NAME=NN names a recorded run

The flow's stages can also be run one at a time (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Everything is built under `build/`, which is not committed.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, generated figure tables and the layout picture |
| `views/` | the committed LEF, timing models and hand-off constraints, generated by `make views-copy` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project, scan and X-check benches |
| `design.json` | the design's description for sign-off |
| `Makefile` | every stage, the tests and the hand-off views |
