{
  "top": "corr_link",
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
    "rtl/corr_link.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dinard_corr_tb",
    "files": [
      "rtl/rst_sync.v",
      "rtl/smp_front.v",
      "rtl/cancel_stage.v",
      "rtl/loop_engine.v",
      "rtl/apb_slave.v",
      "rtl/reg_file.v",
      "rtl/apb_regs.v",
      "rtl/mbist_ctrl.v",
      "rtl/dinard_corr.v",
      "tb/sram_faults.sv",
      "tb/dinard_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_link0",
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_link/config.mk",
    "sdc": [
      "flow/constraints/corr_link.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": 17000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
