# After the clock trees: constraints with the trees built, timing repair in both modes
source $::env(FLOW_DIR)/modes.tcl

load_modes
estimate_parasitics -placement
report_scenes "Timing after the clock trees, before repair (ns)"

repair_timing_helper {*}[repair_options]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "Timing after repair (ns)"
report_clock_latency
write_def $::env(RESULTS_DIR)/4_cts.def
