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

.PHONY: all synth floorplan place check-place check-place-bad check-floorplan check-floorplan-bad early ci-place pins clean-flow FORCE \
  eco-rtl c-rtl c-cases c-bench ci model-test cases bench check-reset check-reset-final check-reset-bad check-scan check-scan-bad signoff repair handoff

all: place

# Stage inputs
# A stage runs again when the content of its inputs changes, never on dates
# alone, so a fresh checkout reuses a build that matches it.
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/jalousie.sdc flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS = flow/layer_rc.tcl flow/floorplan.mk flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/jalousie.pins \
  flow/macros.tcl flow/blockages.tcl flow/pdn.tcl flow/tracks.tcl flow/routing_layers.tcl
PLACE_INPUTS = flow/place.mk flow/post_global_place.tcl flow/spares.tcl flow/gate_room.tcl flow/read_registers.tcl flow/ties.tcl flow/cluster_procs.tcl flow/clock_procs.tcl \
  flow/place_repair.tcl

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

# Model, bench and sign-off of the sources
model-test:
	python3 -m unittest discover -s model

cases:
	python3 model/generate_cases.py

SIGNOFF_OUT = build/signoff
bench:
	signoff run signoff/jalousie.toml -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sources

# Own checks of reset and scan
CHECKS := build/checks
FINAL_NETLIST = $(REPAIR_RESULTS)/6_final.v
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
SCAN_CASE := $(CHECKS)/scan_sorter

check-reset: synth
	python3 scripts/reset_xcheck.py $(SYNTH_NETLIST) --build $(CHECKS)/reset/synth

check-reset-final: repair
	python3 scripts/reset_xcheck.py $(FINAL_NETLIST) --build $(CHECKS)/reset/final

# A copy whose m_axis_tvalid register has lost its reset must fail.
check-reset-bad: synth
	mkdir -p $(CHECKS)/reset_bad
	python3 tests/cases/reset_bad/damage.py $(SYNTH_NETLIST) $(CHECKS)/reset_bad/jalousie.v
	! python3 scripts/reset_xcheck.py $(CHECKS)/reset_bad/jalousie.v --build $(CHECKS)/reset_bad > $(CHECKS)/reset_bad/result.txt
	grep -q "m_axis_tvalid x" $(CHECKS)/reset_bad/result.txt

check-scan: repair
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --build $(CHECKS)/scan

# A small stitched design passes, and the same with one scan input open fails.
check-scan-bad:
	mkdir -p $(SCAN_CASE)
	PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(SCAN_CASE) yosys -q -c tests/cases/scan_sorter/synth.tcl
	BUILD_DIR=$(CURDIR)/$(SCAN_CASE) openroad -exit -no_init tests/cases/scan_sorter/stitch.tcl > $(SCAN_CASE)/stitch.log
	python3 scripts/scan_shift.py $(SCAN_CASE)/sorter_stitched.v --build $(SCAN_CASE)/good
	! python3 scripts/scan_shift.py $(SCAN_CASE)/sorter_broken.v --build $(SCAN_CASE)/broken > $(SCAN_CASE)/broken.txt
	grep -q "^SCAN SHIFT FAIL: no scan chain from scan_in\[3\] to scan_out\[3\]" $(SCAN_CASE)/broken.txt

# Landing check
ci: model-test bench ci-place early check-reset check-reset-bad check-scan-bad check-spares-bad check-gds-bad

# Back end: scan chains, clock tree, routing and GDS
include flow/backend.mk

# B stepping sources
# The base RTL stays as it is. The stepping's change is a patch applied to a
# copy, which its bench, synthesis and sign-off read.
ECO_BUILD = build/eco
ECO_RTL = $(ECO_BUILD)/rtl
ECO_PATCH = eco/hold-ramps.patch

eco-rtl: $(ECO_BUILD)/rtl.sha

