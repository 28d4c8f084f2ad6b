source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_STAGE).odb 2_floorplan.sdc
write_def $::env(DEF_OUT)
