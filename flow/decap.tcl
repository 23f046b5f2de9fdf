# Decoupling cells in the free sites, after the last repair and before detailed routing
set block [ord::get_db_block]
set db [ord::get_db]
set target_ff [expr {$::env(DECAP_TARGET_PF) * 1000.0}]
set radius [ord::microns_to_dbu $::env(DECAP_CLOCK_RADIUS)]
set bin [ord::microns_to_dbu $::env(DECAP_BIN)]

# Decap masters, widest first, with their capacitance in fF
set decaps {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Decap: no master $name"
  }
  lappend decaps [list $master $capacitance]
}
set decaps [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $decaps]

# Occupied spans on each row height: cells, macros and placement blockages. Rows that a macro
# splits share one height.
set spans {}
set row_height {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set spans $y {}
  dict set row_height $y [[$row getSite] getHeight]
}
proc occupy {box} {
  upvar spans spans row_height row_height
  dict for {y height} $row_height {
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
}
set clock_cells {}
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    occupy $box
    continue
  }
  if {![dict exists $spans [$box yMin]]} {
    error "Decap: [$inst getName] does not sit on a row"
  }
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  if {[$master getType] ne "CORE_SPACER"} {
    dict incr cell_area [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] [expr {[$box dx] * [$box dy]}]
  }

  # Cells that drive a clock net: tree buffers and clock gates
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  occupy [$blockage getBBox]
}
if {[llength $clock_cells] == 0} {
  error "Decap: no cell drives a clock net"
}

# After a repair the timing ECO hands over the decap cells it took away. Each goes back to its own
# sites where these are still free, so that only the cells around a change move.
set capacitance_of {}
foreach decap $decaps {
  dict set capacitance_of [[lindex $decap 0] getName] [lindex $decap 1]
}
set restored 0
set restored_ff 0.0
if {[info exists ::decap_before]} {
  foreach record $::decap_before {
    lassign $record name master_name x y orient
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    if {![dict exists $spans $y]} continue
    set free 1
    foreach span [dict get $spans $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend spans $y [list $x $x_end]
    set restored_ff [expr {$restored_ff + [dict get $capacitance_of $master_name]}]
    incr restored
  }
  puts "Decap: $restored of [llength $::decap_before] cells back on their own sites"
}

# Clock cells by bin, for the search of the nearest one
set clock_bins {}
foreach point $clock_cells {
  dict lappend clock_bins [expr {[lindex $point 0] / $radius}],[expr {[lindex $point 1] / $radius}] $point
}
proc near_clock {x y} {
  upvar clock_bins clock_bins radius radius
  set bin_x [expr {$x / $radius}]
  set bin_y [expr {$y / $radius}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![dict exists $clock_bins $key]} continue
      foreach point [dict get $clock_bins $key] {
        if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} {
          return 1
        }
      }
    }
  }
  return 0
}

# Free slots: each gap of a row is filled from the west with the widest decap that fits. The
# sites left over go to the fill cells after routing.
set slots {}
set row_area {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_start y
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set row_end [expr {$row_start + [$row getSiteCount] * $site}]
  for {set column [expr {$row_start / $bin}]} {$column * $bin < $row_end} {incr column} {
    set overlap [expr {min(($column + 1) * $bin, $row_end) - max($column * $bin, $row_start)}]
    dict incr row_area $column,[expr {$y / $bin}] [expr {$overlap * $height}]
  }
  set cursor $row_start
  foreach span [concat [lsort -integer -index 0 [dict get $spans $y]] [list [list $row_end $row_end]]] {
    lassign $span span_start span_end
    set gap_start [expr {$row_start + (($cursor - $row_start + $site - 1) / $site) * $site}]
    set gap_end [expr {min($span_start, $row_end)}]
    while {1} {
      set fitted ""
      foreach decap $decaps {
        if {$gap_start + [[lindex $decap 0] getWidth] <= $gap_end} {
          set fitted $decap
          break
        }
      }
      if {$fitted eq ""} break
      set width [[lindex $fitted 0] getWidth]
      lappend slots [list $gap_start $y $row {*}$fitted [near_clock [expr {$gap_start + $width / 2}] [expr {$y + $height / 2}]]]
      incr gap_start $width
    }
    set cursor [expr {max($cursor, $span_end)}]
  }
}

# Densest bins: the top share of the bins that hold rows, by cell area over row area
set densities {}
dict for {key area} $row_area {
  set cells [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
  dict set density $key [expr {double($cells) / $area}]
  lappend densities [dict get $density $key]
}
set densities [lsort -real -decreasing $densities]
set dense_floor [lindex $densities [expr {int([llength $densities] * $::env(DECAP_DENSE_SHARE))}]]

# Order: beside clock cells, then in the densest bins, then spread evenly over the rest
set near {}
set dense {}
set rest {}
foreach slot $slots {
  lassign $slot x y row master capacitance clock
  if {$clock} {
    lappend near [lreplace $slot 5 5 clock]
  } elseif {[dict get $density [expr {$x / $bin}],[expr {$y / $bin}]] >= $dense_floor} {
    lappend dense [lreplace $slot 5 5 dense]
  } else {
    lappend rest [lreplace $slot 5 5 spread]
  }
}
set sum_ff 0.0
foreach slot [concat $near $dense] {
  set sum_ff [expr {$sum_ff + [lindex $slot 4]}]
}
set chosen [concat $near $dense]
if {$sum_ff < $target_ff && [llength $rest] > 0} {
  set rest_ff 0.0
  foreach slot $rest {
    set rest_ff [expr {$rest_ff + [lindex $slot 4]}]
  }
  # A few more than needed, so that rounding cannot leave the target short
  set share [expr {min(1.0, 1.05 * ($target_ff - $sum_ff) / $rest_ff)}]
  set owed 0.0
  foreach slot $rest {
    set owed [expr {$owed + $share}]
    if {$owed >= 1.0} {
      lappend chosen $slot
      set owed [expr {$owed - 1.0}]
    }
  }
}

# Placement, stopping at the target
set placed_ff $restored_ff
set counts {}
set index 0
set added 0
foreach slot $chosen {
  if {$placed_ff >= $target_ff} break
  lassign $slot x y row master capacitance class
  while {[$block findInst decap_$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master decap_$index]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set placed_ff [expr {$placed_ff + $capacitance}]
  dict incr counts "[$master getName] $class"
  incr added
}
global_connect
check_placement -verbose

dict for {key count} $counts {
  puts "Decap: $count $key"
}
puts [format "Decap: %d cells, %.0f pF (target %.0f pF), %d free slots, %d beside clock cells, %d in dense bins (%.2f and over)" \
  [expr {$restored + $added}] [expr {$placed_ff / 1000}] [expr {$target_ff / 1000}] [llength $slots] [llength $near] [llength $dense] $dense_floor]
if {$placed_ff < $target_ff} {
  error "Decap: only [format %.0f [expr {$placed_ff / 1000}]] pF of the target fit"
}
