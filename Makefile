# vence_gmc: synthesis and layout
#
#   make synth       netlist
#   make floorplan   outline, macros, pins, taps and supply grid
#   make place       scan, placement and repair
#   make cts         clock tree, and repair on it
#   make route       global and detailed routing
#   make eco         repair on extracted wires, incremental routing
#   make final       fillers, final DEF, database and netlist
#   make gds         GDS of the final layout (release 1.0)
#   make check-release     the rebuilt release 1.0 DEF against the released one
#   make eco-final   release 1.1: the FRAME_LINES ECO on the release 1.0 layout
#   make eco-gds     GDS of release 1.1
#   make handoff     views of release 1.1: GDS, LEF, Liberty per corner, netlist,
#                    SPEF, SDC per mode, pin order, scan chains and the slack
#                    between the clocks
#   make signoff     clean rebuild of both releases, the sign-off command on 1.1
#                    and our own checks (SIGNOFF_ARGS=--record records its
#                    figures in runs/)
#   make early       sign-off's early checks on the placed layout
#   make check-floorplan   placed layout against the floorplan and scan plan
#   make stall-broadcast   routed slack of the stall and the broadcast
#   make check-final       SLVT share and utilization of the final layout
#   make picture     picture of the placed layout
#   make ci          model tests, bench of both releases, layout through placement
#                    and its checks
#
# Each stage saves its database under build/. A stage reruns when the content
# of one of its inputs changes, not its time stamp.

BUILD := build/vence_gmc
SIGNOFF_OUT := build/signoff/vence_gmc.early
SIGNOFF_FULL := build/signoff/vence_gmc
# The layout that is handed off: release 1.1, the ECO on the release 1.0 layout
LAYOUT_BUILD := build/vence_gmc_eco
HANDOFF := $(LAYOUT_BUILD)/handoff

include tools/tools.mk

# The four-state check and the scan shift run take release 1.1: the patched
# sources and the ECO's netlist
XCHECK_FILES ?= $(ECO_SRC)/files.f
XCHECK_DIR ?= $(ECO_BUILD)/xcheck
NETLIST ?= $(ECO_BUILD)/final.v
SCAN_DIR ?= $(ECO_BUILD)/scan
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
HANDOFF_INPUTS := $(LAYOUT_BUILD)/final.odb $(VIEWS) $(SDC) flow/handoff.tcl flow/handoff_liberty.tcl \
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
$(LAYOUT_BUILD)/handoff.sums: $(LAYOUT_BUILD)/final.odb $(LAYOUT_BUILD)/final.gds FORCE
	$(call checksums,$(HANDOFF_INPUTS) $(MODE_SDC) $(LAYOUT_BUILD)/final.gds,$(LAYOUT_VERSION))

$(HANDOFF)/views.done: $(LAYOUT_BUILD)/handoff.sums
	@mkdir -p $(HANDOFF)
	$(call logged_in,$(LAYOUT_BUILD),$(call layout_at,$(LAYOUT_BUILD),flow/handoff.tcl),handoff)
	$(call logged_in,$(LAYOUT_BUILD),VIEW_CORNER=SS $(call layout_at,$(LAYOUT_BUILD),flow/handoff_liberty.tcl),handoff_ss)
	$(call logged_in,$(LAYOUT_BUILD),VIEW_CORNER=TT $(call layout_at,$(LAYOUT_BUILD),flow/handoff_liberty.tcl),handoff_tt)
	$(call logged_in,$(LAYOUT_BUILD),VIEW_CORNER=FF $(call layout_at,$(LAYOUT_BUILD),flow/handoff_liberty.tcl),handoff_ff)
	$(call logged_in,$(LAYOUT_BUILD),$(call layout_at,$(LAYOUT_BUILD),flow/pin_order.tcl),handoff_pins)
	$(call logged_in,$(LAYOUT_BUILD),$(call layout_at,$(LAYOUT_BUILD),flow/scan_description.tcl),handoff_scan)
	$(call logged_in,$(LAYOUT_BUILD),CROSS_CORNER=SS $(call layout_at,$(LAYOUT_BUILD),flow/clock_crossing_slack.tcl),crossing_ss)
	$(call logged_in,$(LAYOUT_BUILD),CROSS_CORNER=FF $(call layout_at,$(LAYOUT_BUILD),flow/clock_crossing_slack.tcl),crossing_ff)
	cp $(LAYOUT_BUILD)/final.gds $(HANDOFF)/vence_gmc.gds
	cp $(LAYOUT_BUILD)/final.v $(HANDOFF)/vence_gmc.v
	$(call logged_in,$(LAYOUT_BUILD),SDC_MODE=func $(call layout_at,$(LAYOUT_BUILD),flow/handoff_sdc.tcl),handoff_sdc_func)
	$(call logged_in,$(LAYOUT_BUILD),SDC_MODE=shift $(call layout_at,$(LAYOUT_BUILD),flow/handoff_sdc.tcl),handoff_sdc_shift)
	$(call logged_in,$(LAYOUT_BUILD),SDC_MODE=capture $(call layout_at,$(LAYOUT_BUILD),flow/handoff_sdc.tcl),handoff_sdc_capture)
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
	BUILD_DIR=$(LAYOUT_BUILD) sta -no_splash -exit scripts/check_handoff_sdc.tcl

