# hand-off views of the three revisions, from the routed databases as they stand

VIEWS_BUILD ?= $(PROJECT_DIR)/build/views
VIEWS_WORK ?= $(VIEWS_BUILD)/work
VIEWS_THREADS ?= 4
VIEWS_REVISIONS = base eco metal
VIEWS_LEVELS = iwa_slice iwa_commit iwa
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_STAGE = 6_final
VIEWS_SCRIPTS = $(addprefix $(PROJECT_DIR)/,flow/scripts/write_abstract.tcl flow/scripts/write_views.tcl \
	tools/abstract_lef.tcl scripts/views_manifest.py)

views_flow = $(if $(filter metal-iwa,$(1)-$(2)),$(METAL_FLOW),$(if $(filter eco metal,$(1)),$(ECO_FLOW),$(FLOW_BUILD)))/$(2)
views_db = $(call views_flow,$(1),$(2))/results/asap7/$(2)/$(1)
views_out = $(VIEWS_BUILD)/$(1)/$(2)
views_work = $(VIEWS_WORK)/$(1)/$(2)
views_results = $(call views_work,$(1),$(2))/results/asap7/$(2)/$(1)
views_record = $(call views_work,$(1),$(2))/views.csv

# The top reads the partition views that its own flow read: the ECO and metal
# tops those of the ECO slice and of the base commit unit.
views_block_libs = $(foreach corner,$(VIEWS_CORNERS),$(call views_flow,$(1),iwa_slice)/abstract/iwa_slice_$(corner).lib \
	$(FLOW_BUILD)/iwa_commit/abstract/iwa_commit_$(corner).lib)
views_blocks_eco_iwa = $(ECO_BLOCKS_iwa)
views_blocks_metal_iwa = $(ECO_BLOCKS_iwa)

views_inputs = $(addprefix $(call views_db,$(1),$(2))/$(VIEWS_STAGE).,odb sdc v) $(call views_flow,$(1),$(2))/final.gds \
	$(if $(filter iwa,$(2)),$(call views_block_libs,$(1)))

# One session of the router in the level's flow settings. Its results folder
# holds links to the routed database and its SDC, so that the flow's scripts
# find them by stage name and leave their own files in the work folder.
views_run = { $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(2)/config.mk FLOW_VARIANT=$(1) \
	WORK_HOME=$(call views_work,$(1),$(2)) FLOW_BUILD=$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYPNR_PATH) NUM_CORES=$(VIEWS_THREADS) SDC_FILE=$(call flow_sdc,$(2)) \
	$(views_blocks_$(1)_$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/$(3).tcl RUN_LOG_NAME_STEM=$(4) $(5) \
	> /dev/null || { tail -20 $(call views_work,$(1),$(2))/logs/asap7/$(2)/$(1)/$(4).log; exit 1; }; }

.PHONY: views views-base views-eco $(foreach r,$(VIEWS_REVISIONS),$(foreach l,$(VIEWS_LEVELS),views-$(r)-$(l)))

# The databases are prerequisites only where they exist, because the flow
# has rules that would route a missing one. A missing input stops the
# target before anything is removed. Views written anew void the manifest
# until the views target has checked them all again.
define views_rules
$(call views_record,$(1),$(2)): $(wildcard $(call views_inputs,$(1),$(2))) $(VIEWS_SCRIPTS)
	@for input in $(call views_inputs,$(1),$(2)); do \
		test -s $$$$input || { echo "views-$(1)-$(2): $$$$input is missing or empty. Finish the layout first, since the views target builds none."; exit 1; }; \
	done
	rm -rf $(call views_out,$(1),$(2)) $(call views_work,$(1),$(2)) $(VIEWS_BUILD)/manifest.csv
	mkdir -p $(call views_out,$(1),$(2)) $(call views_results,$(1),$(2))
	python3 $(PROJECT_DIR)/scripts/views_manifest.py snapshot --root $(PROJECT_DIR) \
		--output $(call views_work,$(1),$(2))/inputs.json $(call views_inputs,$(1),$(2))
	ln -s $(call views_db,$(1),$(2))/$(VIEWS_STAGE).odb $(call views_db,$(1),$(2))/$(VIEWS_STAGE).sdc $(call views_results,$(1),$(2))/
	$(foreach corner,$(VIEWS_CORNERS),$$(call views_run,$(1),$(2),write_abstract,abstract_$(corner),CORNERS=$(corner) \
		ABSTRACT_STAGE=$(VIEWS_STAGE) ABSTRACT_DIR=$(call views_out,$(1),$(2)) ABSTRACT_LEF_TCL=$(PROJECT_DIR)/tools/abstract_lef.tcl \
		$(if $(filter iwa,$(2)),ABSTRACT_SUPPLY_LAYER=M9)) && \
		cp $(call views_results,$(1),$(2))/views_$(VIEWS_STAGE).spef $(call views_out,$(1),$(2))/$(2)_$(corner).spef &&) true
	$(foreach mode,$(VIEWS_MODES),$$(call views_run,$(1),$(2),write_views,views_$(mode),VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_MODE=$(mode) \
		VIEWS_SPEF=$(call views_results,$(1),$(2))/views_$(VIEWS_STAGE).spef VIEWS_SDC=$(call views_out,$(1),$(2))/$(2)_$(mode).sdc) &&) true
	cp $(call views_flow,$(1),$(2))/final.gds $(call views_out,$(1),$(2))/$(2).gds
	cp $(call views_db,$(1),$(2))/$(VIEWS_STAGE).v $(call views_out,$(1),$(2))/$(2).v
	python3 $(PROJECT_DIR)/scripts/views_manifest.py level --root $(PROJECT_DIR) --revision $(1) --level $(2) \
		--folder $(call views_out,$(1),$(2)) --database $(call views_db,$(1),$(2))/$(VIEWS_STAGE).odb \
		--netlist $(call views_db,$(1),$(2))/$(VIEWS_STAGE).v --gds $(call views_flow,$(1),$(2))/final.gds \
		--snapshot $(call views_work,$(1),$(2))/inputs.json --record $$@

