# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

The current release is release 1.7 (`kangtega_mpm_power`), the block's next tapeout. It is release 1.6's function with 63 clock gates of its own, laid out anew in release 1.0's outline with release 1.6's pins and with release 1.5's spare groups, and it takes 29.1 mW on the workload where release 1.6 takes 35.3 mW (specification, Release 1.7: power recovery). It mends two faults of release 1.6, the tags after a lost catch-up and the tile after a short one, and 1.4 carries the first. Releases 1.0, 1.1 and 1.3 to 1.6 are built and signed off beside it, and the [release notes](doc/release_notes.rst) describe each.

<img src="doc/layout-1.7.png" width="480" alt="Layout of release 1.7">

## Targets

The figures of releases 1.0, 1.1, 1.3, 1.5 and 1.6 come from run 31 (releases 1.0 to 1.5 built on commit `4825791`, release 1.6 on `3878f26`) and those of releases 1.4 and 1.7 from run 38 (layouts of commit `9753d97`). Each comes from the sign-off report or the own checks on the routed database, timing with extracted parasitics and 5% OCV. Every release gave SIGNOFF PASS, 1.4 and 1.7 each alone. The own checks passed on every layout except release 1.3's clock check (`core_clk` skew), release 1.4's placed utilization (both listed in `signoff/pending`) and one mutant proof of run 38 that found no answer. The release notes name the check behind each figure.

