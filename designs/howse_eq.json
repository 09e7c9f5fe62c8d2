{
  "top": "howse_eq",
  "files": [
    "rtl/howse_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/cmac.sv",
    "rtl/recip.sv",
    "rtl/p_normalize.sv",
    "rtl/operand_regs.sv",
    "rtl/engine_sequencer.sv",
    "rtl/rls_engine.sv",
    "rtl/cfg_sync.sv",
    "rtl/mon_sync.sv",
    "rtl/apb_regs.sv",
    "rtl/bin_ingress.sv",
    "rtl/bin_gather.sv",
    "rtl/err_monitor.sv",
    "rtl/pair_stage.sv",
    "rtl/howse_eq.sv"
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
      "tb/howse_eq_tb.sv"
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
