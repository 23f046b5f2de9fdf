# Global-routing usage by layer over the band, from the route guides of a global-routed database.
# LAYOUT_DB names it, ROUTE_LAYER_ADJUSTMENTS gives the capacity held back on each layer.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "Routing usage: $::env(LAYOUT_DB) has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layers {Metal2 Metal3 Metal4 Metal5}
if {[llength $::env(ROUTE_LAYER_ADJUSTMENTS)] == 0} {
  error "Routing usage: no layer adjustments given"
}
array set held {}
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set held($layer) $share
}

# Band between the macro rows, in whole gcells
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_top [$core yMax]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $centre_y} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set band_low [expr {($band_bottom + $step_y - 1) / $step_y}]
set band_high [expr {$band_top / $step_y - 1}]
set band_left [expr {([$core xMin] + $step_x - 1) / $step_x}]
set band_right [expr {[$core xMax] / $step_x - 1}]

# Tracks that cross one gcell edge, less what the adjustment holds back
proc edge_capacity {layer} {
  set tech_layer [[ord::get_db] getTech]
  set tech_layer [$tech_layer findLayer $layer]
  set pitch [$tech_layer getPitch]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set span $::step_y
    set pitch [ord::microns_to_dbu 0.42]
  } else {
    set span $::step_x
    set pitch [ord::microns_to_dbu 0.48]
  }
  set share [expr {[info exists ::held($layer)] ? $::held($layer) : 0.0}]
  return [expr {int($span / $pitch) * (1.0 - $share)}]
}

# Demand: each net that runs from one gcell to the next on a layer, in the layer's direction
array set demand {}
set guide_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  array unset cells
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    incr guide_count
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $step_x}]} {$x * $step_x < [$box xMax]} {incr x} {
      for {set y [expr {[$box yMin] / $step_y}]} {$y * $step_y < [$box yMax]} {incr y} {
        set cells($layer,$x,$y) 1
      }
    }
  }
  foreach key [array names cells] {
    lassign [split $key ,] layer x y
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set next "$layer,[expr {$x + 1}],$y"
    } else {
      set next "$layer,$x,[expr {$y + 1}]"
    }
    if {[info exists cells($next)]} {
      if {[info exists demand($key)]} {
        incr demand($key)
      } else {
        set demand($key) 1
      }
    }
  }
}
if {$guide_count == 0} {
  error "Routing usage: no route guides in $::env(LAYOUT_DB)"
}

# Usage of each layer over the band, and its fullest gcells
puts [format "Band: y %.1f-%.1f um, gcells %d-%d by %d-%d of %.1f um" [ord::dbu_to_microns $band_bottom] \
  [ord::dbu_to_microns $band_top] $band_left $band_right $band_low $band_high [ord::dbu_to_microns $step_x]]
puts [format "%-8s %10s %10s %8s %8s" layer capacity demand usage fullest]
set fullest {}
set all_capacity 0.0
set all_demand 0
foreach layer $layers {
  set capacity [edge_capacity $layer]
  set sum 0
  set top 0
  for {set x $band_left} {$x <= $band_right} {incr x} {
    for {set y $band_low} {$y <= $band_high} {incr y} {
      set used [expr {[info exists demand($layer,$x,$y)] ? $demand($layer,$x,$y) : 0}]
      incr sum $used
      set top [expr {max($top, $used)}]
      lappend fullest [list [expr {$used / $capacity}] $layer $x $y $used]
    }
  }
  set gcells [expr {($band_right - $band_left + 1) * ($band_high - $band_low + 1)}]
  set all_capacity [expr {$all_capacity + $gcells * $capacity}]
  incr all_demand $sum
  puts [format "%-8s %10.0f %10d %7.1f%% %4d/%.1f" $layer [expr {$gcells * $capacity}] $sum \
    [expr {100.0 * $sum / ($gcells * $capacity)}] $top $capacity]
}
puts [format "%-8s %10.0f %10d %7.1f%%" all $all_capacity $all_demand [expr {100.0 * $all_demand / $all_capacity}]]
puts "Fullest gcells of the band:"
foreach entry [lrange [lsort -real -decreasing -index 0 $fullest] 0 9] {
  lassign $entry ratio layer x y used
  puts [format "  %-7s at (%.1f, %.1f) um: %d nets, %.0f%% of its capacity" $layer \
    [ord::dbu_to_microns [expr {$x * $step_x}]] [ord::dbu_to_microns [expr {$y * $step_y}]] $used [expr {100.0 * $ratio}]]
}
