PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
LEVELS := iwa_slice iwa_commit iwa
PARTITION_LEVELS := iwa_slice iwa_commit
STAMPS := $(PROJECT_DIR)/build/stamps
SYNTH_BUILD := $(PROJECT_DIR)/build/synth
FLOW_BUILD := $(PROJECT_DIR)/build/flow
SIGNOFF ?= signoff
PYTHON ?= python3
CI_STEPS := ci-design ci-tests ci-bridge ci-place ci-equiv ci-early ci-floorplan
CI_LOGS := build/ci

export FLOW_HOME

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all synth bench equiv-slice early ci signoff bump-sources $(CI_STEPS) \
	$(foreach level,$(LEVELS),synth-$(level) early-$(level) signoff-$(level)) \
	$(foreach level,$(ECO_SIGNOFF_LEVELS),signoff-eco-$(level))
FORCE:

all: synth

include $(sort $(wildcard tools/*.mk))
-include formal/model.mk

# synthesis
synth: $(foreach level,$(LEVELS),synth-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(SYNTH_BUILD)/%/netlist.v
	@cat $(SYNTH_BUILD)/$*/counts.txt

# testbench, every run in the simulator
bench: bench-sim-all

# equivalence of the slice, as synthesized and after global placement
equiv-slice: equiv-synth-iwa_slice
	$(MAKE) --no-print-directory global-place-iwa_slice
	$(MAKE) --no-print-directory equiv-placed-iwa_slice

# constraints and taps of every level, on the newest layout, else the netlist
early: $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),early-$(level)): early-%: $(SYNTH_BUILD)/%/netlist.v
	@input=$(SYNTH_BUILD)/$*/netlist.v; \
	for layout in $(FLOW_BUILD)/$*/final.def $(FLOW_BUILD)/$*/placed.def $(PROJECT_DIR)/build/equiv/placed-$*/placed.def; do \
		if [ -f $$layout ] && [ $$layout -nt $$input ]; then input=$$layout; fi; \
	done; \
	echo "early $*: $$input"; \
	$(SIGNOFF) run signoff/$*.toml --early $$input

