# laypnr checks of a routed layout

# Opens, dead ends, rings and joints, which the rule check does not count
proc wiring_faults {} {
  return [check_wiring]
}
