# drm_scanner ECO revisions

ECO_REVISIONS := eco_a eco_ab eco_ab_spare eco_abc
ECO_PREVIOUS_eco_a := base
ECO_PREVIOUS_eco_ab := eco_a
ECO_PREVIOUS_eco_ab_spare := eco_ab
ECO_PREVIOUS_eco_abc := eco_ab_spare
ECO_PATCHES_eco_a := eco/eco_a.patch
ECO_PATCHES_eco_ab := eco/eco_a.patch eco/eco_b.patch
ECO_PATCHES_eco_abc := eco/eco_a.patch eco/eco_b.patch eco/eco_c.patch
ECO_STAGE_eco_a := eco_functional
ECO_STAGE_eco_ab := eco_functional
ECO_STAGE_eco_ab_spare := spare_cells
ECO_STAGE_eco_abc := eco_metal

# Spare cells change no logic, so eco_ab_spare keeps the sources and the synthesis of eco_ab
ECO_LOGIC_base := base
ECO_LOGIC_eco_a := eco_a
ECO_LOGIC_eco_ab := eco_ab
ECO_LOGIC_eco_ab_spare := eco_ab
ECO_LOGIC_eco_abc := eco_abc

# Cell types of the spare islands, the only ones that a metal-only change may map onto
SPARE_CELLS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1
SYNTH_CELLS_eco_abc := $(SPARE_CELLS)

SRC_DIR := build/src
SRC_STAMPS := $(SRC_DIR)/stamps

# Rewrite a digest only when the content changed, in a folder of its own
define eco_digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-src
.SECONDARY: $(SRC_STAMPS)/eco_a.sum $(SRC_STAMPS)/eco_ab.sum $(SRC_STAMPS)/eco_abc.sum

# Patched sources of each revision
eco-src: $(SRC_DIR)/eco_a/design.json $(SRC_DIR)/eco_ab/design.json $(SRC_DIR)/eco_abc/design.json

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
ECO_STAGE := $(ECO_STAGE_$(REVISION))
ECO_LOGIC := $(ECO_LOGIC_$(REVISION))
ECO_SRC := $(SRC_DIR)/$(ECO_LOGIC)
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
export CHAIN_LIST := $(FINAL_DIR)/scan_chains.txt

# Folders of the synthesis that describes the logic of this revision and of the one before
ECO_LOGIC_DIR := $(BUILD_DIR)/$(ECO_LOGIC)
ECO_PREVIOUS_LOGIC := $(ECO_LOGIC_$(ECO_PREVIOUS))
ECO_PREVIOUS_LOGIC_DIR := $(if $(filter base,$(ECO_PREVIOUS_LOGIC)),$(BUILD_DIR),$(BUILD_DIR)/$(ECO_PREVIOUS_LOGIC))

# Bring the revision before up to date in a make of its own, which also writes its netlist
$(ECO_PREVIOUS_ODB): FORCE
	@$(MAKE) --no-print-directory $@ REVISION=$(ECO_PREVIOUS)

ifneq ($(ECO_PREVIOUS),base)
$(ECO_PREVIOUS_LOGIC_DIR)/synth.v: $(ECO_PREVIOUS_ODB)
endif

ifeq ($(ECO_LOGIC),$(REVISION))

# Synthesize the patched RTL with the base flow's script, onto the spare types only where the revision asks
$(STAMPS)/$(REVISION)_synth.sum: $(ECO_SRC)/design.json FORCE
	$(call digest,$(ECO_RTL_FILES) $(CONFIG) $(STAGE_DIR)/synth.tcl $(STAGE_DIR)/abc.script \
	  $(if $(SYNTH_CELLS_$(REVISION)),flow/eco.mk))

