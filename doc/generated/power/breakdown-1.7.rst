.. Generated from the sign-off of kangtega_mpm_power by scripts/power_breakdown.py (make power-breakdown). Do not edit.

Power breakdown of kangtega_mpm_power
=====================================

These figures come from the sign-off of kangtega_mpm_power, run 35, at its power corner on the testbench workload, with the final netlist and its parasitics.

By kind
-------

=============  ======  ======
Kind           mW      Share
=============  ======  ======
clock          8.234   29.0%
sequential     10.998  38.7%
combinational  2.698   9.5%
macro          6.465   22.8%
pad            0.000   0.0%
internal       22.330  78.6%
switching      6.052   21.3%
leakage        0.013   0.0%
total          28.395  100.0%
=============  ======  ======

By cell role
------------

=============================  ======  ===========  ============  ==========  ========
Role                           Cells   Internal mW  Switching mW  Leakage mW  Total mW
=============================  ======  ===========  ============  ==========  ========
clock buffers                  1970    3.988        3.459         0.001       7.449
clock gates                    264     0.574        0.062         0.000       0.635
gated registers                8276    8.323        0.436         0.006       8.766
registers clocked every cycle  445     2.041        0.177         0.000       2.218
hold buffers                   640     0.067        0.023         0.000       0.090
repair buffers                 5068    0.121        0.686         0.001       0.807
macros                         9       6.460        0.003         0.002       6.465
logic                          20778   0.593        1.205         0.003       1.800
tie cells                      1099    0.000        0.000         0.000       0.000
spare cells                    1445    0.163        0.000         0.000       0.164
fill and antenna cells         86690   0.000        0.000         0.000       0.000
all                            126684  22.330       6.052         0.013       28.395
=============================  ======  ===========  ============  ==========  ========

By unit (mW)
------------

==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
Unit                Clock buffers  Clock gates  Gated registers  Every-cycle registers  Macros  Logic  Other  Total
==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
u_field_correction  1.153          0.062        1.468            0.103                  4.304   0.020  0.015  7.123
u_tile_accumulator  1.538          0.128        1.536            0.293                  2.060   0.213  0.217  5.985
u_vector_stats      1.422          0.058        2.491            0.226                  0.102   0.749  0.092  5.139
u_deskew            1.130          0.190        1.380            0.487                  0.000   0.374  0.216  3.776
g_lane[*]           1.178          0.081        1.107            0.933                  0.000   0.123  0.207  3.630
u_position_history  0.394          0.039        0.368            0.050                  0.000   0.025  0.032  0.909
u_pixel_map         0.150          0.015        0.229            0.071                  0.000   0.015  0.002  0.481
top level           0.000          0.000        0.000            0.000                  0.000   0.249  0.103  0.353
u_position_gen      0.073          0.008        0.140            0.009                  0.000   0.026  0.002  0.256
u_traj_parser       0.078          0.015        0.036            0.037                  0.000   0.006  0.008  0.180
spare groups        0.000          0.000        0.000            0.000                  0.000   0.000  0.164  0.164
clock tree          0.139          0.000        0.000            0.000                  0.000   0.000  0.000  0.139
u_config_regs       0.108          0.016        0.006            0.000                  0.000   0.000  0.003  0.134
u_tile_queue        0.047          0.012        0.002            0.000                  0.000   0.000  0.000  0.061
u_region_fifo       0.033          0.012        0.002            0.000                  0.000   0.000  0.000  0.048
u_core_reset_sync   0.008          0.000        0.000            0.010                  0.000   0.000  0.000  0.018
==================  =============  ===========  ===============  =====================  ======  =====  =====  =====

Lane units are summed over the four lanes. A cell without a unit in its name takes the unit of most of
the registers and macros that it drives, through up to three levels of logic, and a clock buffer the
unit of most of its sinks.

Registers clocked on every cycle
--------------------------------

Each row is one register of the RTL (its bits summed). Q toggles is the data output's toggle rate per
clock cycle of its own clock, averaged over the bits. Kind is the synthesized register kind: DFF loads
on every cycle, DFFE has an enable that synthesis built as a feedback multiplexer.

