{
  "top": "expander",
  "files": [
    "rtl/macro/fakeram7_256x34.sv",
    "rtl/macro/fakeram7_64x28.sv",
    "rtl/macro/fakeram7_128x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/check_arming.sv",
    "rtl/twiddle.sv",
    "rtl/mac_lane.sv",
    "rtl/beam_buffer.sv",
    "rtl/beam_register.sv",
    "rtl/panel_config.sv",
    "rtl/calibrate.sv",
    "rtl/renormalize_round.sv",
    "rtl/renormalize.sv",
    "rtl/output_bank.sv",
    "rtl/panel.sv",
    "rtl/reset_control.sv",
    "rtl/weight_parser.sv",
    "rtl/beam_broadcast.sv",
    "rtl/output_buffer.sv",
    "rtl/panel_crossbar.sv",
    "rtl/register_crossing.sv",
    "rtl/register_port.sv",
    "rtl/expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "expander_tb",
    "files": [
      "tb/expander_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/half_even"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=calwrite",
      "+test=refused",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=malformed",
      "+test=saturation",
      "+test=rounding",
      "+test=open_vector",
      "+test=scan_shift"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bwe_model.py",
  "macros": [
    "panel",
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/expander/setup.tcl",
    "sdc": [
      "constraints/expander_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
