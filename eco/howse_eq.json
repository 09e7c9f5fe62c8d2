{
  "top": "howse_eq",
  "files": [
    "build/eco/src/rtl/howse_pkg.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/cmac.sv",
    "build/eco/src/rtl/recip.sv",
    "build/eco/src/rtl/p_normalize.sv",
    "build/eco/src/rtl/operand_regs.sv",
    "build/eco/src/rtl/engine_sequencer.sv",
    "build/eco/src/rtl/rls_engine.sv",
    "build/eco/src/rtl/cfg_sync.sv",
    "build/eco/src/rtl/mon_sync.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/bin_ingress.sv",
    "build/eco/src/rtl/bin_gather.sv",
    "build/eco/src/rtl/err_monitor.sv",
    "build/eco/src/rtl/pair_stage.sv",
    "build/eco/src/rtl/howse_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "howse_eq_tb",
    "files": [
      "build/eco/src/tb/howse_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_1_2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturated",
      "+test=gaps",
      "+test=paced",
      "+test=backpressure",
      "+test=config",
      "+test=resets",
      "+test=restart",
      "+test=apb",
      "+test=bypass",
      "+test=longframe",
      "+test=err_new +cases=tests/cases_1_2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rls_model.py",
  "macros": [
    "fakeram7_64x256",
    "rls_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/howse_eq/config.mk",
    "sdc": [
      "constraints/howse_eq_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
