{
  "top": "cottbus_dpr",
  "files": [
    "rtl/dpr_pkg.sv",
    "rtl/dpr_clock_gate.sv",
    "rtl/dpr_clock_divider.sv",
    "rtl/dpr_sram_256x64.sv",
    "rtl/dpr_sram_256x128.sv",
    "rtl/dpr_regs.sv",
    "rtl/dpr_stream_control.sv",
    "rtl/dpr_shading.sv",
    "rtl/dpr_line_buffer.sv",
    "rtl/dpr_argmin_select.sv",
    "rtl/dpr_argmin.sv",
    "rtl/dpr_disparity.sv",
    "rtl/dpr_reciprocal_table.sv",
    "rtl/dpr_guided_filter.sv",
    "rtl/dpr_reconstruction.sv",
    "rtl/cottbus_dpr.sv"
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
      "tb/dpr_tb_pkg.sv",
      "tb/cottbus_dpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=gaps +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpr_model.py",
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
