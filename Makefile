PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
LEVELS := iwa_slice iwa_commit iwa
PARTITION_LEVELS := iwa_slice iwa_commit
STAMPS := $(PROJECT_DIR)/build/stamps
SYNTH_BUILD := $(PROJECT_DIR)/build/synth
FLOW_BUILD := $(PROJECT_DIR)/build/flow
SIGNOFF ?= signoff
PYTHON ?= python3
CI_STEPS := ci-design ci-tests ci-place ci-equiv ci-early ci-floorplan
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

ci-place: global-place-iwa_slice

ci-equiv: equiv-placed-iwa_slice

ci-early:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory early-$$level || status=1; done; exit $$status

ci-floorplan: check-floorplan-iwa_slice

# The whole rebuild and sign-off of both revisions, outside CI. Levels that
# do not wait for each other run side by side, each tool at its pinned thread
# count. Every part writes its verdict and its time into build/signoff-runs,
# and the target fails unless every part passed.
SIGNOFF_RUNS := $(PROJECT_DIR)/build/signoff-runs
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
RELEASE_BUILD := build/signoff-release
SIGNOFF_PARTS := base-iwa_slice base-iwa_commit base-iwa eco-iwa_slice eco-iwa \
	release-base-iwa_slice release-base-iwa_commit release-base-iwa release-eco-iwa_slice release-eco-iwa \
	checks-base checks-eco moved-eco

