.. Generated from the sign-off of kangtega_mpm_power by scripts/power_breakdown.py (make power-breakdown). Do not edit.

Power breakdown of kangtega_mpm_power
=====================================

These figures come from the sign-off of kangtega_mpm_power, run 33, at its power corner on the testbench workload, with the final netlist and its parasitics.

By kind
-------

=============  ======  ======
Kind           mW      Share
=============  ======  ======
clock          7.208   26.8%
sequential     10.603  39.5%
combinational  2.581   9.6%
macro          6.465   24.1%
pad            0.000   0.0%
internal       21.173  78.8%
switching      5.672   21.1%
leakage        0.013   0.0%
total          26.857  100.0%
=============  ======  ======

By cell role
------------

=============================  ======  ===========  ============  ==========  ========
Role                           Cells   Internal mW  Switching mW  Leakage mW  Total mW
=============================  ======  ===========  ============  ==========  ========
clock buffers                  1827    3.276        3.175         0.001       6.452
clock gates                    249     0.547        0.062         0.000       0.608
gated registers                7785    8.010        0.438         0.005       8.453
registers clocked every cycle  434     1.975        0.164         0.000       2.139
hold buffers                   654     0.062        0.021         0.000       0.084
repair buffers                 4877    0.124        0.644         0.001       0.768
macros                         9       6.460        0.003         0.002       6.465
logic                          20186   0.562        1.164         0.002       1.729
tie cells                      1032    0.000        0.000         0.000       0.000
spare cells                    1428    0.158        0.000         0.000       0.158
fill and antenna cells         88833   0.000        0.000         0.000       0.000
all                            127314  21.173       5.672         0.013       26.857
=============================  ======  ===========  ============  ==========  ========

By unit (mW)
------------

==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
Unit                Clock buffers  Clock gates  Gated registers  Every-cycle registers  Macros  Logic  Other  Total
==================  =============  ===========  ===============  =====================  ======  =====  =====  =====
u_field_correction  0.937          0.062        1.462            0.103                  4.304   0.021  0.018  6.906
u_tile_accumulator  1.238          0.100        1.218            0.287                  2.060   0.168  0.177  5.249
u_vector_stats      1.413          0.057        2.491            0.211                  0.102   0.768  0.104  5.146
u_deskew            1.004          0.190        1.396            0.439                  0.000   0.346  0.197  3.572
g_lane[*]           0.940          0.081        1.103            0.936                  0.000   0.120  0.203  3.383
u_position_history  0.330          0.039        0.375            0.043                  0.000   0.031  0.024  0.842
u_pixel_map         0.106          0.015        0.221            0.063                  0.000   0.024  0.006  0.434
top level           0.000          0.000        0.000            0.000                  0.000   0.220  0.105  0.324
u_position_gen      0.061          0.008        0.138            0.009                  0.000   0.028  0.007  0.250
u_traj_parser       0.105          0.015        0.040            0.037                  0.000   0.002  0.008  0.207
clock tree          0.189          0.000        0.000            0.000                  0.000   0.000  0.000  0.189
spare groups        0.000          0.000        0.000            0.000                  0.000   0.000  0.158  0.158
u_config_regs       0.072          0.016        0.006            0.000                  0.000   0.000  0.003  0.097
u_tile_queue        0.031          0.012        0.003            0.000                  0.000   0.000  0.000  0.047
u_region_fifo       0.026          0.012        0.001            0.000                  0.000   0.000  0.000  0.040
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

g_lane[*]: 252 bits, 0.936 mW
-----------------------------

