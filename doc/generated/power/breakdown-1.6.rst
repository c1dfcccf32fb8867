.. Generated from the sign-off of kangtega_mpm_metal by scripts/power_breakdown.py (make power-breakdown). Do not edit.

Power breakdown of kangtega_mpm_metal
=====================================

These figures come from the sign-off of kangtega_mpm_metal, run 31, at its power corner on the testbench workload, with the final netlist and its parasitics.

By kind
-------

=============  ======  ======
Kind           mW      Share
=============  ======  ======
clock          8.953   25.4%
sequential     16.897  47.9%
combinational  2.885   8.2%
macro          6.530   18.5%
pad            0.000   0.0%
internal       28.369  80.4%
switching      6.884   19.5%
leakage        0.013   0.0%
total          35.266  100.0%
=============  ======  ======

By cell role
------------

=============================  ======  ===========  ============  ==========  ========
Role                           Cells   Internal mW  Switching mW  Leakage mW  Total mW
=============================  ======  ===========  ============  ==========  ========
clock buffers                  1685    3.934        3.982         0.001       7.917
clock gates                    186     0.329        0.024         0.000       0.353
gated registers                6144    5.652        0.268         0.004       5.924
registers clocked every cycle  2061    9.744        0.393         0.001       10.138
hold buffers                   418     0.056        0.019         0.000       0.075
repair buffers                 4863    0.159        0.772         0.001       0.931
macros                         9       6.525        0.003         0.002       6.530
logic                          21609   0.608        1.250         0.003       1.860
tie cells                      1040    0.000        0.000         0.000       0.000
spare cells                    1377    1.361        0.174         0.000       1.535
fill and antenna cells         89080   0.000        0.000         0.000       0.000
all                            128472  28.369       6.884         0.013       35.266
=============================  ======  ===========  ============  ==========  ========

By unit (mW)
------------

==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
Unit                Clock buffers  Clock gates  Gated registers  Every-cycle registers  Macros  Logic  Other  Total
==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
u_tile_accumulator  2.093          0.006        0.066            3.670                  2.125   0.260  0.322  8.542
u_field_correction  0.918          0.038        1.283            0.578                  4.304   0.024  0.005  7.149
u_vector_stats      1.445          0.050        2.482            0.594                  0.102   0.760  0.094  5.527
u_deskew            1.060          0.130        0.814            1.573                  0.000   0.306  0.142  4.025
g_lane[*]           0.833          0.056        0.861            1.387                  0.000   0.155  0.196  3.489
spare groups        0.000          0.000        0.000            0.000                  0.000   0.000  1.535  1.535
u_pixel_map         0.430          0.000        0.000            0.799                  0.000   0.012  0.000  1.241
u_position_gen      0.294          0.000        0.000            0.618                  0.000   0.043  0.052  1.006
u_config_regs       0.303          0.000        0.000            0.653                  0.000   0.001  0.003  0.960
u_position_history  0.320          0.039        0.376            0.104                  0.000   0.028  0.036  0.903
top level           0.000          0.000        0.000            0.000                  0.000   0.259  0.129  0.388
u_traj_parser       0.110          0.013        0.038            0.066                  0.000   0.011  0.026  0.264
u_region_fifo       0.082          0.011        0.002            0.044                  0.000   0.000  0.000  0.139
u_tile_queue        0.030          0.011        0.002            0.043                  0.000   0.000  0.000  0.086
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

u_tile_accumulator: 714 bits, 3.670 mW
--------------------------------------

