# vence_gmc and its derivatives: synthesis and layout of one level at a time
#
#   make LEVEL=NAME ...    the level to build, with its settings in
#                          flow/levels/NAME.tcl: vence_gmc (default), the
#                          four-engine part, or vence_gmc_e3, the three-engine
#                          derivative
#   make synth       netlist
#   make floorplan   outline, macros, pins, taps and supply grid
#   make place       scan, placement and repair
#   make cts         clock tree, and repair on it
#   make route       global and detailed routing
#   make eco         repair on extracted wires, incremental routing
#   make hold        hold repair of shift, then capture, each on its own constraints
#   make final       fillers, final DEF, database and netlist
#   make gds         GDS of the final layout
#   make handoff     views for the top: GDS, LEF, netlist, SPEF, pin order and
#                    scan chains once, Liberty per grade and corner, SDC per
#                    grade and mode, and the slack between the clocks per grade
#   make signoff     clean rebuild of every level, the sign-off command on
#                    every grade of every level and the own checks of each
#                    level (SIGNOFF_ARGS=--record records the figures in runs/)
#   make early       sign-off's early checks on the placed layout
#   make check-floorplan   placed layout against the floorplan and scan plan
#   make stall-broadcast   routed slack of the stall and the broadcast, every grade
#   make check-final       SLVT share, utilization and SLVT leakage of the final layout
#   make clock-insertion   clock insertion at the port registers, every grade
#   make hold-cells        hold cells against the level's limits, scaled by its flops
#   make signoff-power     power by group from the sign-off runs, with the level's limit
#   make useful-skew       skew each register received, and whether it needs it (the part)
#   make recovery-targets  hold cells and logic power against release 1.3's targets (the part)
#   make release-1.3-def   the part's final DEF against release 1.3's (passes on the tree of 1f75d48)
#   make release-1.4-files the level's netlist, DEF, GDS and hand-off views against release 1.4's
#                    (passes on the tree of 1f75d48)
#   make engine-count      the top stops elaboration at engine counts other than 3 and 4
#   make release-1.1       release 1.1 rebuilt from its own commit, for the pin check
#   make release-1.2       release 1.2 rebuilt from its own commit, for the power and hold reports
#   make release-1.3       release 1.3, the part before the derivative, rebuilt from its own commit
#   make power-groups      power at the workload by group, both grades (RECOVERY_ROOT names the tree)
#   make hold-buffers      hold buffers by mode and class of endpoint, with the skew of their paths
#   make hold-correlation  hold per endpoint at FF, the flow's timing against sign-off's,
#                    and whether the flow's hold target leaves 6 ps at sign-off
#   make signoff-hold-correlation  the same against make signoff's sign-off run
#   make cell-ratios the delay of the cells beside the SRAM pins at SS and FF against TT
#   make sram-budget the SRAM figures with which every configuration of the level
#                    still meets, against those that the integration notes state
#   make picture     picture of the placed layout
#   make cases       test cases of the part, of the three-engine derivative and
#                    of the configuration reset bench
#   make cases-check every case set regenerated aside, against the committed ones
#   make case-files  every testbench run's case files, where its testbench reads them
#   make verify-e3   bench, coverage and mutants of the three-engine derivative
#   make reset-frames  frames that start around a configuration reset, on the
#                    level's RTL, every pixel and read against the model
#   make unit        unit benches of the CORDIC, compressor, engine lane,
#                    statistics unit and a short run of the block and of
#                    the three-engine derivative
#   make ci          model tests, the derivative's generated files, the case
#                    sets and their files, unit benches, bench, coverage and
#                    mutants of both levels, the frames around a configuration
#                    reset and layout of each level through placement and its
#                    checks, the longer jobs side by side with their logs in
#                    build/ci
#
# Each stage saves its database under build/LEVEL/. A stage reruns when the
# content of one of its inputs changes, not its time stamp. The part's layout
# closes at the 1.25 GHz grade and is signed off at 1.125 GHz as well.

LEVEL ?= vence_gmc
export LEVEL
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
ifeq ($(wildcard $(LEVEL_SETTINGS)),)
  $(error no settings for level $(LEVEL): $(LEVEL_SETTINGS) is missing)
endif

# A value of the level's settings, given as a Tcl expression
setting = $(shell LEVEL=$(LEVEL) tclsh flow/level.tcl '$(1)')

BUILD := build/$(LEVEL)
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT := build/signoff/$(LEVEL).early

TOP := $(call setting,$$top)
RTL_LIST := $(call setting,$$rtl_list)

include tools/tools.mk
-include tools/sim.mk tools/equivalence.mk tools/scan.mk

RTL := $(shell sed -e 's/#.*//' $(RTL_LIST))
VIEWS := flow/platform.tcl flow/views.tcl flow/rc.tcl flow/level.tcl $(LEVEL_SETTINGS)

# Constraints: the clocks of each grade, then the functional constraints,
# which are the same at every grade, and the test modes. The flow reads the
# clocks of the level's layout grade.
GRADES := $(call setting,[dict keys $$grades])
$(foreach grade,$(GRADES),$(eval CLOCKS_$(grade) := $(call setting,[dict get $$grades $(grade)])))
LAYOUT_GRADE := $(call setting,$$layout_grade)
FUNC_SDC := $(call setting,$$func_sdc)
SHIFT_SDC := $(call setting,[dict get $$mode_sdc shift])
CAPTURE_SDC := $(call setting,[dict get $$mode_sdc capture])
SDC := $(CLOCKS_$(LAYOUT_GRADE)) $(FUNC_SDC)
MODE_SDC := $(foreach grade,$(GRADES),$(CLOCKS_$(grade))) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)

SYNTH_INPUTS := $(RTL_LIST) $(RTL) tools/synth.tcl flow/platform.tcl flow/level.tcl $(LEVEL_SETTINGS) \
  $(CLOCKS_$(call setting,$$synthesis_grade)) $(FUNC_SDC)
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(VIEWS) $(SDC) flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl $(call setting,$$pin_places) flow/pin_rule.tcl flow/spares.tcl flow/pdn.tcl flow/scan_plan.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(VIEWS) $(SDC) flow/place.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/scan_plan.tcl flow/path_levels.tcl
CTS_INPUTS := $(BUILD)/place.odb $(VIEWS) $(SDC) flow/cts.tcl flow/clock_report.tcl flow/path_levels.tcl \
  flow/scan_plan.tcl flow/scan_restitch.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(VIEWS) $(SDC) flow/route.tcl flow/clock_report.tcl \
  flow/path_levels.tcl $(LAYOUT_HOOKS)
ECO_INPUTS := $(BUILD)/route.odb $(VIEWS) $(SDC) flow/eco.tcl flow/hold_plan.tcl flow/clock_report.tcl flow/path_levels.tcl \
  $(LAYOUT_HOOKS)
HOLD_SHIFT_INPUTS := $(BUILD)/eco.odb $(VIEWS) $(SHIFT_SDC) flow/hold.tcl flow/hold_plan.tcl flow/path_levels.tcl
HOLD_CAPTURE_INPUTS := $(BUILD)/hold_shift.odb $(VIEWS) $(CAPTURE_SDC) flow/hold.tcl flow/hold_plan.tcl \
  flow/path_levels.tcl
