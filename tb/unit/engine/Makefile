# Engine unit testbench in Verilator: make -C tb/unit/engine [PIXELS=n] [SEED=n]

ROOT     := $(abspath ../../..)
BUILD    ?= /var/cache/vence_gmc/engine/unit
PIXELS   ?= 2000
SEED     ?= 1
PLATFORM := $(FLOW_HOME)/platforms/asap7/verilog

SOURCES := $(ROOT)/rtl/gmc_pkg.sv \
           $(ROOT)/rtl/gmc_clock_gate.sv \
           $(ROOT)/rtl/gmc_sram_256x64.sv \
           $(ROOT)/rtl/gmc_engine.sv \
           engine_tb.sv

MODELS := $(PLATFORM)/fakeram_256x64.v \
          $(PLATFORM)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: run vectors clean

run: $(BUILD)/obj/Vengine_tb vectors
	cd $(BUILD) && ./obj/Vengine_tb +verilator+seed+$(SEED)

vectors:
	python3 gen_vectors.py --out $(BUILD) --seed $(SEED) --pixels $(PIXELS)

$(BUILD)/obj/Vengine_tb: $(SOURCES) $(MODELS)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 --top-module engine_tb --Mdir $(BUILD)/obj \
	  -Wno-fatal -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  $(SOURCES) $(MODELS)

clean:
	rm -rf $(BUILD)
