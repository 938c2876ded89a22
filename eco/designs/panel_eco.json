{
  "top": "panel",
  "files": [
    "build/eco/source/rtl/macro/fakeram7_256x34.sv",
    "build/eco/source/rtl/macro/fakeram7_64x28.sv",
    "build/eco/source/rtl/macro/fakeram7_128x64.sv",
    "build/eco/source/rtl/sram_256x34.sv",
    "build/eco/source/rtl/sram_64x28.sv",
    "build/eco/source/rtl/sram_128x64.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/synchronizer.sv",
    "build/eco/source/rtl/check_arming.sv",
    "build/eco/source/rtl/twiddle.sv",
    "build/eco/source/rtl/mac_lane.sv",
    "build/eco/source/rtl/beam_buffer.sv",
    "build/eco/source/rtl/beam_register.sv",
    "build/eco/source/rtl/panel_config.sv",
    "build/eco/source/rtl/calibrate.sv",
    "build/eco/source/rtl/renormalize_round.sv",
    "build/eco/source/rtl/renormalize.sv",
    "build/eco/source/rtl/output_bank.sv",
    "build/eco/source/rtl/panel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "expander_tb",
    "files": [
      "build/eco/source/rtl/reset_control.sv",
      "build/eco/source/rtl/weight_parser.sv",
      "build/eco/source/rtl/beam_broadcast.sv",
      "build/eco/source/rtl/output_buffer.sv",
      "build/eco/source/rtl/panel_crossbar.sv",
      "build/eco/source/rtl/register_crossing.sv",
      "build/eco/source/rtl/register_port.sv",
      "build/eco/source/rtl/expander.sv",
      "build/eco/source/tb/expander_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_panel0",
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
      "+test=rounding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bwe_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x28",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/panel/setup.tcl",
    "sdc": [
      "constraints/panel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
