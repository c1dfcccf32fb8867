{
  "top": "kangtega_mpm",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/small_fifo.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/event_counter.v",
    "rtl/lane_rx.v",
    "rtl/deskew.v",
    "rtl/traj_parser.v",
    "rtl/config_regs.v",
    "rtl/position_gen.v",
    "rtl/position_history.v",
    "rtl/field_correction.v",
    "rtl/pixel_map.v",
    "rtl/image_accumulator.v",
    "rtl/tile_accumulator.v",
    "rtl/vector_stats.v",
    "rtl/kangtega_mpm.v"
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
      "model/kangtega_model_pkg.sv",
      "tb/kangtega_mpm_tb.sv"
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
  "model": "model/kangtega_model_pkg.sv",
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
