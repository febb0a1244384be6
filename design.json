{
  "top": "render_engine",
  "files": [
    "rtl/render_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/trilinear_interpolator.sv",
    "rtl/gradient_unit.sv",
    "rtl/transfer_function.sv",
    "rtl/opacity_modulator.sv",
    "rtl/compositor.sv",
    "rtl/lane.sv",
    "rtl/lane_exchange.sv",
    "rtl/voxel_input.sv",
    "rtl/brick_sequencer.sv",
    "rtl/accumulator_swap.sv",
    "rtl/register_file.sv",
    "rtl/config_port.sv",
    "rtl/render_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "render_engine_tb",
    "files": [
      "build/src/tb/axis_protocol_checker.sv",
      "build/src/tb/register_port_checker.sv",
      "build/src/tb/reset_port_checker.sv",
      "build/src/tb/render_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shear_gaps",
      "+test=seam",
      "+test=gradient",
      "+test=threshold",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=core_reset_cfg",
      "+test=framing",
      "+test=backpressure",
      "+test=signed_shear",
      "+test=reset_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/render_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Parallel Volume Rendering System implemented with High-Speed Link",
      "The Super-high Speed Special-Purpose Computer Architecture Based on the Pixel Parallel Processing for Volume Rendering"
    ]
  }
}