==============================================  ========  ====  ====  =====  =========
Register                                        Clock     Kind  Bits  mW     Q toggles
==============================================  ========  ====  ====  =====  =========
u_tile_accumulator.flush_data                   core_clk  DFFE  64    0.321  0.025
u_tile_accumulator.u_image0.accumulate_data     core_clk  DFF   32    0.191  0.149
u_tile_accumulator.u_image1.accumulate_data     core_clk  DFF   32    0.187  0.149
u_tile_accumulator.u_image1.u_bank0.read_data   core_clk  DFF   32    0.169  0.042
u_tile_accumulator.u_image0.merge_history_data  core_clk  DFFE  32    0.168  0.091
u_tile_accumulator.u_image1.merge_history_data  core_clk  DFFE  32    0.167  0.091
u_tile_accumulator.u_image1.u_bank1.read_data   core_clk  DFF   32    0.167  0.040
u_tile_accumulator.u_image0.u_bank1.read_data   core_clk  DFF   32    0.166  0.041
u_tile_accumulator.u_image0.u_bank0.read_data   core_clk  DFF   32    0.166  0.042
u_tile_accumulator.u_image0.history_data        core_clk  DFFE  32    0.165  0.093
u_tile_accumulator.u_image1.history_data        core_clk  DFFE  32    0.165  0.093
u_tile_accumulator.u_image0.fetch_value         core_clk  DFFE  14    0.090  0.154
u_tile_accumulator.u_image1.fetch_value         core_clk  DFFE  14    0.088  0.155
u_tile_accumulator.u_image0.read_value          core_clk  DFFE  14    0.074  0.154
u_tile_accumulator.u_image0.merge_value         core_clk  DFFE  14    0.074  0.154
u_tile_accumulator.u_image1.read_value          core_clk  DFFE  14    0.074  0.155
u_tile_accumulator.u_image1.merge_value         core_clk  DFFE  14    0.073  0.155
u_tile_accumulator.beats_issued                 core_clk  DFFE  10    0.049  0.026
u_tile_accumulator.read_address                 core_clk  DFFE  9     0.045  0.029
u_tile_accumulator.clear_address                core_clk  DFF   9     0.045  0.031
u_tile_accumulator.u_parity_count.count         core_clk  DFF   8     0.041  0.000
u_tile_accumulator.u_lost_count.count           core_clk  DFF   8     0.041  0.000
u_tile_accumulator.u_overflow_count.count       core_clk  DFF   8     0.041  0.000
u_tile_accumulator.u_dropped_count.count        core_clk  DFF   8     0.041  0.000
u_tile_accumulator.u_short_count.count          core_clk  DFF   8     0.040  0.000
u_tile_accumulator.u_out_of_tile_count.count    core_clk  DFF   8     0.040  0.000
u_tile_accumulator.u_image1.accumulate_pixel    core_clk  DFF   9     0.039  0.020
u_tile_accumulator.u_image0.fetch_pixel         core_clk  DFFE  9     0.038  0.020
u_tile_accumulator.u_image0.history_pixel       core_clk  DFFE  9     0.038  0.020
u_tile_accumulator.u_image1.fetch_pixel         core_clk  DFFE  9     0.038  0.020
u_tile_accumulator.u_image0.merge_pixel         core_clk  DFFE  9     0.037  0.020
u_tile_accumulator.u_image0.read_pixel          core_clk  DFFE  9     0.037  0.020
u_tile_accumulator.pair1_id                     core_clk  DFFE  8     0.037  0.000
u_tile_accumulator.pair0_id                     core_clk  DFFE  8     0.037  0.000
u_tile_accumulator.u_image1.merge_pixel         core_clk  DFFE  9     0.036  0.020
u_tile_accumulator.u_image0.accumulate_pixel    core_clk  DFF   9     0.036  0.020
u_tile_accumulator.u_image1.read_pixel          core_clk  DFFE  9     0.036  0.020
u_tile_accumulator.u_image1.history_pixel       core_clk  DFFE  9     0.036  0.020
u_tile_accumulator.u_untagged_count.count       core_clk  DFF   8     0.035  0.003
u_tile_accumulator.u_skid.count                 core_clk  DFFE  3     0.015  0.015
u_tile_accumulator.occupancy                    core_clk  DFF   3     0.015  0.001
u_tile_accumulator.u_image0.merge_valid         core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image1.fetch_valid         core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_skid.write_pointer         core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.u_image0.fetch_valid         core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_skid.read_pointer          core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.u_image0.read_valid          core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_image0.accumulate_valid    core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_image1.accumulate_valid    core_clk  DFF   1     0.009  0.617
u_tile_accumulator.pair0_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.pair1_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.u_image1.merge_valid         core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image0.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.read_valid          core_clk  DFF   1     0.007  0.617
u_tile_accumulator.u_image0.select_history      core_clk  DFF   1     0.007  0.440
u_tile_accumulator.u_image1.select_history      core_clk  DFF   1     0.007  0.440
u_tile_accumulator.u_image0.select_accumulator  core_clk  DFF   1     0.006  0.000
u_tile_accumulator.u_image1.select_bank0        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image1.select_bank1        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image0.select_bank0        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image0.select_bank1        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image1.select_accumulator  core_clk  DFF   1     0.005  0.000
u_tile_accumulator.u_image1.accumulate_bank     core_clk  DFF   1     0.005  0.000
u_tile_accumulator.arrive_trailer               core_clk  DFF   1     0.005  0.001
u_tile_accumulator.fetch_trailer                core_clk  DFF   1     0.005  0.001
u_tile_accumulator.issue_trailer                core_clk  DFF   1     0.005  0.001
u_tile_accumulator.clear_busy                   core_clk  DFF   1     0.005  0.000
u_tile_accumulator.current_open                 core_clk  DFFE  1     0.005  0.000
u_tile_accumulator.flush_last                   core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.arrive_valid                 core_clk  DFF   1     0.005  0.037
u_tile_accumulator.read_issue                   core_clk  DFF   1     0.005  0.037
u_tile_accumulator.fetch_valid                  core_clk  DFF   1     0.005  0.037
u_tile_accumulator.clear_issue                  core_clk  DFF   1     0.005  0.037
u_tile_accumulator.flush_active                 core_clk  DFFE  1     0.004  0.001
u_tile_accumulator.flush_valid                  core_clk  DFFE  1     0.004  0.001
u_tile_accumulator.u_image0.fetch_bank          core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image0.merge_bank          core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image0.read_bank           core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.flush_pair                   core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.current_pair                 core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image1.history_bank        core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image1.read_bank           core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image0.accumulate_bank     core_clk  DFF   1     0.004  0.000
u_tile_accumulator.u_image1.fetch_bank          core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image1.merge_bank          core_clk  DFFE  1     0.004  0.000
u_tile_accumulator.u_image0.history_bank        core_clk  DFFE  1     0.004  0.000
==============================================  ========  ====  ====  =====  =========

