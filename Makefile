# vence_gmc: synthesis and layout
#
#   make synth       netlist
#   make floorplan   outline, macros, pins, taps and supply grid
#   make place       scan, placement and repair
#   make cts         clock tree, and repair on it
#   make route       global and detailed routing
#   make eco         repair on extracted wires, incremental routing
#   make final       fillers, final DEF, database and netlist
#   make gds         GDS of the final layout
#   make handoff     GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode,
#                    pin order, scan chains and the slack between the clocks
#   make signoff     clean rebuild to GDS, the sign-off command and our own checks
#                    (SIGNOFF_ARGS=--record records its figures in runs/)
#   make early       sign-off's early checks on the placed layout
#   make check-floorplan   placed layout against the floorplan and scan plan
#   make stall-broadcast   routed slack of the stall and the broadcast
#   make check-final       SLVT share and utilization of the final layout
#   make picture     picture of the placed layout
#   make ci          model tests, bench, layout through placement and its checks
#
# Each stage saves its database under build/. A stage reruns when the content
# of one of its inputs changes, not its time stamp.

BUILD := build/vence_gmc
SIGNOFF_OUT := build/signoff/vence_gmc.early
SIGNOFF_FULL := build/signoff/vence_gmc
HANDOFF := $(BUILD)/handoff

include tools/tools.mk
-include tools/sim.mk tools/equivalence.mk tools/scan.mk

RTL := $(shell sed -e 's/#.*//' rtl/files.f)
VIEWS := flow/platform.tcl flow/views.tcl flow/rc.tcl
SDC := constraints/vence_gmc.sdc

SYNTH_INPUTS := rtl/files.f $(RTL) tools/synth.tcl flow/platform.tcl $(SDC)
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(VIEWS) $(SDC) flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/spares.tcl flow/pdn.tcl flow/scan_plan.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(VIEWS) $(SDC) flow/place.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/scan_plan.tcl flow/path_levels.tcl
CTS_INPUTS := $(BUILD)/place.odb $(VIEWS) $(SDC) flow/cts.tcl flow/clock_report.tcl flow/path_levels.tcl
ROUTE_INPUTS := $(BUILD)/cts.odb $(VIEWS) $(SDC) flow/route.tcl flow/clock_report.tcl \
  flow/path_levels.tcl $(LAYOUT_HOOKS)
ECO_INPUTS := $(BUILD)/route.odb $(VIEWS) $(SDC) flow/eco.tcl flow/clock_report.tcl flow/path_levels.tcl
FINAL_INPUTS := $(BUILD)/eco.odb $(VIEWS) flow/final.tcl
GDS_INPUTS := $(BUILD)/final.def flow/stream_gds.py
HANDOFF_INPUTS := $(BUILD)/final.odb $(VIEWS) $(SDC) flow/handoff.tcl flow/handoff_liberty.tcl \
  flow/pin_order.tcl flow/scan_description.tcl flow/scan_plan.tcl flow/clock_crossing_slack.tcl \
  flow/handoff_sdc.tcl
MODE_SDC := constraints/vence_gmc.sdc constraints/vence_gmc_shift.sdc constraints/vence_gmc_capture.sdc

.PHONY: synth floorplan place cts route eco final gds handoff signoff early check-floorplan \
  stall-broadcast check-final picture final-picture readme-picture model-test verify ci clean FORCE
.DEFAULT_GOAL := place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
handoff: $(HANDOFF)/views.done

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

