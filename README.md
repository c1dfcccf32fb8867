# Kangtega-MPM

Kangtega-MPM is the melt-pool monitoring correlator of a powder-bed fusion scan-head controller, implemented from RTL to GDS in IHP SG13G2. It brings four forwarded-clock sensor lanes at 40 MS/s into one 117.5 MHz core clock, tags every sample with the corrected scan position, accumulates the two photodiode lanes into tile images for the frame store, and sends a laser power correction when a vector's statistics leave their limits.

The current release is release 1.7 (`kangtega_mpm_power`), the block's next tapeout. It is release 1.6's function with 63 clock gates of its own, laid out anew in release 1.0's outline with release 1.6's pins and with release 1.5's spare groups, and it takes 28.4 mW on the workload where release 1.6 takes 35.3 mW (the specification's section Release 1.7: power recovery). It also mends two faults of release 1.6: the tags after a lost catch-up, and the tile after a short one. Release 1.4 carries the first mend, and both keep deskew's schedule lag. Releases 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6 are built and signed off beside it, and the [release notes](doc/release_notes.rst) describe each one.

<img src="doc/layout-1.7.png" width="480" alt="Layout of release 1.7">

## Targets

The figures of releases 1.0, 1.1, 1.3, 1.5 and 1.6 come from run 31 (releases 1.0 to 1.5 built on commit `4825791`, release 1.6 on `3878f26`) and those of releases 1.4 and 1.7 from run 36 (layouts of commit `98670b3`). Each is read from the sign-off report or the own checks on the routed database. Timing is with extracted parasitics and 5% OCV. Every release gave SIGNOFF PASS, releases 1.4 and 1.7 each in a sign-off of its own. The own checks passed on every layout except release 1.3's clock check (`core_clk` skew, listed in `signoff/pending`) and two mutant proofs of run 36 that found no answer. The release notes name the check behind each figure.

