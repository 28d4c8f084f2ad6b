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
export BLOCK_TYPICAL_LIBS = $(foreach b,$(BLOCKS_USED),$(FLOW_BUILD)/$(b)/abstract/$(b)_typical.lib)
export ADDITIONAL_GDS = $(foreach b,$(BLOCKS_USED),$(FLOW_BUILD)/$(b)/results/asap7/$(b)/base/6_final.gds)

# floorplan with channels of 12 um between the partitions and to the east
# and west, and 11.904 um to the north and south, so that partition pins land
# on the top's tracks; the partitions stand in a row from the west, the
# commit unit last
export DIE_AREA = 0 0 462.528 231.438
export CORE_AREA = 0 0 462.528 231.438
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
