# drm_scanner build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := drm_scanner
BUILD_DIR ?= build/$(DESIGN)
STAMPS := $(BUILD_DIR)/stamps
THREADS ?= 6
export BUILD_DIR THREADS

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

CONFIG := flow/config.tcl
LIBRARY := $(wildcard flow/lib/*.tcl)
SDC := constraints/drm_scanner_func.sdc constraints/drm_scanner_shift.sdc
STAGE_DIR := flow/$(DESIGN)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# Rewrite a stage's input digest only when the content changed, so that make judges by content and not by date
define digest
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage script with its own log and time
define stage
	@echo "== $(1)"
	@start=$$(date +%s); $(OPENROAD) -log $(BUILD_DIR)/$(1).log $(STAGE_DIR)/$(1).tcl | { grep --line-buffered -E '^($(1):|\[ERROR|Error)' || true; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: all synth floorplan scan pdn global_place place report check-floorplan ci-flow early clean FORCE

all: place report

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/placed.odb
report: $(BUILD_DIR)/report.done

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call digest,$(RTL_FILES) $(CONFIG) $(STAGE_DIR)/synth.tcl $(STAGE_DIR)/abc.script)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	@echo "== synth"
	@start=$$(date +%s); yosys -q -l $(BUILD_DIR)/synth.log -c $(STAGE_DIR)/synth.tcl; \
	  echo "synth: $$(( $$(date +%s) - start )) s"

# Floorplan, scan replacement, power grid and placement in OpenROAD
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/synth.v FORCE
	$(call digest,$< $(CONFIG) $(LIBRARY) $(SDC) $(STAGE_DIR)/floorplan.tcl)

$(STAMPS)/scan.sum: $(BUILD_DIR)/floorplan.odb FORCE
	$(call digest,$< $(CONFIG) $(LIBRARY) $(SDC) $(STAGE_DIR)/scan.tcl)

$(STAMPS)/pdn.sum: $(BUILD_DIR)/scan.odb FORCE
	$(call digest,$< $(CONFIG) $(LIBRARY) $(SDC) $(STAGE_DIR)/pdn.tcl)

$(STAMPS)/global_place.sum: $(BUILD_DIR)/pdn.odb FORCE
	$(call digest,$< $(CONFIG) $(LIBRARY) $(SDC) $(STAGE_DIR)/global_place.tcl)

$(STAMPS)/place.sum: $(BUILD_DIR)/global_place.odb FORCE
	$(call digest,$< $(CONFIG) $(LIBRARY) $(SDC) $(STAGE_DIR)/place.tcl)

$(STAMPS)/report.sum: $(BUILD_DIR)/placed.odb FORCE
	$(call digest,$< $(CONFIG) $(LIBRARY) $(SDC) $(STAGE_DIR)/report.tcl)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call stage,floorplan)

$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.sum
	$(call stage,scan)

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sum
	$(call stage,pdn)

$(BUILD_DIR)/global_place.odb: $(STAMPS)/global_place.sum
	$(call stage,global_place)

$(BUILD_DIR)/placed.odb: $(STAMPS)/place.sum
	$(call stage,place)

$(BUILD_DIR)/report.done: $(STAMPS)/report.sum
	@echo "== report"
	@for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/report_$${mode}_$$corner.log $(STAGE_DIR)/report.tcl \
	    | { grep --line-buffered -E '^(report:|\[ERROR|Error)' || true; }; \
	done; done
	@touch $@

# Checks
check-floorplan: $(BUILD_DIR)/global_place.odb
	@echo "== check-floorplan"
	@$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check/floorplan_targets.tcl \
	  | { grep --line-buffered -E '^(check:|\[ERROR|Error)' || true; }

ci-flow: $(BUILD_DIR)/global_place.odb
	@echo "== ci-flow checks"
	@for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/check_flow_$$mode.log flow/check/flow_checks.tcl \
	    | { grep --line-buffered -E '^(check:|Warning|  |\[ERROR|Error)' || true; }; \
	done

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.odb --out build/signoff_early

clean:
	rm -rf $(BUILD_DIR)

FORCE:
