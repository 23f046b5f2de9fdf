# Reads the spare-cell list back against the handed-off DEF and the planned clusters
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set list_file $::env(SPARE_LIST)

# Planned clusters and cells
set units {}
foreach entry $::env(SPARE_CLUSTERS) {
  lassign [split $entry :] unit half
  dict set units [string range $unit 2 end][expr {$half eq "" ? "" : "_$half"}] $unit
}
set planned $::env(SPARE_CELLS)

# Every line is parsed whole. A line that does not fit the columns stops the check, so a list
# that was cut or edited by hand is never half read.
set faults {}
set rows {}
set csv [open $list_file]
set lines [split [string trimright [read $csv] \n] \n]
close $csv
set header "instance,master,cluster,unit,domain,clock_gates,x_um,y_um,orientation,tied_inputs,in_use"
if {[lindex $lines 0] ne $header} {
  error "$list_file: header is '[lindex $lines 0]'"
}
set name_pattern {[^,\s:]+}
set number_pattern {-?\d+\.\d{3}}
set line_pattern "^($name_pattern),($name_pattern),($name_pattern),($name_pattern),($name_pattern),((?:$name_pattern)(?: $name_pattern)*)?,($number_pattern),($number_pattern),(N|S|E|W|FN|FS|FE|FW),((?:\\w+:$name_pattern:$name_pattern)(?: \\w+:$name_pattern:$name_pattern)*)?,($name_pattern)?\$"
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp $line_pattern $line -> instance master cluster unit domain gates x y orientation tied load]} {
    error "$list_file:$number: unparsed line '$line'"
  }
  if {[dict exists $rows $instance]} {
    error "$list_file:$number: $instance listed twice"
  }
  dict set rows $instance [dict create master $master cluster $cluster unit $unit domain $domain gates $gates \
    x $x y $y orientation $orientation tied $tied load $load]
}
puts "Spare list: [dict size $rows] rows"

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc clock_gates {pin} {
  set gates {}
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return $gates
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $pin] != 1} {
        error "a clock passes [get_full_name $cell], a [get_property $cell ref_name]"
      }
    }
  }
}

