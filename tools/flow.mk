LAYPNR ?= laypnr
# the GDS merge's fix-up runs in the Python that has KLayout's module
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD_VIEWER ?= $(shell command -v openroad)

# the flow checks OPENROAD_EXE with test -x, so it gets a full path
LAYPNR_PATH := $(shell command -v $(LAYPNR))
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
SYNTH_BUILD ?= $(PROJECT_DIR)/build/synth
FLOW_LEVELS = iwa_slice iwa_commit iwa
PARTITIONS = iwa_slice iwa_commit
ABSTRACT_STAGE ?= 6_final

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
flow_tag = $(if $(filter iwa,$(1)),top,$(patsubst iwa_%,%,$(1)))
flow_sdc = $(or $(FLOW_SDC_$(1)),$(PROJECT_DIR)/constraints/$(1).sdc)
layout_inputs = $(FLOW_BUILD)/$(1)/placed.def $(call flow_results,$(1))/cts_inputs.stamp

# laypnr takes OpenROAD's command line. The netlist and SDC are copied into
# place and passed with -o, so that the flow runs no synthesis of its own.
orfs = cd $(FLOW_BUILD)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_BUILD=$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR_PATH) NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(call flow_sdc,$(1)) \
	SYNTH_NETLIST_FILES=$(SYNTH_BUILD)/$(1)/netlist.v \
	-o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

flow_script = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# laypnr's own settings for the later stages. Its tree builder spends skew on
# timing unless -max_skew bounds it (ps). Left to pick its cells, it built the
# top's tree of RVT buffers, and the top's registers came 660 ps after the
# clock pin, against 600 allowed. SLVT buffers took that to 545 ps. Its repair
# also buffers nets against crosstalk, which no limit of this project asks
# for, and which crowded a top with buffers elsewhere: noise_cures is off.
CLOCK_BUFFERS = $(foreach size,x4 x8 x12f x16f x24,BUF$(size)_ASAP7_75t_SL)
CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {$(CLOCK_BUFFERS)}
PNR_AIM_PARTS ?= -noise_cures 0
CLOCK_BALANCE_TCL ?= $(PROJECT_DIR)/tools/clock_balance.tcl
export CTS_ARGS PNR_AIM_PARTS CLOCK_BALANCE_TCL

# The SRAM views are typical only, and one library cannot serve two corners
# in a session: the fast corner reads a renamed copy.
MACRO_VIEWS = $(FLOW_BUILD)/views/fakeram_256x128_fast.lib $(FLOW_BUILD)/views/fakeregfile_64x64_fast.lib

$(FLOW_BUILD)/views/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed -e 's/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_fast)/' $< > $@

.PRECIOUS: $(FLOW_BUILD)/%/inputs.stamp

.PHONY: $(foreach l,$(FLOW_LEVELS),netlist-$(l) floorplan-$(l) place-$(l) global-place-$(l) congestion-$(l) reports-$(l) \
	picture-$(l) check-floorplan-$(l) cts-$(l) global-route-$(l) route-$(l) final-$(l) routed-picture-$(l) \
	check-routed-$(l))
.PHONY: $(foreach l,$(PARTITIONS),abstract-$(l))

define level_rules
# netlist and constraints in; a change to the content of either starts the
# level afresh, a new date alone does not
$(FLOW_BUILD)/$(1)/inputs.stamp: $(SYNTH_BUILD)/$(1)/netlist.v FORCE
	@python3 $(PROJECT_DIR)/scripts/stage.py stamp $$@ $(SYNTH_BUILD)/$(1)/netlist.v $(call flow_sdc,$(1))

$(call flow_results,$(1))/1_2_yosys.v: $(FLOW_BUILD)/$(1)/inputs.stamp
	rm -rf $(FLOW_BUILD)/$(1)/results $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/objects $(FLOW_BUILD)/$(1)/reports
	mkdir -p $(call flow_results,$(1)) $(call flow_logs,$(1)) $(FLOW_BUILD)/$(1)/reports
	cp $(SYNTH_BUILD)/$(1)/netlist.v $(call flow_results,$(1))/1_2_yosys.v
	cp $(call flow_sdc,$(1)) $(call flow_results,$(1))/1_2_yosys.sdc

netlist-$(1): $(call flow_results,$(1))/1_2_yosys.v $(MACRO_VIEWS)

