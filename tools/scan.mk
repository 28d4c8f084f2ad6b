# scan shift through every chain of the routed netlists, each with its partitions

SCAN_BUILD ?= $(CURDIR)/build/checks/scan
SCAN_NETLISTS ?= $(FLOW_BUILD)
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 900
SCAN_LEVELS := iwa_slice iwa_commit iwa
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_CHAINS_iwa_slice := 2
SCAN_CHAINS_iwa_commit := 4
SCAN_CHAINS_iwa := 16
SCAN_PARTITIONS_iwa := iwa_slice iwa_commit

# LVT and SLVT cells run on renamed copies of the RVT models
SCAN_RVT_MODELS := $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(SCAN_CELL_DIR)/empty.v
SCAN_MODELS := $(SCAN_RVT_MODELS) $(foreach vt,L SL,$(addprefix $(SCAN_BUILD)/cells/$(vt)_,$(notdir $(SCAN_RVT_MODELS))))

$(SCAN_BUILD)/cells/done: $(SCAN_RVT_MODELS)
	@mkdir -p $(@D)
	for model in $^; do for vt in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	done; done
	touch $@

# top, netlists, build folder, further options of the check
scan_check = python3 scripts/checks/scan_shift.py --top $(1) --chains $(SCAN_CHAINS_$(1)) \
	$(addprefix --netlist ,$(2)) $(addprefix --cells ,$(SCAN_MODELS)) \
	--bench-dir $(3) --log $(3)/sim.log --timeout $(SCAN_TIMEOUT) $(4) -- \
	poppy sim --top scan_shift_tb --timescale 1ns/1ps --threads 1 --build-threads $(SCAN_THREADS) \
	--cache $(3)/cache -nospecify +incdir+$(3) \
	$(sort $(wildcard rtl/macros/*.sv)) $(2) $(addprefix -v ,$(SCAN_MODELS)) \
	tests/checks/scan_shift_tb.sv

.PHONY: check-scan check-scan-fails $(addprefix check-scan-,$(SCAN_LEVELS))

check-scan:
	@status=0; for level in $(SCAN_LEVELS); do \
		$(MAKE) --no-print-directory check-scan-$$level || status=1; \
	done; exit $$status

$(addprefix check-scan-,$(SCAN_LEVELS)): check-scan-%: $(SCAN_BUILD)/cells/done
	$(call scan_check,$*,$(foreach level,$* $(SCAN_PARTITIONS_$*),$(SCAN_NETLISTS)/$(level)/final.v),$(SCAN_BUILD)/$*)

# one link of a slice chain cut, which must fail on that chain alone
SCAN_BAD_CASE := tests/cases/scan_shift

check-scan-fails: $(SCAN_BUILD)/cells/done
	@mkdir -p $(SCAN_BUILD)/fails
	sed -f $(SCAN_BAD_CASE)/cut_link.sed $(SCAN_NETLISTS)/iwa_slice/final.v > $(SCAN_BUILD)/fails/iwa_slice.v
	$(call scan_check,iwa_slice,$(SCAN_BUILD)/fails/iwa_slice.v,$(SCAN_BUILD)/fails,--expect $(SCAN_BAD_CASE)/expected.txt)