==============================================  =========  ====  ====  =====  =========
Register                                        Clock      Kind  Bits  mW     Q toggles
==============================================  =========  ====  ====  =====  =========
g_lane[*].u_lane_rx.low_byte                    laneN_clk  DFF   32    0.157  0.501
g_lane[*].u_lane_rx.high_byte                   laneN_clk  DFF   32    0.152  0.379
g_lane[*].u_lane_rx.write_gray_late             core_clk   DFF   20    0.092  0.068
g_lane[*].u_lane_rx.read_gray                   core_clk   DFFE  20    0.092  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage2    core_clk   DFF   20    0.087  0.068
g_lane[*].u_lane_rx.u_write_gray_sync.stage1    core_clk   DFF   20    0.087  0.068
g_lane[*].u_lane_rx.write_binary                laneN_clk  DFFE  20    0.050  0.387
g_lane[*].u_lane_rx.write_gray                  laneN_clk  DFFE  20    0.039  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage1     laneN_clk  DFF   20    0.038  0.200
g_lane[*].u_lane_rx.u_read_gray_sync.stage2     laneN_clk  DFF   20    0.037  0.200
g_lane[*].u_lane_rx.word_valid                  core_clk   DFF   4     0.032  0.681
g_lane[*].u_lane_rx.u_lane_reset_sync.stage2    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.u_lane_reset_sync.stage1    core_clk   DFF   4     0.021  0.000
g_lane[*].u_lane_rx.low_captured                laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage1  laneN_clk  DFF   4     0.008  0.000
g_lane[*].u_lane_rx.dropped                     laneN_clk  DFFE  4     0.007  0.000
g_lane[*].u_lane_rx.u_lane_domain_reset.stage2  laneN_clk  DFF   4     0.007  0.000
==============================================  =========  ====  ====  =====  =========

u_deskew: 68 bits, 0.439 mW
---------------------------

==============================  ========  ====  ====  =====  =========
Register                        Clock     Kind  Bits  mW     Q toggles
==============================  ========  ====  ====  =====  =========
u_deskew.timebase               core_clk  DFF   10    0.061  0.132
u_deskew.in_valid               core_clk  DFF   4     0.039  0.680
u_deskew.set_valid              core_clk  DFF   4     0.036  0.678
u_deskew.g_lane[2].silence      core_clk  DFFE  4     0.030  0.330
u_deskew.g_lane[3].silence      core_clk  DFFE  4     0.029  0.330
u_deskew.g_lane[0].silence      core_clk  DFFE  4     0.029  0.330
u_deskew.g_lane[1].silence      core_clk  DFFE  4     0.028  0.330
u_deskew.event_overflow         core_clk  DFF   4     0.024  0.000
u_deskew.slip_sets              core_clk  DFFE  4     0.022  0.000
u_deskew.event_lost             core_clk  DFF   4     0.021  0.000
u_deskew.marker_distance        core_clk  DFF   4     0.020  0.046
u_deskew.event_parity           core_clk  DFF   4     0.020  0.000
u_deskew.frame_position         core_clk  DFFE  4     0.019  0.040
u_deskew.tick                   core_clk  DFF   1     0.010  0.681
u_deskew.released               core_clk  DFF   1     0.009  0.678
u_deskew.g_lane[2].catching_up  core_clk  DFF   1     0.007  0.000
u_deskew.releasing              core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[0].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[1].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.slip_armed             core_clk  DFF   1     0.005  0.000
u_deskew.early_risk             core_clk  DFF   1     0.005  0.000
u_deskew.g_lane[3].catching_up  core_clk  DFF   1     0.005  0.000
u_deskew.marker_was_missing     core_clk  DFF   1     0.004  0.011
==============================  ========  ====  ====  =====  =========

u_tile_accumulator: 48 bits, 0.287 mW
-------------------------------------

