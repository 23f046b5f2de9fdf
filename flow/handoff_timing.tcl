# Liberty view of the routed block in one mode at one corner, in a session with only that corner loaded
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set name [[ord::get_db_block] getName]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
    error "no view of [$master getName] at $::env(VIEW_CORNER)"
  }
}

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)
report_parasitic_annotation

# Slack at this corner, for the log
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${name}_$::env(VIEW_MODE)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
