.. Generated from the sign-off of kangtega_mpm_power by scripts/power_breakdown.py (make power-breakdown). Do not edit.

Power breakdown of kangtega_mpm_power
=====================================

These figures come from the sign-off of kangtega_mpm_power, run 38, at its power corner on the testbench workload, with the final netlist and its parasitics.

By kind
-------

=============  ======  ======
Kind           mW      Share
=============  ======  ======
clock          8.027   27.6%
sequential     11.788  40.5%
combinational  2.827   9.7%
macro          6.465   22.2%
pad            0.000   0.0%
internal       22.885  78.6%
switching      6.209   21.3%
leakage        0.014   0.0%
total          29.107  100.0%
=============  ======  ======

By cell role
------------

=============================  ======  ===========  ============  ==========  ========
Role                           Cells   Internal mW  Switching mW  Leakage mW  Total mW
=============================  ======  ===========  ============  ==========  ========
clock buffers                  2009    3.728        3.513         0.001       7.243
clock gates                    264     0.572        0.062         0.000       0.635
gated registers                8276    8.339        0.487         0.006       8.832
registers clocked every cycle  592     2.763        0.184         0.000       2.947
hold buffers                   870     0.071        0.028         0.000       0.099
repair buffers                 5143    0.143        0.643         0.001       0.786
macros                         9       6.460        0.003         0.002       6.465
logic                          22882   0.651        1.287         0.003       1.941
tie cells                      1102    0.000        0.000         0.000       0.000
spare cells                    1445    0.158        0.000         0.000       0.159
fill and antenna cells         85233   0.000        0.000         0.000       0.000
all                            127825  22.885       6.209         0.014       29.107
=============================  ======  ===========  ============  ==========  ========

By unit (mW)
------------

==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
Unit                Clock buffers  Clock gates  Gated registers  Every-cycle registers  Macros  Logic  Other  Total
==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
u_field_correction  0.998          0.062        1.473            0.099                  4.304   0.019  0.024  6.979
u_tile_accumulator  1.423          0.127        1.540            0.309                  2.060   0.189  0.193  5.842
u_vector_stats      1.320          0.057        2.502            0.207                  0.102   0.757  0.141  5.086
u_deskew            1.472          0.190        1.396            1.235                  0.000   0.452  0.191  4.935
g_lane[*]           0.978          0.081        1.106            0.932                  0.000   0.121  0.167  3.384
u_position_history  0.376          0.039        0.404            0.050                  0.000   0.024  0.051  0.944
u_pixel_map         0.135          0.015        0.220            0.060                  0.000   0.025  0.000  0.455
top level           0.000          0.000        0.000            0.000                  0.000   0.326  0.106  0.432
u_position_gen      0.053          0.008        0.137            0.009                  0.000   0.027  0.001  0.235
u_traj_parser       0.131          0.015        0.039            0.036                  0.000   0.002  0.007  0.229
clock tree          0.203          0.000        0.000            0.000                  0.000   0.000  0.000  0.203
spare groups        0.000          0.000        0.000            0.000                  0.000   0.000  0.159  0.159
u_config_regs       0.093          0.016        0.006            0.000                  0.000   0.000  0.004  0.120
u_tile_queue        0.035          0.012        0.003            0.000                  0.000   0.000  0.000  0.051
u_region_fifo       0.026          0.012        0.004            0.000                  0.000   0.000  0.000  0.043
u_core_reset_sync   0.000          0.000        0.000            0.010                  0.000   0.000  0.000  0.010
==================  =============  ===========  ===============  =====================  ======  =====  =====  =====

Lane units are summed over the four lanes. A cell without a unit in its name takes the unit of most of
the registers and macros that it drives, through up to three levels of logic, and a clock buffer the
unit of most of its sinks.

Registers clocked on every cycle
--------------------------------

Each row is one register of the RTL (its bits summed). Q toggles is the data output's toggle rate per
clock cycle of its own clock, averaged over the bits. Kind is the synthesized register kind: DFF loads
on every cycle, DFFE has an enable that synthesis built as a feedback multiplexer.

u_deskew: 226 bits, 1.235 mW
----------------------------