FINAL_INPUTS := $(BUILD)/hold_capture.odb $(VIEWS) flow/final.tcl
GDS_INPUTS := $(BUILD)/final.def flow/stream_gds.py
HANDOFF_INPUTS := $(BUILD)/final.odb $(VIEWS) $(MODE_SDC) flow/handoff.tcl flow/handoff_liberty.tcl \
  flow/pin_order.tcl flow/scan_description.tcl flow/scan_plan.tcl flow/clock_crossing_slack.tcl \
  flow/handoff_sdc.tcl

.PHONY: synth floorplan place cts route eco hold final gds handoff signoff early check-floorplan \
  stall-broadcast check-final clock-insertion useful-skew picture final-picture readme-picture model-test \
  unit unit-cordic unit-cordic-sweep unit-compress unit-engine unit-stats unit-stats-long unit-top unit-top-e3 \
  verify bench-cases release-1.1 release-1.2 release-1.3 power-groups hold-buffers hold-correlation synth-area recovery-targets ci clean FORCE \
  signoff-hold-correlation cell-ratios sram-sessions sram-budget \
  derive-check cases cases-check case-files verify-e3 engine-count release-sums release-1.4-files \
  reset-frames
.DEFAULT_GOAL := place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
hold: $(BUILD)/hold_capture.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Checksums of a stage's inputs and tool version. The file is rewritten only
# when they change, and the stage depends on it.
define checksums
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its output in a log, and shows the end of the log if the
# step fails.
define logged
@echo "$(2): see $(BUILD)/$(2).log"
@$(1) > $(BUILD)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }
endef

# The same with the log in another build folder: folder, command, name
define logged_in
@echo "$(3): see $(1)/$(3).log"
@$(2) > $(1)/$(3).log 2>&1 || { tail -30 $(1)/$(3).log; exit 1; }
endef

