# Placement, macro, supply and constraint checks after detailed placement
source $::env(FLOW_DIR)/checks.tcl
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  error "Placement: check_placement failed: $violations"
}
check_macros
check_supplies
check_constraints
write_def $::env(RESULTS_DIR)/3_place.def
