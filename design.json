{
  "top": "tgm",
  "files": [
    "rtl/tgm_sync.sv",
    "rtl/tgm_reset_sync.sv",
    "rtl/tgm_clock_gate.sv",
    "rtl/tgm_sram_acc.sv",
    "rtl/tgm_sram_map.sv",
    "rtl/tgm_intake.sv",
    "rtl/tgm_accum.sv",
    "rtl/tgm_window.sv",
    "rtl/tgm_solver_add.sv",
    "rtl/tgm_solver_divide.sv",
    "rtl/tgm_solver_recip.sv",
    "rtl/tgm_solver_mac.sv",
    "rtl/tgm_solver.sv",
    "rtl/tgm_merge.sv",
    "rtl/tgm_mapport.sv",
    "rtl/tgm_regs_core.sv",
    "rtl/tgm_regs.sv",
    "rtl/tgm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tgm_tb",
    "files": [
      "tb/tgm_tb_pkg.sv",
      "tb/tgm_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=solver",
      "+test=motion",
      "+test=wrap",
      "+test=swap",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=1",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tgm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tgm_func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
