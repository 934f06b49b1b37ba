rtl/gmc_pkg.sv
rtl/gmc_clock_gate.sv
rtl/gmc_clock_mux.sv
rtl/gmc_clock_reset.sv
rtl/gmc_sram_256x64.sv
rtl/gmc_sram_256x32.sv
rtl/gmc_regs.sv
rtl/gmc_ingress.sv
rtl/gmc_cordic.sv
rtl/gmc_dispatch.sv
rtl/gmc_engine.sv
rtl/gmc_compress.sv
rtl/gmc_merge.sv
rtl/gmc_egress.sv
rtl/gmc_stats.sv
rtl/gmc_control.sv
rtl/vence_gmc.sv
