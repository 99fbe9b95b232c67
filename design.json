{
  "top": "rtm",
  "files": [
    "rtl/rtm_pkg.sv",
    "rtl/rtm_sync.sv",
    "rtl/rtm_clock_gate.sv",
    "rtl/rtm_sram_256x128.sv",
    "rtl/rtm_sram_256x64.sv",
    "rtl/rtm_sram_256x32.sv",
    "rtl/rtm_sram_256x34.sv",
    "rtl/rtm_intake.sv",
    "rtl/rtm_bank_slice.sv",
    "rtl/rtm_bank_arbiter.sv",
    "rtl/rtm_read_rails.sv",
    "rtl/rtm_tx_sched.sv",
    "rtl/rtm_egress.sv",
    "rtl/rtm_tracker.sv",
    "rtl/rtm_timer_wheel.sv",
    "rtl/rtm_membership.sv",
    "rtl/rtm_completion.sv",
    "rtl/rtm_regs.sv",
    "rtl/rtm_ahb_slave.sv",
    "rtl/rtm_mbist.sv",
    "rtl/rtm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtm_tb",
    "files": [
      "tb/rtm_stimulus.sv",
      "tb/rtm_ref.sv",
      "tb/rtm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_slice[1].u_slice.u_link",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=protocol",
      "+test=redirect",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=plan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtm_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rtm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