u_deskew: 273 bits, 1.573 mW
----------------------------

================================  ========  ====  ====  =====  =========
Register                          Clock     Kind  Bits  mW     Q toggles
================================  ========  ====  ====  =====  =========
u_deskew.set_sample               core_clk  DFFE  56    0.315  0.158
u_deskew.in_sample                core_clk  DFF   56    0.303  0.158
u_deskew.timebase                 core_clk  DFF   10    0.061  0.132
u_deskew.set_valid                core_clk  DFF   4     0.056  0.678
u_deskew.in_valid                 core_clk  DFF   4     0.046  0.680
u_deskew.refuse_count             core_clk  DFFE  6     0.031  0.000
u_deskew.g_lane[2].silence        core_clk  DFFE  4     0.030  0.330
u_deskew.g_lane[1].count          core_clk  DFFE  5     0.029  0.092
u_deskew.g_lane[0].silence        core_clk  DFFE  4     0.029  0.330
u_deskew.g_lane[3].silence        core_clk  DFFE  4     0.029  0.330
u_deskew.g_lane[2].count          core_clk  DFFE  5     0.028  0.018
u_deskew.g_lane[1].silence        core_clk  DFFE  4     0.027  0.330
u_deskew.g_lane[3].count          core_clk  DFFE  5     0.026  0.018
u_deskew.g_lane[0].count          core_clk  DFFE  5     0.025  0.000
u_deskew.in_overflow              core_clk  DFF   4     0.025  0.000
u_deskew.g_lane[3].read_pointer   core_clk  DFFE  4     0.022  0.159
u_deskew.g_lane[2].read_pointer   core_clk  DFFE  4     0.022  0.159
u_deskew.g_lane[3].write_pointer  core_clk  DFFE  4     0.022  0.159
u_deskew.g_lane[1].write_pointer  core_clk  DFFE  4     0.022  0.159
u_deskew.event_lost               core_clk  DFF   4     0.022  0.000
u_deskew.in_good                  core_clk  DFF   4     0.022  0.000
u_deskew.g_lane[2].write_pointer  core_clk  DFFE  4     0.022  0.159
u_deskew.g_lane[3].before_marker  core_clk  DFFE  4     0.021  0.157
u_deskew.g_lane[0].write_pointer  core_clk  DFFE  4     0.021  0.159
u_deskew.g_lane[1].before_marker  core_clk  DFFE  4     0.021  0.158
u_deskew.g_lane[1].read_pointer   core_clk  DFFE  4     0.021  0.159
u_deskew.event_overflow           core_clk  DFF   4     0.020  0.000
u_deskew.in_marker                core_clk  DFF   4     0.020  0.011
u_deskew.event_parity             core_clk  DFF   4     0.020  0.000
u_deskew.g_lane[2].before_marker  core_clk  DFFE  4     0.020  0.157
u_deskew.g_lane[0].read_pointer   core_clk  DFFE  4     0.020  0.159
u_deskew.g_lane[0].before_marker  core_clk  DFFE  4     0.020  0.156
u_deskew.marker_distance          core_clk  DFF   4     0.020  0.046
u_deskew.frame_position           core_clk  DFFE  4     0.019  0.040
u_deskew.g_lane[2].state          core_clk  DFFE  2     0.012  0.000
u_deskew.g_lane[1].state          core_clk  DFFE  2     0.012  0.000
u_deskew.tick                     core_clk  DFF   1     0.011  0.681
u_deskew.released                 core_clk  DFF   1     0.011  0.678
u_deskew.g_lane[3].state          core_clk  DFFE  2     0.010  0.000
u_deskew.g_lane[0].state          core_clk  DFFE  2     0.010  0.000
u_deskew.g_lane[1].marker_held    core_clk  DFFE  1     0.005  0.011
u_deskew.releasing                core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[1].catching_up    core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[2].catching_up    core_clk  DFF   1     0.005  0.000
u_deskew.early_risk               core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[3].catching_up    core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[0].catching_up    core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[0].marker_held    core_clk  DFFE  1     0.004  0.011
u_deskew.g_lane[3].marker_held    core_clk  DFFE  1     0.004  0.011
u_deskew.marker_was_missing       core_clk  DFF   1     0.004  0.011
u_deskew.g_lane[2].marker_held    core_clk  DFFE  1     0.004  0.011
================================  ========  ====  ====  =====  =========

