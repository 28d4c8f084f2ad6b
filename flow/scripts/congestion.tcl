source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# a throwaway route for the congestion report; nothing is written back
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_REPORTS)/placed_congestion.rpt
