# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

![Layout of kangtega_mpm, release 1.1](doc/layout.png)

This README describes release 1.6 at commit `3878f26`. Run 31 built the layouts of releases 1.0, 1.1, 1.3, 1.4 and 1.5 on commit `4825791` and signed each off, and release 1.6's layout and sign-off on `3878f26`, whose changes to the build touch release 1.6 alone. Release 1.1 is release 1.0 with one functional change in deskew, made as an engineering change (ECO) on the routed release 1.0 layout: a rejoining lane whose aligned lanes are all lost while none of them holds its frame marker is dropped, and first markers are then refused for 41 cycles, so that no sample set leaves deskew twice after a marker with bad parity in every aligned lane (the specification's Deskew section). Release 1.3 is the 140 MHz grade of release 1.1: the same function, with deskew's cycle-counted constants derived from the stated core period, laid out for `core_clk` at 7.143 ns inside release 1.0's outline and pins (the specification's Release 1.3 speed grade section). It replaces release 1.2. Release 1.4 (`kangtega_mpm_140_split`) is a derivative of release 1.3 beside it, with 256-word memories in a larger outline of its own (the specification's Release 1.4 section). Release 1.5 (`kangtega_mpm_spare`) is release 1.1's routed layout with 81 groups of spare cells, so that a later change costs metal masks alone, and release 1.6 (`kangtega_mpm_metal`) is a change of deskew's timebase made in metal and via alone on 45 of those spares, so that the position tags after a loss during a catch-up keep to schedule (the specification's Releases 1.5 and 1.6 section, `doc/integration.rst`). The picture above is release 1.1, `doc/layout-1.3.png` is release 1.3, `doc/layout-1.4.png` is release 1.4, `doc/layout-1.5.png` is release 1.5 with its spare groups marked and `doc/layout-1.6.png` is release 1.6 with its edited nets marked as well:

![Layout of kangtega_mpm_140_split, release 1.4](doc/layout-1.4.png)

Run 31 (`runs/31-release-1.6.rst`) built the six layouts from a clean checkout with an empty build folder, in three parts, and ran the whole sign-off of each: SIGNOFF PASS for release 1.0 (`signoff/kangtega_mpm.toml`), release 1.1 (`signoff/kangtega_mpm_eco.toml`), release 1.3 (`signoff/kangtega_mpm_140.toml`), release 1.4 (`signoff/kangtega_mpm_140_split.toml`), release 1.5 (`signoff/kangtega_mpm_spare.toml`) and release 1.6 (`signoff/kangtega_mpm_metal.toml`). The project's own checks passed on every layout and each rejected its broken case, except the own clock check on release 1.3, whose `core_clk` skew of 0.719 ns is over the 0.6 ns target and listed in `signoff/pending`.

Release 1.2 stays buildable from its release commit: `git worktree add ../kangtega-1.2 71b1b3c && make -C ../kangtega-1.2 grade` builds its layout, and `make -C ../kangtega-1.2 grade-signoff` signs it off (run 17, `runs/17-release-1.2.rst`).

## Targets

Every figure comes from the release runs: the sign-off command's report and the project's own checks on each routed database, run 25 for releases 1.0 to 1.4, run 29 for release 1.5 and run 31 for release 1.6. Run 31 built the same DEF for releases 1.0 to 1.5 and found their figures within the record. Timing is with extracted parasitics and 5% OCV. The figures of releases 1.0 and 1.1 equal those of run 12, and those of release 1.3 those of runs 21 and 22.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.3 (140 MHz) | Release 1.4 (140 MHz, split) | Release 1.5 (spares) | Release 1.6 (metal edit) | Source |
|---|---|---|---|---|---|---|---|---|
| `core_clk` period | 8.51 ns (1.0, 1.1), 7.143 ns (1.3, 1.4) | 8.51 ns | 8.51 ns | 7.143 ns | 7.143 ns | 8.51 ns | 8.51 ns | sign-off goals |
| Setup slack, func, slow / fast corner | 0 or more, lanes at 25.0 ns | +1.038 / +1.786 ns | +1.038 / +1.786 ns | +0.090 / +1.680 ns | +0.494 / +1.769 ns | +1.026 / +1.786 ns | +1.026 / +1.786 ns | sign-off slack |
| Setup slack, shift, slow corner | 0 or more at 40 ns | +1.898 ns | +1.897 ns | +1.192 ns | +1.201 ns | +0.874 ns (recovery of `core_rst_n` at a far spare group) | +0.874 ns (as release 1.5) | sign-off slack |
| Hold slack, both modes, worst corner (fast) | 0 or more | +0.098 ns | +0.098 ns | +0.094 ns | +0.097 ns | +0.099 ns | +0.098 ns | sign-off slack |
| Sustained rate of the lowest lane | 40 MS/s on all four lanes | 40 MS/s | 40 MS/s | 40 MS/s | 40 MS/s | 40 MS/s | 40 MS/s | testbench `+test=workload` |
| Samples dropped in the workload | 0 | 0 | 0 | 0 | 0 | 0 | 0 | testbench `+test=workload` |
| Testbench runs that pass | every run | 12 of 12 | 12 of 12 | 12 of 12 at 7.143 ns | 12 of 12 and the 3 of the second bench, at 7.143 ns | 12 of 12 | 12 of 12 and `catch_up_loss` in the second bench | sign-off bench |
| Coverage, lines / branches | 90% | 99.4% / 97.6% | 99.4% / 97.6% | 99.4% / 97.6% | 99.5% / 97.7% | 99.4% / 97.6% | 99.5% / 97.8% | sign-off coverage |
| Mutants caught, general / control draw | 85% / 70% | 100% / 95% (the `set_sample` mutant, proved equal in functional mode) | 100% / 95% (`make signoff` only) | 100% / 95% (run 22; 96.7% / 95% in run 21, before the saturation step) | 96.7% / 95% (the hold of the split banks' half select, which the ports cannot show and the wrapper check rejects, and `set_sample`) | 100% / 95% (`set_sample`) | 100% / 95% (`set_sample`) | sign-off mutants |
| Updates each image accepts | one per core cycle | one per cycle: the accumulate loop closes in one cycle, with same-pixel updates back to back in `+test=tiles` | the same | the same, at 7.143 ns | the same, at 7.143 ns | the same | the same | sign-off slack, testbench |
| Last sample leaving deskew to its correction word | 8 core cycles at most | 8 on all 19 words | 8 on all 19 words | 8 on all 19 words (57.1 ns) | 8 on all 19 words (57.1 ns) | 8 on all 19 words (release 1.1's RTL) | 8 on all 19 words | `make check-latency` (RTL) |
| Outline | rectangle, 1.6:1, long side east to west; die at most 3,343,700 um2 | die 2,303.52 x 1,451.52 um (3,343,605 um2), core 2,283.36 x 1,428.84 um (1.598:1) | the same, held by the frozen check | the same, held by the frozen check with the pins and their order | its own at RTL freeze: die 2,452.32 x 1,546.02 um (3,791,336 um2, ceiling 3,900,000), core 2,432.16 x 1,523.34 um (1.597:1); ports and pin order held by the frozen check | release 1.1's, held by the frozen check | release 1.5's, held by the frozen check with the base layers, pins and pin order | sign-off placement, goals and frozen |
| Starting utilization | 52% | 52.0% at the floorplan, 52.8% placed, 54.1% routed | 54.2% routed | 52.2% at the floorplan, 53.2% placed, 54.7% routed (reported, not tuned) | 51.9% at the floorplan, 53.2% placed, 54.5% routed | 54.9% routed | 54.9% routed | `make check-utilization` |
| Placed cells | about 31,000 (estimate) | 35,702 placed, 37,822 routed, at HISTORY_DEPTH 16 (the accepted depth nearest the estimate) | 37,996 routed | 37,088 placed, 39,477 routed | 39,122 placed, 41,860 routed | 39,383 routed | 39,383 routed (release 1.5's cells) | flow and sign-off placement |
| Synthesized cells | 62,000 at most | 31,075 | 31,069 (the changed RTL, resynthesized as the equivalence reference) | 31,573 (synthesized at 7.143 ns) | 32,029 (at 7.143 ns) | 31,069 (release 1.1's netlist, the equivalence reference) | 31,125 (the changed RTL, resynthesized as the equivalence reference) | sign-off size |
| Cell area | (a figure) | 815,605 um2 | 818,039 um2 | 833,049 um2 | 866,312 um2 | 841,731 um2 | 841,731 um2 | sign-off placement |
| SRAMs | nine | nine: four 256x32, four 512x32 two-port, one 512x64 | the same | the same, at release 1.0's places | 14: four 256x32, eight 256x32 two-port, two 256x64 | the same as release 1.1 | the same as release 1.1 | sign-off macros |
| ECO: cells added, moved, nets routed again | goals of the change: 177, 0, 396 at most | - | 174, 0, 373 | - | - | spares: 1,306 added by sign-off's count, 0 moved, 1,005 nets routed again (goals 1,400, 0, 1,013) | metal edit: 0 added, removed, resized or moved; 45 spares rewired, 94 pins moved; 95 nets routed again by sign-off's count, 89 by the stage's (goals 0 added, removed, resized) | sign-off frozen and goals |
| `core_clk` skew and insertion, slow / fast | 0.6 ns and 2.7 ns at most | 0.328 / 2.209 ns, 0.155 / 0.977 ns | the same | 0.719 / 2.551 ns (skew over the target, listed), 0.309 / 1.115 ns | 0.400 / 2.416 ns, 0.163 / 1.061 ns | 0.425 / 2.309 ns, 0.171 / 0.993 ns | 0.426 / 2.306 ns, 0.171 / 0.992 ns | `make check-clocks` |
| Lane clock skew and insertion, worst lane, slow / fast | 0.5 ns and 2.7 ns at most | 0.064 / 0.895 ns, 0.033 / 0.379 ns | the same | 0.059 / 1.229 ns, 0.030 / 0.541 ns | 0.070 / 1.019 ns, 0.029 / 0.445 ns | 0.064 / 0.895 ns, 0.033 / 0.379 ns | 0.064 / 0.895 ns, 0.033 / 0.379 ns | `make check-clocks` |
| `core_clk` port groups against their mean, both corners | 0.25 ns at most | 0.014 ns worst | the same | 0.054 ns worst | 0.058 ns worst | 0.033 ns worst | 0.030 ns worst | `make check-clocks` |
| Gray pointer bus, bit-to-bit spread, slow / fast | 2.0 ns at most | 0.314 / 0.132 ns | the same | 0.434 / 0.170 ns | 0.336 / 0.141 ns | 0.337 / 0.144 ns | 0.337 / 0.144 ns | `make check-gray` |
| Gray pointer bus, delay to the first synchronizer, slow / fast | 6.0 ns at most | 0.511 / 0.204 ns | the same | 0.563 / 0.220 ns | 0.545 / 0.216 ns | 0.537 / 0.213 ns | 0.539 / 0.213 ns | `make check-gray` |
| Lane capture margin, setup / hold, slow / fast | 0 or more | +2.524 / +2.422 ns, +2.536 / +2.721 ns | the same | +2.650 / +2.085 ns, +2.570 / +2.552 ns | +2.625 / +2.326 ns, +2.568 / +2.670 ns | +2.527 / +2.421 ns, +2.538 / +2.721 ns | +2.527 / +2.421 ns, +2.538 / +2.721 ns | `make check-gray` |
| Static IR drop per rail | 3% at most | 0.034% (VDD), 0.025% (VSS) | 0.034% worst rail | 0.046% worst rail | 0.051% worst rail | 0.034% worst rail | 0.034% worst rail | sign-off ir (fed at every TopMetal1 pin shape) |
| Power on the workload | (a figure, no limit) | 33.4 mW | 33.5 mW | 37.3 mW | 38.6 mW | 35.2 mW (clock 8.9 mW) | 35.3 mW (clock 9.0 mW) | sign-off power |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | no wire above Metal5 but the grid | the same | the same | the same | the same | the same; the edit rewired Metal1 to Metal5 and Via1 to Via4 | sign-off routing |
| DRC and LVS | clean, no waiver | 0 and clean | 0 and clean | 0 and clean | 0 and clean | 0 and clean | 0 and clean | sign-off drc, lvs |
| Scan shift through every chain | every bit | 8 chains, 8,197 flops, 8,709 bits | 8 chains, 8,205 flops, 8,717 bits (chain 4 eight flops longer) | 8 chains, 8,202 flops, 8,714 bits, stitched anew | 8 chains, 8,404 flops, 8,916 bits | 8 chains, 8,367 flops, 8,879 bits (chains 4 to 7 longer by 48, 30, 30 and 54) | 8 chains, 8,367 flops, 8,879 bits (release 1.5's chains) | `make check-scan` |
| Hand-off views | GDS, LEF, per-mode constraints, timing model | all built; models and constraints for func and shift at three corners, within 2.2 ps of the block | all built, in `views/eco/`; the same pins and arcs as release 1.0, figures within 6.0 ps of them | all built, in `views/grade/`, each model within 3.0 ps of the block; LEF as release 1.0's but for the pins' antenna figures | all built, in `views/split/`, each model within 6.8 ps of the block | all built, in `views/spare/`; LEF as release 1.1's | all built, in `views/metal/`, each model within 2.1 ps of the block; LEF as release 1.5's | `make views`, `make eco-views`, `make grade-views`, `make split-views`, sign-off rebuilt |

The IR figure feeds each rail at every one of its TopMetal1 pin shapes, as the chip's TopMetal2 grid would, and the chip's own drop adds to it. The correction latency is not seen at the ports, so a directed simulation of the RTL measures it, and it meets the limit with no cycle to spare.

## What release 1.1 changed

- Deskew drops a joining lane whose aligned lanes are all lost while none of them holds a marker, counts it as a lost lane, and after a catch-up that released sets while no aligned lane held a marker, refuses first markers for 41 cycles once every aligned lane is lost, counting each refusal as a lost lane. The RTL and test change is the patch `eco/release-1.1.patch`, which make applies to a copy of `rtl/`, `tb/` and `model/`. `rtl/` stays as release 1.0.
- The ECO stage (`eco/eco.tcl`, edit in `eco/deskew_orphan.tcl`) starts from the routed release 1.0 database. It added 174 cells beside deskew (165 of logic, among them eight scan registers and their clock leaf buffer, and 9 buffers at the fanout limit), moved or removed none, and ripped up only the 317 nets that it touched. Sign-off counts 373 nets whose wiring differs from the start, because the router also moved some neighbours, within the goal of 396.
- Scan chain 4 is eight registers longer (1,746 flops). The outline, pins, supply pins, blockages and LEF are unchanged, and the timing models keep every pin and arc (`doc/integration.rst`, section Release 1.1).
- The test change adds the double fault and the review's third-lane case to `+test=marker_parity`, which failed on the earlier RTL, and a lane 3 rejoin ahead to `+test=rejoin`. Run 13 added DR-21, DR-25, lane 0 joining, two more lane orders and the last refused cycle to `+test=marker_parity`. The review's findings are DR-19 to DR-25 in `doc/design_review.rst`.

## What release 1.3 changed

- Deskew's silence limit, refusal of first markers and timebase are derived at elaboration from one stated core period, the macro `KANGTEGA_CORE_PERIOD_PS` in picoseconds (4, 40 and 47 at the default 8.51 ns, 5, 48 and 56 at 7.143 ns). The RTL and test change is the patch `grade/release-1.3.patch`, which make applies after `eco/release-1.1.patch` to a copy of `rtl/`, `tb/` and `model/`. `rtl/` stays as release 1.0, and release 1.1's patch is unchanged.
- Without the macro, release 1.3's RTL is proven equivalent to release 1.1's synthesized netlist (2,790 of 2,790 points, `make grade-equiv-release-1.1`), and release 1.1's bench passes on it. `grade/design.json` states 7143, and synthesis, simulation and equivalence take the macro from the design description (`RTL_DEFINES`). `make grade-constants` checks that the clock, the macro and every bench run state the same period and that the elaborated constants equal the specification's table.
- The bench and model take their period-dependent figures from the period and the constants from the specification's table, `+test=marker_parity` places its steps from the period, and three steps sweep a lane 12 to 12.75 samples behind across one sample period for DR-28 (run 18). The changed bench passes on release 1.1's RTL at 8.51 ns (`make grade-bench-eco`) and still fails on release 1.0's in the double-release cases (`make grade-bench-release-bad`). The review's directed runs use release 1.3's RTL at each run's own period (run 19).
- The layout is release 1.2's flow, which synthesizes at the grade's period, holds data slews to 1.0 ns (`MAX_TRANSITION`) and clocks the memories' read registers up to three buffers later than the tree (`MEMORY_READ_ROUNDS`, `flow/read_clock.tcl`), with three more settings in `grade/config.mk`, each off for releases 1.0 and 1.1: the rows of the gap between the upper field-correction banks are removed (`ROW_CUTS`), Metal4's global-route reserve is 0.1 (`ROUTE_LAYER_ADJUSTMENTS`), and repair on the global routes keeps 15% of each capacitance limit in hand (`REPAIR_CAP_MARGIN`). Run 20 (`runs/20-grade-layout-1.3.rst`) records each attempt. The flow can also build the read registers' lead into the tree (`MEMORY_READ_LEAD`, `make grade-lead-attempt`), which release 1.3 does not use.
- The LEF differs from release 1.0's in the pins' antenna figures and in one VSS TopMetal1 shape fewer, the strap segment over the rows removed from the gap (x 941.28 to 945.28 um, y 759.15 to 964.53 um).
- The grade's views in `views/grade/`, its generated tables in `doc/generated/grade/` and its picture `doc/layout-1.3.png` are release 1.3's.

## What release 1.4 changed

- Release 1.4 (`kangtega_mpm_140_split`) is a derivative of release 1.3 beside it, not a replacement. Each 512-word tile bank is two 256-word two-port halves selected by bit 8 of the pixel index, and the 512x64 limits table is two 256x64 halves with the two words of a region in one half: 14 SRAMs. Each half is enabled only when addressed, its read data is registered at the macro, and a registered half select picks the read register after them, so the wrappers keep release 1.3's ports. The RTL and test change is the patch `split/release-1.4.patch`, which make applies after release 1.1's and release 1.3's patches. `rtl/` and both earlier patches are unchanged.
- The 256-word macros read in 5.34 and 5.23 ns at the slow corner, against 6.63 and 6.49 ns, which leaves 0.99 and 1.10 ns of each 7.143 ns cycle for wire, skew and clock variation (`make split-access-times`). One balanced `core_clk` tree then serves every register and memory clock pin, with no read lead (`MEMORY_READ_ROUNDS` 0).
- The outline is set from the synthesized cells at 52% and 1.6:1: a die of 2,452.32 x 1,546.02 um (3.79 mm2). Each image's four halves stand as a 2 x 2 block around one channel in the north-east, and the limits halves and the field-correction cluster lie along the south edge (`flow/floorplan_split.tcl`, `MACRO_PLACEMENT` in `split/config.mk`). The pins keep release 1.0's sides, groups and order, which the frozen check holds, at new positions. Run 23 (`runs/23-split-layout-1.4.rst`) records the floorplan trial and each attempt.
- Two flow settings are new and off for the other releases: a bound on the wire that one driver takes (`MAX_WIRE_LENGTH`, 500 um in the derivative), and the derivative's floorplan script.
- The bench adds three runs: p and p + 256 in the split banks with a held flush, the limits fetch at `latency` 1 across both halves, and the refusal's end, a core reset inside it and a marker after 4 and 5 silent cycles (run 24). Sign-off's bench takes twelve runs at most, so the three are a second bench of the same testbench in `signoff/kangtega_mpm_140_split.toml`, which sign-off counts for coverage and mutants but not under its release bars. Shadow memories of every bank, bound inside the RTL, run by `make split-probes`, and `make split-wrappers` checks each wrapper against a 512-word memory.
- The derivative's views are in `views/split/`, its generated tables in `doc/generated/split/` and its picture in `doc/layout-1.4.png`.

## What release 1.5 changed

- Release 1.5 (`kangtega_mpm_spare`) is release 1.1's routed layout with spare cells in its free sites, so that a later change of function costs metal and via masks alone. Its function, clocks, outline, pins and pin order are release 1.1's at 8.51 ns, under the locked limits of release 1.0. The stage (`spare/spare.tcl`, settings in `spare/config.mk`) moves, removes and resizes no cell of the start, and sign-off's frozen check holds placement, ports, pins, pin order, outline and the clock tree against release 1.1, with `spare_*` excepted.
- The set was fixed before the change of release 1.6 was chosen: a group of 13 cells (two-input NAND and NOR, two inverters, an AOI21 and an OAI21, a 2:1 mux, an XOR, a strong buffer and a strong inverter, an antenna diode and two scan flops with reset) in every bin of 190.28 x 178.61 um whose standard cells and free sites cover 15% of it, and a second in a bin of 250 registers or more: 81 groups, 1,053 spare cells. Their inputs are tied low by three tie cells a group, seven pins each. `make spare-groups` checks a whole group in every bin and the counts by type on the final DEF, and rejects a copy with one inverter resized.
- The spare flops are clocked by `core_clk` from a leaf buffer of each group's own, reset by the core reset and stitched into the core's scan chains in release 1.5 itself, so that an edit rewires only D and Q (DR-62). Chains 4 to 7 grow by 48, 30, 30 and 54 flops, and the chip needs new test patterns. Hold repair on the new scan hops added 10 buffers. The stage added 1,387 cells in all.
- Runs 27 and 29 record the stage and its sign-off, and `doc/layout-1.5.png` shows the groups.

![Release 1.5 with its spare groups marked](doc/layout-1.5.png)

## What release 1.6 changed

- Release 1.6 (`kangtega_mpm_metal`) removes the shift of the position tags after every aligned lane is lost during a catch-up: deskew counts the joining lane's words after the last parity error (`slip_armed`, `slip_sets[3:0]`) and, once the refusal starts, withholds as many timebase ticks, so that later tags keep to the joining lane's schedule (the specification's Releases 1.5 and 1.6 section). The RTL and test change is `metal/release-1.6.patch`, applied after release 1.1's. `+test=catch_up_loss` shows the shift: it fails on release 1.1's RTL with tags 11 sets off and passes on release 1.6's, with a configuration packet and a vector after the loss (`make metal-shift`, `make metal-shift-base`, in CI).
- The change is made in metal and via alone on release 1.5's routed layout, by the stage `make metal` (`metal/metal.tcl`) from the gate list `metal/edit.tcl`: 45 spares (40 gates and 5 flops) in nine groups, each within 248 um of the cells that it joins, with their tie cells, and no cell added, removed, moved or resized. It moved 94 pins and routed 89 nets again on Metal1 to Metal5. The gates read nets that release 1.1's own deskew change left (`make metal-nets` finds them), which the trial of run 28 had missed by reading the synthesized netlist (DR-74). Ticks are withheld only while no lane is aligned, as in every refusal, so that the edit can gate `tick`'s existing input. Runs 30 and 31 record the edit and its sign-off, and the picture shows the spare groups in green and the edited nets in yellow, among them the 1,300 um hop from `event_parity[3]` in the east.

![Release 1.6 with its spare groups and edited nets marked](doc/layout-1.6.png)

## Closed and open

Closed in releases 1.5 and 1.6:

- CI is back under 30 minutes: 17 minutes alone on the landing's content and 28 with two sign-off runs beside it, against 112 minutes alone before (run 26). The derivative's bench compiled in one C++ routine of 177,584 lines, and each run now starts from an initial block of its own, so its bench and coverage take 272 s. The locked testbench of releases 1.0, 1.1 and 1.3 is built once or twice in CI, and its remaining builds run in `make signoff`.
- Release 1.5's spare groups stand in every bin that needs one, with the flops clocked, reset and in the chains, and sign-off passes it at 8.51 ns (run 29). The reviews of the plan (DR-61 to DR-65) and of the specification (DR-66 to DR-73), and the findings of the metal edit (DR-74 and DR-75), have a row each with its fix and its run, or the reason that none exists.
- Release 1.6 is built: its change is made in metal and via alone on 45 of release 1.5's spares, with no cell added, and its layout is proven equal to its RTL and signed off at 8.51 ns with every target met (runs 30 and 31). Its step fails on release 1.1 and passes on release 1.6, and its coverage and mutants pass. The trial's verdict that the edit could not be made (run 28) rested on the synthesized netlist and is corrected (DR-74).

Open in releases 1.5 and 1.6:

- Release 1.6's edit used no spare diode, so the stage's diode path has never run. Its gates read nets of release 1.1's change by name, and a change of release 1.1's layout would need them found again (`make metal-nets`). Test patterns were not generated on release 1.6, whose spare gates and five flops now compute.
- Release 1.6's count is cleared by parity errors of an unaligned lane and follows the lowest-numbered joining lane, so a noisy lane or two joining lanes leave the tags shifted (DR-69), and the residual shifts of the specification have no bench step. `metal/slip_cone.v`, the trial's hand copy of the change, lacks the condition on the aligned lanes and is checked against nothing; the edit is proven against the RTL itself.
- The spare flops arrive -0.085 to +0.145 ns from their bin's mean at the slow corner (`make spare-clock-report`), with no bound set, and their leaf buffers hang up to 405 um from their group (DR-67). The core reset reaches some groups over 620 um. Chains 4 to 7 were not balanced again, and test patterns were not generated on release 1.5 (DR-72).
- Sign-off reads the fast-corner hold slack as +0.099 ns on release 1.5 and +0.098 ns on release 1.6, under the flow's 0.1 ns, as in release 1.1; a metal edit cannot repair hold, and the edit's own paths have +0.30 ns. The shift-mode setup of both is +0.874 ns, the recovery of `core_rst_n` at a far group.

Closed in release 1.4:

- The `core_clk` skew target at 7.143 ns: 0.400 ns at the slow corner and 0.163 ns at the fast corner, with insertion 2.416 and 1.061 ns, from one balanced tree over every register and memory clock pin with no read lead, with 256-word memories in a larger outline. Every other target of the specification is met at 7.143 ns, and sign-off has no pending row for release 1.4.
- The review of the derivative's plan (DR-50 to DR-53) and the review of its specification before the RTL (DR-54 to DR-60) have a row for every finding with its fix and its run, or the reason that none exists.
- Release 1.3's three uncovered refusal cases have steps in release 1.4's bench, on the same deskew RTL: a refusal one cycle longer than derived (DR-42), a core reset while the refusal counts 44 (DR-49), and a marker after exactly 4 and 5 silent cycles (DR-41). Each step fails on a copy of the RTL with its fault (run 24).

Open in release 1.4:

- Sign-off's bench takes twelve runs at most, so the derivative's three runs are a second bench of the same testbench, which sign-off counts for coverage and mutants but would not count under its release bars. Folding them into the twelve runs is not done.
- The shadow memories and the runs' reach checks need probes inside the RTL, which sign-off's bench may not have, so they run only in `make split-probes`. Without them, the faults of the wrappers must show at the ports.
- The mutant that toggles a split bank's half select between reads survives sign-off's bench, because no register takes a bank's read data after the cycle of its read. Only `make split-wrappers` rejects that change.
- Region 127 followed by region 128 in one catch-up, a limits write to one half just before a fetch from the other, and a core reset in the bank clear at pixel 255 to 256 have no step of their own (DR-59). The limits table's half select taken one stage early fails no bench run, only the wrapper check. The derivative's RTL equals release 1.3's outside the four wrapper files (`make split-rtl-same`), which was not run as an equivalence proof with the wrappers as black boxes.
- Sign-off reads the fast-corner hold slack of release 1.4 as +0.097 ns, under the flow's 0.1 ns margin.

Closed in release 1.3:

- The grade's function at 7.143 ns: every bench run passes, with coverage, mutants and the netlist simulations (the items that release 1.2 left open, DR-26, DR-27, DR-28 and DR-30).
- The review of the change's plan (DR-38 to DR-49) has a row for every finding with its fix and its run, or the reason that none exists. The review's directed runs of release 1.2 pass at 7.143 ns with the new constants, and two more runs hold the silence limit at both of its edges (run 19).
- DR-28 has its run, and the refusal's margin is counted from the joining lane's marker, with 3 cycles to spare at both periods.
- The claim that a read over two core cycles would close the `core_clk` skew is withdrawn in the specification, run 16 and here.

Closed in release 1.1:

- A marker with bad parity in every aligned lane, with every aligned lane lost during a rejoining lane's catch-up, no longer releases sets twice. `+test=marker_parity` makes the fault at the offsets that gave the most repeats on release 1.0 (11 sets) and failed on that RTL.
- The review of the change showed a third lane repeating the early sets after the loss (DR-19), and the bench work showed the same when the joining lane leaves first (DR-25). Both are fixed by the refusal of first markers, and the DR-19 case failed in `+test=marker_parity` before it. The review's corrections of the specification (DR-21 to DR-23) are made.
- Sign-off's mutant draw on release 1.1 left the orphan term of lane 3 without its aligned-lane condition. `+test=marker_parity` now catches it.

Open in release 1.3, listed in `signoff/pending` where sign-off or an own check sees them:

- `core_clk` skew at the slow corner is 0.719 ns over every register and memory clock pin, against the 0.6 ns target. The tile banks' read registers need 0.43 to 0.50 ns of lead over their memories and the limits table's 0.35 ns, and without them the tree's skew is 0.356 ns (0.328 ns in release 1.0). A tree that builds the lead in before it is balanced spans 0.645 ns before routing (run 20), so the target cannot be met with single-cycle reads of these memories at 7.143 ns. It is met only with 256-word memories in a larger outline, as release 1.4 shows (0.400 ns, run 25).
- The derivations hold at 8.51 ns and 7.143 ns only (DR-39). The model stops at any other period, and `make grade-constants` checks the grade's.
- Release 1.3's own bench has no step for a refusal one cycle longer than the derived one (DR-42), a reset while the refusal counts above 40 (DR-49) or a marker after exactly 5 silent cycles (DR-41). Release 1.4's bench has them, on the same deskew RTL. A lane within the budget reaches neither end of the refusal.
- At 8.51 ns a tile of 179 ticks with a lane rejoining 12 samples ahead inside it can last 490.6 cycles, under the bank clear's 522 (DR-48), and a 178-tick tile fails `make grade-tile-span` at 8.51 ns (DR-34). Both hold at 7.143 ns.

Open in release 1.1 and, where it applies, releases 1.3, 1.4 and 1.5:

- After every aligned lane is lost during a catch-up, the position tags of later sets stay shifted until the next core reset, by the sets that left early (11 in `+test=marker_parity`, up to about 24 in the review's cases) or by the sets not yet caught up (DR-24). The losses are counted, the shift itself is not. Release 1.0 has the same shift, and so does release 1.5. Release 1.6 removes it in the bench's case and leaves the smaller shifts that the specification lists.
- A lane 13 to 25 samples behind the others repeats up to its lag less 12 sets once the last aligned lane is lost (DR-20). This lies outside the 12 samples that the heads must keep, and no event counts it when the loss is a lane reset.
- Release 1.1 drops or refuses a clean lane in some losses where release 1.0 aligned it correctly, and that lane misses one frame, counted as a lost lane.
- DR-20 and DR-23 were shown by directed simulations of deskew alone, and are not runs of the bench. The synchronizers never resolve late in the bench, and the silence limit's edges are held by directed runs alone.
- The deskew `set_sample` mutant is proved equivalent in functional mode only, so sign-off lists it as the one survivor of the control draw in releases 1.0, 1.1, 1.3 and 1.4 (19 of 20 caught).
- Sign-off reads the fast-corner hold slack as +0.098 ns in releases 1.0 and 1.1, and +0.094 ns in release 1.3, under the 0.1 ns to which the flow repairs. The flow's extraction reads +0.100 and +0.101 ns.
- The correction latency meets its limit with no cycle to spare.
- Sign-off did not check metal density or fill, and it treats the SRAMs as black boxes in DRC and LVS. The stricter antenna deck was not run.
- The IR figure assumes that the chip feeds every TopMetal1 strap, and the chip's own drop adds to it.
- Metal5 straps cross only the SRAMs. The core's rails reach the TopMetal1 straps through via stacks, which take vertical tracks under each strap.

## Build and test

    make test       # every testbench run in the simulator
    make ci         # what CI runs: the bench of releases 1.0 and 1.1 in the simulator, the X
                    # and correction-latency checks, the proofs of mutants that no test can
                    # catch, sign-off's lock, design, bench and coverage checks of release 1.0,
                    # its lock, design and bench checks of releases 1.1 and 1.3, and its bench,
                    # coverage and mutant checks of release 1.4 (the mutants of releases 1.0,
                    # 1.1 and 1.3 and the coverage of 1.1 and 1.3 run in make signoff), release
                    # 1.3's period and constants checks and its bench on releases 1.1 and 1.0,
                    # release 1.4's constants, access-time, wrapper, probe and RTL checks with
                    # their broken cases, release 1.6's step on its RTL and its failure on
                    # release 1.1's, the flow of releases 1.0, 1.3 and 1.4 through global
                    # placement with its gates, the floorplan and gate checks and their broken
                    # cases, equivalence of the placed netlists with the RTL with its summary in
                    # build/*/reports/equiv.rpt and its broken cases, and sign-off's early run on
                    # each placed DEF (17 minutes alone, run 26)
    make signoff    # the layouts of releases 1.0, 1.1, 1.5, 1.6, 1.3 and 1.4 from a clean
                    # checkout to GDS, then side by side the sign-off of each with its views,
                    # the project's own checks and their broken cases and the tables of the
                    # integration notes (make eco-signoff, spare-signoff, metal-signoff,
                    # grade-signoff, split-signoff); SIGNOFF_FLAGS=--record renews
                    # runs/signoff.csv
    make views      # hand-off views: GDS, LEF, netlist, SPEF per corner, Liberty and SDC per mode and corner, with their checks
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # figure tables of the integration notes, from the layout; RUN_NAME=NN names a recorded run

The flow's stages can also be run one at a time (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Release 1.3 has `make grade-sources` (the patched copy of the RTL, bench and model), `grade-synth`, `grade-place`, `grade-cts`, `grade-groute`, `grade-route`, `grade` (to GDS), `grade-test` (the bench at 7.143 ns), `grade-constants`, `grade-equiv-release-1.1`, `grade-bench-eco`, `grade-bench-release-bad`, `grade-review` and `grade-late-word` (the review's directed runs), `grade-flow`, `grade-views`, `grade-views-copy`, `grade-checks`, `grade-checks-bad`, `grade-read-lead`, `grade-lead-attempt`, `grade-tables`, `grade-picture`, `grade-signoff`, `grade-timing-classes` and `grade-make-TARGET` for any other rule in its build folder. Release 1.4 has `make split-sources`, `split-synth`, `split-floorplan`, `split-place`, `split-cts`, `split-groute`, `split-route`, `split` (to GDS), `split-test` (its fifteen runs at 7.143 ns), `split-probes`, `split-wrappers`, `split-rtl-same`, `split-constants`, `split-access-times`, `split-read-lead`, `split-flow`, `split-views`, `split-views-copy`, `split-checks`, `split-checks-bad`, `split-tables`, `split-picture`, `split-signoff`, `split-timing-classes` and `split-make-TARGET`. Release 1.5 has `make spare` (the spare stage on the routed release 1.1 database), `spare-final`, `spare-groups` and `spare-groups-bad` (the group check and its broken case), `spare-bad`, `spare-views`, `spare-views-copy`, `spare-checks`, `spare-checks-bad`, `spare-tables`, `spare-picture` and `spare-signoff`. Release 1.6 has `make metal-sources`, `metal-synth`, `metal-spare-map` (the trial's mapping of the changed logic on the spare types), `metal-shift`, `metal-shift-base`, `metal-test`, `metal-function` (sign-off's function checks alone), `metal-nets` (the nets that carry the signals the edit reads), `metal` (the edit on the routed release 1.5 database), `metal-final`, `metal-bad`, `metal-views`, `metal-views-copy`, `metal-checks`, `metal-checks-bad`, `metal-tables`, `metal-picture` and `metal-signoff`. Release 1.1 has its own targets: `make eco-sources` (the patched copy of the RTL, bench and model), `eco-test`, `eco-synth`, `eco` (the change on the routed release 1.0 database), `eco-final`, `eco-views`, `eco-views-copy` (into `views/eco/`), `eco-checks`, `eco-checks-bad`, `eco-tables`, `eco-picture` and `eco-signoff`. Everything is built under `build/`, which is not committed.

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
| `scripts/` | the project's own checks and reports, and the finder of nets by function for the metal edit |
| `eco/` | release 1.1: the RTL and test patch, the change's make rules, settings and design description, and the ECO stage and its edit |
| `grade/` | release 1.3: the RTL and test patch applied after release 1.1's, its design description, flow settings, make rules, the bench's rules on earlier releases and the review's directed runs |
| `split/` | release 1.4: the RTL and test patch applied after release 1.3's, its design description, flow settings and make rules |
| `spare/` | release 1.5: the spare set and bin rule, the layout stage that adds the spares to release 1.1's routed database, and its make rules |
| `metal/` | release 1.6: the RTL and test patch applied after release 1.1's, its design description and second bench, the metal edit's stage (`metal.tcl`) and gate list (`edit.tcl`), the trial's hand copy of the changed logic for the spare mapping, and its make rules |
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, generated figure tables and the layout picture |
| `views/` | the committed LEF, timing models and hand-off constraints of release 1.0, generated by `make views-copy`, of release 1.1 in `views/eco/`, by `make eco-views-copy`, of release 1.3 in `views/grade/`, by `make grade-views-copy`, of release 1.4 in `views/split/`, by `make split-views-copy`, of release 1.5 in `views/spare/`, by `make spare-views-copy`, and of release 1.6 in `views/metal/`, by `make metal-views-copy` |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | test inputs written by the project, scan and X-check benches |
| `design.json` | the design's description for sign-off |
| `Makefile` | every stage, the tests and the hand-off views |