g_lane[*]: 252 bits, 0.933 mW
-----------------------------

==============================================  =========  ====  ====  =====  =========
Register                                        Clock      Kind  Bits  mW     Q toggles
==============================================  =========  ====  ====  =====  =========
g_lane[*].u_lane_rx.low_byte                    laneN_clk  DFF   32    0.155  0.501
g_lane[*].u_lane_rx.high_byte                   laneN_clk  DFF   32    0.149  0.379
g_lane[*].u_lane_rx.read_gray                   core_clk   DFFE  20    0.092  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage2    core_clk   DFF   20    0.089  0.068
g_lane[*].u_lane_rx.write_gray_late             core_clk   DFF   20    0.088  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage1    core_clk   DFF   20    0.087  0.068
g_lane[*].u_lane_rx.write_binary                laneN_clk  DFFE  20    0.051  0.387
g_lane[*].u_lane_rx.u_read_gray_sync.stage1     laneN_clk  DFF   20    0.038  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage2     laneN_clk  DFF   20    0.038  0.200
g_lane[*].u_lane_rx.write_gray                  laneN_clk  DFFE  20    0.037  0.200
g_lane[*].u_lane_rx.word_valid                  core_clk   DFF   4     0.036  0.681
g_lane[*].u_lane_rx.u_lane_reset_sync.stage1    core_clk   DFF   4     0.023  0.000
g_lane[*].u_lane_rx.u_lane_reset_sync.stage2    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage1  laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.low_captured                laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.dropped                     laneN_clk  DFFE  4     0.007  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage2  laneN_clk  DFF   4     0.007  0.000
==============================================  =========  ====  ====  =====  =========

u_deskew: 79 bits, 0.487 mW
---------------------------

==============================  ========  ====  ====  =====  =========
Register                        Clock     Kind  Bits  mW     Q toggles
==============================  ========  ====  ====  =====  =========
u_deskew.timebase               core_clk  DFF   11    0.067  0.120
u_deskew.schedule_lag           core_clk  DFFE  11    0.056  0.000
u_deskew.set_valid              core_clk  DFF   4     0.035  0.678
u_deskew.in_valid               core_clk  DFF   4     0.035  0.680
u_deskew.g_lane[2].silence      core_clk  DFFE  4     0.030  0.330
u_deskew.g_lane[1].silence      core_clk  DFFE  4     0.028  0.330
u_deskew.g_lane[3].silence      core_clk  DFFE  4     0.028  0.330
u_deskew.g_lane[0].silence      core_clk  DFFE  4     0.027  0.330
u_deskew.event_parity           core_clk  DFF   4     0.023  0.000
u_deskew.event_lost             core_clk  DFF   4     0.022  0.000
u_deskew.event_overflow         core_clk  DFF   4     0.021  0.000
u_deskew.frame_position         core_clk  DFFE  4     0.021  0.040
u_deskew.lag_releases           core_clk  DFFE  4     0.020  0.000
u_deskew.marker_distance        core_clk  DFF   4     0.020  0.046
u_deskew.released               core_clk  DFF   1     0.009  0.678
u_deskew.tick                   core_clk  DFF   1     0.008  0.681
u_deskew.g_lane[3].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[1].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.releasing              core_clk  DFF   1     0.005  0.000
u_deskew.early_risk             core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[2].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[0].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.marker_was_missing     core_clk  DFF   1     0.004  0.011
==============================  ========  ====  ====  =====  =========

u_tile_accumulator: 48 bits, 0.293 mW
-------------------------------------

