{
  "top": "cottbus_dpr",
  "files": [
    "build/wide/src/rtl/dpr_pkg.sv",
    "build/wide/src/rtl/dpr_clock_gate.sv",
    "build/wide/src/rtl/dpr_macro_clock_gate.sv",
    "build/wide/src/rtl/dpr_clock_divider.sv",
    "build/wide/src/rtl/dpr_sram_256x64.sv",
    "build/wide/src/rtl/dpr_sram_256x128.sv",
    "build/wide/src/rtl/dpr_regs.sv",
    "build/wide/src/rtl/dpr_stream_control.sv",
    "build/wide/src/rtl/dpr_shading.sv",
    "build/wide/src/rtl/dpr_line_buffer.sv",
    "build/wide/src/rtl/dpr_argmin_select.sv",
    "build/wide/src/rtl/dpr_argmin.sv",
    "build/wide/src/rtl/dpr_disparity.sv",
    "build/wide/src/rtl/dpr_reciprocal_table.sv",
    "build/wide/src/rtl/dpr_guided_filter.sv",
    "build/wide/src/rtl/dpr_reconstruction.sv",
    "build/wide/src/rtl/dpr_defocus_count.sv",
    "build/wide/src/rtl/cottbus_dpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cottbus_dpr_tb",
    "files": [
      "build/wide/src/tb/dpr_tb_pkg.sv",
      "build/wide/src/tb/cottbus_dpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/wide/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=registers",
      "+test=table",
      "+test=commit",
      "+test=edges",
      "+test=errors",
      "+test=reset",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=defocus",
      "+test=count_ready"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/wide/src/model/dpr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cottbus_dpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
