{
  "top": "mtd_part",
  "files": [
    "rtl/mtd_sram.v",
    "rtl/mtd_doppler_rom.v",
    "rtl/mtd_doppler.v",
    "rtl/mtd_part_input.v",
    "rtl/mtd_store.v",
    "rtl/mtd_clutter_map.v",
    "rtl/mtd_cfar.v",
    "rtl/mtd_report.v",
    "rtl/mtd_part_ctrl.v",
    "rtl/mtd_part.v"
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mtd_part_tb",
    "files": [
      "tb/mtd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stop",
      "+test=sweep_ends",
      "+test=participation",
      "+test=clock_gate",
      "+test=hysteresis",
      "+test=markers_lost"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtd_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fast/mtd_part.func.sdc"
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
