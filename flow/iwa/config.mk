PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = iwa
export DESIGN_NICKNAME = iwa
export SDC_FILE ?= $(PROJECT_DIR)/constraints/iwa.sdc
export VERILOG_FILES = $(PROJECT_DIR)/rtl/top/iwa.sv

# hardened partitions, as written by the partitions' own runs
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
BLOCKS_USED = iwa_slice iwa_commit
export BLOCK_LEFS = $(foreach b,$(BLOCKS_USED),$(FLOW_BUILD)/$(b)/abstract/$(b).lef)
export BLOCK_SLOW_LIBS = $(foreach b,$(BLOCKS_USED),$(FLOW_BUILD)/$(b)/abstract/$(b)_slow.lib)
export BLOCK_FAST_LIBS = $(foreach b,$(BLOCKS_USED),$(FLOW_BUILD)/$(b)/abstract/$(b)_fast.lib)

# floorplan with a 12 um channel round and between the partitions, which
# stand in a row from the west, the commit unit last
export DIE_AREA = 0 0 462.528 231.63
export CORE_AREA = 0 0 462.528 231.63
export CHANNEL = 12.0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# placement
export PLACE_DENSITY = 0.60

# routing
export MAX_ROUTING_LAYER = M7