# continuous integration: every step runs, and any failure fails the whole
ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; tail -30 $(CI_LOGS)/$$step.log; \
		fi; \
		echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	$(SIGNOFF) run signoff/iwa.toml --only lock,design,bench,mutants,coverage
	$(foreach level,$(PARTITION_LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design &&) true

ci-tests:
	$(PYTHON) -m pytest -q tests

# the bridge's crossing cases, and the reset faults that they and the core
# reset run must catch
ci-bridge: bench-crossing reset-faults

ci-place: global-place-iwa_slice

ci-equiv: equiv-placed-iwa_slice

ci-early:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory early-$$level || status=1; done; exit $$status

ci-floorplan: check-floorplan-iwa_slice

# The whole rebuild and sign-off of the three revisions, outside CI. Parts
# that do not wait for each other run side by side, each tool at a pinned
# thread count. A part reserves the memory that it was measured to need and
# starts only while the reservations fit SIGNOFF_MEMORY_GB, so that the
# machine never runs out of memory. Every part writes its verdict, peak
# memory and duration into build/signoff-runs, and the target fails unless
# every part passed.
#
# Every level is signed off with the release bars, which include every check
# of a plain run and compare the main figures with runs/signoff.csv. Where a
# level's figures are to be renewed, SIGNOFF_RECORD names its runs (such as
# base-iwa eco-iwa, or 1 for all): a run of only the checks that give the
# main figures then renews its rows, and the level's release run waits for
# it. The file is committed after the run.
SIGNOFF_RUNS := $(PROJECT_DIR)/build/signoff-runs
SIGNOFF_JOBS ?= 8
SIGNOFF_CORES ?= 4
SIGNOFF_CORES_iwa ?= 5
SIGNOFF_MEMORY_GB ?= 44
SIGNOFF_RECORD ?=
SIGNOFF_LEVEL_RUNS := base-iwa_slice base-iwa_commit base-iwa eco-iwa_slice eco-iwa metal-iwa
SIGNOFF_RECORDED := $(if $(filter 1,$(SIGNOFF_RECORD)),$(SIGNOFF_LEVEL_RUNS),$(filter $(SIGNOFF_LEVEL_RUNS),$(SIGNOFF_RECORD)))
SIGNOFF_RECORD_CHECKS := bench,size,placement,slack,constrained,exceptions,power,routing
SIGNOFF_PARTS := $(addprefix release-,$(SIGNOFF_LEVEL_RUNS)) $(addprefix record-,$(SIGNOFF_RECORDED)) \
	checks-base checks-eco checks-metal moved-eco views

# Peak memory in GB of each part, from run signoff-03: slice 7.4 and 8.2,
# commit unit 14.5, a top's record run 9.5 and a top's release run 17.3 to
# 17.7. Three top runs side by side paged out about 1 GB there, so two stand
# side by side at most.
SIGNOFF_NEED_layout-iwa_slice = 3
SIGNOFF_NEED_layout-iwa_commit = 5
SIGNOFF_NEED_layout-iwa = 8
SIGNOFF_NEED_layout-eco-iwa_slice = 3
SIGNOFF_NEED_layout-eco-iwa = 8
SIGNOFF_NEED_layout-metal-iwa = 8
SIGNOFF_NEED_iwa_slice = 9
SIGNOFF_NEED_iwa_commit = 15
SIGNOFF_NEED_iwa = 18
SIGNOFF_NEED_record-iwa = 10
SIGNOFF_NEED_checks-base = 8
SIGNOFF_NEED_checks-eco = 8
SIGNOFF_NEED_checks-metal = 8
SIGNOFF_NEED_moved-eco = 2
SIGNOFF_NEED_views = 6
signoff_need = $(or $(SIGNOFF_NEED_$(1)),$(SIGNOFF_NEED_$(firstword $(subst -, ,$(1)))-$(lastword $(subst -, ,$(1)))),$(SIGNOFF_NEED_$(lastword $(subst -, ,$(1)))))

signoff:
	@rm -rf $(SIGNOFF_RUNS)
	@mkdir -p $(SIGNOFF_RUNS)
	@date -u +%s > $(SIGNOFF_RUNS)/start
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix $(SIGNOFF_RUNS)/,$(SIGNOFF_PARTS))
	@echo "make signoff of $$(git rev-parse --short HEAD), $$(( ($$(date -u +%s) - $$(cat $(SIGNOFF_RUNS)/start)) / 60 )) minutes"
	@cat $(SIGNOFF_RUNS)/*.verdict
	@! grep -q " FAIL" $(SIGNOFF_RUNS)/*.verdict
	@test $$(ls $(addprefix $(SIGNOFF_RUNS)/,$(addsuffix .verdict,$(SIGNOFF_PARTS))) | wc -l) -eq $(words $(SIGNOFF_PARTS))

# part name, command, and 1 where a failure stops what waits for the part;
# the verdict line holds the command's last line, its peak memory and time
define signoff_part
	@mkdir -p $(SIGNOFF_RUNS); \
	if python3 $(PROJECT_DIR)/scripts/peak_run.py --name $(1) --need $(call signoff_need,$(1)) \
		--budget $(SIGNOFF_MEMORY_GB) --ledger $(SIGNOFF_RUNS)/ledger.json --report $(SIGNOFF_RUNS)/$(1).peak \
		-- sh -c '$(2)' > $(SIGNOFF_RUNS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1) $$verdict: $$(tail -1 $(SIGNOFF_RUNS)/$(1).log) [$$(cat $(SIGNOFF_RUNS)/$(1).peak)]" \
		| tee $(SIGNOFF_RUNS)/$(1).verdict; \
	test $$verdict = PASS -o -z "$(3)" && touch $(SIGNOFF_RUNS)/$(1)
endef

# layouts, each level once; the top waits for the partitions' abstracts.
# Each part's own make runs its goals in order (-j1), since two goals of one
# level would start the same flow stages side by side.
$(SIGNOFF_RUNS)/layout-iwa_slice $(SIGNOFF_RUNS)/layout-iwa_commit: $(SIGNOFF_RUNS)/layout-%: $(MACRO_VIEWS)
	$(call signoff_part,layout-$*,$(MAKE) --no-print-directory -j1 final-$* abstract-$*,1)

$(SIGNOFF_RUNS)/layout-iwa: $(SIGNOFF_RUNS)/layout-iwa_slice $(SIGNOFF_RUNS)/layout-iwa_commit
	$(call signoff_part,layout-iwa,$(MAKE) --no-print-directory -j1 final-iwa,1)

$(SIGNOFF_RUNS)/layout-eco-iwa_slice: $(SIGNOFF_RUNS)/layout-iwa_slice
	$(call signoff_part,layout-eco-iwa_slice,$(MAKE) --no-print-directory -j1 eco-iwa_slice eco-abstract-iwa_slice,1)

$(SIGNOFF_RUNS)/layout-eco-iwa: $(SIGNOFF_RUNS)/layout-iwa $(SIGNOFF_RUNS)/layout-eco-iwa_slice
	$(call signoff_part,layout-eco-iwa,$(MAKE) --no-print-directory -j1 eco-iwa,1)

$(SIGNOFF_RUNS)/layout-metal-iwa: $(SIGNOFF_RUNS)/layout-eco-iwa
	$(call signoff_part,layout-metal-iwa,$(MAKE) --no-print-directory -j1 metal-sources metal-iwa,1)

# Sign-off runs. The release runs stand in the default folders, where the
# top's check of its levels reads the partitions' runs; record runs have
# folders of their own.
signoff_config = signoff/$(lastword $(subst -, ,$(1))).toml $(if $(filter-out base,$(firstword $(subst -, ,$(1)))),-D revision=$(firstword $(subst -, ,$(1))))
signoff_cores = $(or $(SIGNOFF_CORES_$(lastword $(subst -, ,$(1)))),$(SIGNOFF_CORES))
signoff_name = $(lastword $(subst -, ,$(1)))$(if $(filter-out base,$(firstword $(subst -, ,$(1)))),-$(firstword $(subst -, ,$(1))))
signoff_layout_base-iwa_slice = layout-iwa_slice
signoff_layout_base-iwa_commit = layout-iwa_commit
signoff_layout_base-iwa = layout-iwa
signoff_layout_eco-iwa_slice = layout-eco-iwa_slice
signoff_layout_eco-iwa = layout-eco-iwa
signoff_layout_metal-iwa = layout-metal-iwa
signoff_levels_base-iwa = base-iwa_slice base-iwa_commit
signoff_levels_eco-iwa = eco-iwa_slice base-iwa_commit
signoff_levels_metal-iwa = eco-iwa_slice base-iwa_commit

define signoff_run_rules
# A top's power counts each partition's power from that partition's run, so
# a top's record run waits for them. The checks' list is expanded inside the
# part, where its commas are text.
$(SIGNOFF_RUNS)/record-$(1): $(SIGNOFF_RUNS)/$(signoff_layout_$(1)) \
		$(foreach level,$(signoff_levels_$(1)),$(SIGNOFF_RUNS)/release-$(level))
	$$(call signoff_part,record-$(1),$(SIGNOFF) run $(call signoff_config,$(1)) -j $(call signoff_cores,$(1)) \
		--only $$(SIGNOFF_RECORD_CHECKS) --record --out build/signoff-record/$(call signoff_name,$(1)),1)

$(SIGNOFF_RUNS)/release-$(1): $(SIGNOFF_RUNS)/$(signoff_layout_$(1)) $(if $(filter $(1),$(SIGNOFF_RECORDED)),$(SIGNOFF_RUNS)/record-$(1)) \
		$(foreach level,$(signoff_levels_$(1)),$(SIGNOFF_RUNS)/release-$(level))
	$$(call signoff_part,release-$(1),$(SIGNOFF) run $(call signoff_config,$(1)) -j $(call signoff_cores,$(1)) --release,1)
endef
$(foreach run,$(SIGNOFF_LEVEL_RUNS),$(eval $(call signoff_run_rules,$(run))))

# the project's own checks of each revision, the ECOs' moved shares and the
# hand-off views
$(SIGNOFF_RUNS)/checks-base: $(SIGNOFF_RUNS)/release-base-iwa
	$(call signoff_part,checks-base,$(MAKE) --no-print-directory -j1 -k checks check-spares \
		SLVT_NETLISTS="$(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.v)")

$(SIGNOFF_RUNS)/checks-eco: $(SIGNOFF_RUNS)/release-eco-iwa
	$(call signoff_part,checks-eco,$(MAKE) --no-print-directory -j1 -k checks-eco)

$(SIGNOFF_RUNS)/checks-metal: $(SIGNOFF_RUNS)/release-metal-iwa
	$(call signoff_part,checks-metal,$(MAKE) --no-print-directory -j1 -k checks-metal)

$(SIGNOFF_RUNS)/moved-eco: $(SIGNOFF_RUNS)/layout-eco-iwa
	$(call signoff_part,moved-eco,$(MAKE) --no-print-directory -j1 eco-moved-iwa_slice eco-moved-iwa)

$(SIGNOFF_RUNS)/views: $(SIGNOFF_RUNS)/layout-metal-iwa
	$(call signoff_part,views,$(MAKE) --no-print-directory -j1 views $(if $(SIGNOFF_RUN),views-record))

# The views' manifest of a recorded run is committed beside its record, so
# that a receiver can check a rebuild against what was released.
SIGNOFF_RUN ?=

.PHONY: views-record
views-record:
	@test -n "$(SIGNOFF_RUN)" || { echo "SIGNOFF_RUN names the run, such as signoff-02"; exit 1; }
	{ echo "# generated by scripts/views_manifest.py (make views) in run $(SIGNOFF_RUN), paths below build/views"; \
		cat $(VIEWS_BUILD)/manifest.csv; } > runs/$(SIGNOFF_RUN)-views.csv

# spare cells of every level against the plan; in the metal revision the
# top's spares in use must be those that its stage took
SPARES_BUILD ?= $(PROJECT_DIR)/build/checks/spares
SPARES_USED_iwa ?=
SPARE_CASES = tests/cases/spares

.PHONY: check-spares check-spares-bad-case
check-spares:
	@mkdir -p $(SPARES_BUILD)
	@status=0; for level in $(LEVELS); do \
		settings=$(PROJECT_DIR)/build/flow/$$level/flow_settings.txt; \
		test -f $$settings || $(MAKE) --no-print-directory FLOW_BUILD=$(PROJECT_DIR)/build/flow $$settings > /dev/null || status=1; \
		used=""; if [ $$level = iwa ] && [ -n "$(SPARES_USED_iwa)" ]; then used="--used $(SPARES_USED_iwa)"; fi; \
		python3 scripts/checks/spares.py flow/$$level/floorplan.toml $$settings $(FLOW_BUILD)/$$level/final.def $$used \
			> $(SPARES_BUILD)/$$level.txt 2>&1 || status=1; \
		sed "s/^/$$level: /" $(SPARES_BUILD)/$$level.txt; \
	done; exit $$status

# the check must pass the good case and fail the bad one on each fault
check-spares-bad-case:
	python3 scripts/checks/spares.py $(SPARE_CASES)/targets.toml $(SPARE_CASES)/settings.txt $(SPARE_CASES)/good.def
	@mkdir -p $(SPARES_BUILD)
	if python3 scripts/checks/spares.py $(SPARE_CASES)/targets.toml $(SPARE_CASES)/settings.txt $(SPARE_CASES)/bad.def \
		--used $(SPARE_CASES)/used.txt > $(SPARES_BUILD)/bad_case.txt; then \
		echo "spares.py passed the bad case"; exit 1; fi
	while IFS= read -r line; do \
		grep -qxF -- "$$line" $(SPARES_BUILD)/bad_case.txt || { echo "missing: $$line"; exit 1; }; \
	done < $(SPARE_CASES)/expected.txt
	@echo "spares.py failed on the bad case, as it should"

# Each revision's levels seen as the base's are, so that the same checks read
# them: the ECO revision's slice and top with the base commit unit, and the
# metal revision's top with the ECO slice and the base commit unit.
ECO_LEVELS_VIEW := $(ECO_BUILD)/levels
ECO_SIGNOFF_VIEW := $(ECO_BUILD)/signoff-levels
METAL_LEVELS_VIEW := $(METAL_BUILD)/levels
METAL_SIGNOFF_VIEW := $(METAL_BUILD)/signoff-levels

.PHONY: checks-eco checks-metal
checks-eco:
	rm -rf $(ECO_LEVELS_VIEW) $(ECO_SIGNOFF_VIEW)
	mkdir -p $(ECO_LEVELS_VIEW) $(ECO_SIGNOFF_VIEW)
	ln -s $(ECO_FLOW)/iwa $(ECO_LEVELS_VIEW)/iwa
	ln -s $(ECO_FLOW)/iwa_slice $(ECO_LEVELS_VIEW)/iwa_slice
	ln -s $(FLOW_BUILD)/iwa_commit $(ECO_LEVELS_VIEW)/iwa_commit
	ln -s $(PROJECT_DIR)/build/signoff/iwa-eco $(ECO_SIGNOFF_VIEW)/iwa
	ln -s $(PROJECT_DIR)/build/signoff/iwa_slice-eco $(ECO_SIGNOFF_VIEW)/iwa_slice
	ln -s $(PROJECT_DIR)/build/signoff/iwa_commit $(ECO_SIGNOFF_VIEW)/iwa_commit
	$(MAKE) --no-print-directory -k check-scan check-flat-timing check-clock-tree check-ir-sum check-slvt check-spares \
		FLOW_BUILD=$(ECO_LEVELS_VIEW) SIGNOFF_BUILD=$(ECO_SIGNOFF_VIEW) \
		FLAT_BUILD=$(PROJECT_DIR)/build/checks/eco/flat SCAN_BUILD=$(PROJECT_DIR)/build/checks/eco/scan \
		SPARES_BUILD=$(PROJECT_DIR)/build/checks/eco/spares \
		SLVT_NETLISTS="$(foreach level,$(LEVELS),$(ECO_LEVELS_VIEW)/$(level)/final.v)"

checks-metal:
	rm -rf $(METAL_LEVELS_VIEW) $(METAL_SIGNOFF_VIEW)
	mkdir -p $(METAL_LEVELS_VIEW) $(METAL_SIGNOFF_VIEW)
	ln -s $(METAL_FLOW)/iwa $(METAL_LEVELS_VIEW)/iwa
	ln -s $(ECO_FLOW)/iwa_slice $(METAL_LEVELS_VIEW)/iwa_slice
	ln -s $(FLOW_BUILD)/iwa_commit $(METAL_LEVELS_VIEW)/iwa_commit
	ln -s $(PROJECT_DIR)/build/signoff/iwa-metal $(METAL_SIGNOFF_VIEW)/iwa
	ln -s $(PROJECT_DIR)/build/signoff/iwa_slice-eco $(METAL_SIGNOFF_VIEW)/iwa_slice
	ln -s $(PROJECT_DIR)/build/signoff/iwa_commit $(METAL_SIGNOFF_VIEW)/iwa_commit
	$(MAKE) --no-print-directory -k check-scan check-flat-timing check-clock-tree check-ir-sum check-slvt check-spares \
		FLOW_BUILD=$(METAL_LEVELS_VIEW) SIGNOFF_BUILD=$(METAL_SIGNOFF_VIEW) \
		FLAT_BUILD=$(PROJECT_DIR)/build/checks/metal/flat SCAN_BUILD=$(PROJECT_DIR)/build/checks/metal/scan \
		SPARES_BUILD=$(PROJECT_DIR)/build/checks/metal/spares SPARES_USED_iwa=$(metal_results)/metal_spares.txt \
		SLVT_NETLISTS="$(foreach level,$(LEVELS),$(METAL_LEVELS_VIEW)/$(level)/final.v)"

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	$(MAKE) --no-print-directory synth-$* final-$*
	$(SIGNOFF) run signoff/$*.toml

# The ECO revision of each level that an ECO touches, on its base's routed
# database; the commit unit is the same in both revisions.
ECO_SIGNOFF_LEVELS := iwa_slice iwa

$(foreach level,$(ECO_SIGNOFF_LEVELS),signoff-eco-$(level)): signoff-eco-%:
	$(MAKE) --no-print-directory eco-$* eco-moved-$*
	$(SIGNOFF) run signoff/$*.toml -D revision=eco

# The revision with both ECOs: a copy of the RTL and testbench with every
# patch of eco/ applied, in name order. The frozen sources stay as they are.
ECO_BUILD := $(PROJECT_DIR)/build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/src/applied.txt

$(ECO_BUILD)/src/applied.txt: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*)
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb $(ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src < $$patch || exit 1; done
	printf '%s\n' $(ECO_PATCHES) > $@

# the top's IR-drop feed points, from its bump sites and routed M9 straps
bump-sources: $(FLOW_BUILD)/iwa/final.def
	$(PYTHON) scripts/bump_sources.py $< signoff/iwa.bumps.toml

# the pin table of the integration notes, from the top's abstract
doc/iwa_pins.csv: build/views/base/iwa/iwa.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< -o $@

.PHONY: doc-pins doc-pins-fails
doc-pins: doc/iwa_pins.csv

# the pin table must reproduce the good case and fail on each bad one
PIN_CASES = tests/cases/pin_table

doc-pins-fails:
	python3 scripts/pin_table.py $(PIN_CASES)/good.lef | diff - $(PIN_CASES)/good.csv
	while IFS=: read -r lef message; do \
		if out=$$(python3 scripts/pin_table.py $(PIN_CASES)/$$lef 2>&1 > /dev/null); then \
			echo "pin_table passed $$lef"; exit 1; \
		fi; \
		case "$$out" in *"$${message# }"*) echo "$$lef: $$out" ;; \
			*) echo "wrong failure on $$lef: $$out"; exit 1 ;; esac; \
	done < $(PIN_CASES)/expected.txt
	@echo "pin_table failed on every bad case, as it should"
