# The metal revision: the ECO revision's routed top with spare cells
# reconnected and nothing else changed. Its RTL (the ECO revision's with
# eco/metal/*.patch) is synthesized as the base is, for the equivalence check.

METAL_BUILD ?= $(PROJECT_DIR)/build/metal
METAL_SYNTH = $(METAL_BUILD)/synth
METAL_FLOW = $(METAL_BUILD)/flow
METAL_CHANGE_FILE = eco/metal/iwa_error_seen.gates
metal_results = $(METAL_FLOW)/iwa/results/asap7/iwa/metal
metal_logs = $(METAL_FLOW)/iwa/logs/asap7/iwa/metal
metal_sources = $(shell python3 $(PROJECT_DIR)/scripts/stage.py files $(PROJECT_DIR)/designs/iwa.metal.json)

.PHONY: metal-synth metal-change metal-iwa metal-frozen

# synthesis, with the base script, libraries and settings
$(STAMPS)/metal-synth-iwa: $(METAL_BUILD)/src/applied.txt FORCE
	@python3 scripts/stage.py stamp --value "$(SYNTH_VERSION)" $@ \
		constraints/iwa.sdc tools/synth.tcl /opt/signoff/sdc.tcl designs/iwa.metal.json \
		$(SYNTH_LIBS) $(SYNTH_LEFS) $(metal_sources)

$(METAL_SYNTH)/iwa/netlist.v: $(STAMPS)/metal-synth-iwa
	@mkdir -p $(@D)
	@echo "synthesis of the metal revision of iwa into $(@D)"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
		$(GATESYN) tools/synth.tcl iwa $(@D) $(metal_sources) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-4]" $(@D)/synth.log

metal-synth: $(METAL_SYNTH)/iwa/netlist.v
	@cat $(METAL_SYNTH)/iwa/counts.txt

# the change's signals found by function in the ECO revision's routed netlist
$(METAL_BUILD)/change/iwa.tcl: $(METAL_CHANGE_FILE) $(ECO_FLOW)/iwa/final.def scripts/metal_nets.py scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/metal_nets.py $(foreach library,$(call eco_liberty,iwa),--liberty $(library)) \
		--layout $(ECO_FLOW)/iwa/final.v --change $(METAL_CHANGE_FILE) --tcl $@.tmp > $(@D)/iwa.log 2>&1 \
		|| { cat $(@D)/iwa.log; exit 1; }
	mv $@.tmp $@
	@tail -1 $(@D)/iwa.log

metal-change: $(METAL_BUILD)/change/iwa.tcl

metal_orfs = cd $(METAL_FLOW)/iwa && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/iwa/config.mk FLOW_VARIANT=metal \
	WORK_HOME=$(METAL_FLOW)/iwa FLOW_BUILD=$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR_PATH) NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(call flow_sdc,iwa) SYNTH_NETLIST_FILES=$(METAL_SYNTH)/iwa/netlist.v $(ECO_BLOCKS_iwa)

# the stage on the ECO revision's routed database, then the final report and
# GDS merge of the base flow
$(metal_results)/6_1_fill.odb: $(METAL_BUILD)/change/iwa.tcl $(call eco_results,iwa)/6_final.odb \
		$(PROJECT_DIR)/flow/scripts/metal_apply.tcl
	rm -rf $(METAL_FLOW)/iwa
	mkdir -p $(metal_results) $(metal_logs)
	cp $(call eco_results,iwa)/6_final.odb $(metal_results)/metal_start.odb
	cp $(call eco_results,iwa)/6_final.sdc $(metal_results)/metal_start.sdc
	$(metal_orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/metal_apply.tcl RUN_LOG_NAME_STEM=metal_apply \
		METAL_START=metal_start METAL_CHANGE=$(METAL_BUILD)/change/iwa.tcl \
		> $(METAL_FLOW)/iwa/metal_apply.log 2>&1 || { grep -h "ERROR\|Error" $(METAL_FLOW)/iwa/metal_apply.log | head; exit 1; }
	@grep -h "FLW-099[17]" $(METAL_FLOW)/iwa/metal_apply.log

$(METAL_FLOW)/iwa/final.def: $(metal_results)/6_1_fill.odb
	cp $(metal_results)/metal_start.sdc $(metal_results)/6_1_fill.sdc
	cp $(metal_results)/metal_start.sdc $(metal_results)/6_final.sdc
	$(metal_orfs) do-6_report do-gds > $(METAL_FLOW)/iwa/finish.log 2>&1 || { tail -20 $(METAL_FLOW)/iwa/finish.log; exit 1; }
	$(GDS_PYTHON) $(PROJECT_DIR)/scripts/gds_partitions.py $(metal_results)/6_final.gds $(METAL_FLOW)/iwa/final.gds \
		--partition iwa_slice=$(ECO_FLOW)/iwa_slice/final.gds --partition iwa_commit=$(FLOW_BUILD)/iwa_commit/final.gds
	cp $(metal_results)/6_final.v $(METAL_FLOW)/iwa/final.v
	cp $(metal_results)/6_final.def $@

metal-iwa: $(METAL_FLOW)/iwa/final.def $(METAL_SYNTH)/iwa/netlist.v