==============================  ========  ====  ====  =====  =========
Register                        Clock     Kind  Bits  mW     Q toggles
==============================  ========  ====  ====  =====  =========
u_deskew.lane_trail             core_clk  DFFE  44    0.219  0.000
u_deskew.slot_age               core_clk  DFFE  24    0.120  0.000
u_deskew.timebase               core_clk  DFF   11    0.066  0.120
u_deskew.lag_base               core_clk  DFFE  11    0.056  0.000
u_deskew.schedule_lag           core_clk  DFFE  11    0.056  0.000
u_deskew.lag_anchor             core_clk  DFFE  11    0.055  0.000
u_deskew.join_base              core_clk  DFFE  11    0.055  0.000
u_deskew.lag_low                core_clk  DFFE  11    0.055  0.000
u_deskew.join_lead              core_clk  DFFE  10    0.051  0.000
u_deskew.set_valid              core_clk  DFF   4     0.040  0.678
u_deskew.in_valid               core_clk  DFF   4     0.038  0.680
u_deskew.marker_cycles          core_clk  DFFE  6     0.033  0.109
u_deskew.g_lane[3].silence      core_clk  DFFE  4     0.031  0.330
u_deskew.g_lane[1].silence      core_clk  DFFE  4     0.031  0.330
u_deskew.marker_slot            core_clk  DFFE  6     0.028  0.111
u_deskew.g_lane[2].silence      core_clk  DFFE  4     0.028  0.330
u_deskew.g_lane[0].silence      core_clk  DFFE  4     0.027  0.330
u_deskew.lanes_placed           core_clk  DFF   4     0.022  0.000
u_deskew.event_parity           core_clk  DFF   4     0.021  0.000
u_deskew.event_lost             core_clk  DFF   4     0.021  0.000
u_deskew.event_overflow         core_clk  DFF   4     0.021  0.000
u_deskew.paced_before           core_clk  DFFE  4     0.020  0.000
u_deskew.lag_releases           core_clk  DFFE  4     0.020  0.000
u_deskew.marker_distance        core_clk  DFF   4     0.020  0.046
u_deskew.frame_position         core_clk  DFFE  4     0.019  0.040
u_deskew.tick                   core_clk  DFF   1     0.011  0.681
u_deskew.released               core_clk  DFF   1     0.009  0.678
u_deskew.g_lane[1].catching_up  core_clk  DFF   1     0.007  0.000
u_deskew.g_lane[3].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.lead_unplaced          core_clk  DFFE  1     0.005  0.000
u_deskew.releasing              core_clk  DFF   1     0.005  0.000
u_deskew.early_risk             core_clk  DFF   1     0.005  0.000
u_deskew.lead_found             core_clk  DFFE  1     0.005  0.000
u_deskew.was_joining            core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[0].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.base_due               core_clk  DFFE  1     0.005  0.000
u_deskew.g_lane[2].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.anchor_due             core_clk  DFFE  1     0.005  0.000
u_deskew.marker_was_missing     core_clk  DFF   1     0.004  0.011
==============================  ========  ====  ====  =====  =========

g_lane[*]: 252 bits, 0.932 mW
-----------------------------

==============================================  =========  ====  ====  =====  =========
Register                                        Clock      Kind  Bits  mW     Q toggles
==============================================  =========  ====  ====  =====  =========
g_lane[*].u_lane_rx.low_byte                    laneN_clk  DFF   32    0.155  0.501
g_lane[*].u_lane_rx.high_byte                   laneN_clk  DFF   32    0.152  0.379
g_lane[*].u_lane_rx.read_gray                   core_clk   DFFE  20    0.089  0.068
g_lane[*].u_lane_rx.write_gray_late             core_clk   DFF   20    0.089  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage2    core_clk   DFF   20    0.088  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage1    core_clk   DFF   20    0.088  0.068
g_lane[*].u_lane_rx.write_binary                laneN_clk  DFFE  20    0.049  0.387
g_lane[*].u_lane_rx.write_gray                  laneN_clk  DFFE  20    0.039  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage2     laneN_clk  DFF   20    0.038  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage1     laneN_clk  DFF   20    0.037  0.200
g_lane[*].u_lane_rx.word_valid                  core_clk   DFF   4     0.034  0.681
g_lane[*].u_lane_rx.u_lane_reset_sync.stage2    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.u_lane_reset_sync.stage1    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage1  laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.dropped                     laneN_clk  DFFE  4     0.008  0.000
g_lane[*].u_lane_rx.low_captured                laneN_clk  DFF   4     0.007  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage2  laneN_clk  DFF   4     0.007  0.000
==============================================  =========  ====  ====  =====  =========

