source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(FLOW_REPORTS)
file mkdir $out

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

# as the flow's repair sees it, with scan_en free; setup at slow, hold at fast
report_timing_to $out/placed

# functional mode as sign-off reads it, with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]
report_timing_to $out/placed_func

# the same without the chains, whose shift paths hide the logic's own worst
# paths before repair; a reporting view only, nothing is written back
set_false_path -to [get_pins -quiet */SI]
set_false_path -from [get_ports -quiet scan_in*]
set_false_path -to [get_ports -quiet scan_out*]
report_timing_to $out/placed_logic

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_electrical.rpt
report_design_area > $out/placed_area.rpt
