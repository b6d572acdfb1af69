{
  "top": "cottbus_dpr",
  "files": [
    "build/eco2/src/rtl/dpr_pkg.sv",
    "build/eco2/src/rtl/dpr_clock_gate.sv",
    "build/eco2/src/rtl/dpr_clock_divider.sv",
    "build/eco2/src/rtl/dpr_sram_256x64.sv",
    "build/eco2/src/rtl/dpr_sram_256x128.sv",
    "build/eco2/src/rtl/dpr_regs.sv",
    "build/eco2/src/rtl/dpr_stream_control.sv",
    "build/eco2/src/rtl/dpr_shading.sv",
    "build/eco2/src/rtl/dpr_line_buffer.sv",
    "build/eco2/src/rtl/dpr_argmin_select.sv",
    "build/eco2/src/rtl/dpr_argmin.sv",
    "build/eco2/src/rtl/dpr_disparity.sv",
    "build/eco2/src/rtl/dpr_reciprocal_table.sv",
    "build/eco2/src/rtl/dpr_guided_filter.sv",
    "build/eco2/src/rtl/dpr_reconstruction.sv",
    "build/eco2/src/rtl/dpr_defocus_count.sv",
    "build/eco2/src/rtl/cottbus_dpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco2/src/tb/dpr_tb_pkg.sv",
      "build/eco2/src/tb/cottbus_dpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
  "model": "build/eco2/src/model/dpr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cottbus_dpr_900_func.sdc"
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
