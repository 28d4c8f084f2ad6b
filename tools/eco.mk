# The ECO revision: the patched RTL of build/eco/src synthesized exactly as the
# base, and a scripted stage on each level's routed database.

ECO_BUILD ?= $(PROJECT_DIR)/build/eco
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_FLOW = $(ECO_BUILD)/flow
ECO_LEVELS = iwa_slice iwa

eco_sources = $(shell python3 $(PROJECT_DIR)/scripts/stage.py files $(PROJECT_DIR)/designs/$(1).eco.json)

.PHONY: eco-synth eco-all eco-abstract-iwa_slice eco-moved-bad-case eco-cones-bad-case $(foreach l,$(ECO_LEVELS),eco-synth-$(l) eco-cones-$(l) eco-$(l) eco-moved-$(l))

# synthesis, with the base script, libraries and settings
.PRECIOUS: $(STAMPS)/eco-synth-%
$(STAMPS)/eco-synth-%: $(ECO_BUILD)/src/applied.txt FORCE
	@python3 scripts/stage.py stamp --value "$(SYNTH_VERSION)" $@ \
		constraints/$*.sdc tools/synth.tcl /opt/signoff/sdc.tcl designs/$*.eco.json \
		$(SYNTH_LIBS) $(SYNTH_LEFS) $(call eco_sources,$*)

$(ECO_SYNTH)/%/netlist.v: $(STAMPS)/eco-synth-%
	@mkdir -p $(@D)
	@echo "synthesis of the ECO revision of $* into $(@D)"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
		$(GATESYN) tools/synth.tcl $* $(@D) $(call eco_sources,$*) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-4]" $(@D)/synth.log

$(foreach l,$(ECO_LEVELS),eco-synth-$(l)): eco-synth-%: $(ECO_SYNTH)/%/netlist.v
	@cat $(ECO_SYNTH)/$*/counts.txt

eco-synth: $(foreach l,$(ECO_LEVELS),eco-synth-$(l))

# tools/*.mk are read in name order, so this file comes before flow.mk and
# synth.mk: their variables are named in recipes only, with $$ in the rules
# made by eval.
eco_base = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
eco_results = $(ECO_FLOW)/$(1)/results/asap7/$(1)/eco
eco_logs = $(ECO_FLOW)/$(1)/logs/asap7/$(1)/eco
eco_liberty = $(SYNTH_LIBS) $(if $(filter iwa,$(1)),$(foreach p,iwa_slice iwa_commit,$(FLOW_BUILD)/$(p)/abstract/$(p)_slow.lib))
eco_tag = $(if $(filter iwa,$(1)),top,$(patsubst iwa_%,%,$(1)))

# The top reads the ECO slice's views and the base commit unit's.
ECO_BLOCKS_iwa = BLOCK_LEFS="$(ECO_FLOW)/iwa_slice/abstract/iwa_slice.lef $(FLOW_BUILD)/iwa_commit/abstract/iwa_commit.lef" \
	BLOCK_SLOW_LIBS="$(ECO_FLOW)/iwa_slice/abstract/iwa_slice_slow.lib $(FLOW_BUILD)/iwa_commit/abstract/iwa_commit_slow.lib" \
	BLOCK_FAST_LIBS="$(ECO_FLOW)/iwa_slice/abstract/iwa_slice_fast.lib $(FLOW_BUILD)/iwa_commit/abstract/iwa_commit_fast.lib" \
	BLOCK_TYPICAL_LIBS="$(ECO_FLOW)/iwa_slice/abstract/iwa_slice_typical.lib $(FLOW_BUILD)/iwa_commit/abstract/iwa_commit_typical.lib" \
	ADDITIONAL_GDS="$(ECO_FLOW)/iwa_slice/final.gds $(FLOW_BUILD)/iwa_commit/final.gds"