==============================================  ========  ====  ====  =====  =========
Register                                        Clock     Kind  Bits  mW     Q toggles
==============================================  ========  ====  ====  =====  =========
u_tile_accumulator.u_skid.count                 core_clk  DFFE  3     0.015  0.015
u_tile_accumulator.occupancy                    core_clk  DFF   3     0.015  0.001
u_tile_accumulator.u_image0.merge_valid         core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image1.accumulate_valid    core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image0.accumulate_valid    core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image1.merge_valid         core_clk  DFF   1     0.010  0.617
u_tile_accumulator.u_image0.read_valid          core_clk  DFF   1     0.009  0.617
u_tile_accumulator.u_skid.write_pointer         core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.u_skid.read_pointer          core_clk  DFFE  2     0.009  0.032
u_tile_accumulator.u_image1.read_valid          core_clk  DFF   1     0.009  0.617
u_tile_accumulator.pair0_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.u_image1.fetch_valid         core_clk  DFF   1     0.009  0.617
u_tile_accumulator.pair1_state                  core_clk  DFFE  2     0.009  0.000
u_tile_accumulator.u_image0.fetch_valid         core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image1.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image0.history_valid       core_clk  DFF   1     0.008  0.617
u_tile_accumulator.u_image0.select_history      core_clk  DFF   1     0.007  0.440
u_tile_accumulator.u_image0.u_bank1.read_done   core_clk  DFF   1     0.007  0.322
u_tile_accumulator.u_image1.select_history      core_clk  DFF   1     0.007  0.440
u_tile_accumulator.u_image1.u_bank0.read_done   core_clk  DFF   1     0.007  0.332
u_tile_accumulator.u_image1.u_bank1.read_done   core_clk  DFF   1     0.006  0.322
u_tile_accumulator.u_image0.u_bank0.read_done   core_clk  DFF   1     0.006  0.332
u_tile_accumulator.clear_issue                  core_clk  DFF   1     0.006  0.037
u_tile_accumulator.u_image1.select_bank0        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image1.select_bank1        core_clk  DFF   1     0.006  0.088
u_tile_accumulator.u_image0.select_bank1        core_clk  DFF   1     0.005  0.088
u_tile_accumulator.u_image0.select_bank0        core_clk  DFF   1     0.005  0.088
u_tile_accumulator.u_image0.select_accumulator  core_clk  DFF   1     0.005  0.000
u_tile_accumulator.arrive_trailer               core_clk  DFF   1     0.005  0.001
u_tile_accumulator.fetch_trailer                core_clk  DFF   1     0.005  0.001
u_tile_accumulator.issue_trailer                core_clk  DFF   1     0.005  0.001
u_tile_accumulator.clear_busy                   core_clk  DFF   1     0.005  0.000
u_tile_accumulator.u_image1.select_accumulator  core_clk  DFF   1     0.005  0.000
u_tile_accumulator.flush_last                   core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.read_issue                   core_clk  DFF   1     0.005  0.037
u_tile_accumulator.arrive_valid                 core_clk  DFF   1     0.005  0.037
u_tile_accumulator.fetch_valid                  core_clk  DFF   1     0.005  0.037
u_tile_accumulator.flush_valid                  core_clk  DFFE  1     0.005  0.001
u_tile_accumulator.flush_active                 core_clk  DFFE  1     0.004  0.001
u_tile_accumulator.flush_pair                   core_clk  DFFE  1     0.004  0.000
==============================================  ========  ====  ====  =====  =========

u_vector_stats: 30 bits, 0.211 mW
---------------------------------

