# Clock trees: clk_core and clk_ring from the tree builder, clk_fmt on a trunk of strong buffers
set block [ord::get_db_block]
set core [$block getCoreArea]
set_dont_use $::env(DONT_USE_CELLS)
set cluster_size $::env(CTS_CLUSTER_SIZE)

proc point {x y} {
  list [expr {round($x)}] [expr {round($y)}]
}

# clk_core and clk_ring
# The SRAM clock pins may come early, which helps their input hold and read paths, but the
# builder spends skew on timing unless it is bounded. The bound leaves room for routing. The
# stock step copies clock inverters out to their loads after this hook, so every tree here is
# built of buffers alone.
set fmt_port [$block findBTerm clk_fmt]
if {$fmt_port eq "NULL" || [$fmt_port getNet] eq "NULL"} {
  error "Clock tree: no net on port clk_fmt"
}
set fmt_net [$fmt_port getNet]
set_cts_config -skip_nets [$fmt_net getName]
# A settings file may name the buffers of these trees. Strong ones alone build a shallower tree.
set tree_buffers {}
if {[info exists ::env(CTS_BUF_LIST)] && [llength $::env(CTS_BUF_LIST)]} {
  set tree_buffers [list -buf_list $::env(CTS_BUF_LIST)]
}
# A settings file may also bound the span of a leaf's cluster.
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend tree_buffers -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $::env(CTS_MAX_SKEW) -no_inverters {*}$tree_buffers

# Band between the macro rows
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
set band_y [expr {($band_top + $band_bottom) / 2}]

