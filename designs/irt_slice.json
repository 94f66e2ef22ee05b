{
  "top": "irt_slice",
  "files": [
    "rtl/irt_pkg.sv",
    "rtl/irt_slice_pkg.sv",
    "rtl/irt_clock_gate.sv",
    "rtl/irt_sram_window.sv",
    "rtl/irt_sram_bus.sv",
    "rtl/irt_sram_permission.sv",
    "rtl/irt_sram_group.sv",
    "rtl/irt_slice_config.sv",
    "rtl/irt_slice_input.sv",
    "rtl/irt_window_match.sv",
    "rtl/irt_route.sv",
    "rtl/irt_skid_queue.sv",
    "rtl/irt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "irt_tb",
    "files": [
      "rtl/irt_sync.sv",
      "rtl/irt_reset_sync.sv",
      "rtl/irt_gated_register.sv",
      "rtl/irt_apb_slave.sv",
      "rtl/irt_register_file.sv",
      "rtl/irt_violation_log.sv",
      "rtl/irt_output_stage.sv",
      "rtl/irt_top.sv",
      "tb/irt_tb_pkg.sv",
      "tb/irt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=routes",
      "+test=windows",
      "+test=multicast",
      "+test=settings",
      "+test=tables",
      "+test=backpressure",
      "+test=log",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irt_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "models/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/irt_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
