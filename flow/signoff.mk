# drm_scanner sign-off of one revision

# Configuration, run folder and sources of the revision
ifeq ($(REVISION),base)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml -D revision=$(REVISION)
SIGNOFF_OUT := build/signoff/$(DESIGN)
CHECK_ENV :=
else
SIGNOFF_CONFIG := signoff/$(DESIGN)-$(REVISION).toml
SIGNOFF_OUT := build/signoff/$(DESIGN)-$(REVISION)
CHECK_LOGIC := $(if $(filter low_power,$(REVISION)),low_power,$(ECO_LOGIC_$(REVISION)))
CHECK_ENV := RTL_DIR=$(SRC_DIR)/$(CHECK_LOGIC)/rtl OUT=$(CURDIR)/build/fourstate/$(REVISION)
SCAN_ENV := OUT=$(CURDIR)/build/scan/$(REVISION)
endif

# The functional ECOs' frozen exceptions come from their own build
ifneq ($(filter eco_a eco_ab,$(REVISION)),)
SIGNOFF_CONFIG := build/signoff/config/$(DESIGN)-$(REVISION).toml
SIGNOFF_CONFIG_FILE := $(SIGNOFF_CONFIG)
endif

# Checks of the revision's own beyond sign-off
# The strict antenna deck reads the GDS with the SRAMs' own metal and gates, which sign-off's antenna check does not.
ANTENNA_DIR := build/antenna/$(REVISION)
ANTENNA_THREADS ?= 3
OWN_CHECKS := \
  "$(CHECK_ENV) sh tests/fourstate/run.sh" \
  "$(SCAN_ENV) sh tests/scan/run.sh $(FINAL_DIR)/final.odb" \
  "sh tests/views/run.sh $(VIEWS_DIR)" \
  "openroad -python -no_splash -threads 1 -exit flow/check/current_density.py $(FINAL_DIR)/final.odb \
    VDD=$(SIGNOFF_OUT)/ir/VDD.current.csv VSS=$(SIGNOFF_OUT)/ir/VSS.current.csv" \
  "STAGE=global_place $(OPENROAD) -log $(BUILD_DIR)/check_floorplan_$(REVISION).log flow/check/floorplan_targets.tcl \
    && $(LOG_CHECK) $(BUILD_DIR)/check_floorplan_$(REVISION).log" \
  "STAGE=$(REVISION)/final $(OPENROAD) -log $(BUILD_DIR)/check_final_$(REVISION).log flow/check/floorplan_targets.tcl \
    && $(LOG_CHECK) $(BUILD_DIR)/check_final_$(REVISION).log" \
  "ANTENNA_THREADS=$(ANTENNA_THREADS) bash flow/check/antenna_strict.sh $(FINAL_DIR)/final.gds $(DESIGN) $(ANTENNA_DIR)" \
  $(if $(filter low_power,$(REVISION)),"sh eco/low_power/prove.sh" "sh eco/low_power/trace.sh")

# Sign off the revision, then run every own check whatever the verdict, and fail if anything failed
signoff-checks: $(SIGNOFF_CONFIG_FILE)
	@status=0; \
	echo "signoff-checks: signoff run $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff-checks: $$check"; \
	  if sh -c "$$check"; then echo "signoff-checks: passed"; else echo "signoff-checks: FAILED"; status=1; fi; \
	done; \
	exit $$status

# Fill a functional ECO's configuration with the except list of its stage
build/signoff/config/$(DESIGN)-%.toml: signoff/$(DESIGN)-%.toml FORCE
	@mkdir -p $(@D)
	python3 flow/lib/frozen_except.py $< $(BUILD_DIR)/$*/frozen_except.toml $(BUILD_DIR)/$*/eco/changes.txt $@