# clk_fmt sinks in four groups: each pass-through stage, and the rest, which is the dump
# reader, the dump buffer's read port and the reset synchronizer in the south-east
set width [expr {[$core xMax] - [$core xMin]}]
set groups [dict create west {} middle {} east {} reader {}]
foreach iterm [$fmt_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set name [[$iterm getInst] getName]
  set group reader
  foreach {pattern stage_group} {u_passthrough.stage1_q* west u_passthrough.stage2_q* middle u_passthrough.stage3_q* east} {
    if {[string match $pattern $name]} {
      set group $stage_group
    }
  }
  dict lappend groups $group $iterm
}
dict for {group sinks} $groups {
  if {[llength $sinks] == 0} {
    error "Clock tree: no clk_fmt sink in the $group group"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set leaf_point $group [point [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Trunk of clk_fmt
# The pin is at the east end, but stage 1 is 2.5 mm away at the west edge. The trunk runs from
# the pin to the middle of the band, and from there every tap is reached over about the same
# length: a quarter of the width out to a node, and a quarter on to the tap. Stage 2 hangs on
# the west node, so that its tap is as far from the middle as those at the edges.
set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set quarter [expr {$width / 4}]
set junction [point $middle_x $band_y]
set west_node [point [expr {$middle_x - $quarter}] $band_y]
set east_node [point [expr {$middle_x + $quarter}] $band_y]

# Root: up from the pin beside the dump buffer into the band, then west to the junction
set pin_box [[$fmt_port getBPins] getBBox]
set entry_x [expr {[$core xMax] - [ord::microns_to_dbu 20]}]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set corners [list [point $entry_x $entry_y] [point $entry_x $band_y] $junction]
set root_points [list [lindex $corners 0]]
set travelled 0
set next_stop $spacing
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_stop < $travelled + $length} {
    set share [expr {double($next_stop - $travelled) / $length}]
    lappend root_points [point [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    incr next_stop $spacing
  }
  incr travelled $length
}
lappend root_points $junction

proc trunk_buffer {name xy input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

set net $fmt_net
set index 0
foreach xy $root_points {
  set net [trunk_buffer clk_fmt_root_$index $xy $net]
  incr index
}
set west_net [trunk_buffer clk_fmt_west_node $west_node $net]
set east_net [trunk_buffer clk_fmt_east_node $east_node $net]
set tap_of(west) [trunk_buffer clk_fmt_tap_west [dict get $leaf_point west] $west_net]
set tap_of(middle) [trunk_buffer clk_fmt_tap_middle [dict get $leaf_point middle] $west_net]
set tap_of(east) [trunk_buffer clk_fmt_tap_east [dict get $leaf_point east] $east_net]
set tap_of(reader) [trunk_buffer clk_fmt_tap_reader [dict get $leaf_point reader] $east_net]

dict for {group sinks} $groups {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_of($group)
  }
}
detailed_placement
puts "Clock tree: clk_fmt trunk of [expr {[llength $root_points] + 6}] $::env(CLOCK_TRUNK_BUFFER), [llength $root_points] of them from the pin to the middle of the band"

# Leaf trees of clk_fmt, one under each tap
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $::env(CTS_MAX_SKEW) -no_inverters \
  -clk_nets [lmap group [dict keys $groups] {$tap_of($group) getName}]

# The builder leaves more loads on a tap than the fanout limit allows, so they are shared out
# among buffers of at most that many loads, in order along the longer side of their spread.
foreach group [dict keys $groups] {
  set loads {}
  foreach iterm [$tap_of($group) getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $cluster_size} continue

  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -command [list apply {{along a b} {
    expr {[lindex [$a getAvgXY] $along] - [lindex [$b getAvgXY] $along]}
  }} $along] $loads]
  set count [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $loads [expr {$part * [llength $loads] / $count}] [expr {($part + 1) * [llength $loads] / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [$iterm getAvgXY] 2}]] / [llength $members]}]
    set output [trunk_buffer clk_fmt_split_${group}_$part [list $x $y] $tap_of($group)]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

# Mean clock arrival at the sinks below a net
proc mean_arrival {net} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The leaf trees differ in depth, so the earliest tap gets a buffer in front, one at a time,
# until every tap's mean arrival is within a step of the latest.
# With planned offsets (CLOCK_TAP_OFFSETS, ns at the slow corner, 0 or less, by group) a tap is
# compared with the latest tap's arrival plus its offset instead. That reference is then taken
# from the unpadded taps once, because a pad of about 0.1 ns can overshoot the step, and a moving
# reference would then raise every tap in turn.
set step $::env(CLOCK_TAP_STEP)
set offsets [dict create west 0 middle 0 east 0 reader 0]
set planned [info exists ::env(CLOCK_TAP_OFFSETS)]
if {$planned} {
  dict for {group offset} $::env(CLOCK_TAP_OFFSETS) {
    if {![dict exists $offsets $group] || ![string is double -strict $offset] || $offset > 0} {
      error "Clock tree: CLOCK_TAP_OFFSETS takes offsets of 0 or less for west, middle, east and reader, not $group $offset"
    }
    dict set offsets $group $offset
  }
}
set rounds [expr {$planned ? 30 : 12}]
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  set ahead {}
  foreach group [dict keys $groups] {
    dict set means $group [mean_arrival $tap_of($group)]
    dict set ahead $group [expr {[dict get $means $group] - [dict get $offsets $group]}]
  }
  puts "Clock tree: clk_fmt tap means [dict map {group mean} $means {format %.3f $mean}]"
  set order [lsort -real -stride 2 -index 1 $ahead]
  lassign $order group earliest
  if {!$planned || $round == 0} {
    set reference [lindex $order end]
  }
  if {$reference - $earliest <= $step} break

  # The pad goes between the tap buffer and its leaf tree.
  set tap $tap_of($group)
  set driver [lsearch -inline -not [lmap iterm [$tap getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  set pad_input [odb::dbNet_create $block clk_fmt_pad_${group}_${round}_in]
  $pad_input setSigType CLOCK
  $driver disconnect
  $driver connect $pad_input
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] clk_fmt_pad_${group}_$round]
  $pad setLocation {*}[[$driver getInst] getLocation]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $pad_input
  [$pad findITerm X] connect $tap
}
detailed_placement

# Repairs would size the trunk for load alone and undo the balance.
set_dont_touch [get_cells {clk_fmt_root_* clk_fmt_*_node clk_fmt_tap_* clk_fmt_split_* clk_fmt_pad_*}]
