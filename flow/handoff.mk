# Hand-off views for chip integration
# Each revision's views are built from its final database and results and
# from its sign-off run's reports, into HANDOFF_DIR/<revision>/.

.PHONY: handoff-base handoff-eco handoff-c handoff-check-bad

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
HANDOFF_TOP = jalousie
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift

# Revisions
# The base is the repaired block that `make signoff` signs off.
HANDOFF_BASE_NAME = jalousie
HANDOFF_BASE_RESULTS ?= $(REPAIR_RESULTS)
HANDOFF_BASE_SIGNOFF ?= $(SIGNOFF_OUT)/jalousie

# The B stepping is made by the ECO stage on the base. The rules take their
# paths when this file is read, so it is included after ECO_RESULTS is set.
HANDOFF_ECO_NAME = jalousie-eco
HANDOFF_ECO_RESULTS ?= $(ECO_RESULTS)
HANDOFF_ECO_SIGNOFF ?= $(SIGNOFF_OUT)/jalousie-eco

# The C stepping is the metal-only change on the B stepping, and is signed
# off from its own project folder, into the same sign-off output.
HANDOFF_C_NAME = jalousie-c
HANDOFF_C_RESULTS ?= $(C_RESULTS)
HANDOFF_C_SIGNOFF ?= $(SIGNOFF_OUT)/jalousie-c

# Corner views
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM_DIR)/$(macro)_$(subst m40C,m55C,$(1)).lib)

# Sign-off reads the nominal extraction with its capacitance unit scaled at
# each corner. The hand-off SPEF follows it, and the views are timed on it.
HANDOFF_CAP_SCALE_slow_1p08V_125C = 1.12
HANDOFF_CAP_SCALE_typ_1p20V_25C = 1
HANDOFF_CAP_SCALE_fast_1p32V_m40C = 0.88

# The Liberty views are written from the func mode's constraints. Views
# written from the shift mode's had the same arcs, within 0.5 ps.
HANDOFF_VIEW_MODE = func

# Sign-off reports copied for each mode and corner
HANDOFF_TIMING_REPORTS = setup hold min_pulse_width min_period max_skew max_slew max_capacitance max_fanout
HANDOFF_IR_REPORTS = VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv

# One session of a tool, timed into the log folder's times.txt
# $(call handoff_session,TOOL,LOG FOLDER,SCRIPT,LOG)
handoff_session = /usr/bin/time -a -o $(2)/times.txt -f '$(4): %e s, %M kB' \
  $(1) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(3) > $(2)/$(4) 2>&1

# The constraints must load in the bare timer with only the netlist and the
# kit's views, without a warning.
# $(call handoff_sdc_check,SDC,NETLIST,LOG FOLDER,LOG)
handoff_sdc_check = HANDOFF_LIBS="$(call handoff_libs,typ_1p20V_25C)" HANDOFF_NETLIST=$(2) \
  HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_SDC=$(1) $(call handoff_session,sta,$(3),flow/handoff_sdc_check.tcl,$(4)) \
  && grep -q '^HANDOFF SDC LOADED' $(3)/$(4) && ! grep -Eiq '^(\[)?(warning|error)' $(3)/$(4)

# $(call handoff_revision,TARGET SUFFIX,VARIABLE PREFIX)
define handoff_revision
HANDOFF_$(2)_OUT = $(HANDOFF_DIR)/$(HANDOFF_$(2)_NAME)
HANDOFF_$(2)_LOGS = $(HANDOFF_LOGS)/$(HANDOFF_$(2)_NAME)
HANDOFF_$(2)_FILES = \
  $$(HANDOFF_$(2)_OUT)/gds/$(HANDOFF_$(2)_NAME).gds \
  $$(HANDOFF_$(2)_OUT)/lef/$(HANDOFF_$(2)_NAME).lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_OUT)/lib/$(HANDOFF_$(2)_NAME)_$$(corner).lib) \
  $$(HANDOFF_$(2)_OUT)/verilog/$(HANDOFF_$(2)_NAME).v \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_OUT)/spef/$(HANDOFF_$(2)_NAME)_$$(corner).spef) \
  $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_$(2)_OUT)/sdc/$(HANDOFF_$(2)_NAME)_$$(mode).sdc) \
  $$(HANDOFF_$(2)_OUT)/reports/report.json

handoff-$(1): $$(HANDOFF_$(2)_OUT)/SHA256SUMS
	@echo "Hand-off views of $(HANDOFF_$(2)_NAME) are in $$(HANDOFF_$(2)_OUT)."

$$(HANDOFF_$(2)_OUT)/SHA256SUMS: $$(HANDOFF_$(2)_FILES)
	cd $$(@D) && find * -type f ! -name SHA256SUMS ! -name '*.new' | sort | xargs sha256sum > SHA256SUMS

# Layout and netlist
# The final database, netlist and SPEF are written with the GDS.
$(HANDOFF_$(2)_RESULTS)/6_final.odb $(HANDOFF_$(2)_RESULTS)/6_final.v $(HANDOFF_$(2)_RESULTS)/6_final.spef: \
    $(HANDOFF_$(2)_RESULTS)/6_final.gds