g_lane[*]: 340 bits, 1.387 mW
-----------------------------

==============================================  =========  ====  ====  =====  =========
Register                                        Clock      Kind  Bits  mW     Q toggles
==============================================  =========  ====  ====  =====  =========
g_lane[*].u_lane_rx.word_data                   core_clk   DFFE  64    0.341  0.150
g_lane[*].u_lane_rx.low_byte                    laneN_clk  DFF   32    0.153  0.501
g_lane[*].u_lane_rx.high_byte                   laneN_clk  DFF   32    0.148  0.379
g_lane[*].u_lane_rx.read_binary                 core_clk   DFFE  20    0.101  0.132
g_lane[*].u_lane_rx.write_gray_late             core_clk   DFF   20    0.091  0.068
g_lane[*].u_lane_rx.read_gray                   core_clk   DFFE  20    0.089  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage2    core_clk   DFF   20    0.087  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage1    core_clk   DFF   20    0.087  0.068
g_lane[*].u_lane_rx.write_binary                laneN_clk  DFFE  20    0.050  0.387
g_lane[*].u_lane_rx.write_gray                  laneN_clk  DFFE  20    0.039  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage2     laneN_clk  DFF   20    0.039  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage1     laneN_clk  DFF   20    0.037  0.200
g_lane[*].u_lane_rx.word_valid                  core_clk   DFF   4     0.033  0.681
g_lane[*].u_lane_rx.u_lane_reset_sync.stage1    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.u_lane_reset_sync.stage2    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.word_overflow               core_clk   DFFE  4     0.020  0.000
g_lane[*].u_lane_rx.low_captured                laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage1  laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage2  laneN_clk  DFF   4     0.007  0.000
g_lane[*].u_lane_rx.dropped                     laneN_clk  DFFE  4     0.007  0.000
==============================================  =========  ====  ====  =====  =========

