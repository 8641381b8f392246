{
  "top": "ofe",
  "files": [
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_sram_512x32.sv",
    "rtl/ofe_sram_256x32.sv",
    "rtl/ofe_decimator.sv",
    "rtl/ofe_linebuf.sv",
    "rtl/ofe_flowbuf.sv",
    "rtl/ofe_sched.sv",
    "rtl/ofe_gradient.sv",
    "rtl/ofe_accum.sv",
    "rtl/ofe_solver.sv",
    "rtl/ofe_out.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axil_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=seams",
      "+test=motion_edge",
      "+test=narrow",
      "+test=backpressure +seed=1",
      "+test=stall_one",
      "+test=malformed",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=regs",
      "+test=flat",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ofe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation and performance analysis of optical flow based motion estimation on FPGA",
      "A Real-time Optical-flow Detection System"
    ]
  }
}
