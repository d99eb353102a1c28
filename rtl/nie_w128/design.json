{
  "top": "nie_top",
  "files": [
    "rtl/nie_booth_mul.sv",
    "rtl/nie_clock_gate.sv",
    "rtl/nie_cov_ram.sv",
    "rtl/nie_energy.sv",
    "rtl/nie_front_end.sv",
    "rtl/nie_median.sv",
    "rtl/nie_pass.sv",
    "rtl/nie_proj_lane.sv",
    "rtl/nie_readout.sv",
    "rtl/nie_regs.sv",
    "rtl/nie_sync.sv",
    "rtl/nie_top.sv",
    "rtl/nie_update_lane.sv",
    "rtl/nie_w128/nie_weight_store.sv",
    "rtl/nie_w128/nie_wgt_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nie_tb",
    "files": [
      "tb/nie_model.sv",
      "tb/nie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arith",
      "+test=burst",
      "+test=weights",
      "+test=framing",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=config",
      "+test=counter_clear",
      "+test=counter_clear_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nie_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "build/nie_w128/constraints/func.sdc",
      "build/nie_w128/constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