u_tile_accumulator: 48 bits, 0.309 mW
-------------------------------------

==============================================  ========  ====  ====  =====  =========
Register                                        Clock     Kind  Bits  mW     Q toggles
==============================================  ========  ====  ====  =====  =========
u_tile_accumulator.u_image1.accumulate_valid    core_clk  DFF   1     0.017  0.617
u_tile_accumulator.u_image1.merge_valid         core_clk  DFF   1     0.015  0.617
u_tile_accumulator.u_skid.count                 core_clk  DFFE  3     0.015  0.015
u_tile_accumulator.u_image0.merge_valid         core_clk  DFF   1     0.015  0.617
u_tile_accumulator.occupancy                    core_clk  DFF   3     0.015  0.001
u_tile_accumulator.u_image1.read_valid          core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image0.accumulate_valid    core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image0.read_valid          core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_image0.fetch_valid         core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_skid.write_pointer         core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.u_image1.fetch_valid         core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_skid.read_pointer          core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.pair0_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.pair1_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.u_image0.select_history      core_clk  DFF   1     0.008  0.440
u_tile_accumulator.u_image0.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.select_history      core_clk  DFF   1     0.008  0.440
u_tile_accumulator.fetch_trailer                core_clk  DFF   1     0.006  0.001
u_tile_accumulator.issue_trailer                core_clk  DFF   1     0.006  0.001
u_tile_accumulator.u_image0.u_bank0.read_done   core_clk  DFF   1     0.006  0.332
u_tile_accumulator.u_image1.u_bank0.read_done   core_clk  DFF   1     0.006  0.332
u_tile_accumulator.u_image1.select_bank0        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image1.u_bank1.read_done   core_clk  DFF   1     0.006  0.322
u_tile_accumulator.u_image0.u_bank1.read_done   core_clk  DFF   1     0.006  0.322
u_tile_accumulator.clear_issue                  core_clk  DFF   1     0.006  0.037
u_tile_accumulator.u_image1.select_bank1        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image0.select_bank1        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image0.select_bank0        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.arrive_trailer               core_clk  DFF   1     0.005  0.001
u_tile_accumulator.clear_busy                   core_clk  DFF   1     0.005  0.000
u_tile_accumulator.u_image1.select_accumulator  core_clk  DFF   1     0.005  0.000
u_tile_accumulator.u_image0.select_accumulator  core_clk  DFF   1     0.005  0.000
u_tile_accumulator.flush_last                   core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.read_issue                   core_clk  DFF   1     0.005  0.037
u_tile_accumulator.arrive_valid                 core_clk  DFF   1     0.005  0.037
u_tile_accumulator.fetch_valid                  core_clk  DFF   1     0.005  0.037
u_tile_accumulator.flush_active                 core_clk  DFFE  1     0.004  0.001
u_tile_accumulator.flush_valid                  core_clk  DFFE  1     0.004  0.001
u_tile_accumulator.flush_pair                   core_clk  DFFE  1     0.004  0.000
==============================================  ========  ====  ====  =====  =========

u_vector_stats: 30 bits, 0.207 mW
---------------------------------

================================  ========  ====  ====  =====  =========
Register                          Clock     Kind  Bits  mW     Q toggles
================================  ========  ====  ====  =====  =========
u_vector_stats.part_counted       core_clk  DFF   4     0.040  0.617
u_vector_stats.capture_counted    core_clk  DFF   4     0.037  0.617
u_vector_stats.square_counted     core_clk  DFF   4     0.036  0.617
u_vector_stats.allocated          core_clk  DFF   2     0.011  0.006
u_vector_stats.mean_arrival       core_clk  DFF   2     0.011  0.006
u_vector_stats.square_arrival     core_clk  DFF   2     0.010  0.006
u_vector_stats.square_last        core_clk  DFF   1     0.007  0.006
u_vector_stats.capture_last       core_clk  DFF   1     0.007  0.006
u_vector_stats.fetch_second       core_clk  DFF   1     0.005  0.006
u_vector_stats.part_last          core_clk  DFF   1     0.005  0.006
u_vector_stats.restart            core_clk  DFF   1     0.005  0.006
u_vector_stats.result_valid       core_clk  DFF   1     0.005  0.006
u_vector_stats.total_valid        core_clk  DFF   1     0.005  0.004
u_vector_stats.check_valid        core_clk  DFF   1     0.005  0.004
u_vector_stats.pwr_valid          core_clk  DFF   1     0.005  0.004
u_vector_stats.u_table.read_done  core_clk  DFF   1     0.005  0.006
u_vector_stats.write_slot         core_clk  DFFE  1     0.004  0.003
u_vector_stats.read_slot          core_clk  DFFE  1     0.004  0.003
================================  ========  ====  ====  =====  =========

