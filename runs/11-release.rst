Run 11: release 1.0
===================

Run 11 is the release run. It was made on commit 8026127 from a clean checkout with an empty build folder and an empty home folder, as ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=11``, and took 46 minutes on eight threads. The flow built the layout, the views and their files, the sign-off command ran every check and recorded its figures in ``signoff.csv``, and the project's own checks, their broken cases and the tables of the integration notes followed.

What changed since run 06
-------------------------

- The outline is frozen as settings (DIE_AREA and CORE_AREA), and the floorplan stops on a netlist that needs more than 53% of the core.
- Deskew lets a lane that rejoins up to 12 samples ahead catch up from its marker (DR-17), and drops a joining lane whose marker is missing from every aligned lane (DR-18). ``+test=rejoin`` and ``+test=marker_parity`` failed on the RTL before each change. The netlist grew from 30,710 to 31,075 cells.
- ``+test=config_wait`` catches the field-correction mutant of run 06, and the deskew mutant has an equivalence proof in functional mode (run 08).
- Extraction reads cut resistance from the technology LEF, and a hold stage repairs the routed layout at the fast corner to the flow's margin (run 07).
- The views have a model for each mode at each corner and standalone constraints, all checked against the block (runs 09 and 10).

With the DR-18 netlist, global routing overflowed by one track at one gcell of the west strip, the spot that run 06 met one gcell higher::

    violation type: Vertical congestion
    srcs: net:_00619_ net:clknet_leaf_2_lane3_clk net:net219 net:net729
    comment: capacity:7 usage:8 congestion:1
    bbox = (144.0000, 172.8000) - (151.2000, 180.0000) on Layer -

The gcell holds the stack of vias from every row's rails up to the VDD strap at x = 148.94 um, which blocks the vertical tracks under the strap, and the lane 2 deskew registers are packed around it. Soft blockages 1.2 um either side of each TopMetal1 strap in the lane strip now keep global placement off those stacks. The next global route had no overflow, with placed setup WNS of +1.03 ns at the clock-tree stage.

Sign-off
--------

The hold stage needed one round (23 new or resized cells, 45 nets routed again), and the router left no violation::

    PASS setup: slow corner WNS 0.928 ns against 0.926 ns routed, at most 0.005 ns lost
    PASS hold: fast corner WNS 0.100 ns against the margin of 0.100 ns, 0.063 ns routed

The sign-off command's closing lines::

    PASS  drc          3 of 3 items passed, 2143 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_msps=40 bench_dropped_samples=0 synth_cells=31075 die_area_um2=3.3436e+06 core_area_um2=3.2626e+06
             cell_area_um2=8.1561e+05 wire_length_um=2.3326e+06 power_mw=33.43 period_ns=8.51 setup_slack_ns=1.0384
             hold_slack_ns=0.097803 timed_endpoints=38305 exceptions=12 excepted_endpoints=4524 max_delays_ns=6
    SIGNOFF PASS kangtega_mpm: 30 passed; not applicable: frozen, levels, faults, record

The rebuilt check found the committed LEF, Liberty and constraints equal to the ones just built (13 of 13). The mutant check caught 30 of 30 in the general draw and 19 of 20 in the control draw. The survivor is the deskew ``set_sample`` mutant, now at line 319, which the project proves equal in functional mode only.

=====================================  ==============  ==============
Figure                                 Run 06          Run 11
=====================================  ==============  ==============
setup slack, func, slow                +1.040 ns       +1.038 ns
setup slack, shift, slow               +1.319 ns       +1.898 ns
hold slack, worst (fast)               +0.047 ns       +0.098 ns
synthesized cells                      30,710          31,075
placed cells, routed                   37,468          37,822
standard-cell area                     812,182 um2     815,605 um2
utilization, routed                    54.0%           54.1%
static drop, worst rail                0.027%          0.034%
power on the workload                  33.2 mW         33.4 mW
lines and branches covered             99.4% / 97.7%   99.4% / 97.6%
mutants caught, all / control          100% / 90%      100% / 95%
=====================================  ==============  ==============

Sign-off reads the fast-corner hold slack as +0.098 ns, 2 ps under the 0.100 ns that the flow's own timer reads after the hold stage. The flow's extraction and sign-off's differ by a few picoseconds on the memory input paths.

Own checks
----------

Every own check passed and every broken case was rejected::

    PASS gray and capture, slow corner: worst delay 0.511 ns, worst spread 0.314 ns, capture setup slack 2.524 ns, hold slack 2.422 ns
    PASS gray and capture, fast corner: worst delay 0.204 ns, worst spread 0.132 ns, capture setup slack 2.536 ns, hold slack 2.721 ns
    PASS clocks, slow corner, mode func: core_clk skew 0.328, insertion 2.209; lane0_clk skew 0.064, insertion 0.895; ...; trajectory ports -0.014; flush ports +0.014; power ports +0.013 ns
    PASS clocks, fast corner, mode func: core_clk skew 0.155, insertion 0.977; lane0_clk skew 0.033, insertion 0.379; ...
    PASS utilization, placed: 35702 cells placed (0 fill left out), ... utilization 52.8% (+0.8 points on the 52% target)
    PASS scan shift: 8 chains, 8197 flops, 8709 bits checked in 3540 cycles
    PASS xcheck: no unknown control output in 5000 cycles after reset, with 51 trajectory words   (RTL and routed netlist)
    PASS latency: 19 words, worst 8 cycles
    PASS mutant proof: mutant_deskew_set_sample_always equals the RTL
    func slow_1p08V_125C: model check: 15 groups, 0 failed   (and the five other views)

Not checked
-----------

The sign-off command did not check metal density, and it treats the SRAMs as black boxes in DRC and LVS. The stricter antenna deck was not run. The IR figure feeds each rail at every one of its TopMetal1 pin shapes. The deskew mutant is proved in functional mode only.
