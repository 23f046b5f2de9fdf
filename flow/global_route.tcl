# Global routing: capacity by layer, and both modes for the repairs on the routes
source $::env(FLOW_DIR)/modes.tcl

# The placer reads these figures too, so the flat share of fastroute.tcl stands until here.
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

load_modes

# The stock stage repairs timing after this hook. It takes the settings' options too.
if {[llength [repair_options]] && [llength [info commands stock_repair_timing_helper]] == 0} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    stock_repair_timing_helper {*}$args {*}[repair_options]
  }
}
