# testbench in Verilator (as sign-off runs it) and in poppy

TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 1.111
BENCH_DIR ?= build/tb
BENCH_JOBS ?= 2
BENCH_TESTS ?= workload filter_off core_reset apb_reset ct_pool sram_port notice_order stale_memory overflow_parity errors_regs same_line counterexamples

BENCH_RTL ?= rtl/iwa_pkg.sv $(filter-out rtl/iwa_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
BENCH_SRC := $(shell cat tb/iwa_tb.f)
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BIN := $(BENCH_DIR)/verilator/iwa_tb

.PHONY: bench-verilator bench-sim bench-all bench-sim-all

$(BENCH_DIR)/files.f: tb/iwa_tb.f $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_SRC) > $@
	printf -- '-v %s\n' $(BENCH_CELLS) >> $@

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_SRC)
	verilator --binary --timing -j $(BENCH_JOBS) --top-module iwa_tb --timescale 1ns/1ps -Wno-fatal \
	  -Mdir $(BENCH_DIR)/verilator -o iwa_tb -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator_build.log; exit 1)

# one run: make bench-verilator TEST=ct_pool
bench-verilator: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS)

bench-sim: $(BENCH_DIR)/files.f
	poppy sim -f $(BENCH_DIR)/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	  --cache $(BENCH_DIR)/poppy +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS)

# every run of the list, with its time, logs in $(BENCH_DIR)/logs
bench-all: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs; failed=0; \
	for t in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$t +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/logs/$$t.log 2>&1; \
	  rc=$$?; end=$$(date +%s.%N); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/logs/$$t.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$$t.log; \
	  then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %s %6.2f s\n' $$t $$verdict $$(echo "$$end - $$start" | bc); \
	done; exit $$failed

bench-sim-all: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/logs; failed=0; \
	for t in $(BENCH_TESTS); do \
	  poppy sim -f $(BENCH_DIR)/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $(BENCH_DIR)/poppy +test=$$t +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/logs/$$t.sim.log 2>&1 \
	    && grep -q '^BENCH PASS' $(BENCH_DIR)/logs/$$t.sim.log && verdict=pass || { verdict=FAIL; failed=1; }; \
	  printf '%-16s %s\n' $$t $$verdict; \
	done; exit $$failed

# The counterexamples run must fail on each planted fault of
# tests/cases/bench_*.patch, each in a patched copy of the RTL.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_*.patch))

.PHONY: bench-faults
bench-faults:
	@failed=0; for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; patch -s -p1 -d $$dir < $$fault || exit 1; \
	  sed "s#^rtl/#$$dir/rtl/#" $(BENCH_DIR)/files.f > $$dir/files.f; \
	  if poppy sim -f $$dir/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=counterexamples +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1 \
	    && grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the counterexamples run passed"; failed=1; \
	  elif ! grep -q 'test counterexamples' $$dir/sim.log; then \
	    echo "$$name: the run did not start"; tail -5 $$dir/sim.log; failed=1; \
	  else echo "$$name: caught"; fi; \
	done; exit $$failed
bench-faults: $(BENCH_DIR)/files.f

# The bridge's crossing cases, with a transport delay on the input of one or
# two synchronizers. The delays reach into the RTL, so the testbench
# holds them under IWA_TB_CROSSING_DELAY and only this target defines it.
CROSSING_CASES ?= 84

.PHONY: bench-crossing
bench-crossing: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/crossing; log=$(BENCH_DIR)/crossing/sim.log; start=$$(date +%s.%N); \
	poppy sim -f $(BENCH_DIR)/files.f -D IWA_TB_CROSSING_DELAY --top iwa_tb --timescale 1ns/1ps --threads 1 \
	  --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/crossing/poppy +test=bridge_crossing +seed=$(SEED) \
	  +period_ns=$(PERIOD_NS) > $$log 2>&1; rc=$$?; end=$$(date +%s.%N); \
	passed=$$(grep -c 'crossing case .*: pass$$' $$log); \
	grep 'crossing case .*: FAIL$$' $$log | sed 's/^\[[0-9]*\] /  /'; \
	printf 'bridge_crossing: %s of $(CROSSING_CASES) cases passed, %6.2f s\n' $$passed $$(echo "$$end - $$start" | bc); \
	if [ $$rc -ne 0 ] || ! grep -q '^BENCH PASS' $$log || [ $$passed -ne $(CROSSING_CASES) ]; then \
	  grep -m 5 '^BENCH FAIL' $$log | cut -c 1-200; tail -3 $$log; exit 1; fi

