# Spare-cell list of the routed block
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Clusters as the flow names them. Longer labels are matched first, since one label may begin
# another (a cluster kurtosis beside kurtosis_west).
set units {}
foreach entry $::env(SPARE_CLUSTERS) {
  lassign [split $entry :] unit half
  dict set units [string range $unit 2 end][expr {$half eq "" ? "" : "_$half"}] $unit
}
set labels [lsort -decreasing -command {apply {{a b} {
  expr {[string length $a] - [string length $b]}
}}} [dict keys $units]]

# Spare and tie cells of each cluster
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set found ""
  foreach label $labels {
    if {[string match spare_${label}_* $name]} {
      set found $label
      break
    }
  }
  if {$found eq ""} {
    error "Spare list: $name belongs to no cluster of SPARE_CLUSTERS"
  }
  dict lappend members $found $inst
}

# Clock pin of a flip-flop and the clock port behind it, from the clock that reaches the pin
proc clock_of {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      foreach source [get_property $clock sources] {
        lappend found [list [get_name $pin] [get_full_name $source]]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "Spare list: [$inst getName] is clocked through '$found'"
  }
  return [lindex $found 0]
}

# Clock gates between a flip-flop and its clock port, nearest first. The tree's buffers and
# inverters are passed through, and a gate through its clock input.
proc clock_gates {inst} {
  set net [[$inst findITerm [lindex [clock_of $inst] 0]] getNet]
  set gates {}
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "Spare list: clock net [$net getName] of [$inst getName] has no driver"
    }
    if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "Spare list: the clock of [$inst getName] passes [$driver getName], a [[$driver getMaster] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $gates
}

# Net that a spare's output drives, empty while the output is open. A spare that drives a load has
# been taken into the design by an ECO.
proc load_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return [$net getName]
    }
  }
  return ""
}

# Tie cell and net on each input but the clock. The resizer may have merged a spare tie cell into
# a design tie cell nearby, so the driver is read from the net, whatever its name. A spare in use
# lists only the inputs that are still tied.
proc tied_inputs {inst used} {
  set clock_pin [expr {[[$inst getMaster] isSequential] ? [lindex [clock_of $inst] 0] : ""}]
  set entries {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $clock_pin} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "Spare list: [$inst getName]/$pin is open"
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tie [[$other getInst] getName]
      }
    }
    if {$tie eq "" && $used} continue
    if {$tie eq ""} {
      error "Spare list: [$inst getName]/$pin is on [$net getName], which no tie cell drives"
    }
    lappend entries $pin:[$net getName]:$tie
  }
  return [join [lsort $entries] " "]
}

# DEF names of the orientations
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set rows {}
set used_total 0
foreach label [dict keys $units] {
  if {![dict exists $members $label]} {
    error "Spare list: no cells of cluster $label"
  }
  set domains {}
  foreach inst [dict get $members $label] {
    if {[[$inst getMaster] isSequential]} {
      lappend domains [lindex [clock_of $inst] 1]
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    error "Spare list: cluster $label has flip-flops on '$domains'"
  }
  set used 0
  set named [lmap inst [dict get $members $label] {list [$inst getName] $inst}]
  foreach inst [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}] {
    if {![$inst isPlaced]} {
      error "Spare list: [$inst getName] is not placed"
    }
    set sequential [[$inst getMaster] isSequential]
    set domain [expr {$sequential ? [lindex [clock_of $inst] 1] : $domains}]
    set gates [expr {$sequential ? [join [clock_gates $inst] " "] : ""}]
    set load [expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? "" : [load_net $inst]}]
    if {$load ne ""} {
      incr used
    }
    lassign [$inst getLocation] x y
    lappend rows [join [list [$inst getName] [[$inst getMaster] getName] $label [dict get $units $label] $domain $gates \
      [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
      [dict get $def_orient [$inst getOrient]] [tied_inputs $inst [expr {$load ne ""}]] $load] ,]
  }
  puts [format "Spares: %-14s %-12s %-9s %2d cells, %d in use" $label [dict get $units $label] $domains [llength [dict get $members $label]] $used]
  incr used_total $used
}

set csv [open $::env(SPARE_LIST) w]
puts $csv "instance,master,cluster,unit,domain,clock_gates,x_um,y_um,orientation,tied_inputs,in_use"
puts $csv [join $rows \n]
close $csv
puts "Spares: [llength $rows] rows in $::env(SPARE_LIST), $used_total in use"
