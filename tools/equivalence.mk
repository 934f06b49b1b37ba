# Equivalence of the level's placed netlist with its RTL, by eqcheck (make
# equivalence)

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# and build/ is a link. It runs in the real folder, with its inputs in in/.
EQCHECK_DIR = $(or $(realpath $(BUILD)),$(error no folder $(BUILD)))/eqcheck
EQCHECK_LIBS = $(shell echo 'source flow/platform.tcl; puts [concat [corner_libs SS] $$macro_libs]' | tclsh)
EQCHECK_LIB_LIST = $(shell echo $(EQCHECK_LIBS) | sed -e "s/[^ ]*/'&'/g" -e 's/ /, /g')

.PHONY: equivalence

# The RTL ties scan_out to zero and the netlist drives it from the chains, so
# scan_out comes off the reference and off a copy of the netlist. The copy
# also loses the cells without pins (taps), which carry no logic, so that
# no_guess can refuse any other cell that eqcheck would drop.
equivalence: $(BUILD)/place.odb
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in $(EQCHECK_DIR)/out

	@echo "eqcheck reference: see $(EQCHECK_DIR)/out/reference.log"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/out/reference.findings \
	  -o $(EQCHECK_DIR)/in/reference.v $(RTL) > $(EQCHECK_DIR)/out/reference.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/out/reference.log; exit 1; }

	@perl -0pe 's/,\s*scan_out\s*\);/);/; s/^\s*scan_out,\n//m; \
	  s/^(\s*)output(\s.*\s|\s)scan_out;/$$1wire$$2scan_out;/m; s/^\s*\S+\s+\S+\s*\(\);\n//mg' \
	  $(BUILD)/place.v > $(EQCHECK_DIR)/in/place.v
	@cp -r $(BUILD)/stages $(EQCHECK_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(EQCHECK_LIB_LIST)|" -e "s|@TOP@|$(TOP)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml

	@echo "eqcheck: see $(EQCHECK_DIR)/out/eqcheck.txt"
	@cd $(EQCHECK_DIR) && { eqcheck --config job.yaml > out/eqcheck.txt 2>&1; status=$$?; \
	  grep -E 'diagnosis|Verdict' out/eqcheck.txt | cut -d' ' -f4- | cut -c1-600; exit $$status; }
