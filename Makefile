# Jalousie build targets

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
NUM_CORES ?= 8
FLOW_BUILD ?= build/flow

RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/jalousie/base
REPORTS := $(FLOW_BUILD)/reports
STAMPS := $(FLOW_BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place check-place check-place-bad check-floorplan check-floorplan-bad early ci-place pins clean-flow FORCE

all: place

# Stage inputs
# A stage runs again when the content of its inputs changes, never on dates
# alone, so a fresh checkout reuses a build that matches it.
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/jalousie.sdc flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/jalousie.pins \
  flow/macros.tcl flow/blockages.tcl flow/pdn.tcl flow/tracks.tcl flow/routing_layers.tcl
PLACE_INPUTS = flow/place.mk flow/gate_room.tcl flow/read_registers.tcl flow/ties.tcl flow/place_repair.tcl

# $(call input_hash,STAMP,FILES,UPSTREAM STAMP)
define input_hash
	@mkdir -p $(STAMPS)
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	@{ openroad -version; yosys -V; sha256sum $(2); cat $(3) /dev/null; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call input_hash,$@,$(SYNTH_INPUTS),)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call input_hash,$@,$(FLOORPLAN_INPUTS),$<)

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call input_hash,$@,$(PLACE_INPUTS),$<)

# Flow stages
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# Checks on the placed design
check-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  PLACE_DB=$(CURDIR)/$(RESULTS)/3_place.odb PLACE_REPORTS=$(CURDIR)/$(REPORTS)

# The damaged copy and the faulty constraints must fail, for each fault.
PLACE_BAD = tests/cases/place_bad
check-place-bad: place
	mkdir -p $(FLOW_BUILD)/checks
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(PLACE_BAD)/damage.tcl RUN_LOG_NAME_STEM=place_bad \
	  BAD_DB=$(CURDIR)/$(FLOW_BUILD)/checks/place_bad.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_bad \
	  PLACE_DB=$(CURDIR)/$(FLOW_BUILD)/checks/place_bad.odb PLACE_REPORTS=$(CURDIR)/$(FLOW_BUILD)/checks/place_bad \
	  SDC_FILE=$(CURDIR)/$(PLACE_BAD)/constraints.sdc
	while read check; do \
	  grep -q "^FAIL $$check" $(FLOW_BUILD)/checks/place_bad/failures.txt || { echo "not caught: $$check"; exit 1; }; \
	done < $(PLACE_BAD)/expected_failures.txt
	@echo "The placement check rejects every fault of $(PLACE_BAD)."

check-floorplan: place
	python3 flow/pin_order.py $(STAMPS)/jalousie.pins
	cmp $(STAMPS)/jalousie.pins flow/jalousie.pins || { echo "flow/jalousie.pins is stale: make pins"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(CURDIR)/$(RESULTS)/3_place.odb CHECK_SYNTH_DB=$(CURDIR)/$(RESULTS)/1_synth.odb \
	  CHECK_REPORT=$(CURDIR)/$(REPORTS)/floorplan_check.txt

# The damaged copy must fail, for each of its faults.
BAD_CASE = tests/cases/floorplan_bad
check-floorplan-bad: place
	mkdir -p $(FLOW_BUILD)/checks
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(BAD_CASE)/damage.tcl RUN_LOG_NAME_STEM=floorplan_bad \
	  BAD_DB=$(CURDIR)/$(FLOW_BUILD)/checks/floorplan_bad.odb
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/checks/floorplan_bad.odb CHECK_SYNTH_DB=$(CURDIR)/$(RESULTS)/1_synth.odb \
	  CHECK_REPORT=$(CURDIR)/$(FLOW_BUILD)/checks/floorplan_bad.txt MAX_ROUTING_LAYER=TopMetal2
	while read check; do \
	  grep -q "^FAIL $$check:" $(FLOW_BUILD)/checks/floorplan_bad.txt || { echo "not caught: $$check"; exit 1; }; \
	done < $(BAD_CASE)/expected_failures.txt
	@echo "The floorplan check rejects every fault of $(BAD_CASE)."

early: place
	signoff run signoff/jalousie.toml --early $(RESULTS)/3_place.odb

ci-place: check-place check-place-bad check-floorplan check-floorplan-bad

pins:
	python3 flow/pin_order.py flow/jalousie.pins

clean-flow:
	rm -rf $(FLOW_BUILD)
