PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = iwa_commit
export DESIGN_NICKNAME = iwa_commit
export SDC_FILE ?= $(PROJECT_DIR)/constraints/iwa_commit.sdc
export VERILOG_FILES = $(PROJECT_DIR)/rtl/commit/iwa_commit.sv

# macros
export MACRO_NAMES = fakeregfile_64x64

# floorplan of 2432 sites by 761 rows, with the core four rows short of the
# north and south edges as in the slice
export DIE_AREA = 0 0 131.328 207.63
export CORE_AREA = 0 1.08 131.328 206.55
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_commit.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 0.54
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_commit.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_commit.tcl

# placement
export PLACE_DENSITY = 0.60

# routing
export MAX_ROUTING_LAYER = M6
