export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS) $(BLOCK_FAST_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)

# The SRAM views are typical only. One library cannot serve two corners in one
# session, so the fast corner reads a renamed copy.
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export MACRO_FAST_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_BUILD)/views/$(m)_fast.lib)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and scan flops come from the swap script alone.
# The platform assigns this list outright, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export PLACE_SITE = asap7sc7p5t
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# scan_en stays free in the flow, so that repair sees the shift paths too
export IWA_SCAN_EN = free

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# the macro placer keeps cells off the macros by this halo
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
