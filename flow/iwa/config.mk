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
export DIE_AREA = 0 0 455.184 227.928
# The core stops one row short of the north and south edges, where pdngen
# puts no via on the edge rail and the cells there were fed along it.
export CORE_AREA = 0 0.27 455.184 227.658
export CHANNEL = 12.0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# placement
export PLACE_DENSITY = 0.60

# Every scan pin of the top stands at the southwest corner. Each of the top's
# own chains starts on a flop beside its scan_in pin, and each chain through a
# partition ends on a top flop beside the partition's pin.
export SCAN_CHAIN_HEADS = 1
export SCAN_PARTITION_TAILS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place_top.tcl

# repair
# The ingress control paths from the north pins read 10 ps worse at sign-off
# than in the flow, and 19 ps worse again flat, where the port budgets count
# from the mean arrival over the partitions' registers too. The scan inputs
# of the commit unit's chains, 330 um from their pins, read 19 ps worse at
# sign-off, and at a margin of 30 ps repair left one at +12.8 ps in the flow.
export SETUP_SLACK_MARGIN = 50

# routing
export MAX_ROUTING_LAYER = M7
# The global router ran short by one to five horizontal tracks along the
# north edge over ingress ports 1 and 2, where detailed routing closed with
# no violation. The horizontal layers (M2, M4, M6) keep 90% of their tracks
# instead of 75%, and the vertical layers keep 75%.
export LAYER_ADJUSTMENTS = M2 0.10 M4 0.10 M6 0.10