| Target | Limit | 1.0 | 1.1 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` period (ns) | 8.51, 7.143 for 1.3 and 1.4 | 8.51 | 8.51 | 7.143 | 7.143 | 8.51 | 8.51 | 8.51 |
| Setup slack, func, slow / fast (ns) | 0 or more, lanes at 25.0 ns | +1.038 / +1.786 | +1.038 / +1.786 | +0.090 / +1.680 | +0.644 / +1.779 | +1.026 / +1.786 | +1.026 / +1.786 | +0.615 / +1.760 |
| Setup slack, shift, slow (ns) | 0 or more at 40 ns | +1.898 | +1.897 | +1.192 | +1.369 | +0.874 | +0.874 | +0.752 |
| Hold slack, both modes, fast (ns) | 0 or more | +0.098 | +0.098 | +0.094 | +0.096 | +0.099 | +0.098 | +0.098 |
| Lane rate (MS/s), samples dropped | 40 on every lane, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 | 40, 0 |
| Testbench runs passed | every run | 12/12 | 12/12 | 12/12 | 12/12, 27/27 | 12/12 | 12/12, 1/1 | 12/12, 26/26 |
| Coverage, lines / branches | 90% | 99.4 / 97.6% | 99.4 / 97.6% | 99.4 / 97.6% | 99.1 / 96.7% | 99.4 / 97.6% | 99.5 / 97.8% | 99.0 / 96.5% |
| Mutants caught, general / control | 85% / 70% | 100 / 95% | 100 / 95% | 100 / 95% | 96.7 / 95% | 100 / 95% | 100 / 95% | 100 / 85% |
| Image updates per core cycle | 1 | 1 | 1 | 1 | 1 | 1 | 1 | 1 |
| Deskew to correction word (core cycles) | 8 at most | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Die area (um2), core aspect ratio | 3,343,700 at most (3,900,000 for 1.4), 1.6:1 | 3,343,605, 1.598 | as 1.0 | as 1.0 | 3,791,336, 1.597 | as 1.0 | as 1.0 | as 1.0 |
| Utilization, floorplan / placed / routed | 52% at the start | 52.0 / 52.8 / 54.1% | 54.2% routed | 52.2 / 53.2 / 54.7% | 52.2 / 53.5 / 55.0% | 54.9% routed | 54.9% routed | 53.2 / 54.2 / 56.4% |
| Cells, placed / routed | about 31,000 (estimate) | 35,702 / 37,822 | - / 37,996 | 37,088 / 39,477 | 40,118 / 43,154 | - / 39,383 | - / 39,383 | 36,681 / 40,750 |
| Synthesized cells | 62,000 at most | 31,075 | 31,069 | 31,573 | 32,969 | 31,069 | 31,125 | 31,404 |
| Cell area (um2) |  | 815,605 | 818,039 | 833,049 | 883,301 | 841,731 | 841,731 | 888,648 |
| SRAMs | nine | 9 | 9 | 9 | 14 | 9 | 9 | 9 |
| Cells added / moved / nets routed again | 177 / 0 / 396 (1.1), 1,400 / 0 / 1,013 (1.5), 0 added (1.6) | - | 174 / 0 / 373 | - | - | 1,306 / 0 / 1,005 | 0 / 0 / 95 | - |
| `core_clk` skew / insertion, slow (ns) | 0.6 / 2.7 at most | 0.328 / 2.209 | 0.328 / 2.209 | 0.719 / 2.551 | 0.417 / 2.350 | 0.425 / 2.309 | 0.426 / 2.306 | 0.348 / 2.642 |
| `core_clk` skew / insertion, fast (ns) | 0.6 / 2.7 at most | 0.155 / 0.977 | 0.155 / 0.977 | 0.309 / 1.115 | 0.198 / 1.059 | 0.171 / 0.993 | 0.171 / 0.992 | 0.168 / 1.207 |
| Lane clock skew / insertion, worst lane, slow (ns) | 0.5 / 2.7 at most | 0.064 / 0.895 | 0.064 / 0.895 | 0.059 / 1.229 | 0.061 / 1.190 | 0.064 / 0.895 | 0.064 / 0.895 | 0.099 / 0.890 |
| Lane clock skew / insertion, worst lane, fast (ns) | 0.5 / 2.7 at most | 0.033 / 0.379 | 0.033 / 0.379 | 0.030 / 0.541 | 0.035 / 0.501 | 0.033 / 0.379 | 0.033 / 0.379 | 0.043 / 0.381 |
| `core_clk` port groups against their mean (ns) | 0.25 at most | 0.014 | 0.014 | 0.054 | 0.039 | 0.033 | 0.030 | 0.051 |
| Gray bus spread, slow / fast (ns) | 2.0 at most | 0.314 / 0.132 | 0.314 / 0.132 | 0.434 / 0.170 | 0.311 / 0.133 | 0.337 / 0.144 | 0.337 / 0.144 | 0.342 / 0.148 |
| Gray bus delay to first synchronizer, slow / fast (ns) | 6.0 at most | 0.511 / 0.204 | 0.511 / 0.204 | 0.563 / 0.220 | 0.552 / 0.218 | 0.537 / 0.213 | 0.539 / 0.213 | 0.500 / 0.197 |
| Lane capture setup / hold, slow (ns) | 0 or more | +2.524 / +2.422 | +2.524 / +2.422 | +2.650 / +2.085 | +2.628 / +2.117 | +2.527 / +2.421 | +2.527 / +2.421 | +2.465 / +2.428 |
| Lane capture setup / hold, fast (ns) | 0 or more | +2.536 / +2.721 | +2.536 / +2.721 | +2.570 / +2.552 | +2.560 / +2.595 | +2.538 / +2.721 | +2.538 / +2.721 | +2.515 / +2.723 |
| Static IR drop, worst rail | 3% at most | 0.034% | 0.034% | 0.046% | 0.030% | 0.034% | 0.034% | 0.024% |
| Power on the workload (mW) | 31.7 at most for 1.7 | 33.4 | 33.5 | 37.3 | 39.7 | 35.2 | 35.3 | 28.2 |
| Wires above Metal5 but the grid | none | none | none | none | none | none | none | none |
| DRC errors, LVS | 0, clean, no waiver | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| Scan flops / bits shifted, 8 chains | every bit | 8,197 / 8,709 | 8,205 / 8,717 | 8,202 / 8,714 | 8,467 / 8,979 | 8,367 / 8,879 | 8,367 / 8,879 | 8,933 / 9,445 |
| Timing models, largest difference (ps) | every view built | 2.2 | 6.0 to 1.0 | 3.0 | 4.0 | built | 2.1 | 4.8 |

## Closed and open

Release 1.7 meets every target and is signed off on its own (run 36), at 28.2 mW against its goal of 31.7 mW. After every aligned lane is lost during a catch-up, with or without parity errors, however long the lane was away, and for a first join on a bad marker, releases 1.4 and 1.7 keep the tags within one set of the earliest lane's schedule in every run of run 36, and release 1.7 flushes every tile of 179 ticks or more when a catch-up shortens the tile before it. These items remain open:

- The release run of all seven releases from a clean checkout (`make signoff SIGNOFF_FLAGS=--record`) has not been made since run 31.
- Releases 1.0, 1.1, 1.3 and 1.5 leave the tags shifted after such a loss, release 1.6 up to 3 sets late, and releases 1.0, 1.1, 1.5 and 1.6 lose the tile after a 179-tick tile that a catch-up shortens. Release 1.7 replaces 1.6 on the chip.
- A first join with a good marker and the other cases outside the lag's reference are listed (DR-105). Release 1.7 starts at 53.2%, in a band of 1.5 points (DR-109).
- The abstract's `VSS` strap segment between the upper field-correction banks is drawn only at its ends (DR-95), and the `core_clk` insertion margin varies (DR-96).
- Survivor 96 of release 1.7 (`generator_busy`) has no test or proof, and the proofs of survivors 92 (1.4) and 99 (1.7) found no answer.
- In test mode the new clock gates are open, so scan capture cannot see a fault on their enables (DR-82). Test pattern generation, the stricter antenna deck and the metal density and fill checks were not run on any release.

The release notes list the rest, with the closed and open items of the earlier releases.

## Build and sign-off

    make test       # every testbench run in the simulator
    make ci         # what CI runs on every landing
    make signoff    # every release from a clean checkout to GDS, its sign-off, views, own checks
                    # and tables; SIGNOFF_FLAGS=--record renews runs/signoff.csv
    make views      # hand-off views: GDS, LEF, netlist, SPEF per corner, Liberty and SDC per mode and corner, with their checks
    make views-copy # the built LEF, Liberty and SDC into views/
    make tables     # figure tables of the integration notes, from the layout; RUN_NAME=NN names a recorded run

`make ci` runs the testbenches, sign-off's lock, design and bench checks, the flow through global placement with its gates, equivalence of the placed netlists with the RTL and sign-off's early run on each placed DEF. `make signoff` runs outside CI, and only its SIGNOFF PASS on every release signs the design off.

`make signoff` builds the seven layouts one at a time and then runs three sign-offs side by side, which the machine's 15 cores and 47 GB hold (run 32). It takes about three and a half hours, and `build/signoff/usage.tsv` gives each sign-off's time and peak memory.

The flow's stages can also be run one at a time (`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `hold`, `final`). Each later release has targets of its own (`eco-`, `grade-`, `split-`, `spare-`, `metal-` and `power-`), which the release notes list. Everything is built under `build/`, which is not committed.

## Tools

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`
- OpenROAD and OpenSTA for layout pictures and for reading the views back, KLayout, Verilator, GNU Make, Tcl 8.6 and Python 3
- the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), with their versions and the step each one runs
