# drm_scanner build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := drm_scanner
REVISION ?= base
# The low-power revision is built from synthesis in a folder of its own
ifeq ($(REVISION),low_power)
BUILD_DIR ?= build/$(DESIGN)/low_power
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("build/src/low_power/design.json"))["files"]))' 2>/dev/null)
endif
BUILD_DIR ?= build/$(DESIGN)
STAMPS := $(BUILD_DIR)/stamps
# Thread counts of the delivered layouts
# The databases came out byte for byte the same at 6 and 8 threads, and detailed routing always runs at
# route_threads (flow/config.tcl), so the counts only keep each stage as it was built.
BASE_THREADS := 8
ECO_THREADS := 6
THREADS := $(BASE_THREADS)
FINAL_DIR := $(BUILD_DIR)/$(REVISION)
export REVISION
export BUILD_DIR THREADS

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

CONFIG := flow/config.tcl
SETUP := flow/lib/setup.tcl
CLOCK_TREE := flow/lib/clock_tree.tcl
ECO_MEASURE := flow/lib/eco_measure.tcl
DIODES := flow/lib/macro_diodes.tcl
EXTRACTION_OPENS := flow/lib/extraction_opens.tcl flow/lib/spef_opens.py
SDC := constraints/drm_scanner_func.sdc constraints/drm_scanner_shift.sdc
STAGE_DIR := flow/$(DESIGN)
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOG_CHECK := sh flow/check/log_errors.sh

# Rewrite a stage's input digest only when the content changed, so that make judges by content and not by date
define digest
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage script with its own log and time
define stage
	@echo "== $(1)"
	@start=$$(date +%s); $(OPENROAD) -log $(BUILD_DIR)/$(1).log $(or $(SCRIPT_$(1)),$(STAGE_DIR)/$(1).tcl) | { grep --line-buffered -E '^($(1):|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/$(1).log; echo "$(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: all synth floorplan scan pdn global_place place report cts route routed finish gds views check-views check-floorplan check-current check-antenna ci-flow early power-sources power-breakdown scan-sim signoff signoff-checks clean FORCE

all: place report

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/placed.odb
report: $(BUILD_DIR)/report.done
cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/reports/cts.done
route: $(BUILD_DIR)/global_route.odb $(BUILD_DIR)/reports/global_route.done
routed: $(BUILD_DIR)/routed.odb
finish: $(BUILD_DIR)/$(REVISION)/final.odb $(BUILD_DIR)/reports/final.done
gds: $(BUILD_DIR)/$(REVISION)/final.gds

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call digest,$(RTL_FILES) $(CONFIG) $(STAGE_DIR)/synth.tcl $(STAGE_DIR)/abc.script)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	@echo "== synth"
	@start=$$(date +%s); yosys -q -l $(BUILD_DIR)/synth.log -c $(STAGE_DIR)/synth.tcl; \
	  echo "synth: $$(( $$(date +%s) - start )) s"

# Floorplan, scan replacement, power grid and placement in OpenROAD
$(STAMPS)/floorplan.sum: $(BUILD_DIR)/synth.v FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(SDC) $(STAGE_DIR)/floorplan.tcl)

$(STAMPS)/scan.sum: $(BUILD_DIR)/floorplan.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(SDC) $(STAGE_DIR)/scan.tcl)

$(STAMPS)/pdn.sum: $(BUILD_DIR)/scan.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(SDC) $(STAGE_DIR)/pdn.tcl)

$(STAMPS)/global_place.sum: $(BUILD_DIR)/pdn.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) flow/lib/scan_chains.tcl $(SDC) $(or $(SCRIPT_global_place),$(STAGE_DIR)/global_place.tcl))

$(STAMPS)/place.sum: $(BUILD_DIR)/global_place.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(SDC) $(STAGE_DIR)/place.tcl)

$(STAMPS)/report.sum: $(BUILD_DIR)/placed.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(SDC) $(STAGE_DIR)/report.tcl)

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
	  $(LOG_CHECK) $(BUILD_DIR)/report_$${mode}_$$corner.log; \
	done; done
	@touch $@

# Clock trees, routing and the final database

# Report slack and clocks of a stage in one session for each mode and corner
define clock_reports
	@echo "== clock_report $(1)"
	@for mode in func shift; do for corner in slow fast; do \
	  STAGE=$(1) MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/clock_report_$(1)_$${mode}_$$corner.log \
	    $(STAGE_DIR)/clock_report.tcl | { grep --line-buffered -E '^(clock_report:|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/clock_report_$(1)_$${mode}_$$corner.log; \
	done; done
	@touch $@
endef

$(STAMPS)/cts.sum: $(BUILD_DIR)/placed.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(CLOCK_TREE) $(SDC) $(or $(SCRIPT_cts),$(STAGE_DIR)/cts.tcl) $(CTS_INPUTS))

