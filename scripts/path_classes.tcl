# Worst setup path of each path class at one corner in functional mode, with the clock arrival at
# both ends, and the worst hold path into each SRAM at the same corner (a query, not a check)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CHECK_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_[string map {m40C m55C} $corner].lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

set srams {u_weight_ram u_psum_ram u_sqsum_ram u_acc_ram u_const_ram u_dump_ram}
set port_groups {chan_* channelizer pt_in_* pass-through pt_out_* pass-through m_axis_* stream ring_* ring
  scan_* scan rst_* reset}

proc port_group {name} {
  foreach {pattern group} $::port_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc unit {name} {
  lindex [split $name .] 0
}

# Class of a path from its start and end pins and its clocks
proc path_class {from to launch capture} {
  set from_unit [unit $from]
  set to_unit [unit $to]
  if {[string match *.u_macro/* $from]} {
    return "read $from_unit"
  }
  if {[string match *.u_macro/* $to]} {
    set pin [lindex [split $to /] end]
    if {[string match *ADDR* $pin]} {
      set kind address
    } elseif {[string match *DIN* $pin] || [string match *BM* $pin]} {
      set kind data
    } else {
      set kind enable
    }
    return "$kind into $to_unit"
  }
  if {[string first / $from] < 0} {
    return "input [port_group $from]"
  }
  if {[string first / $to] < 0} {
    return "output [port_group $to]"
  }
  if {$launch ne $capture} {
    return "crossing $launch to $capture"
  }
  if {$from_unit eq "u_canceller" && $to_unit eq "u_kurtosis"} {
    return "canceller to kurtosis"
  }
  return "other $launch"
}

proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  get_full_name $pin
}

# An unclocked start, such as an input held by case analysis, counts as its own group.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  get_name $clock
}

# Worst path of each class over every endpoint of one kind of check
proc worst_by_class {delay} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set from [pin_name [get_property $path startpoint]]
    set to [pin_name [get_property $path endpoint]]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    set class [path_class $from $to $launch $capture]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $from $to]
    }
  }
  if {![dict size $worst]} {
    error "Path classes: no $delay path found"
  }
  return $worst
}

proc clock_arrival {pin} {
  if {[string first / $pin] < 0} {
    return "port"
  }
  set inst [lindex [split $pin /] 0]
  foreach clock_pin {CLK A_CLK B_CLK GATE} {
    set found [get_pins -quiet $inst/$clock_pin]
    if {[llength $found]} {
      return [format %.3f [get_property $found arrival_max_rise]]
    }
  }
  return "-"
}

proc report_classes {title worst} {
  puts "$title"
  puts [format "%-30s %8s %7s %7s  %s" class slack launch capture path]
  foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack from to
    puts [format "%-30s %8.3f %7s %7s  %s -> %s" $class $slack [clock_arrival $from] [clock_arrival $to] $from $to]
  }
  puts ""
}

set setup [worst_by_class max]
report_classes "Setup at $corner, worst path of each class (clock arrival at the launching and capturing pins, ns)" $setup
set hold [worst_by_class min]
report_classes "Hold at $corner, worst path of each class" $hold

# Full reports of the worst read and write path of each SRAM
foreach sram $srams {
  foreach class [list "read $sram" "address into $sram" "data into $sram" "enable into $sram"] {
    if {![dict exists $setup $class]} continue
    lassign [dict get $setup $class] slack from to
    puts "=== setup, $class"
    report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded -fields {cap slew}
  }
}
if {[dict exists $setup "canceller to kurtosis"]} {
  lassign [dict get $setup "canceller to kurtosis"] slack from to
  puts "=== setup, canceller to kurtosis"
  report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded
}
puts "path_classes: done"