u_pixel_map: 164 bits, 0.799 mW
-------------------------------

=============================  ========  ====  ====  =====  =========
Register                       Clock     Kind  Bits  mW     Q toggles
=============================  ========  ====  ====  =====  =========
u_pixel_map.offset_x           core_clk  DFF   16    0.076  0.038
u_pixel_map.update_value1      core_clk  DFF   14    0.075  0.170
u_pixel_map.update_value0      core_clk  DFF   14    0.074  0.170
u_pixel_map.offset_value0      core_clk  DFF   14    0.073  0.170
u_pixel_map.offset_value1      core_clk  DFF   14    0.073  0.170
u_pixel_map.offset_y           core_clk  DFF   16    0.073  0.001
u_pixel_map.tile_origin_y      core_clk  DFFE  16    0.068  0.000
u_pixel_map.tile_origin_x      core_clk  DFFE  16    0.064  0.000
u_pixel_map.tile_start_id      core_clk  DFF   8     0.038  0.000
u_pixel_map.offset_id          core_clk  DFF   8     0.038  0.000
u_pixel_map.update_pixel       core_clk  DFF   9     0.037  0.020
u_pixel_map.update_valid       core_clk  DFF   2     0.019  0.617
u_pixel_map.offset_wanted      core_clk  DFF   2     0.018  0.617
u_pixel_map.offset_shift       core_clk  DFF   3     0.015  0.000
u_pixel_map.tile_shift         core_clk  DFFE  3     0.015  0.000
u_pixel_map.event_out_of_tile  core_clk  DFF   2     0.010  0.000
u_pixel_map.tile_start         core_clk  DFF   1     0.005  0.001
u_pixel_map.offset_start       core_clk  DFF   1     0.005  0.001
u_pixel_map.offset_within      core_clk  DFF   1     0.005  0.001
u_pixel_map.tile_open          core_clk  DFFE  1     0.005  0.000
u_pixel_map.tile_start_close   core_clk  DFF   1     0.004  0.001
u_pixel_map.offset_close       core_clk  DFF   1     0.004  0.001
u_pixel_map.last_toggle        core_clk  DFFE  1     0.004  0.000
=============================  ========  ====  ====  =====  =========

u_config_regs: 132 bits, 0.653 mW
---------------------------------

=============================  ========  ====  ====  =====  =========
Register                       Clock     Kind  Bits  mW     Q toggles
=============================  ========  ====  ====  =====  =========
u_config_regs.g_step[7].value  core_clk  DFFE  16    0.081  0.000
u_config_regs.g_step[0].value  core_clk  DFFE  16    0.080  0.000
u_config_regs.g_step[2].value  core_clk  DFFE  16    0.079  0.000
u_config_regs.g_step[3].value  core_clk  DFFE  16    0.079  0.000
u_config_regs.g_step[4].value  core_clk  DFFE  16    0.079  0.000
u_config_regs.g_step[1].value  core_clk  DFFE  16    0.079  0.000
u_config_regs.g_step[5].value  core_clk  DFFE  16    0.078  0.000
u_config_regs.g_step[6].value  core_clk  DFFE  16    0.078  0.000
u_config_regs.latency          core_clk  DFFE  4     0.020  0.000
=============================  ========  ====  ====  =====  =========

