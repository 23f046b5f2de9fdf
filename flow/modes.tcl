# Functional and shift constraints side by side, with the shift mode at every corner of the flow

proc load_modes {} {
  # Port budgets count from the trees once they exist. Naming the first mode drops what the stage
  # read under the unnamed one, so both modes are read afresh.
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner $::env(CORNERS) {
    set libraries $::env([string toupper $corner]_LIB_FILES)
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Options that a settings file adds to the flow's timing repairs (REPAIR_TIMING_ARGS)
proc repair_options {} {
  if {[info exists ::env(REPAIR_TIMING_ARGS)]} {
    return $::env(REPAIR_TIMING_ARGS)
  }
  return {}
}

# Worst and total slack of each scene, in ns
proc report_scenes {title} {
  puts $title
  puts [format "  %-12s %9s %9s %9s %9s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::env(CORNERS) {
    foreach name [list $corner shift_$corner] {
      set scene [sta::find_scene $name]
      set figures {}
      foreach check {max min} {
        lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $check]}] \
          [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $check]}]
      }
      puts [format "  %-12s %9.3f %9.2f %9.3f %9.2f" $name {*}$figures]
    }
  }
}