eco_orfs = cd $(ECO_FLOW)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk FLOW_VARIANT=eco \
	WORK_HOME=$(ECO_FLOW)/$(1) FLOW_BUILD=$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR_PATH) NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(call flow_sdc,$(1)) SYNTH_NETLIST_FILES=$(ECO_SYNTH)/$(1)/netlist.v $(ECO_BLOCKS_$(1))

eco_script = $(call eco_orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# the patch from the two netlists and the routed database's, the ECO stage
# on that database, then the base flow's final report and GDS merge
define eco_rules
$(ECO_BUILD)/cones/$(1)/patch.tcl: $(SYNTH_BUILD)/$(1)/netlist.v $(ECO_SYNTH)/$(1)/netlist.v \
		$(call eco_base,$(1))/6_final.v scripts/eco_cones.py scripts/eco_netlist.py
	@mkdir -p $$(@D)
	python3 scripts/eco_cones.py $$(foreach library,$$(call eco_liberty,$(1)),--liberty $$(library)) \
		--base $(SYNTH_BUILD)/$(1)/netlist.v --eco $(ECO_SYNTH)/$(1)/netlist.v \
		--layout $(call eco_base,$(1))/6_final.v --ignore 'port scan_out*' --ignore '*/scan_in*' --prefix eco_$(call eco_tag,$(1)) \
		--patch $$@.tmp --report $$(@D)/report.txt > $$(@D)/cones.log 2>&1 || { tail -5 $$(@D)/cones.log; exit 1; }
	mv $$@.tmp $$@

eco-cones-$(1): $(ECO_BUILD)/cones/$(1)/patch.tcl
	@sed -n '/^patch:/,$$$$p' $(ECO_BUILD)/cones/$(1)/report.txt | head -20

$(call eco_results,$(1))/6_1_fill.odb: $(ECO_BUILD)/cones/$(1)/patch.tcl $(call eco_base,$(1))/6_final.odb \
		$(PROJECT_DIR)/flow/scripts/eco_apply.tcl $(if $(filter iwa,$(1)),$(ECO_FLOW)/iwa_slice/abstract/iwa_slice.lef)
	rm -rf $(ECO_FLOW)/$(1)/results $(ECO_FLOW)/$(1)/logs $(ECO_FLOW)/$(1)/reports $(ECO_FLOW)/$(1)/objects
	mkdir -p $(call eco_results,$(1)) $(call eco_logs,$(1))
	cp $(call eco_base,$(1))/6_final.odb $(call eco_results,$(1))/eco_start.odb
	cp $(call eco_base,$(1))/6_final.sdc $(call eco_results,$(1))/eco_start.sdc
	$$(call eco_script,$(1),flow/scripts/eco_apply.tcl) ECO_START=eco_start ECO_PATCH=$(ECO_BUILD)/cones/$(1)/patch.tcl \
		> $(ECO_FLOW)/$(1)/eco_apply.log 2>&1 || { grep -h "ERROR\|Error" $(ECO_FLOW)/$(1)/eco_apply.log | head; exit 1; }
	@grep -h "FLW-09[67]" $(ECO_FLOW)/$(1)/eco_apply.log

$(ECO_FLOW)/$(1)/final.def: $(call eco_results,$(1))/6_1_fill.odb
	cp $(call eco_results,$(1))/eco_start.sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(call eco_results,$(1))/eco_start.sdc $(call eco_results,$(1))/6_final.sdc
	$$(call eco_orfs,$(1)) do-6_report do-gds > $(ECO_FLOW)/$(1)/finish.log 2>&1 || { tail -20 $(ECO_FLOW)/$(1)/finish.log; exit 1; }
	$(if $(filter iwa,$(1)),$$(GDS_PYTHON) $(PROJECT_DIR)/scripts/gds_partitions.py \
		$(call eco_results,$(1))/6_final.gds $(ECO_FLOW)/$(1)/final.gds \
		--partition iwa_slice=$(ECO_FLOW)/iwa_slice/final.gds --partition iwa_commit=$(FLOW_BUILD)/iwa_commit/final.gds,\
		cp $(call eco_results,$(1))/6_final.gds $(ECO_FLOW)/$(1)/final.gds)
	cp $(call eco_results,$(1))/6_final.v $(ECO_FLOW)/$(1)/final.v
	cp $(call eco_results,$(1))/6_final.def $$@

eco-$(1): $(ECO_FLOW)/$(1)/final.def
	$(MAKE) --no-print-directory eco-moved-$(1)
endef
$(foreach l,$(ECO_LEVELS),$(eval $(call eco_rules,$(l))))

# the ECO slice's views for the top, one corner a session
$(ECO_FLOW)/iwa_slice/abstract/iwa_slice.lef: $(ECO_FLOW)/iwa_slice/final.def \
		$(PROJECT_DIR)/flow/scripts/write_abstract.tcl $(PROJECT_DIR)/tools/abstract_lef.tcl
	$(foreach corner,slow typical fast,$(call eco_script,iwa_slice,flow/scripts/write_abstract.tcl) CORNERS=$(corner) \
		ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(ECO_FLOW)/iwa_slice/abstract \
		ABSTRACT_LEF_TCL=$(PROJECT_DIR)/tools/abstract_lef.tcl > $(ECO_FLOW)/iwa_slice/abstract_$(corner).log 2>&1 &&) true

eco-abstract-iwa_slice: $(ECO_FLOW)/iwa_slice/abstract/iwa_slice.lef

eco-all: eco-iwa_slice eco-iwa

# share of the base's instances that the ECO moved, turned or removed
$(foreach l,$(ECO_LEVELS),eco-moved-$(l)): eco-moved-%: $(ECO_FLOW)/%/final.def
	@python3 scripts/moved_share.py $(call eco_base,$*)/6_final.def $< > $(ECO_FLOW)/$*/moved_share.txt; \
		status=$$?; cat $(ECO_FLOW)/$*/moved_share.txt; exit $$status

# The share must fail on a pair of small layouts with one cell moved, one
# turned and one removed out of 42, and name each of them.
MOVED_BAD_CASE = $(PROJECT_DIR)/tests/cases/moved_share_bad

eco-moved-bad-case:
	mkdir -p $(ECO_BUILD)
	if python3 scripts/moved_share.py $(MOVED_BAD_CASE)/base.def $(MOVED_BAD_CASE)/eco.def \
		> $(ECO_BUILD)/moved_share_bad_case.log; then \
		echo "moved_share passed a layout with too many moved cells"; exit 1; fi
	cat $(ECO_BUILD)/moved_share_bad_case.log
	while IFS= read -r line; do \
		grep -qxF -- "$$line" $(ECO_BUILD)/moved_share_bad_case.log || { echo "missing: $$line"; exit 1; }; \
	done < $(MOVED_BAD_CASE)/expected.txt
	@echo "moved_share failed on the bad layout, as it should"

# The patch script must refuse a layout that is not the base: here the
# slice's ECO layout stands in for its base.
eco-cones-bad-case: $(ECO_FLOW)/iwa_slice/final.def
	mkdir -p $(ECO_BUILD)/cones/bad-case
	if python3 scripts/eco_cones.py $(foreach library,$(SYNTH_LIBS),--liberty $(library)) \
		--base $(SYNTH_BUILD)/iwa_slice/netlist.v --eco $(ECO_SYNTH)/iwa_slice/netlist.v \
		--layout $(ECO_FLOW)/iwa_slice/final.v --ignore 'port scan_out*' --ignore '*/scan_in*' \
		--patch $(ECO_BUILD)/cones/bad-case/patch.tcl --report $(ECO_BUILD)/cones/bad-case/report.txt \
		> $(ECO_BUILD)/cones/bad-case/cones.log 2>&1; then \
		echo "eco_cones.py took a layout that is not the base"; exit 1; fi
	grep "ERROR: the layout is not the base netlist" $(ECO_BUILD)/cones/bad-case/report.txt
	test ! -f $(ECO_BUILD)/cones/bad-case/patch.tcl
	@echo "eco_cones.py refused the wrong layout, as it should"
