# vence_gmc: synthesis and layout
#
#   make synth       netlist
#   make floorplan   outline, macros, pins, taps and supply grid
#   make place       scan, placement and repair
#   make early       sign-off's early checks on the placed layout
#   make check-floorplan   placed layout against the floorplan and scan plan
#   make picture     picture of the placed layout
#   make ci          model tests, bench, layout through placement and its checks
#
# Each stage saves its database under build/. A stage reruns when the content
# of one of its inputs changes, not its time stamp.

BUILD := build/vence_gmc
SIGNOFF_OUT := build/signoff/vence_gmc.early

include tools/tools.mk

RTL := $(shell sed -e 's/#.*//' rtl/files.f)
VIEWS := flow/platform.tcl flow/views.tcl flow/rc.tcl
SDC := constraints/vence_gmc.sdc

SYNTH_INPUTS := rtl/files.f $(RTL) tools/synth.tcl flow/platform.tcl $(SDC)
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(VIEWS) $(SDC) flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pdn.tcl flow/scan_plan.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(VIEWS) $(SDC) flow/place.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/scan_plan.tcl flow/path_levels.tcl

.PHONY: synth floorplan place early check-floorplan picture model-test bench ci clean FORCE
.DEFAULT_GOAL := place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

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

early: $(BUILD)/place.odb
	signoff run signoff/vence_gmc.toml --early $(BUILD)/place.def --out $(SIGNOFF_OUT)

check-floorplan: $(BUILD)/place.odb
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/check_floorplan.tcl

picture: $(BUILD)/place.odb
	LAYOUT_DEF=$(BUILD)/place.def LAYOUT_PICTURE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl

model-test:
	python3 -m pytest -q model

bench:
	signoff run signoff/vence_gmc.toml --only lock,design,bench

ci: model-test bench place check-floorplan early

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
