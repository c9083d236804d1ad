{
  "top": "dmu",
  "files": [
    "build/dmu_regfix/src/rtl/dmu_pkg.sv",
    "build/dmu_regfix/src/rtl/dmu_sync.sv",
    "build/dmu_regfix/src/rtl/dmu_reset_sync.sv",
    "build/dmu_regfix/src/rtl/dmu_clock_gate.sv",
    "build/dmu_regfix/src/rtl/dmu_clock_mux.sv",
    "build/dmu_regfix/src/rtl/dmu_sram_1p256x64.sv",
    "build/dmu_regfix/src/rtl/dmu_sram_1p512x32.sv",
    "build/dmu_regfix/src/rtl/dmu_sram_2p512x32.sv",
    "build/dmu_regfix/src/rtl/dmu_reg_port.sv",
    "build/dmu_regfix/src/rtl/dmu_regs.sv",
    "build/dmu_regfix/src/rtl/dmu_mbist.sv",
    "build/dmu_regfix/src/rtl/dmu_stack_in.sv",
    "build/dmu_regfix/src/rtl/dmu_codegen.sv",
    "build/dmu_regfix/src/rtl/dmu_code_rows.sv",
    "build/dmu_regfix/src/rtl/dmu_window.sv",
    "build/dmu_regfix/src/rtl/dmu_lane.sv",
    "build/dmu_regfix/src/rtl/dmu_select.sv",
    "build/dmu_regfix/src/rtl/dmu_accum.sv",
    "build/dmu_regfix/src/rtl/dmu_rstack.sv",
    "build/dmu_regfix/src/rtl/dmu_refine.sv",
    "build/dmu_regfix/src/rtl/dmu_depth_out.sv",
    "build/dmu_regfix/src/rtl/dmu_sched.sv",
    "build/dmu_regfix/src/rtl/dmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "build/dmu_regfix/src/tb/dmu_model.sv",
      "build/dmu_regfix/src/tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_race",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_cand1:77:5",
      "+test=bad_tag",
      "+test=backpressure",
      "+test=borders",
      "+test=frame_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dmu_regfix/src/tb/dmu_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
