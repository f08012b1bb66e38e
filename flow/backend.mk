# Jalousie back-end targets: scan, clock tree, routing and GDS

.PHONY: cts global-route route finish gds report-cts report-route check-clock check-clock-bad power-sources

# Each stage reads its own settings file, which includes those of the
# stages before it and flow/config.mk. The router's result depends on its
# thread count, so it is fixed here rather than taken from NUM_CORES.
ROUTE_THREADS = 8
CTS_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cts.mk
ROUTE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/route.mk NUM_CORES=$(ROUTE_THREADS)
FINISH_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/finish.mk

# Stage inputs
CTS_INPUTS = flow/cts.mk flow/cts.tcl flow/scan_stitch.tcl flow/clock_procs.tcl flow/cluster_procs.tcl flow/clock_tree.tcl \
  flow/clock_sizes.tcl flow/clock_pads.tcl flow/sram_clock.tcl flow/clock_summary.tcl
ROUTE_INPUTS = flow/route.mk flow/route_global.tcl
FINISH_INPUTS = flow/finish.mk

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call input_hash,$@,$(CTS_INPUTS),$<)

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call input_hash,$@,$(ROUTE_INPUTS),$<)

$(STAMPS)/finish.sha: $(STAMPS)/route.sha FORCE
	$(call input_hash,$@,$(FINISH_INPUTS),$<)

# Flow stages
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds
gds: finish

# The stage is the project's own script, since the flow's tree builder takes
# no plan (flow/clock_tree.tcl).
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(CTS_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(CTS_FLOW) do-4_cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(ROUTE_FLOW) do-route

# Global route alone, where a change is judged before detailed routing
global-route: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ROUTE_FLOW) do-5_1_grt
	sed -n '/Final congestion report/,/^Total/p' $(STAGE_LOGS)/5_1_grt.log > $(STAGE_REPORTS)/overflow.txt

$(RESULTS)/6_final.odb: $(STAMPS)/finish.sha $(RESULTS)/5_route.odb
	$(FINISH_FLOW) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FINISH_FLOW) do-gds

# Stage reports
# Timing at both corners with the SRAM inputs' hold, cells and area, and a
# picture. After routing also the global-route overflow and the router's
# violation count.
STAGE_REPORTS = $(REPORTS)/ihp-sg13g2/jalousie/base
STAGE_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/jalousie/base

report-cts: cts
	$(CTS_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_cts REPORT_STAGE=4_1_cts
	openroad -python -exit scripts/layout_picture.py $(RESULTS)/4_1_cts.odb $(STAGE_REPORTS)/4_cts.png 4

report-route: finish
	$(FINISH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_route REPORT_STAGE=6_final
	sed -n '/Final congestion report/,/^Total/p' $(STAGE_LOGS)/5_1_grt.log > $(STAGE_REPORTS)/overflow.txt
	test -s $(STAGE_REPORTS)/overflow.txt
	{ grep -c "violation type" $(STAGE_REPORTS)/5_route_drc.rpt || true; } > $(STAGE_REPORTS)/route_violations.txt
	openroad -python -exit scripts/layout_picture.py $(RESULTS)/6_final.odb $(STAGE_REPORTS)/6_final.png 4

# Checks on the clock tree and the chains
CLOCK_ARGS = CLOCK_SYNTH_DB=$(CURDIR)/$(RESULTS)/1_synth.odb
check-clock: repair
	$(FINISH_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report $(CLOCK_ARGS) \
	  CLOCK_DB=$(CURDIR)/$(REPAIR_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(REPAIR_RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(CURDIR)/$(STAGE_REPORTS)/clock_report.txt

# The damaged tree and netlist must fail, for each fault.
CLOCK_BAD = tests/cases/clock_bad
check-clock-bad: cts
	mkdir -p $(FLOW_BUILD)/checks
	$(CTS_FLOW) run RUN_SCRIPT=$(CURDIR)/$(CLOCK_BAD)/damage.tcl RUN_LOG_NAME_STEM=clock_bad $(CLOCK_ARGS) \
	  CLOCK_DB=$(CURDIR)/$(RESULTS)/4_1_cts.odb BAD_DB=$(CURDIR)/$(FLOW_BUILD)/checks/clock_bad.odb \
	  BAD_SYNTH_DB=$(CURDIR)/$(FLOW_BUILD)/checks/clock_bad_synth.odb
	! $(CTS_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_bad \
	  CLOCK_SYNTH_DB=$(CURDIR)/$(FLOW_BUILD)/checks/clock_bad_synth.odb CLOCK_DB=$(CURDIR)/$(FLOW_BUILD)/checks/clock_bad.odb \
	  CLOCK_REPORT=$(CURDIR)/$(FLOW_BUILD)/checks/clock_bad.txt
	while read check; do \
	  grep -q "^FAIL $$check:" $(FLOW_BUILD)/checks/clock_bad.txt || { echo "not caught: $$check"; exit 1; }; \
	done < $(CLOCK_BAD)/expected_failures.txt
	@echo "The clock report rejects every fault of $(CLOCK_BAD)."

# Supply feed points for static IR drop, which the sign-off configuration
# includes. The SoC's TopMetal2 supply straps cross the block every
# SOC_STRAP_PITCH um.
SOC_STRAP_PITCH = 100
power-sources: finish
	openroad -python -exit flow/power_sources.py $(RESULTS)/6_final.odb signoff/power_sources.toml $(SOC_STRAP_PITCH)
