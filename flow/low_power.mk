# drm_scanner low_power revision

# Patched sources: eco_abc's three patches and the low-power change
ECO_PATCHES_low_power := eco/eco_a.patch eco/eco_b.patch eco/eco_c.patch eco/low_power.patch
.SECONDARY: $(SRC_STAMPS)/low_power.sum

ifeq ($(REVISION),low_power)

LOW_POWER_THREADS := 4
THREADS := $(LOW_POWER_THREADS)
LOW_POWER_DIR := flow/low_power
export CHAIN_LIST := $(FINAL_DIR)/scan_chains.txt

# Synthesize the patched RTL with the base flow's script
$(STAMPS)/synth.sum: $(SRC_DIR)/low_power/design.json

# Build the trees with the revision's own script and settings
SCRIPT_cts := $(LOW_POWER_DIR)/cts.tcl
CTS_INPUTS := $(LOW_POWER_DIR)/settings.tcl $(LOW_POWER_DIR)/clock_tree.tcl

# Close timing on the routed database with the revision's own timing ECO, then add the spare islands of eco_ab_spare
TIMING_DIR := $(BUILD_DIR)/timing

SCRIPT_eco_timing := $(LOW_POWER_DIR)/eco_timing.tcl

$(STAMPS)/eco_timing.sum: $(BUILD_DIR)/routed.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(CLOCK_TREE) $(ECO_MEASURE) $(DIODES) $(SDC) $(SCRIPT_eco_timing))

$(TIMING_DIR)/final.odb: export ECO_INPUT := $(BUILD_DIR)/routed.odb
$(TIMING_DIR)/final.odb: export ECO_OUTPUT := $(TIMING_DIR)
$(TIMING_DIR)/final.odb: $(STAMPS)/eco_timing.sum
	@mkdir -p $(TIMING_DIR)
	$(call stage,eco_timing)

$(STAMPS)/spare_cells.sum: $(TIMING_DIR)/final.odb FORCE
	$(call digest,$< $(BUILD_DIR)/scan_chains.txt $(CONFIG) $(SETUP) $(ECO_MEASURE) $(SDC) $(STAGE_DIR)/spare_cells.tcl \
	  $(EXTRACTION_OPENS))

$(FINAL_DIR)/final.odb: $(STAMPS)/spare_cells.sum
	@echo "== spare_cells $(REVISION)"
	@mkdir -p $(FINAL_DIR)
	@start=$$(date +%s); ECO_INPUT=$(TIMING_DIR)/final.odb ECO_OUTPUT=$(FINAL_DIR) ECO_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	  $(OPENROAD) -log $(BUILD_DIR)/spare_cells.log $(STAGE_DIR)/spare_cells.tcl \
	  | { grep --line-buffered -E '^(spare_cells:|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/spare_cells.log; echo "spare_cells: $$(( $$(date +%s) - start )) s"

endif