signoff:
	@rm -rf $(SIGNOFF_RUNS)
	@mkdir -p $(SIGNOFF_RUNS)
	@date -u +%s > $(SIGNOFF_RUNS)/start
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix $(SIGNOFF_RUNS)/,$(SIGNOFF_PARTS))
	@echo "make signoff of $$(git rev-parse --short HEAD), $$(( ($$(date -u +%s) - $$(cat $(SIGNOFF_RUNS)/start)) / 60 )) minutes"
	@cat $(SIGNOFF_RUNS)/*.verdict
	@! grep -q " FAIL " $(SIGNOFF_RUNS)/*.verdict
	@test $$(ls $(addprefix $(SIGNOFF_RUNS)/,$(addsuffix .verdict,$(SIGNOFF_PARTS))) | wc -l) -eq $(words $(SIGNOFF_PARTS))

# part name, command, and 1 where a failure stops what waits for the part;
# the verdict line holds the command's last line
define signoff_part
	@start=$$(date -u +%s); mkdir -p $(SIGNOFF_RUNS); \
	if $(2) > $(SIGNOFF_RUNS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1) $$verdict $$(( ($$(date -u +%s) - start) / 60 )) min: $$(tail -1 $(SIGNOFF_RUNS)/$(1).log)" \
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

# whole sign-off runs; the top's check of its levels reads the partitions' runs
signoff_record = $(if $(SIGNOFF_RECORD),--record)

$(SIGNOFF_RUNS)/base-iwa_slice: $(SIGNOFF_RUNS)/layout-iwa_slice
	$(call signoff_part,base-iwa_slice,$(SIGNOFF) run signoff/iwa_slice.toml $(signoff_record))

$(SIGNOFF_RUNS)/base-iwa_commit: $(SIGNOFF_RUNS)/layout-iwa_commit
	$(call signoff_part,base-iwa_commit,$(SIGNOFF) run signoff/iwa_commit.toml $(signoff_record))

$(SIGNOFF_RUNS)/base-iwa: $(SIGNOFF_RUNS)/layout-iwa $(SIGNOFF_RUNS)/base-iwa_slice $(SIGNOFF_RUNS)/base-iwa_commit
	$(call signoff_part,base-iwa,$(SIGNOFF) run signoff/iwa.toml $(signoff_record))

$(SIGNOFF_RUNS)/eco-iwa_slice: $(SIGNOFF_RUNS)/layout-eco-iwa_slice
	$(call signoff_part,eco-iwa_slice,$(SIGNOFF) run signoff/iwa_slice.toml -D revision=eco $(signoff_record))

$(SIGNOFF_RUNS)/eco-iwa: $(SIGNOFF_RUNS)/layout-eco-iwa $(SIGNOFF_RUNS)/eco-iwa_slice $(SIGNOFF_RUNS)/base-iwa_commit
	$(call signoff_part,eco-iwa,$(SIGNOFF) run signoff/iwa.toml -D revision=eco $(signoff_record))

# The release bars, each in a folder of its own, after the plain run of the
# same level, whose figures a run with SIGNOFF_RECORD=1 records first. The
# top's check of its levels reads the partitions' plain runs.
$(SIGNOFF_RUNS)/release-base-iwa_slice: $(SIGNOFF_RUNS)/base-iwa_slice
	$(call signoff_part,release-base-iwa_slice,$(SIGNOFF) run signoff/iwa_slice.toml --release --out $(RELEASE_BUILD)/iwa_slice)

$(SIGNOFF_RUNS)/release-base-iwa_commit: $(SIGNOFF_RUNS)/base-iwa_commit
	$(call signoff_part,release-base-iwa_commit,$(SIGNOFF) run signoff/iwa_commit.toml --release --out $(RELEASE_BUILD)/iwa_commit)

$(SIGNOFF_RUNS)/release-base-iwa: $(SIGNOFF_RUNS)/base-iwa
	$(call signoff_part,release-base-iwa,$(SIGNOFF) run signoff/iwa.toml --release --out $(RELEASE_BUILD)/iwa)

$(SIGNOFF_RUNS)/release-eco-iwa_slice: $(SIGNOFF_RUNS)/eco-iwa_slice
	$(call signoff_part,release-eco-iwa_slice,$(SIGNOFF) run signoff/iwa_slice.toml -D revision=eco --release \
		--out $(RELEASE_BUILD)/iwa_slice-eco)

$(SIGNOFF_RUNS)/release-eco-iwa: $(SIGNOFF_RUNS)/eco-iwa
	$(call signoff_part,release-eco-iwa,$(SIGNOFF) run signoff/iwa.toml -D revision=eco --release --out $(RELEASE_BUILD)/iwa-eco)

# the project's own checks of each revision, and the ECOs' moved shares
$(SIGNOFF_RUNS)/checks-base: $(SIGNOFF_RUNS)/base-iwa
	$(call signoff_part,checks-base,$(MAKE) --no-print-directory -j1 -k checks \
		SLVT_NETLISTS="$(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.v)")

$(SIGNOFF_RUNS)/checks-eco: $(SIGNOFF_RUNS)/eco-iwa
	$(call signoff_part,checks-eco,$(MAKE) --no-print-directory -j1 -k checks-eco)

$(SIGNOFF_RUNS)/moved-eco: $(SIGNOFF_RUNS)/layout-eco-iwa
	$(call signoff_part,moved-eco,$(MAKE) --no-print-directory -j1 eco-moved-iwa_slice eco-moved-iwa)

# The ECO revision's levels seen as the base's are, so that the same checks
# read them: the ECO slice and top, and the base commit unit.
ECO_LEVELS_VIEW := $(ECO_BUILD)/levels
ECO_SIGNOFF_VIEW := $(ECO_BUILD)/signoff-levels

.PHONY: checks-eco
checks-eco:
	rm -rf $(ECO_LEVELS_VIEW) $(ECO_SIGNOFF_VIEW)
	mkdir -p $(ECO_LEVELS_VIEW) $(ECO_SIGNOFF_VIEW)
	ln -s $(ECO_FLOW)/iwa $(ECO_LEVELS_VIEW)/iwa
	ln -s $(ECO_FLOW)/iwa_slice $(ECO_LEVELS_VIEW)/iwa_slice
	ln -s $(FLOW_BUILD)/iwa_commit $(ECO_LEVELS_VIEW)/iwa_commit
	ln -s $(PROJECT_DIR)/build/signoff/iwa-eco $(ECO_SIGNOFF_VIEW)/iwa
	ln -s $(PROJECT_DIR)/build/signoff/iwa_slice-eco $(ECO_SIGNOFF_VIEW)/iwa_slice
	ln -s $(PROJECT_DIR)/build/signoff/iwa_commit $(ECO_SIGNOFF_VIEW)/iwa_commit
	$(MAKE) --no-print-directory -k check-scan check-flat-timing check-clock-tree check-ir-sum check-slvt \
		FLOW_BUILD=$(ECO_LEVELS_VIEW) SIGNOFF_BUILD=$(ECO_SIGNOFF_VIEW) \
		FLAT_BUILD=$(PROJECT_DIR)/build/checks/eco/flat SCAN_BUILD=$(PROJECT_DIR)/build/checks/eco/scan \
		SLVT_NETLISTS="$(foreach level,$(LEVELS),$(ECO_LEVELS_VIEW)/$(level)/final.v)"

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
