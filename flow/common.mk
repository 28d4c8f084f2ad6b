export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS) $(BLOCK_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)

# The SRAM views are typical only. One library cannot serve two corners in one
# session, so the fast corner reads a renamed copy.
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export MACRO_FAST_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_BUILD)/views/$(m)_fast.lib)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and scan flops come from the swap script alone.
# The platform assigns this list outright, hence the override. Its *xp* also
# bars the HB delay cells, which hold repair at the partition inputs needs:
# with BUFx2 alone the commit unit took 12,600 hold buffers. The list below
# is the platform's *xp* without them.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* I*xp*_ASAP7* N*xp*_ASAP7* \
	X*xp*_ASAP7* M*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export PLACE_SITE = asap7sc7p5t
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# scan_en stays free in the flow, so that repair sees the shift paths too
export IWA_SCAN_EN = free

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# spare cells, in clusters after global placement. The kit has no 2:1 mux
# cell, so AO22x1 with an inverter on the select serves as one.
export SPARE_RADIUS ?= 25
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_MIX = NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 NAND3x1_ASAP7_75t_L 2 NOR3x1_ASAP7_75t_L 2 \
	INVx1_ASAP7_75t_L 2 INVx3_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
	AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 \
	SDFHx1_ASAP7_75t_L 2
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# the macro placer keeps cells off the macros by this halo
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# parasitics
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export MACRO_CLOCK_PINS = clk rclk wclk
export MACRO_CLOCK_BUFFERS = $(foreach size,x2 x3 x4f x6f x8 x10 x12f x16f x24,BUF$(size)_ASAP7_75t_SL)
export MACRO_CLOCK_LEAD = 15
# Repair waits for the hook, which reads the constraints again once the tree
# is built, so that the port budgets count from its mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export LAYOUT_SDC = $(SDC_FILE)

# repair
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
# the platform's 25% off every layer, with LAYER_ADJUSTMENTS of a level on top
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl

# ECO stage
# Sign-off holds register clock pins to 60 ps at the typical corner. The
# stage reads the slow corner on placement estimates, which read higher than
# the extracted typical slew (141 ps where sign-off read 61.5 ps), so a leaf
# takes a new flop only while its estimate stays within the same 60 ps.
export ECO_CLOCK_SLEW = 60
