# After global routing and its repairs
report_scenes "Timing on the global routes (ns)"
write_def $::env(RESULTS_DIR)/5_1_grt.def