==============================================  ========  ====  ====  =====  =========
Register                                        Clock     Kind  Bits  mW     Q toggles
==============================================  ========  ====  ====  =====  =========
u_tile_accumulator.u_skid.count                 core_clk  DFFE  3     0.015  0.015
u_tile_accumulator.occupancy                    core_clk  DFF   3     0.015  0.001
u_tile_accumulator.u_image0.merge_valid         core_clk  DFF   1     0.011  0.617
u_tile_accumulator.u_image1.merge_valid         core_clk  DFF   1     0.011  0.617
u_tile_accumulator.u_image0.read_valid          core_clk  DFF   1     0.011  0.617
u_tile_accumulator.u_image0.accumulate_valid    core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image1.read_valid          core_clk  DFF   1     0.010  0.617
u_tile_accumulator.pair1_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.u_skid.write_pointer         core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.u_skid.read_pointer          core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.pair0_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.u_image1.fetch_valid         core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image0.fetch_valid         core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image0.select_history      core_clk  DFF   1     0.008  0.440
u_tile_accumulator.u_image0.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.accumulate_valid    core_clk  DFF   1     0.007  0.617
u_tile_accumulator.u_image1.select_history      core_clk  DFF   1     0.007  0.440
u_tile_accumulator.u_image1.u_bank0.read_done   core_clk  DFF   1     0.007  0.332
u_tile_accumulator.u_image0.u_bank1.read_done   core_clk  DFF   1     0.007  0.322
u_tile_accumulator.u_image1.u_bank1.read_done   core_clk  DFF   1     0.007  0.322
u_tile_accumulator.u_image1.select_bank1        core_clk  DFF   1     0.007  0.088
u_tile_accumulator.fetch_trailer                core_clk  DFF   1     0.007  0.001
u_tile_accumulator.issue_trailer                core_clk  DFF   1     0.007  0.001
u_tile_accumulator.u_image0.u_bank0.read_done   core_clk  DFF   1     0.006  0.332
u_tile_accumulator.clear_issue                  core_clk  DFF   1     0.006  0.037
u_tile_accumulator.u_image1.select_accumulator  core_clk  DFF   1     0.006  0.000
u_tile_accumulator.u_image1.select_bank0        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image0.select_bank1        core_clk  DFF   1     0.005  0.088
u_tile_accumulator.u_image0.select_bank0        core_clk  DFF   1     0.005  0.088
u_tile_accumulator.u_image0.select_accumulator  core_clk  DFF   1     0.005  0.000
u_tile_accumulator.arrive_trailer               core_clk  DFF   1     0.005  0.001
u_tile_accumulator.clear_busy                   core_clk  DFF   1     0.005  0.000
u_tile_accumulator.flush_last                   core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.read_issue                   core_clk  DFF   1     0.005  0.037
u_tile_accumulator.fetch_valid                  core_clk  DFF   1     0.005  0.037
u_tile_accumulator.arrive_valid                 core_clk  DFF   1     0.005  0.037
u_tile_accumulator.flush_active                 core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.flush_valid                  core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.flush_pair                   core_clk  DFFE  1     0.004  0.000
==============================================  ========  ====  ====  =====  =========

u_vector_stats: 30 bits, 0.226 mW
---------------------------------

================================  ========  ====  ====  =====  =========
Register                          Clock     Kind  Bits  mW     Q toggles
================================  ========  ====  ====  =====  =========
u_vector_stats.part_counted       core_clk  DFF   4     0.052  0.617
u_vector_stats.capture_counted    core_clk  DFF   4     0.042  0.617
u_vector_stats.square_counted     core_clk  DFF   4     0.039  0.617
u_vector_stats.mean_arrival       core_clk  DFF   2     0.011  0.006
u_vector_stats.square_arrival     core_clk  DFF   2     0.010  0.006
u_vector_stats.allocated          core_clk  DFF   2     0.009  0.006
u_vector_stats.restart            core_clk  DFF   1     0.007  0.006
u_vector_stats.capture_last       core_clk  DFF   1     0.007  0.006
u_vector_stats.total_valid        core_clk  DFF   1     0.006  0.004
u_vector_stats.result_valid       core_clk  DFF   1     0.006  0.006
u_vector_stats.check_valid        core_clk  DFF   1     0.005  0.004
u_vector_stats.fetch_second       core_clk  DFF   1     0.005  0.006
u_vector_stats.part_last          core_clk  DFF   1     0.005  0.006
u_vector_stats.square_last        core_clk  DFF   1     0.005  0.006
u_vector_stats.u_table.read_done  core_clk  DFF   1     0.005  0.006
u_vector_stats.pwr_valid          core_clk  DFF   1     0.005  0.004
u_vector_stats.read_slot          core_clk  DFFE  1     0.004  0.003
u_vector_stats.write_slot         core_clk  DFFE  1     0.004  0.003
================================  ========  ====  ====  =====  =========