$$(HANDOFF_$(2)_OUT)/gds/$(HANDOFF_$(2)_NAME).gds: $(HANDOFF_$(2)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(2)_OUT)/verilog/$(HANDOFF_$(2)_NAME).v: $(HANDOFF_$(2)_RESULTS)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# Abstract
$$(HANDOFF_$(2)_OUT)/lef/$(HANDOFF_$(2)_NAME).lef: $(HANDOFF_$(2)_RESULTS)/6_final.odb $(HANDOFF_$(2)_RESULTS)/6_final.v \
    flow/handoff_abstract.tcl scripts/check_abstract.py
	mkdir -p $$(@D) $$(HANDOFF_$(2)_LOGS)
	HANDOFF_DB=$$< HANDOFF_OUT=$$@.new $$(call handoff_session,openroad,$$(HANDOFF_$(2)_LOGS),flow/handoff_abstract.tcl,abstract.log)
	python3 scripts/check_abstract.py $(HANDOFF_$(2)_RESULTS)/6_final.v --top $(HANDOFF_TOP) --lef $$@.new \
	  > $$(HANDOFF_$(2)_LOGS)/abstract_check.txt || { cat $$(HANDOFF_$(2)_LOGS)/abstract_check.txt; exit 1; }
	mv $$@.new $$@

# Parasitics, one file a corner
$$(HANDOFF_$(2)_OUT)/spef/$(HANDOFF_$(2)_NAME)_%.spef: $(HANDOFF_$(2)_RESULTS)/6_final.spef
	mkdir -p $$(@D)
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $$(HANDOFF_CAP_SCALE_$$*) PF/' $$< > $$@.new
	grep -q '^\*C_UNIT $$(HANDOFF_CAP_SCALE_$$*) PF' $$@.new
	mv $$@.new $$@

# Liberty views
# Each corner is written in a session of its own, because a session with
# several corners gives the fast view the slow corner's clock-to-output.
$$(HANDOFF_$(2)_OUT)/lib/$(HANDOFF_$(2)_NAME)_%.lib: $$(HANDOFF_$(2)_OUT)/spef/$(HANDOFF_$(2)_NAME)_%.spef \
    $(HANDOFF_$(2)_RESULTS)/6_final.odb $(HANDOFF_$(2)_RESULTS)/6_final.v constraints/jalousie.sdc \
    flow/handoff_liberty.tcl scripts/check_abstract.py
	mkdir -p $$(@D) $$(HANDOFF_$(2)_LOGS)
	HANDOFF_LIBS="$$(call handoff_libs,$$*)" HANDOFF_DB=$(HANDOFF_$(2)_RESULTS)/6_final.odb HANDOFF_SPEF=$$< \
	  HANDOFF_MODE=$(HANDOFF_VIEW_MODE) HANDOFF_SDC=constraints/jalousie.sdc HANDOFF_VIEW_SDC=$$(HANDOFF_$(2)_LOGS)/liberty_$$*.sdc \
	  HANDOFF_LIBRARY=$(subst -,_,$(HANDOFF_$(2)_NAME))_$$* HANDOFF_OUT=$$@.new \
	  $$(call handoff_session,openroad,$$(HANDOFF_$(2)_LOGS),flow/handoff_liberty.tcl,liberty_$$*.log)
	python3 scripts/check_abstract.py $(HANDOFF_$(2)_RESULTS)/6_final.v --top $(HANDOFF_TOP) --liberty $$@.new \
	  > $$(HANDOFF_$(2)_LOGS)/liberty_$$*_check.txt || { cat $$(HANDOFF_$(2)_LOGS)/liberty_$$*_check.txt; exit 1; }
	mv $$@.new $$@

# Constraints of each mode
$$(HANDOFF_$(2)_OUT)/sdc/$(HANDOFF_$(2)_NAME)_%.sdc: \
    $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_OUT)/spef/$(HANDOFF_$(2)_NAME)_$$(corner).spef) \
    $(HANDOFF_$(2)_RESULTS)/6_final.odb $(HANDOFF_$(2)_RESULTS)/6_final.v constraints/jalousie.sdc \
    flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl
	mkdir -p $$(@D) $$(HANDOFF_$(2)_LOGS)
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$$(corner)="$$(call handoff_libs,$$(corner))" \
	  HANDOFF_SPEF_$$(corner)=$$(HANDOFF_$(2)_OUT)/spef/$(HANDOFF_$(2)_NAME)_$$(corner).spef) \
	  HANDOFF_DB=$(HANDOFF_$(2)_RESULTS)/6_final.odb HANDOFF_MODE=$$* HANDOFF_SDC=constraints/jalousie.sdc HANDOFF_OUT=$$@.new \
	  $$(call handoff_session,openroad,$$(HANDOFF_$(2)_LOGS),flow/handoff_sdc.tcl,sdc_$$*.log)
	$$(call handoff_sdc_check,$$@.new,$(HANDOFF_$(2)_RESULTS)/6_final.v,$$(HANDOFF_$(2)_LOGS),sdc_$$*_check.log)
	mv $$@.new $$@