$(STAMPS)/route.sum: $(BUILD_DIR)/cts.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(DIODES) $(SDC) $(STAGE_DIR)/route.tcl)

$(STAMPS)/finish.sum: $(BUILD_DIR)/global_route.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(DIODES) $(SDC) $(STAGE_DIR)/finish.tcl)

$(STAMPS)/$(REVISION)_gds.sum: $(FINAL_DIR)/final.odb FORCE
	$(call digest,$(FINAL_DIR)/final.def flow/lib/stream_gds.py)

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sum
	$(call stage,cts)

$(BUILD_DIR)/global_route.odb: $(STAMPS)/route.sum
	$(call stage,route)

$(BUILD_DIR)/routed.odb: $(STAMPS)/finish.sum
	$(call stage,finish)

# Mend the last timing misses and port-register skew on the routed database
$(STAMPS)/eco_timing.sum: $(BUILD_DIR)/routed.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(CLOCK_TREE) $(ECO_MEASURE) $(DIODES) $(SDC) $(STAGE_DIR)/eco_timing.tcl)

$(FINAL_DIR)/final.odb: export ECO_INPUT := $(BUILD_DIR)/routed.odb
$(FINAL_DIR)/final.odb: export ECO_OUTPUT := $(FINAL_DIR)
$(FINAL_DIR)/final.odb: $(STAMPS)/eco_timing.sum
	@mkdir -p $(FINAL_DIR)
	$(call stage,eco_timing)

$(BUILD_DIR)/reports/cts.done: $(BUILD_DIR)/cts.odb $(STAGE_DIR)/clock_report.tcl
	$(call clock_reports,cts)

$(BUILD_DIR)/reports/global_route.done: $(BUILD_DIR)/global_route.odb $(STAGE_DIR)/clock_report.tcl
	$(call clock_reports,global_route)

$(BUILD_DIR)/reports/final.done: $(FINAL_DIR)/final.odb $(STAGE_DIR)/clock_report.tcl
	$(call clock_reports,final)

# Stream the GDS from the final DEF with the kit's cell and SRAM layouts
$(FINAL_DIR)/final.gds: $(STAMPS)/$(REVISION)_gds.sum
	@echo "== gds"
	@start=$$(date +%s); klayout -zz -r flow/lib/stream_gds.py -rd def_file=$(FINAL_DIR)/final.def -rd gds_file=$@ \
	  -rd design=$(DESIGN) > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }; \
	  grep -E '^stream_gds:' $(FINAL_DIR)/gds.log; echo "gds: $$(( $$(date +%s) - start )) s"

# Hand-off views
VIEWS_DIR := $(FINAL_DIR)/views
VIEWS_THREADS := 4
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

views: $(VIEWS_DIR)/views.done

$(STAMPS)/$(REVISION)_views.sum: $(FINAL_DIR)/final.odb FORCE
	$(call digest,$< $(CONFIG) $(SETUP) $(SDC) $(STAGE_DIR)/views.tcl)

