PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = iwa_slice
export DESIGN_NICKNAME = iwa_slice
export SDC_FILE ?= $(PROJECT_DIR)/constraints/iwa_slice.sdc
export VERILOG_FILES = $(PROJECT_DIR)/rtl/slice/iwa_slice.sv

# macros
export MACRO_NAMES = fakeram_256x128

# floorplan of 1200 sites by 761 rows. The core stops four rows short of the
# north and south edges, so that the M5 straps stay clear of the M5 pins.
export DIE_AREA = 0 0 63.072 204.12
export CORE_AREA = 0 1.08 63.072 203.04
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_slice.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 0.54
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_slice.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_slice.tcl

# placement
export PLACE_DENSITY = 0.55

# routing
export MAX_ROUTING_LAYER = M5