# Each row against the layout
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set cells {}
set domains {}
set used {}
dict for {instance row} $rows {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    lappend faults "$instance is not in the layout"
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set place [list [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
    [dict get $def_orient [$inst getOrient]]]
  if {$master ne [dict get $row master]} {
    lappend faults "$instance is a $master, listed as [dict get $row master]"
  }
  if {![$inst isPlaced] || $place ne [list [dict get $row x] [dict get $row y] [dict get $row orientation]]} {
    lappend faults "$instance is at $place, listed at [dict get $row x] [dict get $row y] [dict get $row orientation]"
  }
  set cluster [dict get $row cluster]
  if {![dict exists $units $cluster] || [dict get $units $cluster] ne [dict get $row unit]} {
    lappend faults "$instance is in cluster $cluster of unit [dict get $row unit], which the plan does not have"
    continue
  }
  if {![string match spare_${cluster}_* $instance]} {
    lappend faults "$instance is not named after its cluster $cluster"
  }
  dict lappend domains $cluster [dict get $row domain]

  # Clock ports that reach the inputs, found afresh from the constraints
  set clocked {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      foreach source [get_property $clock sources] {
        dict lappend clocked [get_name $pin] [get_full_name $source]
      }
    }
  }
  set sequential [[$inst getMaster] isSequential]
  if {$sequential && ([dict size $clocked] != 1 || [lsort -unique [dict values $clocked]] ne [dict get $row domain])} {
    lappend faults "$instance is clocked through '$clocked', listed in [dict get $row domain]"
  }

  # Clock gates back from the clock pin to the port
  set gates {}
  dict for {pin sources} $clocked {
    set gates [clock_gates [get_pins $instance/$pin]]
  }
  set listed_gates [expr {[dict get $row gates] eq "" ? {} : [split [dict get $row gates] " "]}]
  if {[lsort $gates] ne [lsort $listed_gates]} {
    lappend faults "$instance has clock gates '$gates', listed as '$listed_gates'"
  }

  # Ties: every input but a flip-flop's clock is listed, on its net, which the listed tie cell drives
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  set listed {}
  foreach entry [expr {[dict get $row tied] eq "" ? {} : [split [dict get $row tied] " "]}] {
    lassign [split $entry :] pin net_name tie_name
    lappend listed $pin
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set level [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      lappend faults "$instance/$pin is not on $net_name"
    } elseif {[driver $net] ne $tie_name} {
      lappend faults "$instance/$pin: $net_name is driven by '[driver $net]', listed as $tie_name"
    } elseif {[[[$block findInst $tie_name] getMaster] getName] ne $level} {
      lappend faults "$instance/$pin: $tie_name is no $level"
    }
  }
  set untied {}
  foreach pin $inputs {
    if {$pin ni $listed} {
      lappend untied $pin
    }
  }
  set tie_cell [string match sg13g2_tie* $master]
  set load [dict get $row load]
  if {$tie_cell && [llength $listed]} {
    lappend faults "$instance is a tie cell with tied inputs"
  } elseif {!$tie_cell && $load eq "" && [lsort $untied] ne [lsort [dict keys $clocked]]} {
    lappend faults "$instance has inputs [lsort $untied] off the list and clocks on '[dict keys $clocked]', but is not in use"
  } elseif {!$tie_cell && $load ne ""} {
    foreach pin $untied {
      if {[dict exists $clocked $pin]} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend faults "$instance/$pin is open"
      } elseif {[string match sg13g2_tie* [driver_master $net]]} {
        lappend faults "$instance/$pin is tied on [$net getName], but not listed"
      }
    }
  }

  # In use: the listed net is the one on the output and has a load, or else the output is open
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set drives [expr {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1}]
  if {$tie_cell && $load ne ""} {
    lappend faults "$instance is a tie cell listed in use on $load"
  } elseif {!$tie_cell && $load ne "" && (!$drives || [$output getName] ne $load)} {
    lappend faults "$instance is listed in use on $load, but its output [expr {$drives ? "drives [$output getName]" : "drives nothing"}]"
  } elseif {!$tie_cell && $load eq "" && $drives} {
    lappend faults "$instance drives [$output getName], but is not listed in use"
  }
  if {$load ne ""} {
    dict incr used $cluster
  }
  if {!$tie_cell} {
    dict incr cells "$cluster $master"
  }
}

# Every spare of the layout is listed
set unlisted {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $rows [$inst getName]]} {
    lappend unlisted [$inst getName]
  }
}
if {[llength $unlisted]} {
  lappend faults "[llength $unlisted] spare cells of the layout are not listed, such as [lindex $unlisted 0]"
}

# Cells of each cluster against the plan, and one domain a cluster
puts [format "%-14s %-14s %-9s %6s %8s %7s" cluster unit domain cells planned "in use"]
dict for {cluster unit} $units {
  set count 0
  foreach {master wanted} $planned {
    set have [expr {[dict exists $cells "$cluster $master"] ? [dict get $cells "$cluster $master"] : 0}]
    incr count $have
    if {$have != $wanted} {
      lappend faults "cluster $cluster has $have $master, $wanted planned"
    }
  }
  set domain [expr {[dict exists $domains $cluster] ? [lsort -unique [dict get $domains $cluster]] : "none"}]
  if {[llength $domain] != 1 || $domain eq "none"} {
    lappend faults "cluster $cluster is in domains '$domain'"
  }
  puts [format "%-14s %-14s %-9s %6d %8d %7d" $cluster $unit $domain $count [tcl::mathop::+ {*}[dict values $planned]] \
    [expr {[dict exists $used $cluster] ? [dict get $used $cluster] : 0}]]
}
dict for {key count} $cells {
  if {[lindex $key 1] ni [dict keys $planned]} {
    lappend faults "cluster [lindex $key 0] has $count [lindex $key 1], none planned"
  }
}

foreach fault $faults {
  puts "Error: $fault"
}
if {[llength $faults]} {
  error "the spare list and the layout differ in [llength $faults] places"
}
puts "pass: spare list read back, [dict size $rows] rows in [dict size $units] clusters, [tcl::mathop::+ 0 {*}[dict values $used]] in use"