# Release 1.1: a metal-only ECO on the release 1.0 layout
#
# The release's sources and scripts stay as they are and rebuild its layout,
# whose final DEF must equal the released one. eco/frame_lines.patch holds
# the RTL, model, bench and case generator of 1.1, applied to a copy of the
# sources in $(ECO_SRC), whose test cases are generated there. The ECO
# stage connects spare cells of the released layout and routes the changed
# nets again.
ECO_BUILD := build/vence_gmc_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/frame_lines.patch
RELEASE_DEF_MD5 := 324e0e9398d9412f2548a988ba8a4fa0
ECO_SOURCES := $(RTL) rtl/files.f $(wildcard tb/*.sv) tests/gen_cases.py $(wildcard model/*.py) $(ECO_PATCH)
ECO_SYNTH_INPUTS := tools/synth.tcl flow/platform.tcl $(SDC)
ECO_STAGE_INPUTS := $(BUILD)/final.odb $(VIEWS) $(SDC) flow/frame_lines_eco.tcl

.PHONY: eco-sources eco-synth eco-final eco-gds check-release eco-model-test verify-eco

eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_BUILD)/synth.v
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/src.sums: FORCE
	$(call checksums,$(ECO_SOURCES),$(shell patch --version | head -1))

$(ECO_SRC)/patched: $(ECO_BUILD)/src.sums
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	rm -f $(ECO_SRC)/tests/cases/*
	patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 tests/gen_cases.py > gen_cases.log
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files.f
	@touch $@

$(ECO_BUILD)/synth.sums: $(ECO_SRC)/patched FORCE
	$(call checksums,$(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/files.f $(ECO_SYNTH_INPUTS),$(SYNTH_VERSION))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sums
	@echo "eco synthesis: see $(ECO_BUILD)/synth.log"
	@$(call synthesize_copy,$(ECO_BUILD),$(ECO_SRC)) > $(ECO_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/synth.log; exit 1; }

# The release 1.0 layout must come back byte for byte, or the ECO is not
# metal-only against what was taped out
check-release: $(BUILD)/final.def
	@sum=$$(md5sum < $(BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_DEF_MD5)" ]; then \
	  echo "FAIL  release 1.0 final DEF md5 $$sum, expected $(RELEASE_DEF_MD5)"; exit 1; fi; \
	echo "release 1.0 final DEF rebuilt: md5 $$sum"

$(ECO_BUILD)/eco.sums: $(BUILD)/final.odb FORCE
	$(call checksums,$(ECO_STAGE_INPUTS),$(LAYOUT_VERSION))

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/eco.sums
	@echo "frame_lines_eco: see $(ECO_BUILD)/frame_lines_eco.log"
	@RELEASE_DIR=$(BUILD) $(call layout_at,$(ECO_BUILD),flow/frame_lines_eco.tcl) \
	  > $(ECO_BUILD)/frame_lines_eco.log 2>&1 || { tail -30 $(ECO_BUILD)/frame_lines_eco.log; exit 1; }

$(ECO_BUILD)/gds.sums: $(ECO_BUILD)/final.def FORCE
	$(call checksums,$(ECO_BUILD)/final.def flow/stream_gds.py,KLayout $(KLAYOUT_VERSION))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sums
	@$(PYTHON_EXE) flow/stream_gds.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }

eco-model-test: $(ECO_SRC)/patched
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

# Bench, coverage and mutants of 1.1 on the patched sources
verify-eco: $(ECO_SRC)/patched
	signoff run signoff/vence_gmc_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/vence_gmc_eco.ci

early: $(BUILD)/place.odb
	signoff run signoff/vence_gmc.toml --early $(BUILD)/place.def --out $(SIGNOFF_OUT)

check-floorplan: $(BUILD)/place.odb
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/check_floorplan.tcl

stall-broadcast: $(LAYOUT_BUILD)/final.def
	LAYOUT_DEF=$(LAYOUT_BUILD)/final.def openroad -no_splash -exit scripts/report_stall_broadcast.tcl \
	  > $(LAYOUT_BUILD)/stall_broadcast.rpt 2>&1; status=$$?; \
	  sed -n '/^engine/,$$p' $(LAYOUT_BUILD)/stall_broadcast.rpt; exit $$status

check-final: $(LAYOUT_BUILD)/final.def
	LAYOUT_DEF=$(LAYOUT_BUILD)/final.def openroad -no_splash -exit scripts/check_final.tcl

final-picture: $(LAYOUT_BUILD)/final.def
	LAYOUT_DEF=$(LAYOUT_BUILD)/final.def LAYOUT_PICTURE=$(LAYOUT_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# The small picture that the README and the run records show
readme-picture: $(LAYOUT_BUILD)/final.def
	LAYOUT_DEF=$(LAYOUT_BUILD)/final.def LAYOUT_PICTURE=runs/layout.png LAYOUT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

# Sign-off rebuilds everything from the sources: the release 1.0 layout,
# which must come back byte for byte, then the ECO of release 1.1 and its
# hand-off views. It runs the sign-off command on release 1.1 and then our
# own checks, each to its end, and fails if any of them fails. A check whose
# target is missing counts as a failure.
SIGNOFF_CHECKS := check-floorplan stall-broadcast check-final xcheck scan-shift

# SIGNOFF_ARGS passes options to the sign-off command, for example --record
# after a change that moves the recorded figures.
SIGNOFF_ARGS ?=
SIGNOFF_ECO := build/signoff/vence_gmc_eco

signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(SIGNOFF_FULL) $(SIGNOFF_ECO)
	$(MAKE) check-release
	$(MAKE) eco-synth eco-gds handoff final-picture
	@failed=""; \
	signoff run signoff/vence_gmc_eco.toml --out $(SIGNOFF_ECO) $(SIGNOFF_ARGS) > $(ECO_BUILD)/signoff.log 2>&1 \
	  || failed="$$failed signoff"; \
	tail -40 $(ECO_BUILD)/signoff.log; \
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

# Release 1.0's design is the base of the layout, and release 1.1 its patched
# sources, so CI holds both to their bench, coverage and mutants.
ci: model-test verify place check-floorplan equivalence early eco-model-test verify-eco

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(SIGNOFF_OUT)
