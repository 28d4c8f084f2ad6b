# the project's own checks, each with a run on a bad input that must fail

CHECK_BUILD ?= $(CURDIR)/build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 900
FLOW_HOME ?= /opt/orfs/flow
CHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CHECK_RTL = $(shell python3 scripts/stage.py files designs/iwa.json) $(sort $(wildcard rtl/macros/*.sv))

# the RTL instantiates the kit's clock gate, so its sequential models come along
CHECK_RTL_CELLS ?= $(CHECK_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# top, cache folder
check_sim = poppy sim --top $(1) --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) \
	--cache $(2) -nospecify +incdir+tests/checks

# copy of the RTL with a patch applied: folder, patch
define check_patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	patch -s -p1 -d $(1) < $(2)
endef

.PHONY: checks check-xprop check-xprop-netlist check-latency check-slvt \
	check-xprop-fails check-latency-fails check-slvt-fails

checks: check-xprop check-latency check-slvt check-scan check-flat-timing check-clock-tree check-ir-sum

# unknown outputs after reset, four-state
XPROP_FILES ?= $(CHECK_RTL)
XPROP_CELLS ?= $(CHECK_RTL_CELLS)

check-xprop:
	python3 scripts/checks/xprop.py --log $(CHECK_BUILD)/xprop/sim.log --timeout $(CHECK_TIMEOUT) -- \
		$(call check_sim,iwa_xprop_tb,$(CHECK_BUILD)/xprop/cache) \
		$(XPROP_FILES) $(addprefix -v ,$(XPROP_CELLS)) tests/checks/iwa_xprop_tb.sv

check-xprop-fails:
	$(call check_patched_copy,$(CHECK_BUILD)/xprop-fails,tests/cases/xprop_unreset_in_write.patch)
	python3 scripts/checks/xprop.py --expect-violation --log $(CHECK_BUILD)/xprop-fails/sim.log \
		--timeout $(CHECK_TIMEOUT) -- \
		$(call check_sim,iwa_xprop_tb,$(CHECK_BUILD)/xprop-fails/cache) \
		$(addprefix $(CHECK_BUILD)/xprop-fails/,$(CHECK_RTL)) $(addprefix -v ,$(CHECK_RTL_CELLS)) \
		tests/checks/iwa_xprop_tb.sv

# the same on netlists, with every level given
# The kit models RVT cells only. LVT and SLVT cells get renamed copies of those
# models in the build folder, which serve because timing is off.
XPROP_NETLISTS ?= $(foreach level,iwa iwa_slice iwa_commit,build/synth/$(level)/netlist.v)
CHECK_RVT_MODELS := $(sort $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*_RVT_*.v))
CHECK_VT_MODELS := $(foreach vt,LVT SLVT,$(addprefix $(CHECK_BUILD)/cells/,$(subst RVT,$(vt),$(notdir $(CHECK_RVT_MODELS)))))
CHECK_NETLIST_CELLS = $(CHECK_RVT_MODELS) $(CHECK_VT_MODELS) $(CHECK_CELL_DIR)/empty.v

$(CHECK_BUILD)/cells/done: $(CHECK_RVT_MODELS)
	@mkdir -p $(@D)
	for model in $^; do \
		name=$$(basename $$model); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$(echo $$name | sed s/RVT/LVT/); \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(echo $$name | sed s/RVT/SLVT/); \
	done
	touch $@

check-xprop-netlist: $(CHECK_BUILD)/cells/done
	python3 scripts/checks/xprop.py --log $(CHECK_BUILD)/xprop-netlist/sim.log --timeout $(CHECK_TIMEOUT) -- \
		$(call check_sim,iwa_xprop_tb,$(CHECK_BUILD)/xprop-netlist/cache) \
		rtl/iwa_pkg.sv $(XPROP_NETLISTS) $(sort $(wildcard rtl/macros/*.sv)) \
		$(addprefix -v ,$(CHECK_NETLIST_CELLS)) tests/checks/iwa_xprop_tb.sv

# header-to-decision latency, RTL only since it watches the slices' decision registers
LATENCY_FILES ?= $(CHECK_RTL)

check-latency:
	python3 scripts/checks/latency.py --log $(CHECK_BUILD)/latency/sim.log --timeout $(CHECK_TIMEOUT) -- \
		$(call check_sim,iwa_latency_tb,$(CHECK_BUILD)/latency/cache) \
		$(LATENCY_FILES) $(addprefix -v ,$(CHECK_RTL_CELLS)) tests/checks/iwa_latency_tb.sv

check-latency-fails:
	$(call check_patched_copy,$(CHECK_BUILD)/latency-fails,tests/cases/latency_crossbar_stages.patch)
	python3 scripts/checks/latency.py --expect-violation --log $(CHECK_BUILD)/latency-fails/sim.log \
		--timeout $(CHECK_TIMEOUT) -- \
		$(call check_sim,iwa_latency_tb,$(CHECK_BUILD)/latency-fails/cache) \
		$(addprefix $(CHECK_BUILD)/latency-fails/,$(CHECK_RTL)) $(addprefix -v ,$(CHECK_RTL_CELLS)) \
		tests/checks/iwa_latency_tb.sv

# SLVT share of the standard cells, per level and over the block
SLVT_NETLISTS ?= $(foreach level,iwa_slice iwa_commit iwa,build/synth/$(level)/netlist.v)
SLVT_MACROS ?= fakeram_256x128 fakeregfile_64x64 iwa_slice iwa_commit

check-slvt:
	python3 scripts/checks/slvt_share.py $(addprefix --macro ,$(SLVT_MACROS)) $(SLVT_NETLISTS)

check-slvt-fails:
	python3 scripts/checks/slvt_share.py --expect-violation $(addprefix --macro ,$(SLVT_MACROS)) \
		tests/cases/slvt_share_over.v
