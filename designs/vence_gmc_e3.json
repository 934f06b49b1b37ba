{
  "top": "vence_gmc_e3",
  "files": [
    "rtl/gmc_pkg.sv",
    "rtl/gmc_clock_gate.sv",
    "rtl/gmc_clock_mux.sv",
    "rtl/gmc_clock_reset.sv",
    "rtl/gmc_sram_256x64.sv",
    "rtl/gmc_sram_256x32.sv",
    "rtl/gmc_regs.sv",
    "rtl/gmc_ingress.sv",
    "rtl/gmc_cordic.sv",
    "rtl/gmc_dispatch.sv",
    "rtl/gmc_engine.sv",
    "rtl/gmc_compress.sv",
    "rtl/gmc_merge.sv",
    "rtl/gmc_egress.sv",
    "rtl/gmc_stats.sv",
    "rtl/gmc_control.sv",
    "rtl/vence_gmc_e3.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vence_gmc_e3_tb",
    "files": [
      "tb/vence_gmc_e3_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vence_gmc_e3"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=waiter +seed=2",
      "+test=gapped",
      "+test=frames",
      "+test=table",
      "+test=regs",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_alone +seed=4",
      "+test=reset_both +seed=3",
      "+test=cfg_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vence_gmc_clocks.sdc",
      "constraints/vence_gmc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