# a change to the layout scripts or settings restarts the level at the floorplan
$(call flow_results,$(1))/flow_inputs.stamp: $(PROJECT_DIR)/flow/common.mk $(PROJECT_DIR)/flow/$(1)/config.mk \
		$(wildcard $(addprefix $(PROJECT_DIR)/flow/scripts,/floorplan_util.tcl /fastroute.tcl /scan_*.tcl /spare_cells.tcl /post_global_place.tcl /*_$(call flow_tag,$(1)).tcl)) \
		$(call flow_results,$(1))/1_2_yosys.v \
		$(if $(filter iwa,$(1)),$(foreach p,$(PARTITIONS),$(FLOW_BUILD)/$(p)/abstract/$(p).lef))
	rm -f $(call flow_results,$(1))/2_* $(call flow_results,$(1))/3_*
	touch $$@

floorplan-$(1): netlist-$(1) $(call flow_results,$(1))/flow_inputs.stamp \
		$(if $(filter iwa,$(1)),$(foreach p,$(PARTITIONS),abstract-$(p)))
	$(call orfs,$(1)) floorplan

# CI stops after global placement, and fails on the checks of check_place.tcl
global-place-$(1): floorplan-$(1)
	$(call orfs,$(1)) $(call flow_results,$(1))/3_3_place_gp.odb
	$(call flow_script,$(1),flow/scripts/check_place.tcl) PLACE_STAGE=3_3_place_gp

$(call flow_results,$(1))/3_place.odb: floorplan-$(1)
	$(call orfs,$(1)) place

# OpenROAD can't read laypnr's databases, so pictures and checks take DEF
$(FLOW_BUILD)/$(1)/placed.def: $(call flow_results,$(1))/3_place.odb
	$(call flow_script,$(1),flow/scripts/report_place.tcl) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports
	$(call flow_script,$(1),flow/scripts/write_def.tcl) PLACE_STAGE=3_place DEF_OUT=$$@

place-$(1): $(FLOW_BUILD)/$(1)/placed.def

reports-$(1): $(FLOW_BUILD)/$(1)/placed.def
	$(call flow_script,$(1),flow/scripts/report_place.tcl) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports

# a throwaway global route of the placement, to read its congestion
congestion-$(1): $(FLOW_BUILD)/$(1)/placed.def
	$(call flow_script,$(1),flow/scripts/congestion.tcl) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports

# drawn at 0.1 um a pixel, where the viewer still shows single cells, then scaled down
picture-$(1): $(FLOW_BUILD)/$(1)/placed.def
	$(call flow_script,$(1),scripts/layout_picture.tcl) OPENROAD_EXE=$(OPENROAD_VIEWER) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$$< PICTURE_PNG=$(FLOW_BUILD)/$(1)/placed.png PICTURE_RESOLUTION=0.1
	convert $(FLOW_BUILD)/$(1)/placed.png -resize 1200x1000 $(PROJECT_DIR)/doc/images/$(1)_placed.png

# the flow's own values of the settings that the floorplan check reads
$(FLOW_BUILD)/$(1)/flow_settings.txt: $(PROJECT_DIR)/flow/common.mk $(PROJECT_DIR)/flow/$(1)/config.mk | netlist-$(1)
	$(call orfs,$(1)) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-MAX_ROUTING_LAYER \
		print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y > $$@

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/placed.def $(FLOW_BUILD)/$(1)/flow_settings.txt
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/flow/$(1)/floorplan.toml \
		$(FLOW_BUILD)/$(1)/flow_settings.txt $$<

# a change to the tree, repair or routing scripts restarts the level at the tree
$(call flow_results,$(1))/cts_inputs.stamp: $(PROJECT_DIR)/tools/flow.mk $(PROJECT_DIR)/tools/clock_balance.tcl \
		$(addprefix $(PROJECT_DIR)/flow/scripts/,cts_macro_clocks.tcl cts_repair.tcl set_rc.tcl grt_repair.tcl) \
		$(call flow_results,$(1))/flow_inputs.stamp
	rm -f $(call flow_results,$(1))/4_* $(call flow_results,$(1))/5_* $(call flow_results,$(1))/6_*
	touch $$@

cts-$(1): $(call layout_inputs,$(1))
	$(call orfs,$(1)) cts
	$(call flow_script,$(1),flow/scripts/report_stage.tcl) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports \
		REPORT_STAGE=4_cts REPORT_NAME=cts

# judged here before detailed routing: overflow in the log, timing on the global routes
global-route-$(1): $(call layout_inputs,$(1))
	$(call orfs,$(1)) grt
	$(call flow_script,$(1),flow/scripts/report_stage.tcl) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports \
		REPORT_STAGE=5_1_grt REPORT_NAME=grt
	grep -h "GRT-9038\|^Total  " $(call flow_logs,$(1))/5_1_grt.log | tail -2

route-$(1): $(call layout_inputs,$(1))
	$(call orfs,$(1)) route

# final.def, final.gds and final.v are what sign-off reads
final-$(1): $(call layout_inputs,$(1))
	$(call orfs,$(1)) finish
	$(call flow_script,$(1),flow/scripts/report_stage.tcl) FLOW_REPORTS=$(FLOW_BUILD)/$(1)/reports \
		REPORT_STAGE=6_final REPORT_NAME=final
	cp $(call flow_results,$(1))/6_final.def $(FLOW_BUILD)/$(1)/final.def
	$(if $(filter iwa,$(1)),$(GDS_PYTHON) $(PROJECT_DIR)/scripts/gds_partitions.py \
		$(call flow_results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final.gds \
		$(foreach p,$(PARTITIONS),--partition $(p)=$(FLOW_BUILD)/$(p)/final.gds),\
		cp $(call flow_results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final.gds)
	cp $(call flow_results,$(1))/6_final.v $(FLOW_BUILD)/$(1)/final.v

# a level that was never finished is finished first
$(FLOW_BUILD)/$(1)/final.def:
	$(MAKE) --no-print-directory final-$(1)

routed-picture-$(1): $(FLOW_BUILD)/$(1)/final.def
	$(call flow_script,$(1),scripts/layout_picture.tcl) OPENROAD_EXE=$(OPENROAD_VIEWER) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$$< PICTURE_PNG=$(FLOW_BUILD)/$(1)/routed.png PICTURE_RESOLUTION=0.1
	convert $(FLOW_BUILD)/$(1)/routed.png -resize 1200x1000 $(PROJECT_DIR)/doc/images/$(1)_routed.png

check-routed-$(1): $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/flow_settings.txt
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/flow/$(1)/floorplan.toml \
		$(FLOW_BUILD)/$(1)/flow_settings.txt $$<
endef
$(foreach l,$(FLOW_LEVELS),$(eval $(call level_rules,$(l))))

# partition views for the top, one corner a session, from the routed block
define abstract_rules
$(FLOW_BUILD)/$(1)/abstract/$(1).lef: $(call flow_results,$(1))/$(ABSTRACT_STAGE).odb \
		$(PROJECT_DIR)/flow/scripts/write_abstract.tcl $(PROJECT_DIR)/tools/abstract_lef.tcl
	$(call flow_script,$(1),flow/scripts/write_abstract.tcl) CORNERS=slow \
		ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_DIR=$(FLOW_BUILD)/$(1)/abstract \
		ABSTRACT_LEF_TCL=$(PROJECT_DIR)/tools/abstract_lef.tcl
	$(foreach corner,typical fast,$(call flow_script,$(1),flow/scripts/write_abstract.tcl) CORNERS=$(corner) \
		ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_DIR=$(FLOW_BUILD)/$(1)/abstract &&) true

# a partition that was never finished is finished first
$(call flow_results,$(1))/$(ABSTRACT_STAGE).odb:
	$(MAKE) --no-print-directory final-$(1)

abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1).lef
endef
$(foreach l,$(PARTITIONS),$(eval $(call abstract_rules,$(l))))

# The floorplan check must fail on a slice placement with one fault of each
# kind, and name every one of them.
BAD_CASE = $(PROJECT_DIR)/tests/cases/check_floorplan

.PHONY: check-floorplan-bad-case
check-floorplan-bad-case:
	mkdir -p $(FLOW_BUILD)
	if python3 $(PROJECT_DIR)/scripts/check_floorplan.py $(PROJECT_DIR)/flow/iwa_slice/floorplan.toml \
		$(BAD_CASE)/settings.txt $(BAD_CASE)/placed.def > $(FLOW_BUILD)/check_floorplan_bad_case.log; then \
		echo "check_floorplan passed a bad placement"; exit 1; fi
	cat $(FLOW_BUILD)/check_floorplan_bad_case.log
	while read line; do \
		grep -qF "$$line" $(FLOW_BUILD)/check_floorplan_bad_case.log || { echo "no failure: $$line"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	@echo "check_floorplan failed on every planted fault, as it should"

# The placement check must fail on the slice read with a constraint that
# matches nothing and an output that no path reaches.
.PHONY: check-place-bad-case
check-place-bad-case: global-place-iwa_slice
	if $(call flow_script,iwa_slice,flow/scripts/check_place.tcl) PLACE_STAGE=3_3_place_gp \
		SDC_FILE=$(PROJECT_DIR)/tests/cases/check_place/bad.sdc > $(FLOW_BUILD)/check_place_bad_case.log 2>&1; then \
		echo "check_place passed bad constraints"; exit 1; fi
	grep "^FAIL" $(FLOW_BUILD)/check_place_bad_case.log
	while read line; do \
		grep -qF "$$line" $(FLOW_BUILD)/check_place_bad_case.log || { echo "no failure: $$line"; exit 1; }; \
	done < $(PROJECT_DIR)/tests/cases/check_place/expected.txt
	@echo "check_place failed on both planted faults, as it should"