$(FINAL_DIR)/synth.v: export BUILD_DIR := $(FINAL_DIR)
$(FINAL_DIR)/synth.v: export RTL_FILES = $(ECO_RTL_FILES)
$(FINAL_DIR)/synth.v: $(STAMPS)/$(REVISION)_synth.sum
	@echo "== synth $(REVISION)"
	@mkdir -p $(FINAL_DIR)
	@start=$$(date +%s); $(if $(SYNTH_CELLS_$(REVISION)),SYNTH_CELLS="$(SYNTH_CELLS_$(REVISION))") \
	  yosys -q -l $(FINAL_DIR)/synth.log -c $(STAGE_DIR)/synth.tcl; \
	  echo "synth: $$(( $$(date +%s) - start )) s"

endif

# Inputs of each kind of stage on the routed database of the revision before
# The base's final.odb rule also names the target below, so make warns that this recipe replaces that one.
ECO_INPUTS_eco_functional = $(ECO_PREVIOUS_DIR)/scan_chains.txt $(ECO_PREVIOUS_DIR)/synth.v $(FINAL_DIR)/synth.v \
  $(CONFIG) $(SETUP) $(ECO_MEASURE) $(DIODES) $(SDC) $(STAGE_DIR)/eco_functional.tcl flow/lib/eco_patch.py
ECO_INPUTS_spare_cells = $(ECO_PREVIOUS_DIR)/scan_chains.txt $(CONFIG) $(SETUP) $(ECO_MEASURE) $(SDC) \
  $(STAGE_DIR)/spare_cells.tcl $(EXTRACTION_OPENS)
ECO_INPUTS_eco_metal = $(ECO_PREVIOUS_DIR)/scan_chains.txt $(ECO_PREVIOUS_DIR)/spare_cells.txt \
  $(ECO_PREVIOUS_LOGIC_DIR)/synth.v $(FINAL_DIR)/synth.v $(CONFIG) $(SETUP) $(ECO_MEASURE) $(DIODES) $(SDC) \
  $(STAGE_DIR)/eco_metal.tcl $(STAGE_DIR)/synth.tcl flow/lib/eco_patch.py $(EXTRACTION_OPENS) \
  flow/lib/spare_assign.py
ECO_NETLISTS_eco_functional = $(ECO_PREVIOUS_DIR)/synth.json $(FINAL_DIR)/synth.json
ECO_NETLISTS_eco_metal = $(ECO_PREVIOUS_LOGIC_DIR)/synth.json $(FINAL_DIR)/synth.json

$(STAMPS)/$(REVISION).sum: $(ECO_PREVIOUS_ODB) $(ECO_NETLISTS_$(ECO_STAGE)) FORCE
	$(call digest,$(ECO_PREVIOUS_ODB) $(ECO_INPUTS_$(ECO_STAGE)))

$(FINAL_DIR)/final.odb: private THREADS := $(ECO_THREADS)
$(FINAL_DIR)/final.odb: $(STAMPS)/$(REVISION).sum
	@echo "== $(ECO_STAGE) $(REVISION)"
	@mkdir -p $(FINAL_DIR)
	@start=$$(date +%s); ECO_INPUT=$(ECO_PREVIOUS_ODB) ECO_OUTPUT=$(FINAL_DIR) \
	  ECO_BASE_NETLIST=$(ECO_PREVIOUS_LOGIC_DIR)/synth.json ECO_NETLIST=$(FINAL_DIR)/synth.json \
	  ECO_CHAINS=$(ECO_PREVIOUS_DIR)/scan_chains.txt ECO_SPARES=$(ECO_PREVIOUS_DIR)/spare_cells.txt \
	  ECO_RTL_FILES="$(ECO_RTL_FILES)" \
	  $(OPENROAD) -log $(BUILD_DIR)/$(ECO_STAGE)_$(REVISION).log $(STAGE_DIR)/$(ECO_STAGE).tcl \
	  | { grep --line-buffered -E '^($(ECO_STAGE):|eco_patch:|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/$(ECO_STAGE)_$(REVISION).log; \
	  echo "$(ECO_STAGE): $$(( $$(date +%s) - start )) s"

endif
