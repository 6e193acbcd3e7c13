{
  "top": "mtd_top",
  "files": [
    "rtl/mtd_sync.v",
    "rtl/mtd_reset_sync.v",
    "rtl/mtd_clock_gate.v",
    "rtl/mtd_clock_mux.v",
    "rtl/mtd_sram.v",
    "rtl/mtd_doppler_rom.v",
    "rtl/mtd_doppler.v",
    "rtl/mtd_part_input.v",
    "rtl/mtd_store.v",
    "rtl/mtd_clutter_map.v",
    "rtl/mtd_cfar.v",
    "rtl/mtd_report.v",
    "rtl/mtd_part_ctrl.v",
    "rtl/mtd_part.v",
    "rtl/mtd_input.v",
    "rtl/mtd_timing.v",
    "rtl/mtd_beam_select.v",
    "rtl/mtd_segment.v",
    "rtl/mtd_scan_lockup.v",
    "rtl/mtd_isolation_force.v",
    "rtl/mtd_clamp.v",
    "rtl/mtd_merge_fifo.v",
    "rtl/mtd_merge_skid.v",
    "rtl/mtd_merge.v",
    "rtl/mtd_merge_output.v",
    "rtl/mtd_ring.v",
    "rtl/mtd_config.v",
    "rtl/mtd_power_ctrl.v",
    "rtl/mtd_top.v"
  ],
  "inc": [],
  "defines": [
    "MTD_GRADE_FAST"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.803,
      "target_ns": 9.803
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mtd_top_tb",
    "files": [
      "tb/mtd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring_reset_sweep",
      "+test=extents",
      "+test=map_learning",
      "+test=config_mid_cpi",
      "+test=pulse_abort",
      "+test=power_cycle",
      "+test=stall_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtd_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "mtd_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fast/mtd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": 68
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
