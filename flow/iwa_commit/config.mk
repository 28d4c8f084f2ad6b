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
export DIE_AREA = 0 0 130.896 204.12
export CORE_AREA = 0 1.08 130.896 203.04
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_commit.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 0.54
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_commit.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_commit.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_vias_commit.tcl

# placement
# At 0.60 the placer filled the middle channel to the target and left the
# bands above and below the register files at a third, and global routing
# overflowed on M6 beside the inner columns.
export PLACE_DENSITY = 0.52

# routing
export MAX_ROUTING_LAYER = M6
# Ports 0 to 2 cross the west pair of columns, and every port's read data
# the east pair, on M6, the only free layer over the register files. With
# 25% off, global routing overflowed by one or two tracks at the faces of
# the inner columns while tracks stood free. M6 carries no cell pins here,
# so it is derated less.
export LAYER_ADJUSTMENTS = M6 0.10
