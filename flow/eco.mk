# drm_scanner functional ECO revisions

ECO_REVISIONS := eco_a eco_ab
ECO_PREVIOUS_eco_a := base
ECO_PREVIOUS_eco_ab := eco_a
ECO_PATCHES_eco_a := eco/eco_a.patch
ECO_PATCHES_eco_ab := eco/eco_a.patch eco/eco_b.patch
SRC_DIR := build/src
SRC_STAMPS := $(SRC_DIR)/stamps

# Rewrite a digest only when the content changed, in a folder of its own
define eco_digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-src
.SECONDARY: $(SRC_STAMPS)/eco_a.sum $(SRC_STAMPS)/eco_ab.sum

# Patched sources of each revision
eco-src: $(SRC_DIR)/eco_a/design.json $(SRC_DIR)/eco_ab/design.json

$(SRC_STAMPS)/%.sum: FORCE
	$(call eco_digest,eco/make_copy.sh $(ECO_PATCHES_$*) design.json \
	  $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*' | sort))

$(SRC_DIR)/%/design.json: $(SRC_STAMPS)/%.sum
	@sh eco/make_copy.sh $*

# Netlists as JSON for the comparison
%/synth.json: %/synth.v $(STAGE_DIR)/netlist_json.tcl
	@NETLIST=$< NETLIST_JSON=$@ yosys -q -c $(STAGE_DIR)/netlist_json.tcl

ifneq ($(filter $(REVISION),$(ECO_REVISIONS)),)

ECO_PREVIOUS := $(ECO_PREVIOUS_$(REVISION))
ECO_PREVIOUS_DIR := $(if $(filter base,$(ECO_PREVIOUS)),$(BUILD_DIR),$(BUILD_DIR)/$(ECO_PREVIOUS))
ECO_PREVIOUS_ODB := $(BUILD_DIR)/$(ECO_PREVIOUS)/final.odb
ECO_SRC := $(SRC_DIR)/$(REVISION)
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
export CHAIN_LIST := $(FINAL_DIR)/scan_chains.txt

# Bring the revision before up to date in a make of its own, which also writes its netlist
$(ECO_PREVIOUS_ODB): FORCE
	@$(MAKE) --no-print-directory $@ REVISION=$(ECO_PREVIOUS)

ifneq ($(ECO_PREVIOUS),base)
$(ECO_PREVIOUS_DIR)/synth.v: $(ECO_PREVIOUS_ODB)
endif

# Synthesize the patched RTL with the base flow's script
$(STAMPS)/$(REVISION)_synth.sum: $(ECO_SRC)/design.json FORCE
	$(call digest,$(ECO_RTL_FILES) $(CONFIG) $(STAGE_DIR)/synth.tcl $(STAGE_DIR)/abc.script)

$(FINAL_DIR)/synth.v: export BUILD_DIR := $(FINAL_DIR)
$(FINAL_DIR)/synth.v: export RTL_FILES = $(ECO_RTL_FILES)
$(FINAL_DIR)/synth.v: $(STAMPS)/$(REVISION)_synth.sum
	@echo "== synth $(REVISION)"
	@mkdir -p $(FINAL_DIR)
	@start=$$(date +%s); yosys -q -l $(FINAL_DIR)/synth.log -c $(STAGE_DIR)/synth.tcl; \
	  echo "synth: $$(( $$(date +%s) - start )) s"

# Patch the routed database of the revision before
# The base's final.odb rule also names this target, so make warns that this recipe replaces that one.
$(STAMPS)/$(REVISION).sum: $(ECO_PREVIOUS_ODB) $(ECO_PREVIOUS_DIR)/synth.json $(FINAL_DIR)/synth.json FORCE
	$(call digest,$(ECO_PREVIOUS_ODB) $(ECO_PREVIOUS_DIR)/scan_chains.txt $(ECO_PREVIOUS_DIR)/synth.v \
	  $(FINAL_DIR)/synth.v $(CONFIG) $(SETUP) $(ECO_MEASURE) $(SDC) $(STAGE_DIR)/eco_functional.tcl \
	  flow/lib/eco_patch.py)

$(FINAL_DIR)/final.odb: private THREADS := $(ECO_THREADS)
$(FINAL_DIR)/final.odb: $(STAMPS)/$(REVISION).sum
	@echo "== eco_functional $(REVISION)"
	@mkdir -p $(FINAL_DIR)
	@start=$$(date +%s); ECO_INPUT=$(ECO_PREVIOUS_ODB) ECO_OUTPUT=$(FINAL_DIR) \
	  ECO_BASE_NETLIST=$(ECO_PREVIOUS_DIR)/synth.json ECO_NETLIST=$(FINAL_DIR)/synth.json \
	  ECO_CHAINS=$(ECO_PREVIOUS_DIR)/scan_chains.txt \
	  $(OPENROAD) -log $(BUILD_DIR)/eco_functional_$(REVISION).log $(STAGE_DIR)/eco_functional.tcl \
	  | { grep --line-buffered -E '^(eco_functional:|eco_patch:|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/eco_functional_$(REVISION).log; \
	  echo "eco_functional: $$(( $$(date +%s) - start )) s"

# Sign off the revision with its own configuration and the project's checks on the patched sources
signoff: gds finish views
	signoff run signoff/$(DESIGN)-$(REVISION).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(DESIGN)-$(REVISION)
	RTL_DIR=$(ECO_SRC)/rtl sh tests/fourstate/run.sh
	OUT=$(CURDIR)/build/scan/$(REVISION) sh tests/scan/run.sh $(FINAL_DIR)/final.odb
	sh tests/views/run.sh $(VIEWS_DIR)
	openroad -python -no_splash -threads 1 -exit flow/check/current_density.py $(FINAL_DIR)/final.odb \
	  VDD=build/signoff/$(DESIGN)-$(REVISION)/ir/VDD.current.csv VSS=build/signoff/$(DESIGN)-$(REVISION)/ir/VSS.current.csv
	STAGE=global_place $(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check/floorplan_targets.tcl
	STAGE=$(REVISION)/final $(OPENROAD) -log $(BUILD_DIR)/check_final_$(REVISION).log flow/check/floorplan_targets.tcl
	$(LOG_CHECK) $(BUILD_DIR)/check_floorplan.log $(BUILD_DIR)/check_final_$(REVISION).log

endif