# The run named for each planted fault of tests/cases/reset_*.patch must fail
# a check in a patched copy of the RTL.
RESET_FAULTS := $(sort $(wildcard tests/cases/reset_*.patch))
RESET_FAULT_RUNS ?= reset_ready_late:core_reset reset_bridge_pointer:bridge_crossing reset_bridge_running:bridge_crossing

.PHONY: reset-faults
reset-faults: $(BENCH_DIR)/files.f
	@test -n "$(RESET_FAULTS)" || { echo "no reset faults in tests/cases"; exit 1; }
	@failed=0; for fault in $(RESET_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/faults/$$name; \
	  run=$$(printf '%s\n' $(RESET_FAULT_RUNS) | sed -n "s/^$$name://p"); \
	  if [ -z "$$run" ]; then echo "$$name: no run is named for it"; failed=1; continue; fi; \
	  defines=; [ $$run = bridge_crossing ] && defines="-D IWA_TB_CROSSING_DELAY"; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$fault; then echo "$$name: the patch did not apply"; failed=1; continue; fi; \
	  sed "s#^rtl/#$$dir/rtl/#" $(BENCH_DIR)/files.f > $$dir/files.f; \
	  poppy sim -f $$dir/files.f $$defines --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the $$run run passed"; failed=1; \
	  elif ! grep -q "test $$run," $$dir/sim.log || grep -q "unknown test" $$dir/sim.log; then \
	    echo "$$name: the $$run run did not start"; tail -5 $$dir/sim.log; failed=1; \
	  elif ! grep -q '^BENCH FAIL' $$dir/sim.log; then \
	    echo "$$name: the $$run run ended without a failed check"; tail -5 $$dir/sim.log; failed=1; \
	  else echo "$$name: caught by $$run"; grep -m 3 '^BENCH FAIL' $$dir/sim.log | cut -c 1-200 | sed 's/^/  /'; fi; \
	done; exit $$failed

# The review_cases run must fail a check on each planted fault of
# tests/cases/review_*.patch, each in a patched copy of the RTL.
REVIEW_FAULTS := $(sort $(wildcard tests/cases/review_*.patch))

.PHONY: review-faults
review-faults: $(BENCH_DIR)/files.f
	@test -n "$(REVIEW_FAULTS)" || { echo "no review faults in tests/cases"; exit 1; }
	@failed=0; for fault in $(REVIEW_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$fault; then echo "$$name: the patch did not apply"; failed=1; continue; fi; \
	  sed "s#^rtl/#$$dir/rtl/#" $(BENCH_DIR)/files.f > $$dir/files.f; \
	  poppy sim -f $$dir/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=review_cases +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the review_cases run passed"; failed=1; \
	  elif ! grep -q 'test review_cases' $$dir/sim.log; then \
	    echo "$$name: the run did not start"; tail -5 $$dir/sim.log; failed=1; \
	  elif ! grep -q '^BENCH FAIL' $$dir/sim.log; then \
	    echo "$$name: the run ended without a failed check"; tail -5 $$dir/sim.log; failed=1; \
	  else echo "$$name: caught"; grep -m 3 '^BENCH FAIL' $$dir/sim.log | cut -c 1-200 | sed 's/^/  /'; fi; \
	done; exit $$failed

# The mutant_cases run must fail a check on each planted fault of
# tests/cases/mutant_*.patch, each in a patched copy of the RTL.
MUTANT_FAULTS := $(sort $(wildcard tests/cases/mutant_*.patch))

.PHONY: mutant-faults
mutant-faults: $(BENCH_DIR)/files.f
	@test -n "$(MUTANT_FAULTS)" || { echo "no mutant faults in tests/cases"; exit 1; }
	@failed=0; for fault in $(MUTANT_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$fault; then echo "$$name: the patch did not apply"; failed=1; continue; fi; \
	  sed "s#^rtl/#$$dir/rtl/#" $(BENCH_DIR)/files.f > $$dir/files.f; \
	  poppy sim -f $$dir/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=mutant_cases +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the mutant_cases run passed"; failed=1; \
	  elif ! grep -q 'test mutant_cases' $$dir/sim.log; then \
	    echo "$$name: the run did not start"; tail -5 $$dir/sim.log; failed=1; \
	  elif ! grep -q '^BENCH FAIL' $$dir/sim.log; then \
	    echo "$$name: the run ended without a failed check"; tail -5 $$dir/sim.log; failed=1; \
	  else echo "$$name: caught"; grep -m 3 '^BENCH FAIL' $$dir/sim.log | cut -c 1-200 | sed 's/^/  /'; fi; \
	done; exit $$failed

# The commit unit's own testbench must fail on each planted fault of
# tests/cases/commit_*.patch.
COMMIT_FAULTS := $(sort $(wildcard tests/cases/commit_*.patch))
COMMIT_BENCH_RTL = $(shell python3 scripts/stage.py files designs/iwa_commit.json) rtl/macros/fakeregfile_64x64.sv

.PHONY: commit-bench commit-bench-faults
commit-bench:
	poppy sim $(COMMIT_BENCH_RTL) -v $(BENCH_CELLS) tb/iwa_commit_tb.sv --top iwa_commit_tb --timescale 1ns/1ps \
	  --threads 1 --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/commit/poppy +seed=$(SEED) +period_ns=$(PERIOD_NS)

commit-bench-faults:
	@failed=0; for fault in $(COMMIT_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; patch -s -p1 -d $$dir < $$fault || exit 1; \
	  if poppy sim $(addprefix $$dir/,$(COMMIT_BENCH_RTL)) -v $(BENCH_CELLS) tb/iwa_commit_tb.sv --top iwa_commit_tb \
	    --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) --cache $$dir/poppy +seed=$(SEED) \
	    +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1 && grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the commit unit's testbench passed"; failed=1; \
	  elif ! grep -q 'BENCH FAIL\|Assertion\|assert' $$dir/sim.log; then \
	    echo "$$name: the run did not reach a check"; tail -5 $$dir/sim.log; failed=1; \
	  else echo "$$name: caught"; fi; \
	done; exit $$failed

# The ECO revision: every run on the copy that eco-sources patches, with
# logs in $(BENCH_DIR)/eco/logs. Its counterexamples run ends with the ECO
# cases, which eco_cases also runs alone, and late_stepping has the home
# agent post its notices a cycle late.
ECO_BENCH_PATCH ?= eco/bench_eco.patch
ECO_BENCH_TESTS ?= $(BENCH_TESTS) late_stepping

# file list of a patched copy of rtl and tb: $(call eco_file_list,COPY,LIST)
eco_file_list = { echo $(1)/rtl/iwa_pkg.sv; ls $(1)/rtl/*/*.sv | LC_ALL=C sort; sed "s|^|$(1)/|" $(1)/tb/iwa_tb.f; \
	printf -- '-v %s\n' $(BENCH_CELLS); } > $(2)

.PHONY: eco-bench eco-bench-faults
eco-bench: eco-sources
	@grep -qx '$(ECO_BENCH_PATCH)' $(ECO_BUILD)/src/applied.txt || { echo "$(ECO_BENCH_PATCH) is not applied in $(ECO_BUILD)/src"; exit 1; }
	@mkdir -p $(BENCH_DIR)/eco/logs
	@$(call eco_file_list,$(ECO_BUILD)/src,$(BENCH_DIR)/eco/files.f)
	@failed=0; for t in $(ECO_BENCH_TESTS); do \
	  log=$(BENCH_DIR)/eco/logs/$$t.sim.log; start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/eco/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $(BENCH_DIR)/eco/poppy +test=$$t +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && verdict=pass || { verdict=FAIL; failed=1; }; \
	  end=$$(date +%s.%N); \
	  printf '%-16s %s %6.2f s\n' $$t $$verdict $$(echo "$$end - $$start" | bc); \
	  if [ $$verdict = FAIL ]; then grep -m 3 '^BENCH FAIL' $$log | cut -c 1-200 | sed 's/^/  /'; fi; \
	done; exit $$failed

# With one RTL patch of eco/ left out, and the testbench patch and the other
# RTL patches applied, eco_cases must fail a check of that patch's scenario.
# With every patch applied and then a planted fault of tests/cases/eco_*.patch,
# late_stepping must fail a check of its own.
ECO_RTL_PATCHES = $(filter-out eco/bench_%.patch $(ECO_BENCH_PATCH),$(sort $(wildcard eco/*.patch)))
ECO_SCENARIOS ?= slice_recent_allocation:eco_recent_allocation top_force_coherent:eco_force_coherent
ECO_FAULTS := $(sort $(wildcard tests/cases/eco_*.patch))

eco-bench-faults:
	@test -f $(ECO_BENCH_PATCH) || { echo "$(ECO_BENCH_PATCH) is missing"; exit 1; }
	@test -n "$(ECO_RTL_PATCHES)" || { echo "no RTL patch in eco/"; exit 1; }
	@failed=0; for left in $(ECO_RTL_PATCHES); do \
	  name=$$(basename $$left .patch); dir=$(BENCH_DIR)/eco/faults/$$name; \
	  scenario=$$(printf '%s\n' $(ECO_SCENARIOS) | sed -n "s/^$$name://p"); \
	  if [ -z "$$scenario" ]; then echo "$$name: no eco_cases scenario is named for it"; failed=1; continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl tb $$dir/; applied=1; \
	  for patch in $(ECO_BENCH_PATCH) $(ECO_RTL_PATCHES); do \
	    [ $$patch = $$left ] && continue; \
	    patch -s -t -p1 -d $$dir < $$patch >> $$dir/patch.log 2>&1 || { echo "$$name left out: $$patch did not apply"; applied=0; break; }; \
	  done; \
	  if [ $$applied = 0 ]; then failed=1; continue; fi; \
	  $(call eco_file_list,$$dir,$$dir/files.f); \
	  poppy sim -f $$dir/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=eco_cases +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name left out: the eco_cases run passed"; failed=1; \
	  elif ! grep -q "scenario $$scenario\$$" $$dir/sim.log; then \
	    echo "$$name left out: the run did not reach scenario $$scenario"; tail -5 $$dir/sim.log; failed=1; \
	  elif ! grep -q "^BENCH FAIL.* $$scenario: " $$dir/sim.log; then \
	    echo "$$name left out: no check of scenario $$scenario failed"; grep -m 3 '^BENCH FAIL' $$dir/sim.log | cut -c 1-200; failed=1; \
	  else \
	    echo "$$name left out: caught"; grep -m 3 "^BENCH FAIL.* $$scenario: " $$dir/sim.log | cut -c 1-200 | sed 's/^/  /'; \
	  fi; \
	done; \
	for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); dir=$(BENCH_DIR)/eco/faults/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl tb $$dir/; applied=1; \
	  for patch in $(ECO_BENCH_PATCH) $(ECO_RTL_PATCHES) $$fault; do \
	    patch -s -t -p1 -d $$dir < $$patch >> $$dir/patch.log 2>&1 || { echo "$$name: $$patch did not apply"; applied=0; break; }; \
	  done; \
	  if [ $$applied = 0 ]; then failed=1; continue; fi; \
	  $(call eco_file_list,$$dir,$$dir/files.f); \
	  poppy sim -f $$dir/files.f --top iwa_tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
	    --cache $$dir/poppy +test=late_stepping +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$dir/sim.log 2>&1; \
	  if grep -q '^BENCH PASS' $$dir/sim.log; then \
	    echo "$$name: the late_stepping run passed"; failed=1; \
	  elif ! grep -q '^BENCH FAIL.* late_stepping: ' $$dir/sim.log; then \
	    echo "$$name: no check of the late_stepping run failed"; tail -5 $$dir/sim.log; failed=1; \
	  else \
	    echo "$$name: caught"; grep -m 3 '^BENCH FAIL.* late_stepping: ' $$dir/sim.log | cut -c 1-200 | sed 's/^/  /'; \
	  fi; \
	done; exit $$failed
