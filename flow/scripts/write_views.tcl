source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(VIEWS_STAGE)
set mode $::env(VIEWS_MODE)

# routed design at the flow's corners, with its extracted wires
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# The mode's constraints as sign-off reads them: scan_en held at 0 in func
# and timed as an input in shift, and driving cells kept. With the tree marked as built, each port
# budget is written against the register nearest the mean clock arrival, so
# the file needs no helper script.
set ::env(IWA_MODE) $mode
unset -nocomplain ::env(SIGNOFF_MODE) ::env(IWA_SCAN_EN) ::env(IWA_VIEWS)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_SDC)
