# Spare cells beside each unit, after global placement and before legalization
set block [ord::get_db_block]
set db [ord::get_db]
set ::tie_fanout 8

# Clock port behind a net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[[$input getMTerm] getName] in {A CLK}} {
          set source [$input getNet]
        }
      }
    }
    if {$source eq "NULL"} break
    set net $source
  }
  error "Spares: no clock port behind net [$net getName]"
}

# Clock gates whose outputs take no spare flip-flop (SPARE_CLOCK_GATES_SKIPPED)
set ::skipped_gates [expr {[info exists ::env(SPARE_CLOCK_GATES_SKIPPED)] ? $::env(SPARE_CLOCK_GATES_SKIPPED) : ""}]

proc skipped_clock {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach gate $::skipped_gates {
      if {[string match $gate.* [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Cells of one cluster, by master
set cluster_cells {}
foreach {master count} $::env(SPARE_CELLS) {
  if {[$db findMaster $master] eq "NULL"} {
    error "Spares: no master $master"
  }
  dict set cluster_cells $master $count
}

# Registers of each unit, found by name. A unit given as NAME:west or NAME:east is split at the
# median x of its registers, so that a large unit gets a cluster in each half.
set clusters {}
foreach entry $::env(SPARE_CLUSTERS) {
  lassign [split $entry :] unit half
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {![string match $unit.* [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend flops $inst
  }
  if {[llength $flops] == 0} {
    error "Spares: no registers found for unit $unit"
  }
  if {$half ne ""} {
    set middle [median [lmap flop $flops {lindex [$flop getLocation] 0}]]
    set kept {}
    foreach flop $flops {
      if {($half eq "west") == ([lindex [$flop getLocation] 0] < $middle)} {
        lappend kept $flop
      }
    }
    set flops $kept
  }
  set label [string range $unit 2 end][expr {$half eq "" ? "" : "_$half"}]

  # The unit's clock nets, most registers first. The spare flip-flops take them in turn, so that a
  # unit with a gated stage has a spare on its main clock as well.
  set clock_count {}
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock ne "NULL" && ![skipped_clock $clock]} {
      dict incr clock_count [$clock getName]
    }
  }
  set clock_nets [lmap {name count} [lsort -integer -decreasing -stride 2 -index 1 $clock_count] {$block findNet $name}]
  dict set clusters $label [dict create unit $unit clocks $clock_nets \
    x [median [lmap flop $flops {lindex [$flop getLocation] 0}]] \
    y [median [lmap flop $flops {lindex [$flop getLocation] 1}]]]
}

# Tie nets of a cluster, each shared by at most the fanout limit of inputs
proc tie_input {label level iterm} {
  set key $label,$level
  if {![info exists ::tie_state($key)] || [lindex $::tie_state($key) 1] >= $::tie_fanout} {
    set index [expr {[info exists ::tie_state($key)] ? [lindex $::tie_state($key) 2] + 1 : 0}]
    set block [ord::get_db_block]
    set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${label}_[string range $master 7 end]_$index]
    set net [odb::dbNet_create $block spare_${label}_[expr {$level ? "high" : "low"}]_$index]
    [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    set ::tie_state($key) [list $net 0 $index $tie]
    lappend ::placed_cells($label) $tie
    incr ::tie_count($label)
  }
  lassign $::tie_state($key) net used index tie
  $iterm connect $net
  set ::tie_state($key) [list $net [expr {$used + 1}] $index $tie]
}

# Each cluster: flip-flops on the unit's clock with reset held inactive, gates with every input
# tied low, and every output open
set total 0
dict for {label cluster} $clusters {
  set ::placed_cells($label) {}
  set ::tie_count($label) 0
  dict for {master count} $cluster_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${label}_[string range $master 7 end]_$index]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        switch [$mterm getName] {
          CLK {
            set clocks [dict get $cluster clocks]
            $iterm connect [lindex $clocks [expr {$index % [llength $clocks]}]]
          }
          RESET_B {tie_input $label 1 $iterm}
          default {tie_input $label 0 $iterm}
        }
      }
      lappend ::placed_cells($label) $inst
      incr total
    }
  }

  # The resizer would merge the tie cells with the design's own, so each cluster's gates, tie
  # cells and tie nets are kept as they are. The flip-flops stay free for the clock tree builder.
  foreach inst $::placed_cells($label) {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }

  # A block of four columns around the unit's middle; legalization settles it.
  set step_x [ord::microns_to_dbu 6]
  set step_y [ord::microns_to_dbu 3.78]
  set cells $::placed_cells($label)
  set rows [expr {([llength $cells] + 3) / 4}]
  set index 0
  foreach inst $cells {
    set x [expr {[dict get $cluster x] + ($index % 4 - 2) * $step_x}]
    set y [expr {[dict get $cluster y] + ($index / 4 - $rows / 2) * $step_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  set first_clocks {}
  foreach inst $cells {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ni $first_clocks} {
      lappend first_clocks [$clock getNet]
    }
  }
  puts [format "Spares: %-16s %2d cells and %d tie cells at (%.0f, %.0f) um, clock nets %s of %s" $label \
    [expr {[llength $cells] - $::tie_count($label)}] $::tie_count($label) [ord::dbu_to_microns [dict get $cluster x]] [ord::dbu_to_microns [dict get $cluster y]] \
    [join [lmap net $first_clocks {$net getName}] ", "] [clock_port [lindex $first_clocks 0]]]
}
global_connect
puts "Spares: $total spare cells in [dict size $clusters] clusters"
