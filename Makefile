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

# the whole rebuild and sign-off, outside CI: partitions first, then the top,
# then the project's own checks
signoff:
	@status=0; for level in $(LEVELS); do \
		$(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	for level in $(ECO_SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory signoff-eco-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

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
