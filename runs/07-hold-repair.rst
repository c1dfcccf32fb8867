Run 07: hold repair on the routed layout
========================================

Run 06 passed sign-off with +0.047 ns of hold at the fast corner, although the clock-tree and global-route stages repair hold with a margin of 0.1 ns. Of the 100 ends under 0.1 ns in sign-off's timing, 68 are trajectory input registers fed from ``traj_data``, 24 are memory inputs (15 ``A_DIN`` pins of the tile and limit tables, 9 ``B_ADDR`` pins of the tile banks), 7 are scan inputs and one is a register pair. No synchronizer is among them. The ten worst, with the slack read at the same end from the tree stage's placement estimates, the global-route stage's routes and the route stage's SPEF as run 06 wrote it (at min RC), each at the fast corner alone:

==============================================  ===============================================  =======  ========  =========  ========
Start                                           End                                              Tree     Global    Extracted  Sign-off
                                                                                                          route     (flow)
==============================================  ===============================================  =======  ========  =========  ========
``u_image1.read_pixel[1]``                      ``u_image1.u_bank1.u_macro/B_ADDR[1]``           +0.213   +0.158    +0.043     +0.047
``traj_data[46]``                               ``u_traj_parser.second_word[46]/D``              +0.105   +0.074    +0.048     +0.048
``traj_data[46]``                               ``u_traj_parser.first_word[46]/D``               +0.107   +0.081    +0.058     +0.057
``traj_data[49]``                               ``u_traj_parser.second_word[49]/D``              +0.086   +0.074    +0.059     +0.059
``traj_data[23]``                               ``u_traj_parser.second_word[23]/D``              +0.110   +0.077    +0.058     +0.060
``traj_data[46]``                               ``u_traj_parser.step_word[46]/D``                +0.119   +0.088    +0.070     +0.061
``traj_data[21]``                               ``u_traj_parser.second_word[21]/D``              +0.117   +0.079    +0.061     +0.064
``traj_data[51]``                               ``u_traj_parser.second_word[51]/D``              +0.094   +0.082    +0.065     +0.064
``traj_data[32]``                               ``u_traj_parser.second_word[32]/D``              +0.164   +0.089    +0.064     +0.064
``u_image1.read_pixel[0]``                      ``u_image1.u_bank0.u_macro/B_ADDR[0]``           +0.233   +0.141    +0.059     +0.065
==============================================  ===============================================  =======  ========  =========  ========

The ``u_image`` names are under ``u_tile_accumulator``. Four causes add up:

- The repairs before routing time estimated wires with one RC for both corners. The global-route estimate put 0.145 pF on the ``read_pixel[1]`` net, which runs 450 um to the bank and extracts at 0.114 pF (0.100 pF at min RC), so its gate read 0.18 ns where it takes 0.10 ns and the address path lost 0.11 ns after routing.
- The port budgets count from the register nearest the mean clock arrival. With both corners loaded that register is picked for both at once, and at the tree stage it read the trajectory ports up to 19 ps higher than one fast corner does (+0.101 against +0.082 ns at ``second_word[43]``).
- The flow's extraction read every via at 0.002 ohm where the technology LEF and sign-off have 20 ohm, which read one memory data path 12 ps high.
- The route stage read one nominal SPEF for both corners, about 8 ps high at the fast corner.

The last two were mended in the extraction and the route stage (dbf4fe3). The first two belong to repairs that must run before routing, so a hold stage now runs between route and final (c91cb77). It reads the route stage's SPEF at each corner, reads the constraints again with the fast scenes alone, repairs hold to HOLD_MARGIN with the slow scenes loaded, places only the new and resized cells, rips up and routes again only the nets whose pins changed, and extracts. It repeats that while the margin is missed, up to three rounds. On this layout the first round added 40 buffers and resized 17 cells for 104 ends (+0.099 ns after routing, since its own new wires are estimated), and the second added one buffer. The router left 0 violations and 0 antenna violations in both rounds, and the stage took 20 s on four threads.

Run 06's layout was first rebuilt from commit 0b7c0e1 with ``make final THREADS=4``, and sign-off's slack check gave its recorded +0.047324 and +1.0396 ns again. The flow of commit c91cb77 then ran the same way, and sign-off ran ``--only slack,electrical,routing,antenna`` on the result:

    PASS  antenna      1 of 1 items passed, 27 s
    PASS  electrical   19 of 19 items passed, 149 s
    PASS  slack        39 of 39 items passed, 149 s
    PASS  routing      6 of 6 items passed, 166 s
    figures: wire_length_um=2.3287e+06 period_ns=8.51 setup_slack_ns=1.0396 hold_slack_ns=0.10048

==========================================  ==============  ==============
Figure                                      Run 06          Run 07
==========================================  ==============  ==============
hold WNS, fast corner (sign-off)            +0.047 ns       +0.100 ns
ends under 0.1 ns, fast corner (sign-off)   100             0
setup WNS, slow corner (sign-off)           +1.040 ns       +1.040 ns
hold WNS, fast corner (flow, extracted)     +0.046 ns       +0.101 ns
setup WNS, slow corner (flow, extracted)    +0.940 ns       +0.940 ns
placed cells                                37,468          37,509
standard-cell area                          812,182 um2     812,574 um2
router violations, antenna violations       0, 0            0, 0
==========================================  ==============  ==============

The flow's figures for run 06 are those of the route stage with the mended extraction. The end counts and the lists of ends come from sign-off's SPEF and timer, one corner and mode a session, and name the func mode unless marked. The ten worst ends after the repair:

========================================  ========================================================  =======
Start                                     End                                                       Slack
========================================  ========================================================  =======
``u_field_correction.delta_side[18]``     ``u_field_correction.lookup_side[24]/SCD``                +0.1005
``u_image0.accumulate_data[29]``          ``u_image0.u_bank1.u_macro/A_DIN[29]``                    +0.1006
``u_position_history.tagged_entry[18]``   ``u_field_correction.lookup_position[1]/SCD``             +0.1014
``u_position_history.tagged_entry[10]``   ``u_field_correction.lookup_position[10]/D``              +0.1020
``u_image1.accumulate_data[28]``          ``u_image1.u_bank0.u_macro/A_DIN[28]``                    +0.1023
``traj_data[54]``                         ``u_traj_parser.first_word[54]/D``                        +0.1026
``u_field_correction.out_side[31]``       ``u_field_correction.g_bank[1].u_bank.read_data[3]/SCD``  +0.1027
``traj_data[33]``                         ``u_traj_parser.second_word[33]/D``                       +0.1027
``u_position_history.tagged_entry[16]``   ``u_field_correction.lookup_position[16]/D``              +0.1028
``u_image0.accumulate_data[29]`` (shift)  ``u_image0.u_bank0.u_macro/A_DIN[29]``                    +0.1032
========================================  ========================================================  =======

``make hold-bad`` puts a delay cell at the end of the worst setup path after the repair, and the stage stopped on it:

    FAIL setup: slow corner WNS 0.298 ns against 0.940 ns routed, at most 0.005 ns lost
    hold-bad: rejected as expected

The Gray and clock checks ran on the repaired database and passed. Their figures moved with the via resistance (``core_clk`` insertion at the slow corner 2.257 ns against 2.188 ns, capture hold slack 2.404 ns against 2.430 ns), and the README still gives run 06's. Not run on this layout: the rest of sign-off (DRC, LVS, IR drop, clocks, placement and the function checks) and the scan shift and utilization checks. The routing, antenna and hold results of the stage have no broken case of their own, only the setup result has. The flow ran on four threads, while the committed setting stays at eight.
