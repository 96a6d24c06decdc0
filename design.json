{
  "top": "icicle_gss",
  "files": [
    "rtl/gss_pkg.sv",
    "rtl/gss_reset_sync.sv",
    "rtl/gss_sync.sv",
    "rtl/gss_clock_gate.sv",
    "rtl/gss_fifo.sv",
    "rtl/gss_divider.sv",
    "rtl/gss_fit_divider.sv",
    "rtl/gss_fit_log.sv",
    "rtl/gss_fit_exp.sv",
    "rtl/gss_window_ram.sv",
    "rtl/gss_descriptor_ram.sv",
    "rtl/gss_position.sv",
    "rtl/gss_merge.sv",
    "rtl/gss_regression.sv",
    "rtl/gss_detector.sv",
    "rtl/gss_linker.sv",
    "rtl/gss_reporter.sv",
    "rtl/gss_fit_lane.sv",
    "rtl/gss_fit_solver.sv",
    "rtl/gss_fitter.sv",
    "rtl/gss_event_out.sv",
    "rtl/gss_apb.sv",
    "rtl/gss_regs.sv",
    "rtl/icicle_gss.sv",
    "tb/gss_tb_internal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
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
    "top": "icicle_gss_tb",
    "files": [
      "tb/gss_tb_pkg.sv",
      "tb/gss_tb_event_port.sv",
      "tb/icicle_gss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=regression",
      "+test=link",
      "+test=config",
      "+test=fit_worst",
      "+test=fit_wide",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_core_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gss_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "fit_cycles_at_3_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