u_field_correction: 10 bits, 0.099 mW
-------------------------------------

=============================================  ========  ====  ====  =====  =========
Register                                       Clock     Kind  Bits  mW     Q toggles
=============================================  ========  ====  ====  =====  =========
u_field_correction.g_bank[0].u_bank.read_done  core_clk  DFF   1     0.012  0.678
u_field_correction.delta_valid                 core_clk  DFF   1     0.011  0.681
u_field_correction.offset_valid                core_clk  DFF   1     0.010  0.681
u_field_correction.blend_valid                 core_clk  DFF   1     0.010  0.681
u_field_correction.read_valid                  core_clk  DFF   1     0.010  0.681
u_field_correction.lookup_valid                core_clk  DFF   1     0.010  0.681
u_field_correction.g_bank[2].u_bank.read_done  core_clk  DFF   1     0.009  0.678
u_field_correction.g_bank[3].u_bank.read_done  core_clk  DFF   1     0.009  0.678
u_field_correction.g_bank[1].u_bank.read_done  core_clk  DFF   1     0.009  0.678
u_field_correction.out_valid                   core_clk  DFF   1     0.009  0.681
=============================================  ========  ====  ====  =====  =========

u_pixel_map: 8 bits, 0.060 mW
-----------------------------

=============================  ========  ====  ====  =====  =========
Register                       Clock     Kind  Bits  mW     Q toggles
=============================  ========  ====  ====  =====  =========
u_pixel_map.offset_wanted      core_clk  DFF   2     0.021  0.617
u_pixel_map.update_valid       core_clk  DFF   2     0.018  0.617
u_pixel_map.event_out_of_tile  core_clk  DFF   2     0.010  0.000
u_pixel_map.offset_start       core_clk  DFF   1     0.005  0.001
u_pixel_map.tile_start         core_clk  DFF   1     0.005  0.001
=============================  ========  ====  ====  =====  =========

u_position_history: 7 bits, 0.050 mW
------------------------------------

=================================  ========  ====  ====  =====  =========
Register                           Clock     Kind  Bits  mW     Q toggles
=================================  ========  ====  ====  =====  =========
u_position_history.read_slot       core_clk  DFF   4     0.022  0.160
u_position_history.tagged_valid    core_clk  DFF   1     0.013  0.681
u_position_history.tagged_marked   core_clk  DFF   1     0.010  0.617
u_position_history.event_untagged  core_clk  DFF   1     0.006  0.061
=================================  ========  ====  ====  =====  =========

u_traj_parser: 7 bits, 0.036 mW
-------------------------------

===================================  ========  ====  ====  =====  =========
Register                             Clock     Kind  Bits  mW     Q toggles
===================================  ========  ====  ====  =====  =========
u_traj_parser.state                  core_clk  DFF   3     0.015  0.041
u_traj_parser.config_grid_write      core_clk  DFF   1     0.005  0.033
u_traj_parser.traj_ready             core_clk  DFF   1     0.005  0.041
u_traj_parser.config_limit_write     core_clk  DFF   1     0.005  0.001
u_traj_parser.config_register_write  core_clk  DFF   1     0.005  0.000
===================================  ========  ====  ====  =====  =========

u_core_reset_sync: 2 bits, 0.010 mW
-----------------------------------

========================  ========  ====  ====  =====  =========
Register                  Clock     Kind  Bits  mW     Q toggles
========================  ========  ====  ====  =====  =========
u_core_reset_sync.stage1  core_clk  DFF   1     0.005  0.000
u_core_reset_sync.stage2  core_clk  DFF   1     0.005  0.000
========================  ========  ====  ====  =====  =========

u_position_gen: 2 bits, 0.009 mW
--------------------------------

==========================  ========  ====  ====  =====  =========
Register                    Clock     Kind  Bits  mW     Q toggles
==========================  ========  ====  ====  =====  =========
u_position_gen.event_short  core_clk  DFF   1     0.005  0.000
u_position_gen.toggle       core_clk  DFFE  1     0.004  0.000
==========================  ========  ====  ====  =====  =========