# Write the abstract and netlists, each mode's constraints, then each corner's parasitics and timing model in a session
# that loads only that corner
$(VIEWS_DIR)/views.done: $(STAMPS)/$(REVISION)_views.sum
	@echo "== views"
	@mkdir -p $(VIEWS_DIR)
	@start=$$(date +%s); export VIEWS_DIR=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS); \
	$(VIEWS_OPENROAD) -log $(BUILD_DIR)/views_layout.log $(STAGE_DIR)/views.tcl \
	  | { grep --line-buffered -E '^(views:|\[ERROR|Error)' || true; }; \
	$(LOG_CHECK) $(BUILD_DIR)/views_layout.log; \
	for mode in func shift; do \
	  MODE=$$mode $(VIEWS_OPENROAD) -log $(BUILD_DIR)/views_$$mode.log $(STAGE_DIR)/views.tcl \
	    | { grep --line-buffered -E '^(views:|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/views_$$mode.log; \
	done; \
	for corner in slow typ fast; do \
	  CORNER=$$corner $(VIEWS_OPENROAD) -log $(BUILD_DIR)/views_$$corner.log $(STAGE_DIR)/views.tcl \
	    | { grep --line-buffered -E '^(views:|\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/views_$$corner.log; \
	done; \
	echo "views: $$(( $$(date +%s) - start )) s"
	@touch $@

check-views: $(VIEWS_DIR)/views.done
	@echo "== check-views"
	@sh tests/views/run.sh $(VIEWS_DIR)

# Checks
# The strict antenna deck takes half an hour or more on the block
check-antenna: $(FINAL_DIR)/final.gds
	@echo "== check-antenna"
	@ANTENNA_THREADS=$(ANTENNA_THREADS) bash flow/check/antenna_strict.sh $< $(DESIGN) $(ANTENNA_DIR)

check-floorplan: $(BUILD_DIR)/global_place.odb
	@echo "== check-floorplan"
	@$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check/floorplan_targets.tcl \
	  | { grep --line-buffered -E '^(check:|\[ERROR|Error)' || true; }
	@$(LOG_CHECK) $(BUILD_DIR)/check_floorplan.log

ci-flow: $(BUILD_DIR)/global_place.odb
	@echo "== ci-flow checks"
	@for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/check_flow_$$mode.log flow/check/flow_checks.tcl \
	    | { grep --line-buffered -E '^(check:|Warning|  |\[ERROR|Error)' || true; }; \
	  $(LOG_CHECK) $(BUILD_DIR)/check_flow_$$mode.log; \
	done

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.odb --out build/signoff_early

# Power by group, clock gate and clock on the final layout, from a sign-off run's parasitics and workload activity
# The run defaults to the one that make signoff writes.
SIGNOFF_RUN ?= build/signoff/$(if $(filter base,$(REVISION)),$(DESIGN),$(DESIGN)-$(REVISION))
POWER_DIR ?= build/power/$(REVISION)
power-breakdown:
	@mkdir -p $(POWER_DIR); for step in power:typ arrival:typ arrival:slow; do \
	  STEP=$${step%:*} CORNER=$${step#*:} SIGNOFF_RUN=$(SIGNOFF_RUN) POWER_DIR=$(POWER_DIR) \
	    openroad -no_init -no_splash -exit -threads 1 flow/drm_scanner/power_breakdown.tcl \
	    > $(POWER_DIR).$${step/:/_}.log 2>&1 || { tail -20 $(POWER_DIR).$${step/:/_}.log; exit 1; }; \
	done
	python3 flow/lib/power_breakdown.py --power-dir $(POWER_DIR) --signoff-run $(SIGNOFF_RUN)

# Feed points of the drop analysis, from the power grid
power-sources: $(BUILD_DIR)/pdn.odb
	$(OPENROAD) flow/drm_scanner/power_sources.tcl

# Scan shift through every chain of the final netlist
scan-sim: $(FINAL_DIR)/final.odb
	sh tests/scan/run.sh $(FINAL_DIR)/final.odb

# Current density of every power-grid segment in sign-off's drop analysis against the kit's limits
IR_DIR ?= build/signoff/$(DESIGN)/ir
check-current: $(FINAL_DIR)/final.odb
	@echo "== check-current"
	@openroad -python -no_splash -threads 1 -exit flow/check/current_density.py $(FINAL_DIR)/final.odb \
	  VDD=$(IR_DIR)/VDD.current.csv VSS=$(IR_DIR)/VSS.current.csv | tee $(BUILD_DIR)/check_current.log

# Whole sign-off of the final layout and the project's own checks
# Without a revision on the command line, every delivered revision is built and signed off by flow/signoff_all.sh:
# the ECO chain in turn, since each ECO starts from the layout before it, and low_power beside it, since it starts
# from synthesis. Each revision's sign-off starts once it is built, RELEASE_SIGNOFF_JOBS at a time on
# RELEASE_SIGNOFF_CORES cores each, and writes its verdict and the project's own checks to
# build/signoff/make_<revision>.log.
ECO_CHAIN := base eco_a eco_ab eco_ab_spare eco_abc
REVISIONS := $(ECO_CHAIN) low_power
RELEASE_SIGNOFF_CORES ?= 3
RELEASE_SIGNOFF_JOBS ?= 4

ifeq ($(origin REVISION),file)
signoff:
	@MAKE="$(MAKE)" ECO_CHAIN="$(ECO_CHAIN)" RELEASE_SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS) \
	  RELEASE_SIGNOFF_CORES=$(RELEASE_SIGNOFF_CORES) bash flow/signoff_all.sh
else
signoff: gds finish views
	@$(MAKE) --no-print-directory signoff-checks

endif

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include flow/eco.mk
include flow/low_power.mk
include flow/signoff.mk