# Sign-off reports
# Only a passing sign-off run on this very database and GDS is handed off.
$$(HANDOFF_$(2)_OUT)/reports/report.json: $(HANDOFF_$(2)_SIGNOFF)/report.json \
    $(HANDOFF_$(2)_RESULTS)/6_final.odb $(HANDOFF_$(2)_RESULTS)/6_final.gds
	test "$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$<)" = PASS \
	  || { echo "$$< is no passing sign-off run"; exit 1; }
	for file in $(HANDOFF_$(2)_RESULTS)/6_final.odb $(HANDOFF_$(2)_RESULTS)/6_final.gds; do \
	  grep -q "\"$$$$(sha256sum $$$$file | cut -c1-64)\"" $$< \
	    || { echo "$$< was not run on $$$$file"; exit 1; }; \
	done
	rm -rf $$(@D) && mkdir -p $$(@D)/ir
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $$(@D)/timing/$$$$mode/$$$$corner; \
	  for report in $(HANDOFF_TIMING_REPORTS); do \
	    cp $(HANDOFF_$(2)_SIGNOFF)/timing/$$$$mode/$$$$corner/$$$$report.rpt $$(@D)/timing/$$$$mode/$$$$corner/ || exit 1; \
	  done; \
	done; done
	cp $(addprefix $(HANDOFF_$(2)_SIGNOFF)/ir/,$(HANDOFF_IR_REPORTS)) $$(@D)/ir/
	cp $$< $$@
endef

$(eval $(call handoff_revision,base,BASE))
$(eval $(call handoff_revision,eco,ECO))
$(eval $(call handoff_revision,c,C))

handoff: handoff-base handoff-eco handoff-c

# The abstract and view check must reject a LEF without a port's pin and
# with an obstruction on TopMetal2, and a view without a port's pin. The
# constraints check must reject a file that names a missing pin, and the
# constraints file itself, which needs sign-off's helper and a mode.
HANDOFF_BAD = $(HANDOFF_LOGS)/bad
HANDOFF_BAD_NETLIST = $(HANDOFF_BASE_RESULTS)/6_final.v
handoff-check-bad: $(HANDOFF_BASE_OUT)/lef/$(HANDOFF_BASE_NAME).lef \
    $(HANDOFF_BASE_OUT)/lib/$(HANDOFF_BASE_NAME)_typ_1p20V_25C.lib $(HANDOFF_BASE_OUT)/sdc/$(HANDOFF_BASE_NAME)_func.sdc
	mkdir -p $(HANDOFF_BAD)
	sed -e '/^  PIN scan_in\[3\]$$/,/^  END scan_in\[3\]$$/d' \
	  -e 's/^  OBS$$/&\n    LAYER TopMetal2 ;\n      RECT  0 0 2150.88 1353.24 ;/' \
	  $(HANDOFF_BASE_OUT)/lef/$(HANDOFF_BASE_NAME).lef > $(HANDOFF_BAD)/abstract.lef
	sed 's/pin("m_axis_tdata\[17\]")/pin("m_axis_tdata_17")/' \
	  $(HANDOFF_BASE_OUT)/lib/$(HANDOFF_BASE_NAME)_typ_1p20V_25C.lib > $(HANDOFF_BAD)/view.lib
	! python3 scripts/check_abstract.py $(HANDOFF_BAD_NETLIST) --top $(HANDOFF_TOP) \
	  --lef $(HANDOFF_BAD)/abstract.lef --liberty $(HANDOFF_BAD)/view.lib > $(HANDOFF_BAD)/abstract_check.txt
	grep -q '^FAIL pins: port scan_in\[3\] has no LEF pin' $(HANDOFF_BAD)/abstract_check.txt
	grep -q '^FAIL soc layers: TopMetal2 in TopMetal2' $(HANDOFF_BAD)/abstract_check.txt
	grep -q '^FAIL liberty pins: .* missing m_axis_tdata\[17\]$$' $(HANDOFF_BAD)/abstract_check.txt
	{ cat $(HANDOFF_BASE_OUT)/sdc/$(HANDOFF_BASE_NAME)_func.sdc; \
	  echo 'set_false_path -to [get_pins {u_output.no_such_register/D}]'; } > $(HANDOFF_BAD)/func.sdc
	! { $(call handoff_sdc_check,$(HANDOFF_BAD)/func.sdc,$(HANDOFF_BAD_NETLIST),$(HANDOFF_BAD),sdc_check.log); }
	grep -q "pin 'u_output.no_such_register/D' not found" $(HANDOFF_BAD)/sdc_check.log
	! { $(call handoff_sdc_check,constraints/jalousie.sdc,$(HANDOFF_BAD_NETLIST),$(HANDOFF_BAD),sdc_source_check.log); }
	grep -q 'set SIGNOFF_MODE or SDC_MODE' $(HANDOFF_BAD)/sdc_source_check.log
	@echo "The hand-off checks reject every fault of $(HANDOFF_BAD)."
