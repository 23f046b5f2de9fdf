# Spare cells of a frozen layout, and the routing of the nets that an ECO changes, for the ECO
# scripts in this folder. The script that sources this names its ECO in eco_name.
set block [ord::get_db_block]
read_db $::env(ECO_FROM)
set block [ord::get_db_block]
set work $::env(ECO_WORK)
file mkdir $work

proc fail {message} {
  puts "$::eco_name: FAIL, $message"
  exit 1
}

# Spare list of the frozen layout: instance, master, cluster and unit
set spares {}
set file [open $::env(SPARE_LIST)]
gets $file header
if {![string match "instance,master,cluster,unit,*" $header]} {
  fail "$::env(SPARE_LIST) does not begin with the spare list's header"
}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name master cluster
  dict set spares $name [list $master $cluster]
}
close $file

# A spare cell of the list, by cluster, master and number. It must still be unused: output
# open and inputs on its cluster's tie nets.
set used {}
proc spare {cluster master number} {
  set name spare_${cluster}_${master}_$number
  if {![dict exists $::spares $name]} {
    fail "$name is not in the spare list"
  }
  lassign [dict get $::spares $name] listed_master listed_cluster
  if {$listed_master ne "sg13g2_$master" || $listed_cluster ne $cluster} {
    fail "$name is listed as $listed_master in cluster $listed_cluster"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_$master"} {
    fail "$name is not in the layout as sg13g2_$master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      fail "$name drives [$net getName] already"
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL"
        && ![string match spare_${cluster}_* [$net getName]]} {
      fail "$name/[[$iterm getMTerm] getName] is on [$net getName], not a tie net of its cluster"
    }
  }
  $inst setDoNotTouch 0
  lappend ::used $name
  return $inst
}

# Registers keep their RTL names, with the brackets escaped in the database
proc register {name} {
  set key [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "${key}\$_" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driving cell"
}

# A net found from a register pin by the gates that drive it, each hop a master and the input
# pin to go on from. A hop of another master stops the script, as the frozen layout is known.
proc tap {name pin args} {
  set net [net_of [register $name] $pin]
  foreach hop $args {
    lassign $hop master input
    set gate [driver_of $net]
    if {[[$gate getMaster] getName] ne "sg13g2_$master"} {
      fail "tap from $name/$pin: [$gate getName] is [[$gate getMaster] getName], not sg13g2_$master"
    }
    set net [net_of $gate $input]
  }
  return $net
}

# The gate that a hop path reaches, for moving one of its inputs
proc tap_gate {name pin args} {
  set gate [register $name]
  set next $pin
  foreach hop $args {
    lassign $hop master input
    set gate [driver_of [net_of $gate $next]]
    if {[[$gate getMaster] getName] ne "sg13g2_$master"} {
      fail "gate from $name/$pin: [$gate getName] is [[$gate getMaster] getName], not sg13g2_$master"
    }
    set next $input
  }
  return $gate
}

# Connections as they stand, to find afterwards every net whose pins changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

proc connect {inst pin net} {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name is in the layout already"
  }
  return [odb::dbNet_create $::block $name]
}

proc output {inst name} {
  set net [new_net $name]
  connect $inst [expr {[string match *sdfrbpq* [[$inst getMaster] getName]] ? "Q" : \
    ([string match *mux2* [[$inst getMaster] getName]] || [string match *buf* [[$inst getMaster] getName]] ? "X" : "Y")}] $net
  return $net
}

# Placement distance and the library's fanout limit of 8, which holds for every net that an ECO
# adds a pin to
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set max_fanout 8
proc has_room {net} {
  return [expr {[llength [$net getITerms]] - 1 < $::max_fanout}]
}

proc finish_eco {} {
  global block work used pins_before
  # Nets whose pins changed are routed again. A net that lost a pin loses its wires, which would
  # otherwise reach the pin on its new net. A net that only gained pins keeps its wires and gets a
  # branch to each new pin.
  set touched {}
  set taken_up 0
  set file [open $work/touched_nets.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {[info exists pins_before($name)] && $pins_before($name) eq $pins} continue
    lappend touched $net
    set lost 0
    if {[info exists pins_before($name)]} {
      foreach pin $pins_before($name) {
        if {[lsearch -exact $pins $pin] < 0} {
          set lost 1
        }
      }
    }
    set wire [$net getWire]
    if {$lost && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken_up
    }
    puts $file "$name [expr {[info exists pins_before($name)] ? ($lost ? "rerouted" : "branched") : "new"}]"
  }
  close $file
  foreach name $used {
    [$block findInst $name] setDoNotTouch 1
  }
  puts "$::eco_name: [llength $used] spare cells used, [llength $touched] nets routed again, $taken_up of them from the start"

  global_route -end_incremental
  detailed_route -output_drc $work/route_drc.rpt -verbose 1

  # Rule violations, antennas and wiring faults of the whole layout
  source $::env(LAYOUT_TOOL_CHECKS)
  set drc_report $work/drc.rpt
  drt::check_drc -output_file $drc_report
  set file [open $drc_report]
  set text [read $file]
  close $file
  set drc_count [regexp -all -line {^\s*violation type:} $text]
  if {$drc_count == 0 && [string trim $text] ne ""} {
    fail "$drc_report is not empty, but no violation in it could be read"
  }
  set antenna_count [check_antennas]
  set wiring_count [wiring_faults]
  puts "$::eco_name routing: $drc_count rule violations, $antenna_count antenna violations, $wiring_count wiring faults"
  if {$drc_count > 0 || $antenna_count > 0 || $wiring_count > 0} {
    write_db $work/failed.odb
    fail "routing left faults (database in $work/failed.odb)"
  }

  set file [open $work/spares_used.txt w]
  puts $file [join $used \n]
  close $file
  write_db $::env(ECO_OUT)
  puts "$::eco_name: pass"
}
