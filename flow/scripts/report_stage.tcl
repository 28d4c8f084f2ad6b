source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

set out $::env(FLOW_REPORTS)
set prefix $out/$::env(REPORT_NAME)
file mkdir $out

# parasitics as far as the stage has wires
switch -glob $stage {
  4_* {
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  default {
    # One extraction, read once for each corner. Read once for all, the fast
    # corner's hold came out a few ps off sign-off's.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

proc report_timing_to {prefix} {
  report_tns -digits 1 > $prefix\_summary.rpt
  report_wns -digits 1 >> $prefix\_summary.rpt
  report_worst_slack -max -digits 1 >> $prefix\_summary.rpt
  report_worst_slack -min -digits 1 >> $prefix\_summary.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix\_setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $prefix\_hold_paths.rpt
}

# as the flow repairs it, with scan_en free
report_timing_to $prefix

# functional mode as sign-off reads it
set_case_analysis 0 [get_ports scan_en]
report_timing_to $prefix\_func
unset_case_analysis [get_ports scan_en]

# clock arrival at register and macro clock pins, clock gates left out
set stream [open $prefix\_clock.rpt w]
foreach side {max min} {
  set times {}
  set late ""
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set time [get_property $pin arrival_$side\_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      continue
    }
    lappend times $time
    if {$late eq "" || $time > [lindex $late 0]} {
      set late [list $time [get_full_name $pin]]
    }
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $stream [format "%s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, spread %.1f, latest %s" \
    [dict get {max "late (slow)" min "early (fast)"} $side] [llength $times] [lindex $times 0] \
    [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}] [lindex $late 1]]
}
close $stream
report_clock_skew -digits 1 >> $prefix\_clock.rpt
report_clock_skew -hold -digits 1 >> $prefix\_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.rpt
report_design_area > $prefix\_area.rpt
