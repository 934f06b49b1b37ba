# Scan shift simulation of the level's gate-level netlist, with the bench
# that the Makefile names for the level, included by the Makefile

BUILD ?= build/$(LEVEL)
NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/place.v)
SCAN_DIR ?= $(BUILD)/scan
SCAN_SEED ?= 1
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog

SCAN_CELLS = $(addprefix $(KIT_VERILOG)/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v \
  INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) \
  $(KIT_VERILOG)/stdcell/empty.v
SCAN_MACROS = $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v
SCAN_LOG = $(SCAN_DIR)/scan_shift.log

# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same functions, so the simulated copy of the netlist names
# the RVT cell instead. A fault that the chain trace finds also fails the
# target, but only after the simulation has run, so that both reports are seen.
.PHONY: scan-shift
scan-shift:
	@test -f $(NETLIST) || { echo "scan-shift: netlist $(NETLIST) is missing"; exit 1; }
	@for file in $(SCAN_CELLS) $(SCAN_MACROS); do \
	  test -f $$file || { echo "scan-shift: cell model $$file is missing"; exit 1; }; done
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_LOG) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_chains.*
	@echo "scan-shift: $(NETLIST), see $(SCAN_LOG)"
	@python3 scripts/scan_chains.py $(NETLIST) $(SCAN_DIR) > $(SCAN_DIR)/scan_chains.log 2>&1; \
	  chains=$$?; \
	  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(NETLIST) > $(SCAN_DIR)/netlist.v && \
	  poppy sim -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
	    $(SCAN_DIR)/netlist.v $(addprefix -v ,$(SCAN_CELLS)) $(SCAN_MACROS) \
	    tb/$(SCAN_BENCH).sv --top $(SCAN_BENCH) --seed $(SCAN_SEED) \
	    +scan_table=$(SCAN_DIR)/scan_chains.hex > $(SCAN_LOG) 2>&1; \
	  simulation=$$?; \
	  grep '^error' $(SCAN_DIR)/scan_chains.log; \
	  test -f $(SCAN_LOG) && grep -v '^warning: ce_in' $(SCAN_LOG) | tail -22; \
	  test $$chains -eq 0 && test $$simulation -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_LOG)
