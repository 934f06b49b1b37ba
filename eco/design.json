{
  "top": "vence_gmc",
  "files": [
    "build/vence_gmc_eco/src/rtl/gmc_pkg.sv",
    "build/vence_gmc_eco/src/rtl/gmc_clock_gate.sv",
    "build/vence_gmc_eco/src/rtl/gmc_clock_mux.sv",
    "build/vence_gmc_eco/src/rtl/gmc_clock_reset.sv",
    "build/vence_gmc_eco/src/rtl/gmc_sram_256x64.sv",
    "build/vence_gmc_eco/src/rtl/gmc_sram_256x32.sv",
    "build/vence_gmc_eco/src/rtl/gmc_regs.sv",
    "build/vence_gmc_eco/src/rtl/gmc_ingress.sv",
    "build/vence_gmc_eco/src/rtl/gmc_cordic.sv",
    "build/vence_gmc_eco/src/rtl/gmc_dispatch.sv",
    "build/vence_gmc_eco/src/rtl/gmc_engine.sv",
    "build/vence_gmc_eco/src/rtl/gmc_compress.sv",
    "build/vence_gmc_eco/src/rtl/gmc_merge.sv",
    "build/vence_gmc_eco/src/rtl/gmc_egress.sv",
    "build/vence_gmc_eco/src/rtl/gmc_stats.sv",
    "build/vence_gmc_eco/src/rtl/gmc_control.sv",
    "build/vence_gmc_eco/src/rtl/vence_gmc.sv"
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
    "top": "vence_gmc_tb",
    "files": [
      "build/vence_gmc_eco/src/tb/vence_gmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vence_gmc_eco/src/tests/cases"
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
  "model": "build/vence_gmc_eco/src/model/gmc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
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
