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