views-$(1)-$(2): $(call views_record,$(1),$(2))
endef
$(foreach r,$(VIEWS_REVISIONS),$(foreach l,$(filter-out $(if $(filter eco,$(r)),iwa_commit) $(if $(filter metal,$(r)),iwa_commit iwa_slice),$(VIEWS_LEVELS)),$(eval $(call views_rules,$(r),$(l)))))

# The commit unit has no ECO, so the ECO revision hands off the base views.
$(call views_record,eco,iwa_commit): $(call views_record,base,iwa_commit)
	rm -rf $(call views_out,eco,iwa_commit) $(call views_work,eco,iwa_commit) $(VIEWS_BUILD)/manifest.csv
	mkdir -p $(call views_out,eco,iwa_commit) $(call views_work,eco,iwa_commit)
	cp -l $(call views_out,base,iwa_commit)/* $(call views_out,eco,iwa_commit)/
	python3 $(PROJECT_DIR)/scripts/views_manifest.py level --root $(PROJECT_DIR) --revision eco --level iwa_commit \
		--folder $(call views_out,eco,iwa_commit) --database $(call views_db,base,iwa_commit)/$(VIEWS_STAGE).odb \
		--netlist $(call views_db,base,iwa_commit)/$(VIEWS_STAGE).v --gds $(call views_flow,base,iwa_commit)/final.gds \
		--snapshot $(call views_work,base,iwa_commit)/inputs.json --record $@

views-eco-iwa_commit: $(call views_record,eco,iwa_commit)

# The metal revision changes the top only, so it hands off the ECO slice's
# views and the base commit unit's.
define views_copy_rules
$(call views_record,metal,$(1)): $(call views_record,$(2),$(1))
	rm -rf $(call views_out,metal,$(1)) $(call views_work,metal,$(1)) $(VIEWS_BUILD)/manifest.csv
	mkdir -p $(call views_out,metal,$(1)) $(call views_work,metal,$(1))
	cp -l $(call views_out,$(2),$(1))/* $(call views_out,metal,$(1))/
	python3 $(PROJECT_DIR)/scripts/views_manifest.py level --root $(PROJECT_DIR) --revision metal --level $(1) \
		--folder $(call views_out,metal,$(1)) --database $(call views_db,$(2),$(1))/$(VIEWS_STAGE).odb \
		--netlist $(call views_db,$(2),$(1))/$(VIEWS_STAGE).v --gds $(call views_flow,$(2),$(1))/final.gds \
		--snapshot $(call views_work,$(2),$(1))/inputs.json --record $$@

views-metal-$(1): $(call views_record,metal,$(1))
endef
$(eval $(call views_copy_rules,iwa_slice,eco))
$(eval $(call views_copy_rules,iwa_commit,base))

$(foreach r,$(VIEWS_REVISIONS),views-$(r)): views-%: $(foreach l,$(VIEWS_LEVELS),views-%-$(l))

# the manifest checks every view against its record once more
views: $(foreach r,$(VIEWS_REVISIONS),$(foreach l,$(VIEWS_LEVELS),views-$(r)-$(l)))
	python3 $(PROJECT_DIR)/scripts/views_manifest.py manifest \
		--output $(VIEWS_BUILD)/manifest.csv --notes $(VIEWS_BUILD)/notes.txt \
		$(foreach r,$(VIEWS_REVISIONS),$(foreach l,$(VIEWS_LEVELS),$(call views_record,$(r),$(l))))
