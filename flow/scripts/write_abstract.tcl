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
puts $sdc [join [lsearch -all -inline -not $lines "*set_driving_cell*"] "\n"]
close $sdc
load_design $stage.odb views_$stage.sdc

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out $::env(ABSTRACT_DIR)
file mkdir $out
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $out/$::env(DESIGN_NAME)_$corner.lib

# exact shapes, so that the top keeps the free tracks over the block
if {$corner eq "slow"} {
  set lef $out/$::env(DESIGN_NAME).lef
  if {[info exists ::env(ABSTRACT_LEF_TCL)]} {
    source $::env(ABSTRACT_LEF_TCL)
  } else {
    write_abstract_lef -bloat_factor 0 $lef
  }
}
