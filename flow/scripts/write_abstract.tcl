source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)

# Views are written one corner a session. With two loaded, the fast view
# would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "abstract views take one corner a session, got: $corner"
}

# write_timing_model adds the clock port's driving cell to every arc, so the
# views are written from the constraints without driving cells
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc [open $::env(RESULTS_DIR)/views_$stage.sdc w]
set lines [lsearch -all -inline -not $lines "*set_driving_cell*"]
# the flow's own relaxation of scan enable stays out of the views
set lines [lsearch -all -inline -not $lines "set_false_path*scan_en*"]
puts $sdc [join $lines "\n"]
close $sdc
load_design $stage.odb views_$stage.sdc

set out $::env(ABSTRACT_DIR)
file mkdir $out

# Exact shapes, so that the top keeps the free tracks over the block. The
# LEF is written ahead of extraction, which drops the router's patches.
if {$corner eq "slow"} {
  set lef $out/$::env(DESIGN_NAME).lef
  if {[info exists ::env(ABSTRACT_LEF_TCL)]} {
    source $::env(ABSTRACT_LEF_TCL)
  } else {
    write_abstract_lef -bloat_factor 0 $lef
  }
}

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/views_$stage.spef
  read_spef $::env(RESULTS_DIR)/views_$stage.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/$::env(DESIGN_NAME)_$corner.lib