$(ECO_BUILD)/rtl.sha: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(RTL_FILES) $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp rtl/*.sv $(ECO_RTL)/ && \
	  patch --quiet -p2 -d $(ECO_RTL) < $(ECO_PATCH) && mv $@.new $@ && echo "patched $(ECO_RTL)"; fi

# C stepping sources
# The C stepping's patch applies on top of the B stepping's, to a copy of
# its own.
C_BUILD = build/c
C_RTL = $(C_BUILD)/rtl
C_PATCH = eco/hold-remaining.patch

c-rtl: $(C_BUILD)/rtl.sha

$(C_BUILD)/rtl.sha: FORCE
	@mkdir -p $(C_BUILD)
	@sha256sum $(RTL_FILES) $(ECO_PATCH) $(C_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(C_RTL) && mkdir -p $(C_RTL) && cp rtl/*.sv $(C_RTL)/ && \
	  patch --quiet -p2 -d $(C_RTL) < $(ECO_PATCH) && patch --quiet -p2 -d $(C_RTL) < $(C_PATCH) && \
	  mv $@.new $@ && echo "patched $(C_RTL)"; fi

# C stepping bench
# The bench reads tests/cases in the folder it runs from and picks each run's
# traffic by the case's name. The C stepping's cases keep the B stepping's
# names, so they live in a project root of their own, whose other entries
# link back to the repository. Its build link keeps paths such as build/c/rtl
# the same from both roots. The links are relative, taken from where the
# build folder really is.
C_PROJECT = $(C_BUILD)/project
C_CASE_INPUTS = model/jalousie_model.py model/generate_cases.py eco/c-design.json
C_SIGNOFF_OUT = $(C_BUILD)/signoff

c-cases: $(C_BUILD)/cases.sha

$(C_BUILD)/cases.sha: FORCE
	@mkdir -p $(C_BUILD)
	@{ python3 --version; sha256sum $(C_CASE_INPUTS); ls -A; ls -A tests; } > $@.new
	@if cmp -s $@.new $@ && [ -d $(C_PROJECT)/tests/cases ]; then rm $@.new; else \
	  rm -rf $(C_PROJECT) && mkdir -p $(C_PROJECT)/tests && \
	  for entry in $$(ls -A | grep -vx -e .git -e build -e tests); do ln -sr $$entry $(C_PROJECT)/$$entry; done && \
	  for entry in $$(ls -A tests | grep -vx cases); do ln -sr tests/$$entry $(C_PROJECT)/tests/$$entry; done && \
	  ln -sr build $(C_PROJECT)/build && \
	  python3 model/generate_cases.py --revision c --out $(C_PROJECT)/tests/cases && mv $@.new $@; fi

c-bench: c-rtl c-cases
	cd $(C_PROJECT) && signoff run signoff/jalousie-c.toml -j 4 --only design,bench,coverage,mutants --out $(C_SIGNOFF_OUT)

# Repair on the routed database
# Slew, capacitance, setup and hold are repaired on the finished block's
# extracted parasitics and only the touched nets are routed again, with its
# own reports, netlist and GDS in REPAIR_BUILD. Sign-off and the project's
# checks on the final netlist read the repaired block.
REPAIR_BUILD = $(FLOW_BUILD)/repair

# The flow extracts nominal RC once. Sign-off reads the slow corner with 12%
# more wire capacitance and the fast corner with 12% less. The repair scales
# the SPEF's capacitance unit 3% beyond that, for the change in wires that
# its own routing brings (one net came out 1% over its limit at 1.12).
SLOW_CAP_SCALE = 1.15
FAST_CAP_SCALE = 0.85
REPAIR_RESULTS = $(REPAIR_BUILD)/results/ihp-sg13g2/jalousie/base
REPAIR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/repair.mk DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
  WORK_HOME=$(CURDIR)/$(REPAIR_BUILD) NUM_CORES=$(ROUTE_THREADS)

# The repair runs in two rounds (see flow/routed_repair.tcl). The first
# starts from the finished block and makes every edit, in its own folder;
# its routed block is extracted, and the second round starts from that,
# with every wire seen, and repairs only sizing, setup and hold.
REPAIR_ROUND1 = $(REPAIR_BUILD)/round1
REPAIR_ROUND1_RESULTS = $(REPAIR_ROUND1)/results/ihp-sg13g2/jalousie/base

$(STAMPS)/repair.sha: $(STAMPS)/finish.sha FORCE
	$(call input_hash,$@,flow/routed_repair.tcl flow/clock_procs.tcl flow/repair.mk,$<)

# One round of the repair, from a routed database and its SPEF
# $(call repair_round,ROUND,WORK FOLDER,INPUT DB,INPUT SPEF)
define repair_round
	mkdir -p $(2)/results/ihp-sg13g2/jalousie/base $(2)/routed_repair
	cp $(addprefix $(RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 6_1_fill.sdc clock_period.txt mem.json) \
	  $(2)/results/ihp-sg13g2/jalousie/base/
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(SLOW_CAP_SCALE) PF/' $(4) > $(2)/routed_repair/slow.spef
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(FAST_CAP_SCALE) PF/' $(4) > $(2)/routed_repair/fast.spef
	grep -q '^\*C_UNIT $(SLOW_CAP_SCALE) PF' $(2)/routed_repair/slow.spef
	grep -q '^\*C_UNIT $(FAST_CAP_SCALE) PF' $(2)/routed_repair/fast.spef
	cp flow/routed_repair.tcl flow/clock_procs.tcl $(2)/routed_repair/
	$(REPAIR_FLOW) WORK_HOME=$(CURDIR)/$(2) run RUN_SCRIPT=$(CURDIR)/$(2)/routed_repair/routed_repair.tcl RUN_LOG_NAME_STEM=routed_repair \
	  REPAIR_ROUND=$(1) REPAIR_INPUT_DB=$(CURDIR)/$(3) \
	  REPAIR_SPEF_SLOW=$(CURDIR)/$(2)/routed_repair/slow.spef \
	  REPAIR_SPEF_FAST=$(CURDIR)/$(2)/routed_repair/fast.spef \
	  REPAIR_OUTPUT_DB=$(CURDIR)/$(2)/results/ihp-sg13g2/jalousie/base/6_1_fill.odb REPAIR_DIR=$(CURDIR)/$(2)/routed_repair
	$(REPAIR_FLOW) WORK_HOME=$(CURDIR)/$(2) do-6_report
endef

repair: $(REPAIR_RESULTS)/6_final.gds

$(REPAIR_RESULTS)/6_final.gds: $(STAMPS)/repair.sha $(RESULTS)/6_final.gds
	rm -rf $(REPAIR_ROUND1)
	$(call repair_round,1,$(REPAIR_ROUND1),$(RESULTS)/6_1_fill.odb,$(RESULTS)/6_final.spef)
	$(call repair_round,2,$(REPAIR_BUILD),$(REPAIR_ROUND1_RESULTS)/6_1_fill.odb,$(REPAIR_ROUND1_RESULTS)/6_final.spef)
	$(REPAIR_FLOW) do-gds
	openroad -python -exit scripts/layout_picture.py $(REPAIR_RESULTS)/6_final.odb $(REPAIR_BUILD)/6_final.png 4

# Full sign-off
# The flow to GDS, the project's own checks on the final netlist and layout,
# then the sign-off command on the whole design.
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did.
# The B stepping follows on the base's final database and the C stepping on
# the B stepping's, each with its own checks and sign-off configuration, in
# logs of their own that are printed when all are done. The B stepping's
# sign-off runs beside the C stepping's build, and both beside the base's
# sign-off, so each run takes SIGNOFF_JOBS of the cores. SIGNOFF_FLAGS is
# passed to every sign-off run (--release for a release).
SIGNOFF_CHECKS = check-clock check-clock-bad check-floorplan check-reset check-reset-final check-reset-bad check-scan check-scan-bad \
  check-power-bad check-spares check-spares-bad check-gds-bad
ECO_SIGNOFF_CHECKS = check-eco
C_SIGNOFF_CHECKS = c-synth check-c-eco check-c-layers c-cases
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS = 5
SIGNOFF_ECO_LOG = $(FLOW_BUILD)/signoff-eco.log
SIGNOFF_C_LOG = $(FLOW_BUILD)/signoff-c.log

# $(call signoff_stream,LOG,CHECKS,SIGN-OFF COMMAND)
define signoff_stream
{ failed=""; \
	  for check in $(2); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  $(3) || failed="$$failed sign-off"; \
	  echo "$$failed" > $(1).failed; \
	} > $(1) 2>&1
endef

signoff: repair report-route
	@rm -f $(SIGNOFF_ECO_LOG) $(SIGNOFF_ECO_LOG).failed $(SIGNOFF_C_LOG) $(SIGNOFF_C_LOG).failed; \
	{ $(MAKE) --no-print-directory eco > $(SIGNOFF_ECO_LOG).build 2>&1; \
	  $(call signoff_stream,$(SIGNOFF_C_LOG),$(C_SIGNOFF_CHECKS),\
	    (cd $(C_PROJECT) && signoff run signoff/jalousie-c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D b_build=$(ECO_WORK) -D c_build=$(C_WORK))) & c=$$!; \
	  $(call signoff_stream,$(SIGNOFF_ECO_LOG),$(ECO_SIGNOFF_CHECKS),\
	    signoff run signoff/jalousie-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D base=$(REPAIR_RESULTS) -D eco_build=$(ECO_WORK)); \
	  wait $$c; \
	} & eco=$$!; \
	failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/jalousie.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D flow_build=$(REPAIR_BUILD) || failed="$$failed signoff"; \
	wait $$eco; \
	for stream in $(SIGNOFF_ECO_LOG):signoff-eco $(SIGNOFF_C_LOG):signoff-c; do \
	  log=$${stream%%:*}; echo "=== $${stream#*:} (log $$log)"; cat $$log; \
	  if [ -f $$log.failed ]; then failed="$$failed $$(sed "s/[^ ][^ ]*/$${stream#*:}:&/g" $$log.failed)"; \
	  else failed="$$failed $${stream#*:}:stream"; fi; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Power by cell class
# Sign-off's power check writes the power of every instance of the database
# it read. No prerequisite is rebuilt here, because the table must stay that
# database's. Run it after make signoff, or point POWER_TABLE at another
# sign-off run's table.
POWER_TABLE ?= $(SIGNOFF_OUT)/jalousie/power/instances.tsv
POWER_BAD = tests/cases/power_bad
POWER_BAD_OUT = $(CHECKS)/power_bad

power-classes:
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/power_classes.py $(POWER_TABLE) $(REPAIR_RESULTS)/6_final.odb --out $(CHECKS)/power_classes.txt

# A table written from the repaired database must pass, and each damaged
# copy, or damaged database with its own table, must fail with its message.
check-power-bad: repair
	rm -rf $(POWER_BAD_OUT) && mkdir -p $(POWER_BAD_OUT)
	openroad -python -exit $(POWER_BAD)/damage.py $(REPAIR_RESULTS)/6_final.odb $(POWER_BAD_OUT) > $(POWER_BAD_OUT)/damage.log
	openroad -python -exit scripts/power_classes.py $(POWER_BAD_OUT)/good.tsv $(REPAIR_RESULTS)/6_final.odb > $(POWER_BAD_OUT)/good.txt
	grep -q "^Clock-tree power" $(POWER_BAD_OUT)/good.txt
	while IFS=$$'\t' read -r fault message; do \
	  database=$(REPAIR_RESULTS)/6_final.odb; \
	  if [ -f $(POWER_BAD_OUT)/$$fault.odb ]; then database=$(POWER_BAD_OUT)/$$fault.odb; fi; \
	  if openroad -python -exit scripts/power_classes.py $(POWER_BAD_OUT)/$$fault.tsv $$database > $(POWER_BAD_OUT)/$$fault.txt 2>&1; then \
	    echo "not caught: $$fault"; exit 1; fi; \
	  grep -qF -- "$$message" $(POWER_BAD_OUT)/$$fault.txt || { echo "$$fault failed without: $$message"; exit 1; }; \
	done < $(POWER_BAD)/expected_failures.txt
	@echo "The power classes reject every fault of $(POWER_BAD)."

# Spare cells
# The placed database is judged on its own, and the final one against it, so
# that a spare moved, resized or removed by a later stage fails. Both run even
# when the first fails.
SPARE_CHECKS = $(CHECKS)/spares
SPARE_BAD = tests/cases/spare_bad
SPARE_BAD_OUT = $(CHECKS)/spare_bad

.PHONY: check-spares check-spares-bad check-gds-bad

check-spares: repair
	mkdir -p $(SPARE_CHECKS)
	status=0; \
	openroad -python -exit scripts/spare_report.py $(RESULTS)/3_place.odb --out $(SPARE_CHECKS)/placed.txt || status=1; \
	openroad -python -exit scripts/spare_report.py $(REPAIR_RESULTS)/6_final.odb --reference $(RESULTS)/3_place.odb \
	  --out $(SPARE_CHECKS)/final.txt || status=1; \
	exit $$status

# Each damaged copy of the placed database must fail with a line that its
# pattern (extended regular expression) matches, and the undamaged one must
# give no such line.
check-spares-bad: place
	rm -rf $(SPARE_BAD_OUT) && mkdir -p $(SPARE_BAD_OUT)
	openroad -python -exit $(SPARE_BAD)/damage.py $(RESULTS)/3_place.odb $(SPARE_BAD_OUT) > $(SPARE_BAD_OUT)/damage.log
	openroad -python -exit scripts/spare_report.py $(RESULTS)/3_place.odb --reference $(RESULTS)/3_place.odb \
	  --out $(SPARE_BAD_OUT)/undamaged.txt > /dev/null || true
	grep -q "^spare report: " $(SPARE_BAD_OUT)/undamaged.txt
	while IFS=$$'\t' read -r fault message; do \
	  if openroad -python -exit scripts/spare_report.py $(SPARE_BAD_OUT)/$$fault.odb --reference $(RESULTS)/3_place.odb \
	    > $(SPARE_BAD_OUT)/$$fault.txt 2>&1; then echo "not caught: $$fault"; exit 1; fi; \
	  grep -qE -- "$$message" $(SPARE_BAD_OUT)/$$fault.txt || { echo "$$fault failed without: $$message"; exit 1; }; \
	  if grep -qE -- "$$message" $(SPARE_BAD_OUT)/undamaged.txt; then echo "the undamaged database too: $$message"; exit 1; fi; \
	done < $(SPARE_BAD)/expected_failures.txt
	@echo "The spare report rejects every fault of $(SPARE_BAD)."

# GDS layers of a metal change
# On a small block written for the case: the block against itself changes no
# mask, its metal change passes --metal-only with its masks listed, and each
# damaged copy fails with its message.
GDS_BAD = tests/cases/gds_bad
GDS_BAD_OUT = $(CHECKS)/gds_bad
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py $(GDS_BAD_OUT)/base.gds

check-gds-bad:
	rm -rf $(GDS_BAD_OUT) && mkdir -p $(GDS_BAD_OUT)
	$(PYTHON_EXE) $(GDS_BAD)/make_pairs.py $(GDS_BAD_OUT) > $(GDS_BAD_OUT)/make_pairs.log
	$(GDS_LAYERS) $(GDS_BAD_OUT)/base.gds --top jalousie --metal-only --out $(GDS_BAD_OUT)/self.txt > /dev/null
	grep -qx "Masks changed: none" $(GDS_BAD_OUT)/self.txt
	$(GDS_LAYERS) $(GDS_BAD_OUT)/metal.gds --top jalousie --metal-only --out $(GDS_BAD_OUT)/metal.txt > /dev/null
	grep -qx "Masks changed: Metal1 8, Metal2 10, Via1 19, Via2 29, Metal3 30" $(GDS_BAD_OUT)/metal.txt
	grep -q "^  added via: VIA_Via2_YX" $(GDS_BAD_OUT)/metal.txt
	while IFS=$$'\t' read -r fault message; do \
	  if $(GDS_LAYERS) $(GDS_BAD_OUT)/$$fault.gds --top jalousie --metal-only > $(GDS_BAD_OUT)/$$fault.txt 2>&1; then \
	    echo "not caught: $$fault"; exit 1; fi; \
	  grep -qF -- "$$message" $(GDS_BAD_OUT)/$$fault.txt || { echo "$$fault failed without: $$message"; exit 1; }; \
	done < $(GDS_BAD)/expected_failures.txt
	@echo "The GDS layer check rejects every fault of $(GDS_BAD)."

# B stepping as a functional ECO
# The patched RTL is synthesised with the base's settings, and the registers
# whose next state changed get their fan-in cones from that netlist, copied
# into the signed-off database and routed only where it changed. ECO_WORK
# holds the whole build and ECO_BASE is the database it starts from.
ECO_WORK ?= $(ECO_BUILD)
ECO_BASE ?= $(REPAIR_RESULTS)
ECO_SYNTH = $(ECO_WORK)/synth
ECO_DESIGN_JSON = $(ECO_SYNTH)/design.json
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/ihp-sg13g2/jalousie/base
ECO_LAYOUT = $(ECO_WORK)/layout
ECO_RESULTS = $(ECO_LAYOUT)/results/ihp-sg13g2/jalousie/base
ECO_DIR = $(ECO_LAYOUT)/eco
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_THREADS = 4
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/eco.mk DESIGN_JSON=$(CURDIR)/$(ECO_DESIGN_JSON) \
  WORK_HOME=$(CURDIR)/$(ECO_LAYOUT) NUM_CORES=$(ROUTE_THREADS)

.PHONY: eco-synth eco check-eco power-classes check-power-bad

$(ECO_STAMPS)/synth.sha: eco-rtl FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ openroad -version; yosys -V; sha256sum $(SYNTH_INPUTS); cat $(ECO_BUILD)/rtl.sha; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL
# The description is the base's with every source taken from the patched
# copy, in the same order. The netlist is also written as Yosys JSON, which
# the ECO script reads for its structure.
eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.json

# $(call patched_synthesis,SYNTHESIS FOLDER,PATCHED RTL FOLDER)
define patched_synthesis
	mkdir -p $(1)
	python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  assert all(f.startswith("rtl/") for f in d["files"]), "sources outside rtl/"; \
	  d["files"] = [os.path.join(sys.argv[2], os.path.basename(f)) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(2) $(1)/design.json
	rm -f $(1)/results/ihp-sg13g2/jalousie/base/1_synth.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  DESIGN_JSON=$(CURDIR)/$(1)/design.json WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(ECO_THREADS) \
	  do-yosys-canonicalize do-yosys do-1_synth
	yosys -q -p '$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(1)/results/ihp-sg13g2/jalousie/base/1_2_yosys.v; hierarchy -top jalousie; \
	  write_json $(1)/results/ihp-sg13g2/jalousie/base/1_2_yosys.json'
endef

$(ECO_SYNTH_RESULTS)/1_2_yosys.json: $(ECO_STAMPS)/synth.sha
	$(call patched_synthesis,$(ECO_SYNTH),$(ECO_RTL))

# ECO on the routed base
# The base's SPEF is scaled exactly to sign-off's corners, without the
# repair's extra 3%, because the ECO repairs hold only below the base's own
# worst slack and should judge the base's paths as sign-off does. The script
# is copied beside its outputs first, because OpenROAD reads it while it
# runs.
ECO_SLOW_CAP_SCALE = 1.12
ECO_FAST_CAP_SCALE = 0.88
ECO_INPUTS = flow/eco.tcl flow/eco_patch.py flow/eco.mk flow/repair.mk flow/finish.mk flow/route.mk flow/cts.mk
ECO_NETLIST = $(ECO_RESULTS)/6_final.v

$(ECO_STAMPS)/eco.sha: $(ECO_STAMPS)/synth.sha FORCE
	@{ openroad -version; sha256sum $(ECO_INPUTS) $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef; cat $<; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco.sha $(ECO_SYNTH_RESULTS)/1_2_yosys.json
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	cp $(addprefix $(ECO_BASE)/,1_2_yosys.sdc 1_synth.sdc 6_1_fill.sdc clock_period.txt mem.json) $(ECO_RESULTS)/
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(ECO_SLOW_CAP_SCALE) PF/' $(ECO_BASE)/6_final.spef > $(ECO_DIR)/slow.spef
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(ECO_FAST_CAP_SCALE) PF/' $(ECO_BASE)/6_final.spef > $(ECO_DIR)/fast.spef
	grep -q '^\*C_UNIT $(ECO_SLOW_CAP_SCALE) PF' $(ECO_DIR)/slow.spef
	grep -q '^\*C_UNIT $(ECO_FAST_CAP_SCALE) PF' $(ECO_DIR)/fast.spef
	cp flow/eco.tcl flow/eco_patch.py $(ECO_DIR)/
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT_DB=$(CURDIR)/$(ECO_BASE)/6_final.odb ECO_OUTPUT_DB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO_DIR)/slow.spef ECO_SPEF_FAST=$(CURDIR)/$(ECO_DIR)/fast.spef \
	  ECO_NETLIST_JSON=$(CURDIR)/$(ECO_SYNTH_RESULTS)/1_2_yosys.json \
	  ECO_PATCH_SCRIPT=$(CURDIR)/$(ECO_DIR)/eco_patch.py ECO_DIR=$(CURDIR)/$(ECO_DIR)
	$(ECO_FLOW) do-6_report do-gds

# Checks of the ECO's final netlist: every chain shifts, and every register
# leaves reset at a known value.
check-eco: eco
	python3 scripts/scan_shift.py $(ECO_NETLIST) --build $(ECO_WORK)/checks/scan
	python3 scripts/reset_xcheck.py $(ECO_NETLIST) --build $(ECO_WORK)/checks/reset

# C stepping as a metal-only change
# The C stepping's RTL is synthesised as the B stepping's is, for sign-off's
# equivalence check. Its layout is the B stepping's final database with
# spare cells rewired by flow/eco_metal.tcl, and C_BASE is that database's
# folder.
C_WORK ?= $(C_BUILD)
C_BASE ?= $(ECO_RESULTS)
C_SYNTH = $(C_WORK)/synth
C_SYNTH_RESULTS = $(C_SYNTH)/results/ihp-sg13g2/jalousie/base
C_LAYOUT = $(C_WORK)/layout
C_RESULTS = $(C_LAYOUT)/results/ihp-sg13g2/jalousie/base
C_DIR = $(C_LAYOUT)/eco
C_STAMPS = $(C_WORK)/stamps
C_NETLIST = $(C_RESULTS)/6_final.v
C_INPUTS = flow/eco_metal.tcl flow/clock_procs.tcl flow/eco.mk flow/repair.mk flow/finish.mk flow/route.mk flow/cts.mk
C_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/eco.mk DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
  WORK_HOME=$(CURDIR)/$(C_LAYOUT) NUM_CORES=$(ROUTE_THREADS)

.PHONY: c-synth c-eco check-c-eco check-c-layers

$(C_STAMPS)/synth.sha: c-rtl FORCE
	@mkdir -p $(C_STAMPS)
	@{ openroad -version; yosys -V; sha256sum $(SYNTH_INPUTS); cat $(C_BUILD)/rtl.sha; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

c-synth: $(C_SYNTH_RESULTS)/1_2_yosys.json

$(C_SYNTH_RESULTS)/1_2_yosys.json: $(C_STAMPS)/synth.sha
	$(call patched_synthesis,$(C_SYNTH),$(C_RTL))

$(C_STAMPS)/layout.sha: FORCE
	@mkdir -p $(C_STAMPS)
	@{ openroad -version; sha256sum $(C_INPUTS) $(C_BASE)/6_final.odb $(C_BASE)/6_final.spef; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

c-eco: $(C_RESULTS)/6_final.gds

$(C_RESULTS)/6_final.gds: $(C_STAMPS)/layout.sha
	mkdir -p $(C_RESULTS) $(C_DIR)
	cp $(addprefix $(C_BASE)/,1_2_yosys.sdc 1_synth.sdc 6_1_fill.sdc clock_period.txt mem.json) $(C_RESULTS)/
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(ECO_SLOW_CAP_SCALE) PF/' $(C_BASE)/6_final.spef > $(C_DIR)/slow.spef
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(ECO_FAST_CAP_SCALE) PF/' $(C_BASE)/6_final.spef > $(C_DIR)/fast.spef
	grep -q '^\*C_UNIT $(ECO_SLOW_CAP_SCALE) PF' $(C_DIR)/slow.spef
	grep -q '^\*C_UNIT $(ECO_FAST_CAP_SCALE) PF' $(C_DIR)/fast.spef
	cp flow/eco_metal.tcl flow/clock_procs.tcl $(C_DIR)/
	$(C_FLOW) run RUN_SCRIPT=$(CURDIR)/$(C_DIR)/eco_metal.tcl RUN_LOG_NAME_STEM=eco_metal \
	  ECO_INPUT_DB=$(CURDIR)/$(C_BASE)/6_final.odb ECO_OUTPUT_DB=$(CURDIR)/$(C_RESULTS)/6_1_fill.odb \
	  ECO_SPEF_SLOW=$(CURDIR)/$(C_DIR)/slow.spef ECO_SPEF_FAST=$(CURDIR)/$(C_DIR)/fast.spef ECO_DIR=$(CURDIR)/$(C_DIR)
	$(C_FLOW) do-6_report do-gds

# Worst setup paths through the nets that the C stepping reads on the
# block's worst path, in the B stepping's layout and in the C stepping's,
# each with its own SPEF at sign-off's slow-corner scale
C_PATH_PINS = u_gate.read_slot_q?1?*/Q u_output.u_pass_gate*/GATE
C_PATHS = $(C_WORK)/paths

.PHONY: c-paths
c-paths: c-eco
	mkdir -p $(C_PATHS)
	for revision in b:$(C_BASE) c:$(C_RESULTS); do \
	  name=$${revision%%:*}; folder=$${revision#*:}; \
	  sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(ECO_SLOW_CAP_SCALE) PF/' $$folder/6_final.spef > $(C_PATHS)/$$name-slow.spef; \
	  sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(ECO_FAST_CAP_SCALE) PF/' $$folder/6_final.spef > $(C_PATHS)/$$name-fast.spef; \
	  $(C_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/path_stages.tcl RUN_LOG_NAME_STEM=paths_$$name \
	    STAGE_DB=$(CURDIR)/$$folder/6_final.odb STAGE_SPEF_SLOW=$(CURDIR)/$(C_PATHS)/$$name-slow.spef \
	    STAGE_SPEF_FAST=$(CURDIR)/$(C_PATHS)/$$name-fast.spef STAGE_THROUGH='$(C_PATH_PINS)' \
	    > $(C_PATHS)/$$name.txt || exit 1; \
	done

# Timing of a scan_en change at the pin, on each revision's final layout,
# for the integration notes. Each corner is timed in a session of its own,
# with the flow's SPEF at sign-off's scale for that corner.
SCAN_ENABLE = $(CHECKS)/scan_enable

.PHONY: scan-enable
scan-enable:
	mkdir -p $(SCAN_ENABLE)
	for revision in jalousie:$(REPAIR_RESULTS) jalousie-eco:$(ECO_RESULTS) jalousie-c:$(C_RESULTS); do \
	  name=$${revision%%:*}; folder=$${revision#*:}; \
	  for corner in slow:$(ECO_SLOW_CAP_SCALE) fast:$(ECO_FAST_CAP_SCALE); do \
	    corner_name=$${corner%%:*}; scale=$${corner#*:}; \
	    sed "1,20s/^\*C_UNIT 1 PF/*C_UNIT $$scale PF/" $$folder/6_final.spef > $(SCAN_ENABLE)/$$name-$$corner_name.spef; \
	    grep -q "^\*C_UNIT $$scale PF" $(SCAN_ENABLE)/$$name-$$corner_name.spef || exit 1; \
	    $(REPAIR_FLOW) WORK_HOME=$(CURDIR)/$(SCAN_ENABLE)/work run RUN_SCRIPT=$(CURDIR)/flow/scan_enable.tcl \
	      RUN_LOG_NAME_STEM=scan_enable_$$name-$$corner_name CORNERS=$$corner_name STAGE_DB=$(CURDIR)/$$folder/6_final.odb \
	      STAGE_SPEF=$(CURDIR)/$(SCAN_ENABLE)/$$name-$$corner_name.spef > $(SCAN_ENABLE)/$$name-$$corner_name.txt || exit 1; \
	    grep -q "stable after the edge" $(SCAN_ENABLE)/$$name-$$corner_name.txt || exit 1; \
	  done; \
	done

# Checks of the C stepping's final netlist, as for the B stepping
check-c-eco: c-eco
	python3 scripts/scan_shift.py $(C_NETLIST) --build $(C_WORK)/checks/scan
	python3 scripts/reset_xcheck.py $(C_NETLIST) --build $(C_WORK)/checks/reset

# Masks that the C stepping changed, from the B stepping's GDS and its own
check-c-layers: c-eco
	mkdir -p $(C_WORK)/checks
	$(PYTHON_EXE) scripts/gds_layers.py $(C_BASE)/6_final.gds $(C_RESULTS)/6_final.gds --top jalousie --metal-only \
	  --out $(C_WORK)/checks/gds_layers.txt

# Hand-off views of the three revisions
include flow/handoff.mk