u_field_correction: 10 bits, 0.103 mW
-------------------------------------

=============================================  ========  ====  ====  =====  =========
Register                                       Clock     Kind  Bits  mW     Q toggles
=============================================  ========  ====  ====  =====  =========
u_field_correction.read_valid                  core_clk  DFF   1     0.013  0.681
u_field_correction.delta_valid                 core_clk  DFF   1     0.013  0.681
u_field_correction.blend_valid                 core_clk  DFF   1     0.012  0.681
u_field_correction.offset_valid                core_clk  DFF   1     0.011  0.681
u_field_correction.lookup_valid                core_clk  DFF   1     0.011  0.681
u_field_correction.g_bank[3].u_bank.read_done  core_clk  DFF   1     0.010  0.678
u_field_correction.out_valid                   core_clk  DFF   1     0.009  0.681
u_field_correction.g_bank[2].u_bank.read_done  core_clk  DFF   1     0.008  0.678
u_field_correction.g_bank[1].u_bank.read_done  core_clk  DFF   1     0.008  0.678
u_field_correction.g_bank[0].u_bank.read_done  core_clk  DFF   1     0.008  0.678
=============================================  ========  ====  ====  =====  =========

u_pixel_map: 8 bits, 0.071 mW
-----------------------------

=============================  ========  ====  ====  =====  =========
Register                       Clock     Kind  Bits  mW     Q toggles
=============================  ========  ====  ====  =====  =========
u_pixel_map.update_valid       core_clk  DFF   2     0.026  0.617
u_pixel_map.offset_wanted      core_clk  DFF   2     0.023  0.617
u_pixel_map.event_out_of_tile  core_clk  DFF   2     0.010  0.000
u_pixel_map.offset_start       core_clk  DFF   1     0.007  0.001
u_pixel_map.tile_start         core_clk  DFF   1     0.005  0.001
=============================  ========  ====  ====  =====  =========

u_position_history: 7 bits, 0.050 mW
------------------------------------

=================================  ========  ====  ====  =====  =========
Register                           Clock     Kind  Bits  mW     Q toggles
=================================  ========  ====  ====  =====  =========
u_position_history.read_slot       core_clk  DFF   4     0.020  0.160
u_position_history.tagged_valid    core_clk  DFF   1     0.014  0.681
u_position_history.tagged_marked   core_clk  DFF   1     0.008  0.617
u_position_history.event_untagged  core_clk  DFF   1     0.007  0.061
=================================  ========  ====  ====  =====  =========

u_traj_parser: 7 bits, 0.037 mW
-------------------------------

===================================  ========  ====  ====  =====  =========
Register                             Clock     Kind  Bits  mW     Q toggles
===================================  ========  ====  ====  =====  =========
u_traj_parser.state                  core_clk  DFF   3     0.015  0.041
u_traj_parser.config_limit_write     core_clk  DFF   1     0.007  0.001
u_traj_parser.config_grid_write      core_clk  DFF   1     0.005  0.033
u_traj_parser.config_register_write  core_clk  DFF   1     0.005  0.000
u_traj_parser.traj_ready             core_clk  DFF   1     0.005  0.041
===================================  ========  ====  ====  =====  =========

u_core_reset_sync: 2 bits, 0.010 mW
-----------------------------------

========================  ========  ====  ====  =====  =========
Register                  Clock     Kind  Bits  mW     Q toggles
========================  ========  ====  ====  =====  =========
u_core_reset_sync.stage2  core_clk  DFF   1     0.005  0.000
u_core_reset_sync.stage1  core_clk  DFF   1     0.005  0.000
========================  ========  ====  ====  =====  =========

u_position_gen: 2 bits, 0.009 mW
--------------------------------

==========================  ========  ====  ====  =====  =========
Register                    Clock     Kind  Bits  mW     Q toggles
==========================  ========  ====  ====  =====  =========
u_position_gen.event_short  core_clk  DFF   1     0.005  0.000
u_position_gen.toggle       core_clk  DFFE  1     0.004  0.000
==========================  ========  ====  ====  =====  =========

