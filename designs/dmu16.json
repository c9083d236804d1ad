{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu_sync.sv",
    "rtl/dmu_reset_sync.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_clock_mux.sv",
    "rtl/dmu_sram_1p256x64.sv",
    "rtl/dmu_sram_1p512x32.sv",
    "rtl/dmu_sram_2p512x32.sv",
    "rtl/dmu_reg_port.sv",
    "rtl/dmu_regs.sv",
    "rtl/dmu_mbist.sv",
    "rtl/dmu_stack_in.sv",
    "rtl/dmu_codegen.sv",
    "rtl/dmu_code_rows.sv",
    "rtl/dmu_window.sv",
    "rtl/dmu_lane.sv",
    "rtl/dmu_select.sv",
    "rtl/dmu_accum.sv",
    "rtl/dmu_rstack.sv",
    "rtl/dmu_refine.sv",
    "rtl/dmu_depth_out.sv",
    "rtl/dmu_sched.sv",
    "rtl/dmu.sv"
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
  "defines": [
    "DMU_LANES=16"
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "tb/dmu_model.sv",
      "tb/dmu_tb.sv"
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
  "model": "tb/dmu_model.sv",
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