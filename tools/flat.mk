# flat timing, clock tree and summed IR drop over every level, each with a run
# on a bad input that must fail

FLAT_BUILD ?= $(CURDIR)/build/checks/flat
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1800
LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
SIGNOFF_BUILD ?= $(CURDIR)/build/signoff
PYTHON ?= python3

# libraries as the flow reads them, every Vt; the SRAM views are typical only
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MACROS = fakeram_256x128 fakeregfile_64x64
flat_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_LIBERTY_SS ?= $(call flat_cells,SS) $(foreach macro,$(FLAT_MACROS),$(FLAT_LIB_DIR)/$(macro).lib)
FLAT_LIBERTY_FF ?= $(call flat_cells,FF) $(foreach macro,$(FLAT_MACROS),$(FLAT_LIB_DIR)/$(macro).lib)

# netlists and parasitics of every level
# Sign-off's extraction is taken where it is newer than the level's routed
# DEF, so that parasitics of an older layout are never read; else the flow's.
FLAT_NETLISTS ?= $(foreach level,iwa iwa_slice iwa_commit,$(FLOW_BUILD)/$(level)/final.v)
FLAT_PARTITIONS ?= u_slice0=iwa_slice u_slice1=iwa_slice u_slice2=iwa_slice u_slice3=iwa_slice u_commit=iwa_commit
FLAT_SDC ?= constraints/iwa.sdc

flat_signoff_spef = $(shell test $(SIGNOFF_BUILD)/$(1)/parasitics/$(2).spef -nt $(FLOW_BUILD)/$(1)/final.def \
	&& echo $(SIGNOFF_BUILD)/$(1)/parasitics/$(2).spef)
flat_flow_spef = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.spef
$(foreach level,iwa iwa_slice iwa_commit,$(foreach corner,SS FF,$(eval \
	FLAT_SPEF_$(level)_$(corner) ?= $$(or $$(call flat_signoff_spef,$(level),$(corner)),$$(call flat_flow_spef,$(level))))))
flat_parasitics = iwa=$(FLAT_SPEF_iwa_$(1)) \
	$(foreach pair,$(FLAT_PARTITIONS),$(word 1,$(subst =, ,$(pair)))=$(FLAT_SPEF_$(word 2,$(subst =, ,$(pair)))_$(1)))

# one session: check (timing or clocks), mode, corner, log name, options of the judge
# The SDC takes the mode from IWA_MODE unless sign-off's variable is set, and
# drops its case analysis or port drivers under the flow's and the views'
# variables, so those three are cleared.
flat_session = env -u SIGNOFF_MODE -u IWA_SCAN_EN -u IWA_VIEWS IWA_MODE=$(2) \
	FLAT_CHECK=$(1) FLAT_CORNER=$(3) FLAT_TOP=iwa FLAT_REPORTS=$(FLAT_BUILD)/reports/$(4) \
	FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBERTY="$(FLAT_LIBERTY_$(3))" FLAT_PARASITICS="$(call flat_parasitics,$(3))" \
	FLAT_SDC=$(FLAT_SDC) FLAT_ECO=$(FLAT_ECO) FLAT_MACROS="$(FLAT_MACROS)" FLAT_MACRO_CLOCK_PINS="clk rclk wclk" \
	FLAT_CLOCK_GATES="ICG*" \
	$(PYTHON) scripts/checks/flat_report.py $(1) --log $(FLAT_BUILD)/logs/$(4).log --timeout $(FLAT_TIMEOUT) $(5) -- \
	$(LAYPNR) -threads $(FLAT_THREADS) -exit scripts/checks/flat_timing.tcl

.PHONY: check-flat-timing check-flat-timing-fails check-clock-tree check-clock-tree-fails check-ir-sum check-ir-sum-fails

# setup and hold in both modes at both corners; every session runs, and any failure fails the target
check-flat-timing:
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
		$(call flat_session,timing,$(mode),$(corner),timing_$(mode)_$(corner)) || status=1;)) \
	exit $$status

# A clock 20% faster must fail setup. A slice copy whose parasitics stop
# after half of the nets, as an extraction cut short leaves them, must fail
# annotation.
check-flat-timing-fails: flat-fails-short-period flat-fails-cut-parasitics

.PHONY: flat-fails-short-period flat-fails-cut-parasitics
flat-fails-short-period: FLAT_SDC = tests/cases/flat_timing/short_period.sdc
flat-fails-short-period:
	$(call flat_session,timing,func,SS,fails_short_period,--expect setup)

flat-fails-cut-parasitics: FLAT_PARTITIONS = u_slice0=iwa_slice u_slice1=iwa_slice u_slice2=iwa_slice \
	u_slice3=iwa_slice_cut u_commit=iwa_commit
flat-fails-cut-parasitics: FLAT_SPEF_iwa_slice_cut_SS = $(FLAT_BUILD)/cases/iwa_slice_cut.spef
flat-fails-cut-parasitics:
	mkdir -p $(FLAT_BUILD)/cases
	nets=$$(grep -c '^\*D_NET' $(FLAT_SPEF_iwa_slice_SS)) && \
		awk -v keep=$$((nets / 2)) '/^\*D_NET/ { if (++count > keep) exit } { print }' \
		$(FLAT_SPEF_iwa_slice_SS) > $(FLAT_SPEF_iwa_slice_cut_SS)
	$(call flat_session,timing,func,SS,fails_cut_parasitics,--expect annotation)

# insertion and skew from the clk pin to every register and macro clock pin
check-clock-tree:
	$(call flat_session,clocks,func,SS,clocks)

check-clock-tree-fails: FLAT_ECO = tests/cases/clock_tree/slice3_clock_delay.tcl
check-clock-tree-fails:
	$(call flat_session,clocks,func,SS,fails_clock_delay,--expect skew)

# static IR drop per rail, the worst partition added to the top
IR_REPORTS ?= $(foreach level,iwa iwa_slice iwa_commit,$(level)=$(SIGNOFF_BUILD)/$(level)/report.json)
IR_LAYOUTS ?= $(foreach level,iwa iwa_slice iwa_commit,$(level)=$(FLOW_BUILD)/$(level)/final.def)

check-ir-sum:
	$(PYTHON) scripts/checks/ir_sum.py --top iwa $(addprefix --report ,$(IR_REPORTS)) $(addprefix --layout ,$(IR_LAYOUTS))

# one partition over its share, then a rail missing from a partition's report
IR_CASES = tests/cases/ir_sum

check-ir-sum-fails:
	$(PYTHON) scripts/checks/ir_sum.py --top iwa --report iwa=$(IR_CASES)/iwa.json \
		--report iwa_slice=$(IR_CASES)/iwa_slice.json --report iwa_commit=$(IR_CASES)/iwa_commit_over_share.json \
		--expect share
	$(PYTHON) scripts/checks/ir_sum.py --top iwa --report iwa=$(IR_CASES)/iwa.json \
		--report iwa_slice=$(IR_CASES)/iwa_slice_no_vss.json --report iwa_commit=$(IR_CASES)/iwa_commit.json \
		--expect missing