$(BUILD)/final.sums: $(BUILD)/eco.odb FORCE
	$(call checksums,$(FINAL_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.sums
	$(call logged,$(call layout,flow/final.tcl),final)

KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)

$(BUILD)/gds.sums: $(BUILD)/final.def FORCE
	$(call checksums,$(GDS_INPUTS),KLayout $(KLAYOUT_VERSION))

$(BUILD)/final.gds: $(BUILD)/gds.sums
	$(call logged,$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@,gds)

# Hand-off: SPEF and LEF from one session, then a Liberty view per corner,
# each in a session of its own. The pin order, the scan chains and the slack
# between the two clocks come from the final database as well, the slack in
# one session a corner. The constraints of each mode are written from the
# final database too, one session a mode, so that they source nothing. The
# netlist and GDS are copied beside them.
$(BUILD)/handoff.sums: $(BUILD)/final.odb $(BUILD)/final.gds FORCE
	$(call checksums,$(HANDOFF_INPUTS) $(MODE_SDC) $(BUILD)/final.gds,$(LAYOUT_VERSION))

$(HANDOFF)/views.done: $(BUILD)/handoff.sums
	@mkdir -p $(HANDOFF)
	$(call logged,$(call layout,flow/handoff.tcl),handoff)
	$(call logged,VIEW_CORNER=SS $(call layout,flow/handoff_liberty.tcl),handoff_ss)
	$(call logged,VIEW_CORNER=TT $(call layout,flow/handoff_liberty.tcl),handoff_tt)
	$(call logged,VIEW_CORNER=FF $(call layout,flow/handoff_liberty.tcl),handoff_ff)
	$(call logged,$(call layout,flow/pin_order.tcl),handoff_pins)
	$(call logged,$(call layout,flow/scan_description.tcl),handoff_scan)
	$(call logged,CROSS_CORNER=SS $(call layout,flow/clock_crossing_slack.tcl),crossing_ss)
	$(call logged,CROSS_CORNER=FF $(call layout,flow/clock_crossing_slack.tcl),crossing_ff)
	cp $(BUILD)/final.gds $(HANDOFF)/vence_gmc.gds
	cp $(BUILD)/final.v $(HANDOFF)/vence_gmc.v
	$(call logged,SDC_MODE=func $(call layout,flow/handoff_sdc.tcl),handoff_sdc_func)
	$(call logged,SDC_MODE=shift $(call layout,flow/handoff_sdc.tcl),handoff_sdc_shift)
	$(call logged,SDC_MODE=capture $(call layout,flow/handoff_sdc.tcl),handoff_sdc_capture)
	@touch $@

# make handoff ends by checking that every view the top takes is there and
# not empty, and that each mode's constraints read cleanly on the hand-off
# netlist, each time, not only when the views are rebuilt.
HANDOFF_VIEWS := vence_gmc.gds vence_gmc.lef vence_gmc_ss.lib vence_gmc_tt.lib vence_gmc_ff.lib \
  vence_gmc.v vence_gmc.spef vence_gmc.sdc vence_gmc_shift.sdc vence_gmc_capture.sdc \
  vence_gmc_pins.txt vence_gmc_scan.txt vence_gmc_crossing_SS.txt vence_gmc_crossing_FF.txt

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

early: $(BUILD)/place.odb
	signoff run signoff/vence_gmc.toml --early $(BUILD)/place.def --out $(SIGNOFF_OUT)

check-floorplan: $(BUILD)/place.odb
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/check_floorplan.tcl

stall-broadcast: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def openroad -no_splash -exit scripts/report_stall_broadcast.tcl \
	  > $(BUILD)/stall_broadcast.rpt 2>&1; status=$$?; \
	  sed -n '/^engine/,$$p' $(BUILD)/stall_broadcast.rpt; exit $$status

check-final: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def openroad -no_splash -exit scripts/check_final.tcl

final-picture: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def LAYOUT_PICTURE=$(BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# The small picture that the README and the run records show
readme-picture: $(BUILD)/final.def
	LAYOUT_DEF=$(BUILD)/final.def LAYOUT_PICTURE=runs/layout.png LAYOUT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# Sign-off rebuilds everything from the sources, runs the sign-off command
# and then our own checks, each to its end, and fails if any of them fails.
# A check whose target is missing counts as a failure.
SIGNOFF_CHECKS := check-floorplan stall-broadcast check-final xcheck scan-shift

# SIGNOFF_ARGS passes options to the sign-off command, for example --record
# after a change that moves the recorded figures.
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(BUILD) $(SIGNOFF_FULL)
	$(MAKE) gds handoff final-picture
	@failed=""; \
	signoff run signoff/vence_gmc.toml --out $(SIGNOFF_FULL) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 \
	  || failed="$$failed signoff"; \
	tail -40 $(BUILD)/signoff.log; \
	for check in $(SIGNOFF_CHECKS); do \
	  if ! $(MAKE) -n $$check > /dev/null 2>&1; then \
	    echo "FAIL  $$check: no such target"; failed="$$failed $$check"; \
	  elif ! $(MAKE) $$check; then \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: PASSED"

picture: $(BUILD)/place.odb
	LAYOUT_DEF=$(BUILD)/place.def LAYOUT_PICTURE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

model-test:
	python3 -m pytest -q model

# The RTL is frozen, so CI holds it to coverage as well as to the bench and mutants.
verify:
	signoff run signoff/vence_gmc.toml --only lock,design,bench,coverage,mutants --out build/signoff/vence_gmc.ci

ci: model-test verify place check-floorplan equivalence early

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
