{
  "top": "kangtega_mpm",
  "files": [
    "build/kangtega_mpm_power/sources/rtl/clock_gate.v",
    "build/kangtega_mpm_power/sources/rtl/sync_2ff.v",
    "build/kangtega_mpm_power/sources/rtl/reset_sync.v",
    "build/kangtega_mpm_power/sources/rtl/small_fifo.v",
    "build/kangtega_mpm_power/sources/rtl/sram_1p_256x32.v",
    "build/kangtega_mpm_power/sources/rtl/sram_1p_512x64.v",
    "build/kangtega_mpm_power/sources/rtl/sram_2p_512x32.v",
    "build/kangtega_mpm_power/sources/rtl/event_counter.v",
    "build/kangtega_mpm_power/sources/rtl/lane_rx.v",
    "build/kangtega_mpm_power/sources/rtl/deskew.v",
    "build/kangtega_mpm_power/sources/rtl/traj_parser.v",
    "build/kangtega_mpm_power/sources/rtl/config_regs.v",
    "build/kangtega_mpm_power/sources/rtl/position_gen.v",
    "build/kangtega_mpm_power/sources/rtl/position_history.v",
    "build/kangtega_mpm_power/sources/rtl/field_correction.v",
    "build/kangtega_mpm_power/sources/rtl/pixel_map.v",
    "build/kangtega_mpm_power/sources/rtl/image_accumulator.v",
    "build/kangtega_mpm_power/sources/rtl/tile_accumulator.v",
    "build/kangtega_mpm_power/sources/rtl/vector_stats.v",
    "build/kangtega_mpm_power/sources/rtl/kangtega_mpm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lane0_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kangtega_mpm_tb",
    "files": [
      "build/kangtega_mpm_power/sources/model/kangtega_model_pkg.sv",
      "build/kangtega_mpm_power/sources/tb/kangtega_mpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lanes +late=12 +seed=2",
      "+test=lanes +late=13 +seed=3",
      "+test=lane_resets +seed=4",
      "+test=core_resets +seed=5",
      "+test=outage +seed=6",
      "+test=config +seed=7",
      "+test=config_wait +seed=10",
      "+test=vectors +seed=8",
      "+test=tiles +seed=9",
      "+test=rejoin +seed=10",
      "+test=marker_parity +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/kangtega_mpm_power/sources/model/kangtega_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kangtega_mpm.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
