# eqcheck refuses paths through links and inputs in its working folder, so each
# job runs in the real folder under build/equiv, with its inputs in in/.

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_BUILD = build/equiv
LAYPNR ?= laypnr
space := $(subst ,, )
comma := ,

equiv_boxes = $(if $(filter iwa,$(1)),--blackbox iwa_slice --blackbox iwa_commit)
equiv_clocks = $(if $(filter iwa,$(1)),$(top_clocks),['clk'])
top_clocks := ['clk'$(comma) 'apb_clk']

# job file: folder, top, netlist under in/
equiv_write_job = @printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['$(3)', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(SYNTH_LIBS),'$(library)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: $(call equiv_clocks,$(2))" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_WALL_S)" \
	"report_json: 'report.json'" \
	$(if $(filter iwa,$(2)),"control_rule: off") \
	> $(EQUIV_BUILD)/$(1)/job.yaml
# reference of the RTL, without the scan outputs where the netlist lacks them
equiv_reference = @$(GATESYN) ref --top $(2) $(foreach library,$(SYNTH_LIBS),--lib $(library)) \
	$(call equiv_boxes,$(2)) $(3) -o $(EQUIV_BUILD)/$(1)/in/reference.v \
	--findings $(EQUIV_BUILD)/$(1)/findings.txt $(call design_sources,$(2)) \
	> $(EQUIV_BUILD)/$(1)/reference.log 2>&1

# only exit 0 is a proof, since 1 is a difference and 2 is no answer
equiv_run = folder=$$(realpath $(EQUIV_BUILD)/$(1)) && cd $$folder && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; }; \
	tail -5 run.log; echo "equivalence $(1): exit $$status"; exit $$status

.PHONY: $(foreach level,$(LEVELS),equiv-synth-$(level)) equiv-placed-iwa_slice

$(foreach level,$(LEVELS),equiv-synth-$(level)): equiv-synth-%: $(SYNTH_BUILD)/%/netlist.v
	rm -rf $(EQUIV_BUILD)/synth-$* && mkdir -p $(EQUIV_BUILD)/synth-$*/in
	$(call equiv_reference,synth-$*,$*,)
	@cp $< $(EQUIV_BUILD)/synth-$*/in/netlist.v
	@cp -r $(SYNTH_BUILD)/$*/stages $(EQUIV_BUILD)/synth-$*/in/stages
	$(call equiv_write_job,synth-$*,$*,in/netlist.v)
	@$(call equiv_run,synth-$*)

# the slice after global placement: scan flops swapped and chains stitched
PLACED_ODB = $(call flow_results,iwa_slice)/3_3_place_gp.odb
PLACED_DIR = $(EQUIV_BUILD)/placed-iwa_slice

equiv-placed-iwa_slice: $(SYNTH_BUILD)/iwa_slice/netlist.v
	@test -f $(PLACED_ODB) || { echo "no global placement at $(PLACED_ODB)"; exit 1; }
	rm -rf $(PLACED_DIR) && mkdir -p $(PLACED_DIR)/in
	PLACED_ODB=$(PLACED_ODB) PLACED_DEF=$(PLACED_DIR)/placed.def PLACED_NETLIST=$(PLACED_DIR)/in/placed.v \
		$(LAYPNR) -exit -no_init -no_splash -threads $(EQUIV_THREADS) tools/placed_export.tcl \
		> $(PLACED_DIR)/export.log 2>&1 || { tail -20 $(PLACED_DIR)/export.log; exit 1; }
	$(call equiv_reference,placed-iwa_slice,iwa_slice,--remove-port scan_out)
	@cp -r $(SYNTH_BUILD)/iwa_slice/stages $(PLACED_DIR)/in/stages
	$(call equiv_write_job,placed-iwa_slice,iwa_slice,in/placed.v)
	@$(call equiv_run,placed-iwa_slice)
