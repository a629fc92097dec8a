{
  "top": "fse",
  "files": [
    "rtl/fse_sync.sv",
    "rtl/fse_rst_sync.sv",
    "rtl/fse_icg.sv",
    "rtl/fse_sram.sv",
    "rtl/fse_tap.sv",
    "rtl/fse_sep.sv",
    "rtl/fse_cmul.sv",
    "rtl/fse_prod.sv",
    "rtl/fse_accum.sv",
    "rtl/fse_ctrl.sv",
    "rtl/fse_cordic.sv",
    "rtl/fse_rsum.sv",
    "rtl/fse_solve.sv",
    "rtl/fse_loop.sv",
    "rtl/fse_fit.sv",
    "rtl/fse_apb.sv",
    "rtl/fse_regs.sv",
    "rtl/fse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases/skews"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skews +cases=tests/cases/skews",
      "+test=degenerate",
      "+test=windows",
      "+test=frames",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=rst_both",
      "+test=regs",
      "+test=gates",
      "+test=converge",
      "+test=coherence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fse_func.sdc"
    ]
  },
  "goal": {
    "figure": "fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of bit-level pipelined digit-serial multipliers"
    ]
  }
}
