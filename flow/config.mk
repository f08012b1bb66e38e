# Jalousie design configuration for ORFS

export DESIGN_NAME = jalousie
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

# Sources
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/jalousie.sdc
export SDC_MODE = flow

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export ADDITIONAL_GDS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_typ_1p20V_25C.lib)

# Corners
# The flow times and repairs the slow and the fast corner together. The SRAMs'
# fast view is characterised at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# Wire RC at sign-off's slow and fast corners
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
