# Simulator commands, included by the Makefile

# Four-state check of the control outputs after reset, on the level's RTL
# with the bench that the Makefile names for it. Poppy starts every
# variable unknown and takes the kit's cells and macros as they are installed.
# The kit's 256x64 model ORs a write into the old word, so table rows written
# over the unknown start stay unknown: the run judges control outputs only.
XCHECK_FILES ?= $(RTL_LIST)
XCHECK_SEED ?= 1
XCHECK_DIR ?= $(if $(BUILD),$(BUILD),build)/xcheck
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_CELLS = $(addprefix $(KIT_VERILOG)/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v \
  INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
XCHECK_MACROS = $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: see $(XCHECK_DIR)/xcheck.log"
	@poppy sim -nospecify -f $(XCHECK_FILES) $(addprefix -v ,$(XCHECK_CELLS)) $(XCHECK_MACROS) \
	  tb/$(XCHECK_BENCH).sv --top $(XCHECK_BENCH) --seed $(XCHECK_SEED) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -v '^warning: ce_in' $(XCHECK_DIR)/xcheck.log | tail -25; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Unit benches: sources, cell and macro models (never tops), top module,
# plusargs and defines. The Makefile's unit targets write the vectors and
# judge the run.
unit_simulate = poppy sim -nospecify --threads 2 --build-threads 2 $(addprefix -D ,$(5)) $(1) \
  $(addprefix -v ,$(2)) --top $(3) --seed $(UNIT_SEED) $(4)

# Elaboration alone of a top with one parameter set: file list, top,
# NAME=VALUE. The kit's cells and macros stand in for the wrappers' cells.
elaborate = poppy elab -f $(1) $(addprefix -v ,$(XCHECK_CELLS) $(XCHECK_MACROS)) --top $(2) -G $(3)

# Frames around a configuration reset: defines, sources and plusargs. The
# Makefile's reset-frames target names the cases and judges each run's log.
reset_frames_simulate = poppy sim -nospecify --threads 2 --build-threads 2 $(addprefix -D ,$(1)) $(2) \
  --top cfg_reset_tb --seed $(RESET_FRAMES_SEED) $(3)
