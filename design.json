{
  "top": "stowe_scr",
  "files": [
    "rtl/scr_pkg.sv",
    "rtl/scr_twiddle_pkg.sv",
    "rtl/scr_clock_gate.sv",
    "rtl/scr_sync2.sv",
    "rtl/scr_reset_sync.sv",
    "rtl/scr_sram_1p.sv",
    "rtl/scr_sram_2p.sv",
    "rtl/scr_scheduler.sv",
    "rtl/scr_input_buffer.sv",
    "rtl/scr_crossbar.sv",
    "rtl/scr_spectrum_store.sv",
    "rtl/scr_gain_table.sv",
    "rtl/scr_map.sv",
    "rtl/scr_engine_twiddle.sv",
    "rtl/scr_engine_cmul.sv",
    "rtl/scr_engine_rotator.sv",
    "rtl/scr_engine_butterfly.sv",
    "rtl/scr_engine_stage1.sv",
    "rtl/scr_engine_lanes.sv",
    "rtl/scr_engine.sv",
    "rtl/scr_output_reorder.sv",
    "rtl/scr_ring_node.sv",
    "rtl/scr_config.sv",
    "rtl/scr_passthrough.sv",
    "rtl/stowe_scr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stowe_scr_tb",
    "files": [
      "tb/stowe_scr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_beam",
      "+test=enable",
      "+test=disable",
      "+test=map",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=ring",
      "+test=saturation",
      "+test=saturation_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/stowe_scr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_sample",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