================================  ========  ====  ====  =====  =========
Register                          Clock     Kind  Bits  mW     Q toggles
================================  ========  ====  ====  =====  =========
u_vector_stats.part_counted       core_clk  DFF   4     0.047  0.617
u_vector_stats.capture_counted    core_clk  DFF   4     0.036  0.617
u_vector_stats.square_counted     core_clk  DFF   4     0.032  0.617
u_vector_stats.mean_arrival       core_clk  DFF   2     0.011  0.006
u_vector_stats.allocated          core_clk  DFF   2     0.010  0.006
u_vector_stats.square_arrival     core_clk  DFF   2     0.010  0.006
u_vector_stats.square_last        core_clk  DFF   1     0.007  0.006
u_vector_stats.total_valid        core_clk  DFF   1     0.007  0.004
u_vector_stats.capture_last       core_clk  DFF   1     0.007  0.006
u_vector_stats.part_last          core_clk  DFF   1     0.007  0.006
u_vector_stats.restart            core_clk  DFF   1     0.005  0.006
u_vector_stats.pwr_valid          core_clk  DFF   1     0.005  0.004
u_vector_stats.u_table.read_done  core_clk  DFF   1     0.005  0.006
u_vector_stats.result_valid       core_clk  DFF   1     0.005  0.006
u_vector_stats.fetch_second       core_clk  DFF   1     0.005  0.006
u_vector_stats.check_valid        core_clk  DFF   1     0.005  0.004
u_vector_stats.read_slot          core_clk  DFFE  1     0.004  0.003
u_vector_stats.write_slot         core_clk  DFFE  1     0.004  0.003
================================  ========  ====  ====  =====  =========

u_field_correction: 10 bits, 0.103 mW
-------------------------------------

=============================================  ========  ====  ====  =====  =========
Register                                       Clock     Kind  Bits  mW     Q toggles
=============================================  ========  ====  ====  =====  =========
u_field_correction.delta_valid                 core_clk  DFF   1     0.013  0.681
u_field_correction.blend_valid                 core_clk  DFF   1     0.013  0.681
u_field_correction.offset_valid                core_clk  DFF   1     0.012  0.681
u_field_correction.read_valid                  core_clk  DFF   1     0.011  0.681
u_field_correction.lookup_valid                core_clk  DFF   1     0.010  0.681
u_field_correction.g_bank[1].u_bank.read_done  core_clk  DFF   1     0.010  0.678
u_field_correction.g_bank[2].u_bank.read_done  core_clk  DFF   1     0.009  0.678
u_field_correction.g_bank[0].u_bank.read_done  core_clk  DFF   1     0.009  0.678
u_field_correction.out_valid                   core_clk  DFF   1     0.008  0.681
u_field_correction.g_bank[3].u_bank.read_done  core_clk  DFF   1     0.008  0.678
=============================================  ========  ====  ====  =====  =========

u_pixel_map: 8 bits, 0.063 mW
-----------------------------

=============================  ========  ====  ====  =====  =========
Register                       Clock     Kind  Bits  mW     Q toggles
=============================  ========  ====  ====  =====  =========
u_pixel_map.offset_wanted      core_clk  DFF   2     0.023  0.617
u_pixel_map.update_valid       core_clk  DFF   2     0.019  0.617
u_pixel_map.event_out_of_tile  core_clk  DFF   2     0.010  0.000
u_pixel_map.offset_start       core_clk  DFF   1     0.005  0.001
u_pixel_map.tile_start         core_clk  DFF   1     0.005  0.001
=============================  ========  ====  ====  =====  =========

u_position_history: 7 bits, 0.043 mW
------------------------------------

=================================  ========  ====  ====  =====  =========
Register                           Clock     Kind  Bits  mW     Q toggles
=================================  ========  ====  ====  =====  =========
u_position_history.read_slot       core_clk  DFF   4     0.020  0.160
u_position_history.tagged_valid    core_clk  DFF   1     0.010  0.681
u_position_history.tagged_marked   core_clk  DFF   1     0.008  0.617
u_position_history.event_untagged  core_clk  DFF   1     0.006  0.061
=================================  ========  ====  ====  =====  =========

u_traj_parser: 7 bits, 0.037 mW
-------------------------------

===================================  ========  ====  ====  =====  =========
Register                             Clock     Kind  Bits  mW     Q toggles
===================================  ========  ====  ====  =====  =========
u_traj_parser.state                  core_clk  DFF   3     0.015  0.041
u_traj_parser.config_grid_write      core_clk  DFF   1     0.007  0.033
u_traj_parser.config_limit_write     core_clk  DFF   1     0.005  0.001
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

