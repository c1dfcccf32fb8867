# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

![Layout of kangtega_mpm](doc/layout.png)

The layout above passed the whole sign-off run (SIGNOFF PASS, run 06 in `runs/`, on commit `8d51bae`). The RTL is frozen at commit `fd2ede8`, with HISTORY_DEPTH 16 and an outline of 2,303.5 x 1,451.5 um (core 2,283.4 x 1,428.8 um); a later RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures come from run 06 (commit `8d51bae`): the sign-off command's report and the project's own checks on the same routed database. Timing is with extracted parasitics and 5% OCV.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, func, slow / fast corner | 0 or more at `core_clk` 8.51 ns, lanes 25.0 ns | +1.040 / +1.780 ns | sign-off slack |
| Setup slack, shift, slow corner | 0 or more at 40 ns | +1.319 ns | sign-off slack |
| Hold slack, both modes, worst corner (fast) | 0 or more | +0.047 ns | sign-off slack |
| Sustained rate of the lowest lane | 40 MS/s or more | 40 MS/s | testbench `+test=workload` |
| Samples dropped in the workload | 0 | 0 | testbench `+test=workload` |
| Last sample leaving deskew to its correction word | 8 core cycles at most | 8 on all 19 words | `make check-latency` (RTL) |
| Outline, core | 1.6:1, long side east to west | 2,283.4 x 1,428.8 um (1.598:1) | sign-off placement |
| Starting utilization | 52% | 52.7% placed, 54.0% routed | `make check-utilization` |
| Placed cells (planned about 31,000) | | 35,329 placed, 37,468 routed | flow and sign-off placement |
| Synthesized cells | 62,000 at most | 30,710 | sign-off size |
| `core_clk` skew and insertion, slow / fast | 0.6 ns and 2.7 ns at most | 0.310 / 2.188 ns, 0.126 / 0.917 ns | `make check-clocks` |
| Lane clock skew and insertion, worst lane, slow | 0.5 ns and 2.7 ns at most | 0.096 / 0.916 ns | `make check-clocks` |
| `core_clk` port groups against their mean, both corners | 0.25 ns at most | 0.045 ns worst | `make check-clocks` |
| Gray pointer bus, bit-to-bit spread, slow / fast | 2.0 ns at most | 0.300 / 0.120 ns | `make check-gray` |
| Gray pointer bus, delay to the first synchronizer, slow / fast | 6.0 ns at most | 0.508 / 0.202 ns | `make check-gray` |
| Lane capture margin, setup / hold, slow corner | 0 or more | +2.465 / +2.430 ns | `make check-gray` |
| Static IR drop per rail | 3% at most | 0.027% | sign-off ir (fed at every TopMetal1 pin shape) |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | | no wire above Metal5 but the grid | sign-off routing |
| DRC and LVS | clean, no waiver | 0 and clean | sign-off drc, lvs |
| Scan shift through every chain | every bit | 8 chains, 8,184 flops, 8,696 bits | `make check-scan` |

The IR figure feeds each rail at every one of its TopMetal1 pin shapes, as the chip's TopMetal2 grid would; the chip's own drop must be added to it. The correction latency is not seen at the ports, so the testbench does not measure it; a directed simulation of the RTL measures it instead, and it meets the limit with no cycle to spare.

## Build and test

    make test       # every testbench run in the simulator
    make ci         # what CI runs: the bench in the simulator, the X and correction-latency
                    # checks, the proofs of mutants that no test can catch, sign-off's lock,
                    # design, bench, coverage and mutant checks, the flow through global
                    # placement with its gates, the floorplan and gate checks and their broken
                    # cases, equivalence of the placed netlist with the RTL with its summary in
                    # build/kangtega_mpm/reports/equiv.rpt and its broken cases, and sign-off's
                    # early run on the placed DEF
    make signoff    # every stage from a clean checkout to GDS, then sign-off and the project's own checks
    make views      # hand-off views: GDS, LEF, netlist, SPEF per corner, Liberty and SDC per mode and corner
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # figure tables of the integration notes, from the layout; RUN_NAME=NN names a recorded run

The flow's stages can also be run one at a time (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Everything is built under `build/`, which is not committed.

## Tools

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`
- OpenROAD for layout pictures, KLayout, Verilator, GNU Make, Tcl 8.6 and Python 3
- the synthesis, place-and-route, simulation and equivalence tools listed in `tools/README.rst`, with their versions and the step each one runs

## Repository

| Path | Contents |
|---|---|
| `rtl/` | synthesizable RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model used by the testbench |
| `constraints/` | timing constraints for modes func and shift |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts, and the flow's settings |
| `tools/` | the make include, synthesis script and notes for the installed tools |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `views/` | the committed LEF, timing models and hand-off constraints, generated by `make views-copy` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project, scan and X-check benches |
| `design.json` | the design's description for sign-off |
| `Makefile` | every stage, the tests and the hand-off views |
