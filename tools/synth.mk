# synthesis with gatesyn, one flat netlist per level into build/synth/LEVEL

GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_BUILD ?= $(PROJECT_DIR)/build/synth
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(ASAP7_DIR)/lib/NLDM

# slow corner, Vts in the flow's order, macros last
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(lastword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_64x64.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

design_sources = $(shell python3 $(PROJECT_DIR)/scripts/stage.py files $(PROJECT_DIR)/designs/$(1).json)

# redone when the sources, constraints, script, libraries or program change;
# the stamp is kept, or the next call would synthesize and restart the layout
.PRECIOUS: $(STAMPS)/synth-%
$(STAMPS)/synth-%: FORCE
	@python3 scripts/stage.py stamp --value "$(SYNTH_VERSION)" $@ \
		constraints/$*.sdc tools/synth.tcl /opt/signoff/sdc.tcl \
		$(SYNTH_LIBS) $(SYNTH_LEFS) $(call design_sources,$*)

$(SYNTH_BUILD)/%/netlist.v: $(STAMPS)/synth-%
	@mkdir -p $(@D)
	@echo "synthesis of $* into $(@D)"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
		$(GATESYN) tools/synth.tcl $* $(@D) $(call design_sources,$*) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-4]" $(@D)/synth.log
