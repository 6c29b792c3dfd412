{
  "top": "hatvan_trs",
  "files": [
    "rtl/trs_pkg.sv",
    "rtl/trs_acc.sv",
    "rtl/trs_acc_buffer.sv",
    "rtl/trs_cfg.sv",
    "rtl/trs_chol.sv",
    "rtl/trs_chol_address.sv",
    "rtl/trs_chol_cmul.sv",
    "rtl/trs_chol_issue.sv",
    "rtl/trs_chol_mult.sv",
    "rtl/trs_chol_rsqrt.sv",
    "rtl/trs_chol_saturate.sv",
    "rtl/trs_chol_scale.sv",
    "rtl/trs_chol_seed.sv",
    "rtl/trs_clock_gate.sv",
    "rtl/trs_coef.sv",
    "rtl/trs_corr.sv",
    "rtl/trs_corr_lane.sv",
    "rtl/trs_cov.sv",
    "rtl/trs_ctrl.sv",
    "rtl/trs_fe_cdc.sv",
    "rtl/trs_input.sv",
    "rtl/trs_input_stream.sv",
    "rtl/trs_report.sv",
    "rtl/trs_reset_sync.sv",
    "rtl/trs_spread.sv",
    "rtl/trs_spread_cordic.sv",
    "rtl/trs_spread_div.sv",
    "rtl/trs_spread_mul.sv",
    "rtl/trs_sram_128x64.sv",
    "rtl/trs_sram_256x32.sv",
    "rtl/trs_sram_256x64.sv",
    "rtl/trs_sram_32x46.sv",
    "rtl/trs_sync.sv",
    "rtl/hatvan_trs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fe",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hatvan_trs_tb",
    "files": [
      "tb/hatvan_trs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=errors",
      "+test=small",
      "+test=uneven",
      "+test=levels",
      "+test=holds",
      "+test=degenerate",
      "+test=cancel",
      "+test=resets +seed=1",
      "+test=lags"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hatvan_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hatvan_trs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