| Target | Limit | 1.0 | 1.1 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` period (ns) | 8.51, 7.143 for 1.3 and 1.4 | 8.51 | 8.51 | 7.143 | 7.143 | 8.51 | 8.51 | 8.51 |
| Setup slack, func, slow / fast (ns) | 0 or more, lanes at 25.0 ns | +1.038 / +1.786 | +1.038 / +1.786 | +0.090 / +1.680 | +0.230 / +1.569 | +1.026 / +1.786 | +1.026 / +1.786 | +0.825 / +1.770 |
| Setup slack, shift, slow (ns) | 0 or more at 40 ns | +1.898 | +1.897 | +1.192 | +1.068 | +0.874 | +0.874 | +0.575 |
| Hold slack, both modes, fast (ns) | 0 or more | +0.098 | +0.098 | +0.094 | +0.099 | +0.099 | +0.098 | +0.099 |
| Lane rate (MS/s), samples dropped | 40 on every lane, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 |
| Testbench runs passed | every run | 12/12 | 12/12 | 12/12 | 12/12, 49/49 | 12/12 | 12/12, 1/1 | 12/12, 48/48 |
| Coverage, lines / branches | 90% | 99.4 / 97.6% | 99.4 / 97.6% | 99.4 / 97.6% | 98.9 / 95.7% | 99.4 / 97.6% | 99.5 / 97.8% | 98.9 / 95.6% |
| Mutants caught, general / control | 85% / 70% | 100 / 95% | 100 / 95% | 100 / 95% | 93.3 / 95% | 100 / 95% | 100 / 95% | 96.7 / 85% |
| Image updates per core cycle | 1 | 1 | 1 | 1 | 1 | 1 | 1 | 1 |
| Deskew to correction word (core cycles) | 8 at most | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Die area (um2), core aspect ratio | 3,343,700 at most (3,900,000 for 1.4), 1.6:1 | 3,343,605, 1.598 | as 1.0 | as 1.0 | 3,791,336, 1.597 | as 1.0 | as 1.0 | as 1.0 |
| Utilization, floorplan / placed / routed | 52% at the start | 52.0 / 52.8 / 54.1% | 54.2% routed | 52.2 / 53.2 / 54.7% | 52.8 / 54.1 (miss) / 55.6% | 54.9% routed | 54.9% routed | 53.9 (miss) / 54.8 / 57.2% |
| Cells, placed / routed | about 31,000 (estimate) | 35,702 / 37,822 | - / 37,996 | 37,088 / 39,477 | 42,126 / 45,280 | - / 39,383 | - / 39,383 | 38,226 / 42,583 |
| Synthesized cells | 62,000 at most | 31,075 | 31,069 | 31,573 | 34,797 | 31,069 | 31,125 | 33,196 |
| Cell area (um2) |  | 815,605 | 818,039 | 833,049 | 903,858 | 841,731 | 841,731 | 914,332 |
| SRAMs | nine | 9 | 9 | 9 | 14 | 9 | 9 | 9 |
| Cells added / moved / nets routed again | 177 / 0 / 396 (1.1), 1,400 / 0 / 1,013 (1.5), 0 added (1.6) | - | 174 / 0 / 373 | - | - | 1,306 / 0 / 1,005 | 0 / 0 / 95 | - |
| `core_clk` skew / insertion, slow (ns) | 0.6 / 2.7 at most | 0.328 / 2.209 | 0.328 / 2.209 | 0.719 / 2.551 | 0.455 / 2.584 | 0.425 / 2.309 | 0.426 / 2.306 | 0.333 / 2.567 |
| `core_clk` skew / insertion, fast (ns) | 0.6 / 2.7 at most | 0.155 / 0.977 | 0.155 / 0.977 | 0.309 / 1.115 | 0.196 / 1.133 | 0.171 / 0.993 | 0.171 / 0.992 | 0.182 / 1.187 |
| Lane clock skew / insertion, worst lane, slow (ns) | 0.5 / 2.7 at most | 0.064 / 0.895 | 0.064 / 0.895 | 0.059 / 1.229 | 0.072 / 0.997 | 0.064 / 0.895 | 0.064 / 0.895 | 0.048 / 1.168 |
| Lane clock skew / insertion, worst lane, fast (ns) | 0.5 / 2.7 at most | 0.033 / 0.379 | 0.033 / 0.379 | 0.030 / 0.541 | 0.029 / 0.433 | 0.033 / 0.379 | 0.033 / 0.379 | 0.023 / 0.502 |
| `core_clk` port groups against their mean (ns) | 0.25 at most | 0.014 | 0.014 | 0.054 | 0.064 | 0.033 | 0.030 | 0.034 |
| Gray bus spread, slow / fast (ns) | 2.0 at most | 0.314 / 0.132 | 0.314 / 0.132 | 0.434 / 0.170 | 0.350 / 0.149 | 0.337 / 0.144 | 0.337 / 0.144 | 0.379 / 0.159 |
| Gray bus delay to first synchronizer, slow / fast (ns) | 6.0 at most | 0.511 / 0.204 | 0.511 / 0.204 | 0.563 / 0.220 | 0.483 / 0.196 | 0.537 / 0.213 | 0.539 / 0.213 | 0.494 / 0.200 |
| Lane capture setup / hold, slow (ns) | 0 or more | +2.524 / +2.422 | +2.524 / +2.422 | +2.650 / +2.085 | +2.557 / +2.307 | +2.527 / +2.421 | +2.527 / +2.421 | +2.596 / +2.159 |
| Lane capture setup / hold, fast (ns) | 0 or more | +2.536 / +2.721 | +2.536 / +2.721 | +2.570 / +2.552 | +2.549 / +2.656 | +2.538 / +2.721 | +2.538 / +2.721 | +2.552 / +2.601 |
| Static IR drop, worst rail | 3% at most | 0.034% | 0.034% | 0.046% | 0.045% | 0.034% | 0.034% | 0.037% |
| Power on the workload (mW) | 31.7 at most for 1.7 | 33.4 | 33.5 | 37.3 | 39.7 | 35.2 | 35.3 | 29.1 |
| Wires above Metal5 but the grid | none | none | none | none | none | none | none | none |
| DRC errors, LVS | 0, clean, no waiver | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| Scan flops / bits shifted, 8 chains | every bit | 8,197 / 8,709 | 8,205 / 8,717 | 8,202 / 8,714 | 8,570 / 9,082 | 8,367 / 8,879 | 8,367 / 8,879 | 9,038 / 9,550 |
| Timing models, largest difference (ps) | every view built | 2.2 | 6.0 to 1.0 | 3.0 | 6.5 | built | 2.1 | 3.5 |

## Closed and open

Release 1.7 is signed off on its own (run 38), at 29.1 mW against its goal of 31.7 mW, and meets every target but its start area. After a loss of every aligned lane during a catch-up, with or without parity errors, after any absence, for a first join on a bad marker and after another lane stopped for good, whatever its marker's parity, releases 1.4 and 1.7 keep the tags within one set of the earliest running lane's schedule in every run of run 38, and release 1.7 flushes every tile of 179 ticks or more after a catch-up shortens the one before it. These items remain open:

- Miss: release 1.7 starts at 53.9% of its frozen core (1,757,214 um2) against the 52% target, in a band of 2 points (DR-109). Release 1.4 starts at 52.8%, in the flow's band of one point, but is placed at 54.1%, over the own check's 2 points.
- The release run of all seven releases (`make signoff`) was last made in run 31.
- Releases 1.0, 1.1, 1.3 and 1.5 leave the tags shifted after such a loss, 1.6 up to 3 sets late, and 1.0, 1.1, 1.5 and 1.6 lose the tile after a 179-tick tile that a catch-up shortens. Release 1.7 replaces 1.6.
- A first join with a good marker, a lane back with another latency and a realignment led by another lane are outside the lag's reference (DR-105); a lane that left behind an aligned lane that then stopped for good is placed within one set, unless it left before being timed since it aligned (DR-112).
- The abstract's `VSS` strap between the upper field-correction banks is drawn at its ends only (DR-95). The `core_clk` insertion margin varies (DR-96).
- Survivor 96 of release 1.7 (`generator_busy`) has no test or proof, and the proof of its survivor 99 found no answer. Step l of deskew's bench catches survivors 22 (1.4) and 20 (1.7).
- In test mode the new clock gates are open, so scan capture cannot see a fault on their enables (DR-82). Test patterns, the stricter antenna deck and the metal density and fill checks were not run on any release.

The release notes list the rest.

## Build and sign-off

    make test       # every testbench run in the simulator
    make ci         # what CI runs on every landing
    make signoff    # every release from a clean checkout to GDS, its sign-off, views, own checks
                    # and tables; SIGNOFF_FLAGS=--record renews runs/signoff.csv
    make views      # hand-off views (GDS, LEF, netlist, SPEF, Liberty, SDC) and their checks
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # the integration notes' figure tables; RUN_NAME=NN names a recorded run

`make ci` runs the testbenches, sign-off's lock, design and bench checks, the flow through global placement with its gates, equivalence of the placed netlists with the RTL and sign-off's early run on each placed DEF. `make signoff` runs outside CI.

`make signoff` builds the seven layouts and runs three sign-offs side by side, in about three and a half hours on 15 cores (run 32, `build/signoff/usage.tsv`).

The flow's stages run one at a time too (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Each later release has its own targets (`eco-`, `grade-`, `split-`, `spare-`, `metal-` and `power-`), which the release notes list.

## Tools

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`
- OpenROAD and OpenSTA for layout pictures and for reading the views back, KLayout, Verilator, GNU Make, Tcl 8.6 and Python 3
- the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with their versions and the step each one runs