u_position_gen: 133 bits, 0.618 mW
----------------------------------

==========================  ========  ====  ====  =====  =========
Register                    Clock     Kind  Bits  mW     Q toggles
==========================  ========  ====  ====  =====  =========
u_position_gen.position_y   core_clk  DFFE  32    0.148  0.000
u_position_gen.position_x   core_clk  DFFE  32    0.146  0.093
u_position_gen.step_y       core_clk  DFFE  24    0.121  0.000
u_position_gen.step_x       core_clk  DFFE  24    0.102  0.001
u_position_gen.remaining    core_clk  DFFE  16    0.077  0.038
u_position_gen.checked      core_clk  DFFE  1     0.005  0.000
u_position_gen.event_short  core_clk  DFF   1     0.005  0.000
u_position_gen.laser        core_clk  DFFE  1     0.005  0.000
u_position_gen.active       core_clk  DFFE  1     0.005  0.006
u_position_gen.toggle       core_clk  DFFE  1     0.004  0.000
==========================  ========  ====  ====  =====  =========

u_vector_stats: 117 bits, 0.594 mW
----------------------------------

================================  ========  ====  ====  =====  =========
Register                          Clock     Kind  Bits  mW     Q toggles
================================  ========  ====  ====  =====  =========
u_vector_stats.u_table.read_data  core_clk  DFF   64    0.298  0.003
u_vector_stats.pwr_data           core_clk  DFFE  16    0.063  0.001
u_vector_stats.part_counted       core_clk  DFF   4     0.038  0.617
u_vector_stats.square_counted     core_clk  DFF   4     0.038  0.617
u_vector_stats.capture_counted    core_clk  DFF   4     0.036  0.617
u_vector_stats.fetch_region       core_clk  DFFE  8     0.036  0.001
u_vector_stats.mean_arrival       core_clk  DFF   2     0.010  0.006
u_vector_stats.square_arrival     core_clk  DFF   2     0.010  0.006
u_vector_stats.allocated          core_clk  DFF   2     0.009  0.006
u_vector_stats.part_last          core_clk  DFF   1     0.007  0.006
u_vector_stats.restart            core_clk  DFF   1     0.005  0.006
u_vector_stats.pwr_valid          core_clk  DFF   1     0.005  0.004
u_vector_stats.square_last        core_clk  DFF   1     0.005  0.006
u_vector_stats.fetch_second       core_clk  DFF   1     0.005  0.006
u_vector_stats.check_valid        core_clk  DFF   1     0.005  0.004
u_vector_stats.result_valid       core_clk  DFF   1     0.005  0.006
u_vector_stats.capture_last       core_clk  DFF   1     0.005  0.006
u_vector_stats.total_valid        core_clk  DFF   1     0.005  0.004
u_vector_stats.write_slot         core_clk  DFFE  1     0.004  0.003
u_vector_stats.read_slot          core_clk  DFFE  1     0.004  0.003
================================  ========  ====  ====  =====  =========

u_field_correction: 134 bits, 0.578 mW
--------------------------------------

