# Macro and supply checks at the end of the floorplan
source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies
write_def $::env(RESULTS_DIR)/2_floorplan.def
