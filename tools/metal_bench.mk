# The metal revision's sources and testbench: a copy of rtl and tb with every
# patch of eco/ applied in name order, then every patch of eco/metal/.

METAL_BUILD ?= $(PROJECT_DIR)/build/metal
METAL_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-sources metal-bench metal-bench-faults
metal-sources: $(METAL_BUILD)/src/applied.txt

$(METAL_BUILD)/src/applied.txt: $(METAL_ECO_PATCHES) $(METAL_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv tb/*)
	rm -rf $(METAL_BUILD)/src
	mkdir -p $(METAL_BUILD)/src
	cp -r rtl tb $(METAL_BUILD)/src/
	for patch in $(METAL_ECO_PATCHES) $(METAL_PATCHES); do patch -s -p1 -d $(METAL_BUILD)/src < $$patch || exit 1; done
	printf '%s\n' $(METAL_ECO_PATCHES) $(METAL_PATCHES) > $@

# every run of the ECO revision's list and error_seen, with logs in
# $(BENCH_DIR)/metal/logs
METAL_BENCH_PATCH ?= eco/metal/bench_metal.patch
METAL_BENCH_TESTS ?= $(ECO_BENCH_TESTS) error_seen

metal-bench: metal-sources
	@grep -qx '$(METAL_BENCH_PATCH)' $(METAL_BUILD)/src/applied.txt || { echo "$(METAL_BENCH_PATCH) is not applied in $(METAL_BUILD)/src"; exit 1; }
	@mkdir -p $(BENCH_DIR)/metal/logs
	@$(call eco_file_list,$(METAL_BUILD)/src,$(BENCH_DIR)/metal/files.f)
	@failed=0; for t in $(METAL_BENCH_TESTS); do \
	  log=$(BENCH_DIR)/metal/logs/$$t.sim.log; start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/metal/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $(BENCH_DIR)/metal/poppy +test=$$t +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && verdict=pass || { verdict=FAIL; failed=1; }; \
	  end=$$(date +%s.%N); \
	  printf '%-16s %s %6.2f s\n' $$t $$verdict $$(echo "$$end - $$start" | bc); \
	  if [ $$verdict = FAIL ]; then grep -m 3 '^BENCH FAIL' $$log | cut -c 1-200 | sed 's/^/  /'; fi; \
	done; exit $$failed

# With a planted fault of tests/cases/metal_*.patch on the metal sources,
# error_seen must fail a check.
METAL_FAULTS := $(sort $(wildcard tests/cases/metal_*.patch))

metal-bench-faults: metal-sources
	@test -n "$(METAL_FAULTS)" || { echo "no metal faults in tests/cases"; exit 1; }
	@failed=0; for fault in $(METAL_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/metal/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(METAL_BUILD)/src/rtl $(METAL_BUILD)/src/tb $$dir/; \
	  if ! patch -s -t -p1 -d $$dir < $$fault > $$dir/patch.log 2>&1; then echo "$$name: the patch did not apply"; failed=1; continue; fi; \
	  $(call eco_file_list,$$dir,$$dir/files.f); \
	  poppy sim -f $$dir/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=error_seen +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the error_seen run passed"; failed=1; \
	  elif ! grep -q 'test error_seen' $$dir/sim.log; then \
	    echo "$$name: the run did not start"; tail -5 $$dir/sim.log; failed=1; \
	  elif ! grep -q '^BENCH FAIL' $$dir/sim.log; then \
	    echo "$$name: the run ended without a failed check"; tail -5 $$dir/sim.log; failed=1; \
	  else \
	    echo "$$name: caught"; grep -m 3 '^BENCH FAIL' $$dir/sim.log | cut -c 1-200 | sed 's/^/  /'; \
	  fi; \
	done; exit $$failed