=============================================  ========  ====  ====  =====  =========
Register                                       Clock     Kind  Bits  mW     Q toggles
=============================================  ========  ====  ====  =====  =========
u_field_correction.g_bank[2].u_bank.read_data  core_clk  DFF   32    0.132  0.000
u_field_correction.g_bank[1].u_bank.read_data  core_clk  DFF   32    0.128  0.000
u_field_correction.g_bank[0].u_bank.read_data  core_clk  DFF   32    0.127  0.000
u_field_correction.g_bank[3].u_bank.read_data  core_clk  DFF   32    0.125  0.000
u_field_correction.offset_valid                core_clk  DFF   1     0.013  0.681
u_field_correction.blend_valid                 core_clk  DFF   1     0.011  0.681
u_field_correction.delta_valid                 core_clk  DFF   1     0.011  0.681
u_field_correction.read_valid                  core_clk  DFF   1     0.010  0.681
u_field_correction.out_valid                   core_clk  DFF   1     0.010  0.681
u_field_correction.lookup_valid                core_clk  DFF   1     0.010  0.681
=============================================  ========  ====  ====  =====  =========

u_position_history: 18 bits, 0.104 mW
-------------------------------------

=================================  ========  ====  ====  =====  =========
Register                           Clock     Kind  Bits  mW     Q toggles
=================================  ========  ====  ====  =====  =========
u_position_history.quiet_ticks     core_clk  DFFE  6     0.030  0.000
u_position_history.read_slot       core_clk  DFF   4     0.021  0.160
u_position_history.write_slot      core_clk  DFF   4     0.020  0.160
u_position_history.tagged_valid    core_clk  DFF   1     0.014  0.681
u_position_history.tagged_marked   core_clk  DFF   1     0.008  0.617
u_position_history.event_untagged  core_clk  DFF   1     0.007  0.061
u_position_history.written_toggle  core_clk  DFFE  1     0.004  0.000
=================================  ========  ====  ====  =====  =========

u_traj_parser: 14 bits, 0.066 mW
--------------------------------

===========================================  ========  ====  ====  =====  =========
Register                                     Clock     Kind  Bits  mW     Q toggles
===========================================  ========  ====  ====  =====  =========
u_traj_parser.state                          core_clk  DFF   3     0.015  0.041
u_traj_parser.u_command_queue.count          core_clk  DFFE  3     0.015  0.007
u_traj_parser.u_command_queue.write_pointer  core_clk  DFFE  2     0.008  0.003
u_traj_parser.u_command_queue.read_pointer   core_clk  DFFE  2     0.008  0.003
u_traj_parser.config_grid_write              core_clk  DFF   1     0.005  0.033
u_traj_parser.traj_ready                     core_clk  DFF   1     0.005  0.041
u_traj_parser.config_limit_write             core_clk  DFF   1     0.005  0.001
u_traj_parser.config_register_write          core_clk  DFF   1     0.005  0.000
===========================================  ========  ====  ====  =====  =========

u_region_fifo: 10 bits, 0.044 mW
--------------------------------

===========================  ========  ====  ====  =====  =========
Register                     Clock     Kind  Bits  mW     Q toggles
===========================  ========  ====  ====  =====  =========
u_region_fifo.count          core_clk  DFFE  4     0.020  0.002
u_region_fifo.read_pointer   core_clk  DFFE  3     0.012  0.002
u_region_fifo.write_pointer  core_clk  DFFE  3     0.012  0.002
===========================  ========  ====  ====  =====  =========

u_tile_queue: 10 bits, 0.043 mW
-------------------------------

==========================  ========  ====  ====  =====  =========
Register                    Clock     Kind  Bits  mW     Q toggles
==========================  ========  ====  ====  =====  =========
u_tile_queue.count          core_clk  DFFE  4     0.019  0.000
u_tile_queue.read_pointer   core_clk  DFFE  3     0.012  0.000
u_tile_queue.write_pointer  core_clk  DFFE  3     0.012  0.000
==========================  ========  ====  ====  =====  =========

u_core_reset_sync: 2 bits, 0.010 mW
-----------------------------------

========================  ========  ====  ====  =====  =========
Register                  Clock     Kind  Bits  mW     Q toggles
========================  ========  ====  ====  =====  =========
u_core_reset_sync.stage2  core_clk  DFF   1     0.005  0.000
u_core_reset_sync.stage1  core_clk  DFF   1     0.005  0.000
========================  ========  ====  ====  =====  =========

