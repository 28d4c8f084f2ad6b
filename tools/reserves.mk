# Setup slack at the slow corner of the paths that each ECO lengthens, read
# on the routed databases of the base and ECO revisions.

RESERVES_BUILD ?= $(PROJECT_DIR)/build/reserves
RESERVES_THREADS ?= 4
RESERVES_SCRIPT = $(PROJECT_DIR)/flow/scripts/report_reserves.tcl
RESERVES_RUNS = iwa_slice-base iwa_slice-eco iwa-base iwa-eco

reserves_results = $(if $(filter eco,$(2)),$(call eco_results,$(1)),$(call flow_results,$(1)))
reserves_blocks_iwa_base = $(foreach p,$(PARTITIONS),$(FLOW_BUILD)/$(p)/abstract/$(p)_slow.lib)
reserves_blocks_iwa_eco = $(ECO_FLOW)/iwa_slice/abstract/iwa_slice_slow.lib $(FLOW_BUILD)/iwa_commit/abstract/iwa_commit_slow.lib

.PHONY: eco-reserves

# One database a session, read by laypnr, which wrote it. The database is a
# prerequisite only where it exists, so that a missing one fails the run
# rather than starting the flow.
define reserves_rules
$(RESERVES_BUILD)/$(1)-$(2).tsv: $(wildcard $(call reserves_results,$(1),$(2))/6_final.odb) \
		$(call flow_sdc,$(1)) $(RESERVES_SCRIPT) $(reserves_blocks_$(1)_$(2))
	@mkdir -p $(RESERVES_BUILD)
	@echo "reserves of $(1), $(2) revision"
	@cd $(RESERVES_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk FLOW_VARIANT=$(2) \
		WORK_HOME=$(RESERVES_BUILD)/work/$(1) FLOW_BUILD=$(FLOW_BUILD) \
		OPENROAD_EXE=$(LAYPNR_PATH) NUM_CORES=$(RESERVES_THREADS) CORNERS=slow \
		SDC_FILE=$(call flow_sdc,$(1)) $(if $(filter iwa-eco,$(1)-$(2)),$(ECO_BLOCKS_iwa)) \
		run RUN_SCRIPT=$(RESERVES_SCRIPT) RUN_LOG_NAME_STEM=report_reserves \
		RESERVES_DB=$(call reserves_results,$(1),$(2))/6_final.odb RESERVES_OUT=$(RESERVES_BUILD)/$(1)-$(2) \
		> $(RESERVES_BUILD)/$(1)-$(2).log 2>&1 || { grep -h "Error\|ERROR" $(RESERVES_BUILD)/$(1)-$(2).log | head; exit 1; }
	@test -s $$@ || { echo "no figures in $$@"; exit 1; }
endef
$(foreach run,$(RESERVES_RUNS),$(eval $(call reserves_rules,$(firstword $(subst -, ,$(run))),$(lastword $(subst -, ,$(run))))))

$(RESERVES_BUILD)/reserves.txt: $(foreach run,$(RESERVES_RUNS),$(RESERVES_BUILD)/$(run).tsv) $(RESERVES_SCRIPT)
	@RESERVES_TABLE=$@ tclsh $(RESERVES_SCRIPT)

# fails where the base revision keeps less than a reserve
eco-reserves: $(RESERVES_BUILD)/reserves.txt
	@cat $<
	@! grep -q "not met" $<
