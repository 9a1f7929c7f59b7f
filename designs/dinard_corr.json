{
  "top": "dinard_corr",
  "files": [
    "rtl/sram_1p.v",
    "rtl/clk_gate.v",
    "rtl/sync_2ff.v",
    "rtl/march_cm.v",
    "rtl/carrier_nco.v",
    "rtl/code_nco.v",
    "rtl/tap_array.v",
    "rtl/regenerator.v",
    "rtl/code_mem.v",
    "rtl/dump_mem.v",
    "rtl/link_ctrl.v",
    "rtl/mbist.v",
    "rtl/corr_link.v",
    "rtl/rst_sync.v",
    "rtl/smp_front.v",
    "rtl/cancel_stage.v",
    "rtl/loop_engine.v",
    "rtl/apb_slave.v",
    "rtl/reg_file.v",
    "rtl/apb_regs.v",
    "rtl/mbist_ctrl.v",
    "rtl/dinard_corr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dinard_corr_tb",
    "files": [
      "tb/sram_faults.sv",
      "tb/dinard_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=loop",
      "+test=gaps",
      "+test=overrun",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=relink",
      "+test=bist",
      "+test=access",
      "+test=cancel",
      "+test=bist_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dinard_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "corr_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dinard_corr/config.mk",
    "sdc": [
      "flow/constraints/dinard_corr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