$(BUILD)/synth.sums: FORCE
	$(call checksums,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.sums
	$(call logged,$(call synthesize,$(BUILD)),synth)

$(BUILD)/floorplan.sums: $(BUILD)/synth.v FORCE
	$(call checksums,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sums
	$(call logged,$(call layout,flow/floorplan.tcl),floorplan)

$(BUILD)/place.sums: $(BUILD)/floorplan.odb FORCE
	$(call checksums,$(PLACE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/place.odb: $(BUILD)/place.sums
	$(call logged,$(call layout,flow/place.tcl),place)

$(BUILD)/cts.sums: $(BUILD)/place.odb FORCE
	$(call checksums,$(CTS_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.sums
	$(call logged,$(call layout,flow/cts.tcl),cts)

$(BUILD)/route.sums: $(BUILD)/cts.odb FORCE
	$(call checksums,$(ROUTE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/route.odb: $(BUILD)/route.sums
	$(call logged,$(call layout,flow/route.tcl),route)

$(BUILD)/eco.sums: $(BUILD)/route.odb FORCE
	$(call checksums,$(ECO_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/eco.odb: $(BUILD)/eco.sums
	$(call logged,$(call layout,flow/eco.tcl),eco)

$(BUILD)/hold_shift.sums: $(BUILD)/eco.odb FORCE
	$(call checksums,$(HOLD_SHIFT_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/hold_shift.odb: $(BUILD)/hold_shift.sums
	$(call logged,HOLD_MODE=shift HOLD_FROM=eco $(call layout,flow/hold.tcl),hold_shift)

$(BUILD)/hold_capture.sums: $(BUILD)/hold_shift.odb FORCE
	$(call checksums,$(HOLD_CAPTURE_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/hold_capture.odb: $(BUILD)/hold_capture.sums
	$(call logged,HOLD_MODE=capture HOLD_FROM=hold_shift $(call layout,flow/hold.tcl),hold_capture)

$(BUILD)/final.sums: $(BUILD)/hold_capture.odb FORCE
	$(call checksums,$(FINAL_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.sums
	$(call logged,$(call layout,flow/final.tcl),final)

KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)

$(BUILD)/gds.sums: $(BUILD)/final.def FORCE
	$(call checksums,$(GDS_INPUTS),KLayout $(KLAYOUT_VERSION))

$(BUILD)/final.gds: $(BUILD)/gds.sums
	$(call logged,$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@,gds)

# Hand-off: SPEF and LEF from one session, then a Liberty view per grade and
# corner, each in a session of its own. The pin order and the scan chains
# come from the final database as well, and the slack between the clocks per
# grade in one session a corner. The constraints of each grade and mode are
# written from the final database too, one session each, so that they source
# nothing. The netlist and GDS are copied beside them.
$(BUILD)/handoff.sums: $(BUILD)/final.odb $(BUILD)/final.gds FORCE
	$(call checksums,$(HANDOFF_INPUTS) $(BUILD)/final.gds,$(LAYOUT_VERSION))

$(HANDOFF)/views.done: $(BUILD)/handoff.sums
	@mkdir -p $(HANDOFF)
	$(call logged,$(call layout,flow/handoff.tcl),handoff)
	@for grade in $(GRADES); do \
	  for corner in SS TT FF; do \
	    echo "handoff_$${grade}_$$corner: see $(BUILD)/handoff_$${grade}_$$corner.log"; \
	    GRADE=$$grade VIEW_CORNER=$$corner $(call layout,flow/handoff_liberty.tcl) \
	      > $(BUILD)/handoff_$${grade}_$$corner.log 2>&1 || { tail -30 $(BUILD)/handoff_$${grade}_$$corner.log; exit 1; }; \
	  done; \
	  for corner in SS FF; do \
	    echo "crossing_$${grade}_$$corner: see $(BUILD)/crossing_$${grade}_$$corner.log"; \
	    GRADE=$$grade CROSS_CORNER=$$corner $(call layout,flow/clock_crossing_slack.tcl) \
	      > $(BUILD)/crossing_$${grade}_$$corner.log 2>&1 || { tail -30 $(BUILD)/crossing_$${grade}_$$corner.log; exit 1; }; \
	  done; \
	  echo "handoff_sdc_$$grade: see $(BUILD)/handoff_sdc_$$grade.log"; \
	  GRADE=$$grade SDC_MODE=func $(call layout,flow/handoff_sdc.tcl) \
	    > $(BUILD)/handoff_sdc_$$grade.log 2>&1 || { tail -30 $(BUILD)/handoff_sdc_$$grade.log; exit 1; }; \
	done
	$(call logged,SDC_MODE=shift $(call layout,flow/handoff_sdc.tcl),handoff_sdc_shift)
	$(call logged,SDC_MODE=capture $(call layout,flow/handoff_sdc.tcl),handoff_sdc_capture)
	$(call logged,$(call layout,flow/pin_order.tcl),handoff_pins)
	$(call logged,$(call layout,flow/scan_description.tcl),handoff_scan)
	cp $(BUILD)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(LEVEL).v
	@touch $@

# make handoff ends by checking that every view the top takes is there and
# not empty, and that each constraints file reads cleanly on the hand-off
# netlist, each time, not only when the views are rebuilt.
HANDOFF_VIEWS := $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL).spef \
  $(foreach grade,$(GRADES),$(grade).sdc $(grade)_ss.lib $(grade)_tt.lib $(grade)_ff.lib \
  $(grade)_crossing_SS.txt $(grade)_crossing_FF.txt) \
  $(LEVEL)_shift.sdc $(LEVEL)_capture.sdc $(LEVEL)_pins.txt $(LEVEL)_scan.txt

handoff: $(HANDOFF)/views.done
	@missing=""; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $(HANDOFF)/$$view ]; then \
	    echo "FAIL  $(HANDOFF)/$$view is missing or empty"; missing="$$missing $$view"; \
	  fi; \
	done; \
	if [ -n "$$missing" ]; then echo "make handoff: FAILED:$$missing"; exit 1; fi; \
	echo "make handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"
	BUILD_DIR=$(BUILD) sta -no_splash -exit scripts/check_handoff_sdc.tcl

# The testbench reads its command and pixel files from the folder below,
# which release 1.1 generated them into. make copies the committed cases
# there before any bench run.
BENCH_CASES := build/vence_gmc_eco/src/tests/cases

bench-cases:
	@mkdir -p $(BENCH_CASES)
	@rsync -a --delete tests/cases/ $(BENCH_CASES)/

# Release 1.1, rebuilt at its own commit in a folder of its own. Its final
# DEF is the start of sign-off's pin, pin order and outline comparison.
RELEASE_1_1 := 7dbf1a1
RELEASE_1_1_DIR := build/release-1.1
RELEASE_1_1_DEF_MD5 := 1c0bdd1fe924553057f2ff44b406304a

release-1.1: $(RELEASE_1_1_DIR)/built
$(RELEASE_1_1_DIR)/built:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)/src
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)/src
	@echo "release 1.1: see $(RELEASE_1_1_DIR)/make.log"
	@$(MAKE) -C $(RELEASE_1_1_DIR)/src check-release eco-final > $(RELEASE_1_1_DIR)/make.log 2>&1 \
	  || { tail -30 $(RELEASE_1_1_DIR)/make.log; exit 1; }
	@sum=$$(md5sum < $(RELEASE_1_1_DIR)/src/build/vence_gmc_eco/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_1_DEF_MD5)" ]; then \
	  echo "FAIL  release 1.1 final DEF md5 $$sum, expected $(RELEASE_1_1_DEF_MD5)"; exit 1; fi; \
	echo "release 1.1 final DEF rebuilt: md5 $$sum"
	@touch $@

# Releases 1.2 and 1.3, each rebuilt at its own commit at the release's
# thread count and held to its final DEF. The power and hold reports below
# measure release 1.2's routed database; release 1.3 is the part as signed
# off at both grades before the derivative joined it.
RELEASE_1_2_DIR := build/release-1.2
RELEASE_COMMIT_1.0 := bf38dd6
RELEASE_COMMIT_1.2 := 1295701
RELEASE_COMMIT_1.3 := 0069b14
RELEASE_DEF_MD5_1.2 := fde3c9d22c3c074a03051d7cb7ab945f
RELEASE_DEF_MD5_1.3 := 7dad0d13178c96cfe00e901ef5bb7dcb

release-1.2 release-1.3: release-%: build/release-%/built
build/release-1.2/built build/release-1.3/built: build/release-%/built:
	rm -rf build/release-$*
	mkdir -p build/release-$*/src
	git archive $(RELEASE_COMMIT_$*) | tar -x -C build/release-$*/src
	@echo "release $*: see build/release-$*/make.log"
	@env -u LEVEL $(MAKE) -C build/release-$*/src final > build/release-$*/make.log 2>&1 \
	  || { tail -30 build/release-$*/make.log; exit 1; }
	@sum=$$(md5sum < build/release-$*/src/build/vence_gmc/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_DEF_MD5_$*)" ]; then \
	  echo "FAIL  release $* final DEF md5 $$sum, expected $(RELEASE_DEF_MD5_$*)"; exit 1; fi; \
	echo "release $* final DEF rebuilt: md5 $$sum"
	@touch $@

# Power and hold reports of one routed database: release 1.2's by default,
# and that of this checkout with RECOVERY_ROOT=. RECOVERY_NAME=NAME. Sign-off
# runs in the database's own tree, whose configurations name its layout.
RECOVERY_ROOT ?= $(RELEASE_1_2_DIR)/src
RECOVERY_NAME ?= release-1.2
RECOVERY_BUILD := $(RECOVERY_ROOT)/build/$(LEVEL)
RECOVERY_OUT := build/recovery/$(RECOVERY_NAME)

# Power at the workload, TT, by group, at each grade's clocks
$(RECOVERY_OUT)/power_%/report.json: $(RECOVERY_BUILD)/final.def
	@mkdir -p $(RECOVERY_OUT)
	@$(MAKE) -C $(RECOVERY_ROOT) bench-cases
	@echo "signoff power $*: see $(RECOVERY_OUT)/power_$*.log"
	@cd $(RECOVERY_ROOT) && signoff run signoff/$*.toml --only power --out $(CURDIR)/$(RECOVERY_OUT)/power_$* \
	  > $(CURDIR)/$(RECOVERY_OUT)/power_$*.log 2>&1 || { tail -30 $(CURDIR)/$(RECOVERY_OUT)/power_$*.log; exit 1; }

power-groups: $(foreach grade,$(GRADES),$(RECOVERY_OUT)/power_$(grade)/report.json)
	@status=0; \
	for grade in $(GRADES); do \
	  python3 scripts/power_groups.py $(RECOVERY_OUT)/power_$$grade $(RECOVERY_BUILD)/final.v $(RECOVERY_ROOT) \
	    signoff/$$grade.toml --label $$grade > $(RECOVERY_OUT)/power_$$grade.rpt 2>&1 || status=1; \
	  cat $(RECOVERY_OUT)/power_$$grade.rpt; \
	done; \
	exit $$status

# Hold paths at FF in each mode, timed as the hold stages time them: the
# worst path of every endpoint, and the endpoints behind each hold buffer
HOLD_MODES := func shift capture

$(RECOVERY_OUT)/hold_endpoints_%.tsv $(RECOVERY_OUT)/hold_buffers_%.tsv: $(RECOVERY_BUILD)/final.odb \
    scripts/report_hold_paths.tcl
	@mkdir -p $(RECOVERY_OUT)
	$(call logged_in,$(RECOVERY_OUT),HOLD_MODE=$* REPORT_DIR=$(RECOVERY_OUT) \
	  $(call layout_on,$(RECOVERY_BUILD),scripts/report_hold_paths.tcl),hold_paths_$*)

# Hold buffers by the mode whose stage added them and by the endpoint that
# they delay, with the clock skew of those paths
HOLD_LIMITS ?=
hold-buffers: $(foreach mode,$(HOLD_MODES),$(RECOVERY_OUT)/hold_buffers_$(mode).tsv)
	@python3 scripts/hold_buffers.py $(RECOVERY_OUT) $(RECOVERY_BUILD) $(HOLD_LIMITS) > $(RECOVERY_OUT)/hold_buffers.rpt 2>&1; \
	  status=$$?; cat $(RECOVERY_OUT)/hold_buffers.rpt; exit $$status

# The flow's hold per endpoint against sign-off's, at the grade whose clocks
# the flow reads. HOLD_SIGNOFF_RUN names the sign-off run to compare with:
# by default a slack run of its own, and in make signoff the full run of that
# grade. The comparison fails where the flow's repair target, less the most
# by which the flow reads an endpoint under 20 ps better than sign-off, leaves
# less than the 6 ps of hold that sign-off must keep at FF.
HOLD_GRADE := $(LAYOUT_GRADE)
HOLD_SIGNOFF_RUN ?= $(RECOVERY_OUT)/slack_$(HOLD_GRADE)
HOLD_TARGET := $(shell echo 'source flow/hold_plan.tcl; puts $$hold_target' | tclsh)
HOLD_KEEP := 6

$(RECOVERY_OUT)/slack_$(HOLD_GRADE)/report.json: $(RECOVERY_BUILD)/final.def
	@mkdir -p $(RECOVERY_OUT)
	@echo "signoff slack $(HOLD_GRADE): see $(RECOVERY_OUT)/slack_$(HOLD_GRADE).log"
	@cd $(RECOVERY_ROOT) && signoff run signoff/$(HOLD_GRADE).toml --only slack \
	  --out $(CURDIR)/$(RECOVERY_OUT)/slack_$(HOLD_GRADE) > $(CURDIR)/$(RECOVERY_OUT)/slack_$(HOLD_GRADE).log 2>&1 \
	  || { tail -30 $(CURDIR)/$(RECOVERY_OUT)/slack_$(HOLD_GRADE).log; exit 1; }

hold-correlation: $(HOLD_SIGNOFF_RUN)/report.json \
    $(foreach mode,$(HOLD_MODES),$(RECOVERY_OUT)/hold_endpoints_$(mode).tsv)
	@test -n "$(HOLD_TARGET)" || { echo "FAIL  no hold target in flow/hold_plan.tcl"; exit 1; }
	@status=0; \
	for mode in $(HOLD_MODES); do \
	  python3 scripts/hold_correlation.py $(RECOVERY_OUT)/hold_endpoints_$$mode.tsv \
	    $(HOLD_SIGNOFF_RUN)/timing/$$mode/FF/sta.tsv --label "$$mode, $(HOLD_GRADE)" \
	    --repair-target $(HOLD_TARGET) --keep $(HOLD_KEEP) \
	    > $(RECOVERY_OUT)/hold_correlation_$$mode.rpt 2>&1 || status=1; \
	  cat $(RECOVERY_OUT)/hold_correlation_$$mode.rpt; \
	done; \
	exit $$status

# The same on this checkout's layout against the sign-off run that make
# signoff made of the grade whose clocks the flow reads
signoff-hold-correlation:
	@test -f build/signoff/$(HOLD_GRADE)/report.json || \
	  { echo "FAIL  build/signoff/$(HOLD_GRADE)/report.json is missing: the sign-off run of $(HOLD_GRADE) comes first"; exit 1; }
	@$(MAKE) --no-print-directory hold-correlation RECOVERY_ROOT=. RECOVERY_NAME=$(LEVEL) \
	  HOLD_SIGNOFF_RUN=build/signoff/$(HOLD_GRADE)

# The delay of the cells beside the SRAM pins at SS and FF against TT
cell-ratios:
	@python3 scripts/cell_ratios.py $(shell echo 'source flow/platform.tcl; puts $$lib_dir' | tclsh)

# SRAM budget: the worst slack at each group of SRAM pins, for every
# configuration of the level in every mode, at SS for setup and at FF for
# hold, timed with sign-off's extraction (the SPEF of its run of that
# configuration) and the configuration's constraints, and the macro figures
# at which it reaches zero, each timed again at that figure. The derates
# that the cells' corner ratios give (run sram-budget-1) are timed beside
# them. The check fails where a budget comes out worse than the integration
# notes state it (SRAM_NOTES), or where a table is missing, cut short or
# has no path of a pin group.
SRAM_BUDGET := $(BUILD)/sram_budget
SRAM_SIGNOFF_DIR ?= build/signoff
SRAM_NOTES ?= doc/integration.rst
SRAM_MODES := func shift capture
SRAM_RATIOS_SS := 1.3 1.4 1.5
SRAM_RATIOS_FF := 0.7 0.75 0.8
SRAM_BUDGET_JOBS ?= 6
sram_sdc = $(if $(filter func,$(2)),$(CLOCKS_$(1)) $(FUNC_SDC),$(if $(filter shift,$(2)),$(SHIFT_SDC),$(CAPTURE_SDC)))

define sram_session
$(SRAM_BUDGET)/$(1)/$(2)_$(3).tsv: $(BUILD)/final.def $(SRAM_SIGNOFF_DIR)/$(1)/parasitics/$(3).spef \
    scripts/report_sram_budget.tcl $(call sram_sdc,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "sram budget $(1) $(2) $(3): see $$(@D)/$(2)_$(3).log"
	@LAYOUT_DEF=$(BUILD)/final.def BUDGET_SPEF=$(SRAM_SIGNOFF_DIR)/$(1)/parasitics/$(3).spef BUDGET_CORNER=$(3) \
	  BUDGET_SDC="$(call sram_sdc,$(1),$(2))" BUDGET_RATIOS="$(SRAM_RATIOS_$(3))" BUDGET_REPORT=$$@.new \
	  BUDGET_LIBERTY=$$(@D)/$(2)_$(3)_liberty \
	  openroad -no_splash -exit scripts/report_sram_budget.tcl > $$(@D)/$(2)_$(3).log 2>&1 \
	  || { tail -30 $$(@D)/$(2)_$(3).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(foreach mode,$(SRAM_MODES),$(foreach corner,SS FF,\
  $(eval $(call sram_session,$(grade),$(mode),$(corner))))))
SRAM_SESSIONS := $(foreach grade,$(GRADES),$(foreach mode,$(SRAM_MODES),$(foreach corner,SS FF,\
  $(SRAM_BUDGET)/$(grade)/$(mode)_$(corner).tsv)))

$(SRAM_SIGNOFF_DIR)/%.spef:
	@echo "FAIL  $@ is missing: a sign-off run of the configuration (make signoff) extracts it"; exit 1

sram-sessions: $(SRAM_SESSIONS)

sram-budget:
	@$(MAKE) --no-print-directory -j$(SRAM_BUDGET_JOBS) sram-sessions
	@python3 scripts/sram_budget.py $(SRAM_BUDGET) --configurations $(GRADES) --modes $(SRAM_MODES) \
	  --notes $(SRAM_NOTES) > $(BUILD)/sram_budget.rpt 2>&1; status=$$?; cat $(BUILD)/sram_budget.rpt; exit $$status

# Netlists of earlier releases, each synthesized at its own commit in a folder
# of its own, for the area comparison
build/release-%-synth/src/build/vence_gmc/synth.v:
	rm -rf build/release-$*-synth
	mkdir -p build/release-$*-synth/src
	git archive $(or $(RELEASE_COMMIT_$*),$(error no commit for release $*)) | tar -x -C build/release-$*-synth/src
	$(call logged_in,build/release-$*-synth,$(MAKE) -C build/release-$*-synth/src synth,synth)

# Area by unit and kind of this build's netlist against an earlier release's,
# with the flops by unit and the registers that either one has alone
AREA_REFERENCE ?= 1.0
AREA_REFERENCE_NETLIST := build/release-$(AREA_REFERENCE)-synth/src/build/vence_gmc/synth.v
AREA_LEFS = $(shell echo 'source flow/platform.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)

synth-area: $(BUILD)/synth.v $(AREA_REFERENCE_NETLIST)
	@python3 scripts/area_by_unit.py --lef $(AREA_LEFS) --reference $(AREA_REFERENCE_NETLIST) \
	  --reference-name "release $(AREA_REFERENCE)" --name "this build" $(BUILD)/synth.v \
	  > $(BUILD)/synth_area.txt; status=$$?; cat $(BUILD)/synth_area.txt; exit $$status

early: $(BUILD)/place.odb
	signoff run signoff/$(LAYOUT_GRADE).toml --early $(BUILD)/place.def --out $(SIGNOFF_OUT)

check-floorplan: $(BUILD)/place.odb
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/check_floorplan.tcl

# Routed slack of the stall and the broadcast per lane at the slow corner,
# at each grade's clocks
stall-broadcast: $(BUILD)/final.def
	@status=0; \
	$(foreach grade,$(GRADES),LAYOUT_DEF=$(BUILD)/final.def GRADE_CLOCKS=$(CLOCKS_$(grade)) \
	  openroad -no_splash -exit scripts/report_stall_broadcast.tcl > $(BUILD)/stall_broadcast_$(grade).rpt 2>&1 \
	  || status=1; echo "$(grade):"; sed -n '/^engine/,$$p' $(BUILD)/stall_broadcast_$(grade).rpt;) \
	exit $$status

# Hold cells of this level's layout against the limits of its settings,
# which are given for a number of flops and scale with the flops of the
# final netlist
HOLD_CELL_LIMITS := $(call setting,[join $$hold_cell_limits])

hold-cells:
	@$(MAKE) --no-print-directory hold-buffers RECOVERY_ROOT=. RECOVERY_NAME=$(LEVEL) \
	  HOLD_LIMITS="--cell-limit $(word 1,$(HOLD_CELL_LIMITS)) --area-limit $(word 2,$(HOLD_CELL_LIMITS)) \
	  --limit-flops $(word 3,$(HOLD_CELL_LIMITS))"

# Power at the workload by group, from the power checks of the sign-off runs
# that make signoff made, with the logic power limit of each grade that has
# one in the level's settings
$(foreach grade,$(GRADES),$(eval LOGIC_POWER_LIMIT_$(grade) := \
  $(call setting,[expr {[dict exists $$logic_power_limits $(grade)] ? [dict get $$logic_power_limits $(grade)] : ""}])))

signoff-power:
	@status=0; \
	$(foreach grade,$(GRADES),python3 scripts/power_groups.py build/signoff/$(grade) $(BUILD)/final.v . \
	  signoff/$(grade).toml --label $(grade) $(if $(LOGIC_POWER_LIMIT_$(grade)),--logic-limit-mw $(LOGIC_POWER_LIMIT_$(grade))) \
	  > $(BUILD)/power_groups_$(grade).rpt 2>&1 || status=1; cat $(BUILD)/power_groups_$(grade).rpt;) \
	exit $$status

# Release 1.3's targets on the part's layout: at most 3,600 hold cells and
# 277 um2 of them for its 13,048 flops, and logic power at the workload at
# 1.125 GHz, TT, 5% below release 1.2's 25.646 mW (run recovery-1). The
# 1.25 GHz figure is reported beside it.
recovery-targets:
	@status=0; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	$(MAKE) --no-print-directory signoff-power || status=1; \
	exit $$status

# Skew that each register received from the tree, and whether its paths
# meet at 0.8 ns without it. SKEW_DEF names another routed layout, such as
# release 1.2's.
SKEW_DEF ?= $(BUILD)/final.def
useful-skew: $(SKEW_DEF)
	LAYOUT_DEF=$(SKEW_DEF) SKEW_REPORT=$(BUILD)/useful_skew.tsv openroad -no_splash -exit scripts/report_useful_skew.tcl \
	  > $(BUILD)/useful_skew.rpt 2>&1; status=$$?; \
	  grep -E '^(clk|cfg_clk|useful|FAIL|USEFUL)' $(BUILD)/useful_skew.rpt; exit $$status

# Clock insertion at the port registers, per grade, clock and corner
clock-insertion: $(BUILD)/final.def
	@status=0; \
	$(foreach grade,$(GRADES),$(foreach corner,SS FF,LAYOUT_DEF=$(BUILD)/final.def \
	  GRADE_CLOCKS=$(CLOCKS_$(grade)) INSERTION_CORNER=$(corner) \
	  openroad -no_splash -exit scripts/report_clock_insertion.tcl > $(BUILD)/clock_insertion_$(grade)_$(corner).rpt 2>&1 \
	  || status=1; echo "$(grade) $(corner):"; sed -n '/^clock /,$$p' $(BUILD)/clock_insertion_$(grade)_$(corner).rpt;)) \
	exit $$status

# SLVT share and utilization, then the leakage that the SLVT cells add
check-final: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def openroad -no_splash -exit scripts/check_final.tcl
	@LAYOUT_DEF=$(BUILD)/final.def openroad -no_splash -exit scripts/report_slvt_leakage.tcl \
	  > $(BUILD)/slvt_leakage.rpt 2>&1; status=$$?; \
	  grep -E '^(SLVT|FAIL)' $(BUILD)/slvt_leakage.rpt; \
	  test $$status -eq 0 && grep -q '^SLVT cells' $(BUILD)/slvt_leakage.rpt

final-picture: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def LAYOUT_PICTURE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# The small picture that the README and the run records show
README_PICTURE = $(if $(filter vence_gmc,$(LEVEL)),runs/layout.png,runs/layout_$(LEVEL).png)

readme-picture: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def LAYOUT_PICTURE=$(README_PICTURE) LAYOUT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# Release 1.3's final DEF (RELEASE_DEF_MD5_1.3 above). The part's build from
# the tree of commit 1f75d48 (release 1.4.2) gives it byte for byte, at the
# release's 8 layout threads. Release 1.5 lays the part out anew, so this
# tree fails it and make signoff does not run it.

release-1.3-def:
	@test "$(LEVEL)" = vence_gmc || { echo "FAIL  release 1.3 is the level vence_gmc, not $(LEVEL)"; exit 1; }
	@test -f $(BUILD)/final.def || { echo "FAIL  $(BUILD)/final.def is missing"; exit 1; }
	@sum=$$(md5sum < $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_DEF_MD5_1.3)" ]; then \
	  echo "FAIL  $(BUILD)/final.def md5 $$sum, release 1.3's is $(RELEASE_DEF_MD5_1.3): the part has moved" \
	    "(release 1.3 was laid out at 8 threads, this build at $(LAYOUT_THREADS))"; exit 1; fi; \
	echo "PASS  $(BUILD)/final.def md5 $$sum, release 1.3's final DEF"

# Release 1.4's files of each level by MD5: the synthesized netlist, the
# final DEF and GDS, and every hand-off view. make release-sums writes the
# list from a build folder (run signoff-12's for release 1.4), and
# make release-1.4-files holds a build to it. The builds of the tree of
# commit 1f75d48 (release 1.4.2) pass it. Release 1.5 lays both levels out
# anew, so this tree fails it and make signoff does not run it.
RELEASE_SUMS := flow/releases/$(LEVEL)-1.4.md5
RELEASE_FILES := synth.v final.def final.gds $(addprefix handoff/,$(HANDOFF_VIEWS))

release-sums:
	@mkdir -p $(dir $(RELEASE_SUMS))
	@{ echo "# Release 1.4 of $(LEVEL) by MD5, from the build folder of run signoff-12;" \
	    "written by make release-sums"; \
	  cd $(BUILD) && md5sum $(RELEASE_FILES); } > $(RELEASE_SUMS).new
	@mv $(RELEASE_SUMS).new $(RELEASE_SUMS)
	@echo "wrote $(RELEASE_SUMS): $(words $(RELEASE_FILES)) files"

release-1.4-files:
	@test -f $(RELEASE_SUMS) || { echo "FAIL  $(RELEASE_SUMS) is missing"; exit 1; }
	@status=0; \
	for file in $(RELEASE_FILES); do \
	  grep -q "  $$file$$" $(RELEASE_SUMS) || { echo "FAIL  $$file is not in $(RELEASE_SUMS)"; status=1; }; \
	done; \
	if ! (cd $(BUILD) && grep -v '^#' $(CURDIR)/$(RELEASE_SUMS) | md5sum --check --strict --quiet -); then \
	  echo "FAIL  $(BUILD) differs from release 1.4 (layout threads $(LAYOUT_THREADS))"; status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS  $(words $(RELEASE_FILES)) files of $(BUILD) are release 1.4's byte for byte"; fi; \
	exit $$status

# Sign-off rebuilds every level from the sources, with release 1.1 from its
# own commit for the part's pin comparison. It runs the sign-off command on
# every grade of every level, one at a time, and then the own checks of each
# level, each to its end, and fails if any step failed. A check whose target
# is missing counts as a failure.
LEVELS := vence_gmc vence_gmc_e3
grades_of = $(shell LEVEL=$(1) tclsh flow/level.tcl '[dict keys $$grades]')

# Four-state and scan shift benches, and the own checks, of each level
XCHECK_BENCH_vence_gmc := xcheck_tb
XCHECK_BENCH_vence_gmc_e3 := xcheck_e3_tb
SCAN_BENCH_vence_gmc := scan_shift_tb
SCAN_BENCH_vence_gmc_e3 := scan_shift_e3_tb
XCHECK_BENCH = $(XCHECK_BENCH_$(LEVEL))
SCAN_BENCH = $(SCAN_BENCH_$(LEVEL))
SIGNOFF_CHECKS_vence_gmc := check-floorplan stall-broadcast check-final clock-insertion useful-skew \
  recovery-targets xcheck scan-shift engine-count reset-frames sram-budget signoff-hold-correlation
SIGNOFF_CHECKS_vence_gmc_e3 := check-floorplan stall-broadcast check-final clock-insertion hold-cells \
  signoff-power xcheck scan-shift engine-count reset-frames sram-budget signoff-hold-correlation

# SIGNOFF_ARGS passes options to the sign-off command, for example --record
# after a change that moves the recorded figures.
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(addprefix build/,$(LEVELS)) build/vence_gmc_eco \
	  $(foreach level,$(LEVELS),$(addprefix build/signoff/,$(call grades_of,$(level))))
	@failed=""; \
	$(MAKE) release-1.1 || failed="$$failed release-1.1"; \
	$(MAKE) LEVEL=vence_gmc bench-cases gds handoff final-picture || failed="$$failed build:vence_gmc"; \
	$(foreach level,$(filter-out vence_gmc,$(LEVELS)),\
	  $(MAKE) LEVEL=$(level) gds handoff final-picture || failed="$$failed build:$(level)";) \
	$(foreach level,$(LEVELS),$(foreach grade,$(call grades_of,$(level)),\
	  signoff run signoff/$(grade).toml --out build/signoff/$(grade) $(SIGNOFF_ARGS) \
	    > build/$(level)/signoff_$(grade).log 2>&1 || failed="$$failed signoff:$(grade)"; \
	  echo "$(grade):"; tail -40 build/$(level)/signoff_$(grade).log;)) \
	$(foreach level,$(LEVELS),for check in $(SIGNOFF_CHECKS_$(level)); do \
	  if ! $(MAKE) -n LEVEL=$(level) $$check > /dev/null 2>&1; then \
	    echo "FAIL  $$check: no such target"; failed="$$failed $(level):$$check"; \
	  elif ! $(MAKE) LEVEL=$(level) $$check; then \
	    failed="$$failed $(level):$$check"; \
	  fi; \
	done;) \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: PASSED"

picture: $(BUILD)/place.odb
	LAYOUT_DEF=$(BUILD)/place.def LAYOUT_PICTURE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The three-engine derivative's top, testbenches and file list against their derivation from the part's
derive-check:
	python3 scripts/derive_e3.py --check

# Test cases from the reference model: the part's, the three-engine
# derivative's and the configuration reset bench's, which serve both levels
cases:
	python3 scripts/write_cases.py

# Every case set regenerated in a scratch folder against the committed ones
cases-check:
	python3 scripts/write_cases.py --check

# Each testbench run's case files in the folder that its testbench reads. The
# part's testbench reads the copy that bench-cases makes.
case-files: bench-cases
	python3 scripts/check_case_files.py

# Unit benches against the model: the CORDIC, the compressor, one engine lane
# with its banks, the statistics unit with the controller, and a short run of
# the whole block, the part's and the three-engine derivative's. make unit
# runs each to its end and fails if any fails.
# UNIT_WRONG=N makes the expected result of vector N wrong in each bench, so
# that every bench must fail. The CORDIC over all 2^24 inputs (make
# unit-cordic-sweep) and the statistics with saturating sums (make
# unit-stats-long) take about two minutes each and are left out of make unit.
UNIT_DIR := build/unit
UNIT_SEED ?= 1
UNIT_WRONG ?= -1
UNIT_TIMEOUT ?= 300
UNIT_BENCHES := unit-cordic unit-compress unit-engine unit-stats unit-top unit-top-e3
UNIT_KIT = $(FLOW_HOME)/platforms/asap7/verilog
UNIT_CELLS = $(UNIT_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_TOP_CELLS = $(UNIT_CELLS) $(addprefix $(UNIT_KIT)/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
UNIT_VECTORS = --seed $(UNIT_SEED) --wrong $(UNIT_WRONG)

# One simulation: name, sources, cell and macro models, top, plusargs, the
# line that the bench prints when it passes, and defines. A run that hangs is
# stopped and fails.
define unit_run
@for file in $(2) $(3); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
@echo "$(1): see $(UNIT_DIR)/$(1)/simulation.log"
@timeout $(UNIT_TIMEOUT) $(call unit_simulate,$(2),$(3),$(4),$(5),$(7)) > $(UNIT_DIR)/$(1)/simulation.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '$(strip $(6))' $(UNIT_DIR)/$(1)/simulation.log; then \
    tail -n 3 $(UNIT_DIR)/$(1)/simulation.log; \
  else \
    tail -n 25 $(UNIT_DIR)/$(1)/simulation.log; echo "$(1): simulation failed (exit $$status)"; exit 1; \
  fi
endef

unit:
	@failed=""; passed=0; \
	for bench in $(UNIT_BENCHES); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$bench; then \
	    passed=$$((passed + 1)); echo "$$bench: passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failed="$$failed $$bench"; echo "$$bench: FAILED after $$(($$(date +%s) - start)) s"; \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

unit-cordic:
	@mkdir -p $(UNIT_DIR)/$@
	@python3 tb/unit/arith/arith_vectors.py cordic $(UNIT_DIR)/$@/vectors.txt $(UNIT_VECTORS)
	$(call unit_run,$@,rtl/gmc_pkg.sv rtl/gmc_clock_gate.sv rtl/gmc_cordic.sv tb/unit/arith/tb_cordic.sv,\
	  $(UNIT_CELLS),tb_cordic,+vectors=$(UNIT_DIR)/$@/vectors.txt +stall=20 +gap=10,^PASS)

unit-cordic-sweep:
	@mkdir -p $(UNIT_DIR)/$@
	@python3 tb/unit/arith/arith_vectors.py sweep $(UNIT_DIR)/$@/sweep.hex $(UNIT_VECTORS)
	$(call unit_run,$@,rtl/gmc_pkg.sv rtl/gmc_clock_gate.sv rtl/gmc_cordic.sv tb/unit/arith/tb_cordic.sv,\
	  $(UNIT_CELLS),tb_cordic,+sweep=$(UNIT_DIR)/$@/sweep.hex +stall=0 +gap=0,^PASS)

unit-compress:
	@mkdir -p $(UNIT_DIR)/$@
	@python3 tb/unit/arith/arith_vectors.py compress $(UNIT_DIR)/$@/vectors.txt $(UNIT_VECTORS)
	$(call unit_run,$@,rtl/gmc_pkg.sv rtl/gmc_clock_gate.sv rtl/gmc_compress.sv tb/unit/arith/tb_compress.sv,\
	  $(UNIT_CELLS),tb_compress,+vectors=$(UNIT_DIR)/$@/vectors.txt +stall=20 +gap=10 +noise=3,^PASS)

unit-engine:
	@mkdir -p $(UNIT_DIR)/$@
	@python3 tb/unit/engine/gen_vectors.py --out $(UNIT_DIR)/$@ --pixels 2000 $(UNIT_VECTORS)
	$(call unit_run,$@,rtl/gmc_pkg.sv rtl/gmc_clock_gate.sv rtl/gmc_sram_256x64.sv rtl/gmc_engine.sv \
	  tb/unit/engine/engine_tb.sv,$(UNIT_CELLS) $(UNIT_KIT)/fakeram_256x64.v,engine_tb,+vectors=$(UNIT_DIR)/$@,\
	  ^ENGINE UNIT PASS)

# The statistics bench writes its results into a log, which the script
# compares with the model after the run. make unit-stats-long adds two frames
# of 4.3 Mpixels whose excess sums saturate, in about two minutes.
define unit_stats
@mkdir -p $(UNIT_DIR)/$(1)
@rm -f $(UNIT_DIR)/$(1)/results.log
@python3 tb/unit/stats/stats_bench.py stimulus $(UNIT_DIR)/$(1) --seed $(UNIT_SEED) $(2)
$(call unit_run,$(1),rtl/gmc_pkg.sv rtl/gmc_clock_gate.sv rtl/gmc_sram_256x32.sv rtl/gmc_stats.sv \
  rtl/gmc_control.sv tb/unit/stats/bank_model.sv tb/unit/stats/tb_stats.sv,$(UNIT_CELLS),tb_stats,\
  +stim=$(UNIT_DIR)/$(1)/stimulus.txt +log=$(UNIT_DIR)/$(1)/results.log +stall=20 +gap=10,^stats: run ended)
@python3 tb/unit/stats/stats_bench.py check $(UNIT_DIR)/$(1) $(UNIT_VECTORS) $(2)
endef

unit-stats:
	$(call unit_stats,$@,)

unit-stats-long:
	$(call unit_stats,$@,--long)

# The part's smoke run takes the part's sources whatever the level.
RTL_PART := $(shell sed -e 's/#.*//' rtl/files.f)

unit-top:
	@mkdir -p $(UNIT_DIR)/$@
	@python3 tb/unit/top/gen_smoke.py $(UNIT_DIR)/$@ $(UNIT_VECTORS)
	$(call unit_run,$@,$(RTL_PART) tb/unit/top/fakeram_256x64.sv tb/unit/top/fakeram7_256x32.sv \
	  tb/unit/top/top_smoke_tb.sv,$(UNIT_TOP_CELLS),top_smoke_tb,+vectors=$(UNIT_DIR)/$@ +stall=25 +valid=90,\
	  ^SMOKE PASS)

# The same smoke run on the three-engine derivative's top
RTL_E3 := $(shell sed -e 's/#.*//' rtl/files_e3.f)

unit-top-e3:
	@mkdir -p $(UNIT_DIR)/$@
	@python3 tb/unit/top/gen_smoke.py $(UNIT_DIR)/$@ $(UNIT_VECTORS)
	$(call unit_run,$@,$(RTL_E3) tb/unit/top/fakeram_256x64.sv tb/unit/top/fakeram7_256x32.sv \
	  tb/unit/top/top_smoke_tb.sv,$(UNIT_TOP_CELLS),top_smoke_tb,+vectors=$(UNIT_DIR)/$@ +stall=25 +valid=90,\
	  ^SMOKE PASS,SMOKE_E3)

# Bench, coverage and mutants of the RTL, at the 1.125 GHz grade's clocks
verify: bench-cases
	signoff run signoff/vence_gmc.toml --only lock,design,bench,coverage,mutants --out build/signoff/vence_gmc.ci

# The same for the three-engine derivative, whose bench reads its cases in place
verify-e3:
	signoff run signoff/vence_gmc_e3.toml --only lock,design,bench,coverage,mutants --out build/signoff/vence_gmc_e3.ci

# The level's top must stop elaboration with its message at two and at five
# engines, in the simulator and in synthesis, and elaborate at three and four
# in the simulator. The level's own synthesis is the run at its own count.
ENGINE_COUNT_DIR := build/engine_count/$(LEVEL)
ENGINE_COUNT_MESSAGE = NUM_ENGINES is $$count, and the design takes 3 or 4 engines

engine-count:
	@rm -rf $(ENGINE_COUNT_DIR); mkdir -p $(ENGINE_COUNT_DIR); failed=0; \
	for count in 2 5; do \
	  $(call elaborate,$(RTL_LIST),$(TOP),NUM_ENGINES=$$count) > $(ENGINE_COUNT_DIR)/simulator_$$count.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(ENGINE_COUNT_MESSAGE)" $(ENGINE_COUNT_DIR)/simulator_$$count.log; then \
	    echo "PASS  simulator stops at $$count engines: $$(grep -o "$(ENGINE_COUNT_MESSAGE)" \
	      $(ENGINE_COUNT_DIR)/simulator_$$count.log | head -1)"; \
	  else \
	    echo "FAIL  simulator at $$count engines: exit $$status, message missing"; failed=1; fi; \
	  $(call synthesize_with,$(ENGINE_COUNT_DIR)/synth_$$count,NUM_ENGINES=$$count) \
	    > $(ENGINE_COUNT_DIR)/synthesis_$$count.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(ENGINE_COUNT_MESSAGE)" $(ENGINE_COUNT_DIR)/synthesis_$$count.log \
	      && [ ! -e $(ENGINE_COUNT_DIR)/synth_$$count/synth.v ]; then \
	    echo "PASS  synthesis stops at $$count engines"; \
	  else \
	    echo "FAIL  synthesis at $$count engines: exit $$status, message missing or netlist written"; failed=1; fi; \
	done; \
	for count in 3 4; do \
	  if $(call elaborate,$(RTL_LIST),$(TOP),NUM_ENGINES=$$count) > $(ENGINE_COUNT_DIR)/simulator_$$count.log 2>&1; then \
	    echo "PASS  simulator elaborates $(TOP) at $$count engines"; \
	  else \
	    echo "FAIL  simulator at $$count engines: see $(ENGINE_COUNT_DIR)/simulator_$$count.log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# Frames that start around a configuration reset, on the level's RTL with
# the smoke run's macro models. Four runs hold nine points each (R1 - F from
# -4 to 4), at the minimum pulse and a longer one, with and without a
# FRAME_LINES write just before the reset, and two more hold five points
# each (Rk - F from -2 to 2) at the two pulses without the write. The runs go
# side by side, and each must exit cleanly and print its PASS line.
# RESET_SHIFT=N moves R1 and Rk by N cycles in the model, and
# RESET_SHIFT_LAST=N moves Rk alone, in cases written under build/, so that
# the runs must fail.
RESET_SHIFT ?= 0
RESET_SHIFT_LAST ?= 0
RESET_FRAMES_SEED ?= 1
RESET_FRAMES_TIMEOUT ?= 300
RESET_FRAMES_DIR := build/reset_frames/$(LEVEL)
RESET_FRAMES_RUNS := minimum_write minimum_alone long_write long_alone minimum_end long_end
RESET_FRAMES_MOVED := $(filter-out 0,$(RESET_SHIFT) $(RESET_SHIFT_LAST))
RESET_FRAMES_CASES := $(if $(RESET_FRAMES_MOVED),build/reset_frames/shift$(RESET_SHIFT)_last$(RESET_SHIFT_LAST),tests/cases/cfg_reset)
RESET_FRAMES_MODELS := tb/unit/top/fakeram_256x64.sv tb/unit/top/fakeram7_256x32.sv
RESET_FRAMES_SOURCES = -f $(RTL_LIST) $(addprefix -v ,$(UNIT_TOP_CELLS)) $(RESET_FRAMES_MODELS) tb/cfg_reset_tb.sv

reset-frames:
	@mkdir -p $(RESET_FRAMES_DIR)
	@if [ -n "$(RESET_FRAMES_MOVED)" ]; then \
	  python3 tests/gen_reset_cases.py --out $(RESET_FRAMES_CASES) --shift $(RESET_SHIFT) \
	    --shift-last $(RESET_SHIFT_LAST) || exit 1; fi
	@for file in $(RTL_LIST) $(RTL) $(UNIT_TOP_CELLS) $(RESET_FRAMES_MODELS) tb/cfg_reset_tb.sv \
	    $(RESET_FRAMES_CASES)/tables.hex $(foreach run,$(RESET_FRAMES_RUNS),$(RESET_FRAMES_CASES)/$(run).cmd \
	    $(RESET_FRAMES_CASES)/$(run).pix); do \
	  test -s $$file || { echo "reset-frames: $$file is missing or empty"; exit 1; }; \
	done
	@rm -f $(addprefix $(RESET_FRAMES_DIR)/,$(addsuffix .status,$(RESET_FRAMES_RUNS)))
	@for run in $(RESET_FRAMES_RUNS); do \
	  ( start=$$(date +%s); \
	    timeout $(RESET_FRAMES_TIMEOUT) $(call reset_frames_simulate,DUT_TOP=$(TOP),$(RESET_FRAMES_SOURCES),\
	      +test=$$run +cases=$(RESET_FRAMES_CASES)) > $(RESET_FRAMES_DIR)/$$run.log 2>&1; \
	    echo "$$? $$(($$(date +%s) - start))" > $(RESET_FRAMES_DIR)/$$run.status ) & \
	done; \
	wait
	@failed=""; \
	for run in $(RESET_FRAMES_RUNS); do \
	  log=$(RESET_FRAMES_DIR)/$$run.log; status=""; seconds=""; \
	  read status seconds < $(RESET_FRAMES_DIR)/$$run.status || status="unknown"; \
	  if [ "$$status" = 0 ] && grep -q "^CFG RESET PASS $$run\$$" $$log; then \
	    echo "$$run: passed in $$seconds s, see $$log"; \
	  else \
	    grep -E '^(ERROR|calendar|pulse)' $$log | head -n 40; grep -E '^(R1 - F|CFG RESET)' $$log; \
	    if [ "$$status" = 124 ]; then echo "$$run: stopped after $(RESET_FRAMES_TIMEOUT) s"; fi; \
	    echo "$$run: FAILED (exit $$status), see $$log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-frames $(LEVEL): FAILED:$$failed"; exit 1; fi; \
	echo "reset-frames $(LEVEL): $(words $(RESET_FRAMES_RUNS)) runs passed"

# CI runs the quick checks of the sources first, then its longer jobs side
# by side, each into a log of its own under build/ci, and fails if any of
# them fails. A level's layout job places the level and then runs the
# floorplan check, equivalence and sign-off's early checks on the placed
# layout together.
CI_DIR := build/ci
CI_JOBS := cases-check unit verify verify-e3 frames layout-vence_gmc layout-vence_gmc_e3
ci_command_cases-check := $(MAKE) cases-check
ci_command_unit := $(MAKE) unit
ci_command_verify := $(MAKE) verify
ci_command_verify-e3 := $(MAKE) verify-e3
ci_command_frames := $(MAKE) LEVEL=vence_gmc reset-frames engine-count && \
  $(MAKE) LEVEL=vence_gmc_e3 reset-frames engine-count
ci_layout = $(MAKE) LEVEL=$(1) place && $(MAKE) -j3 --output-sync=target LEVEL=$(1) check-floorplan equivalence early
ci_command_layout-vence_gmc := $(call ci_layout,vence_gmc)
ci_command_layout-vence_gmc_e3 := $(call ci_layout,vence_gmc_e3)

ci: model-test derive-check case-files
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(foreach job,$(CI_JOBS),\
	  ( start=$$(date +%s); \
	    sh -c '$(ci_command_$(job))' > $(CI_DIR)/$(job).log 2>&1; \
	    echo "$$? $$(($$(date +%s) - start))" > $(CI_DIR)/$(job).status; \
	    echo "$(job): finished after $$(($$(date +%s) - start)) s" ) & ) \
	wait
	@failed=""; \
	for job in $(CI_JOBS); do \
	  log=$(CI_DIR)/$$job.log; status=""; seconds=""; \
	  read status seconds < $(CI_DIR)/$$job.status || status="unknown"; \
	  if [ "$$status" = 0 ]; then \
	    echo "$$job: passed in $$seconds s, see $$log"; \
	  else \
	    tail -n 60 $$log; \
	    echo "$$job: FAILED (exit $$status), see $$log"; failed="$$failed $$job"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
