# Pins by side and order, in the spans that the macro rows leave open
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# Open spans, found from the placed macros
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_top [$core yMax]
set band_bottom [$core yMin]
set north_boxes {}
set south_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $centre_y} {
    set band_top [expr {min($band_top, [$box yMin])}]
    lappend north_boxes [list [$box xMin] [$box xMax]]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    lappend south_boxes [list [$box xMin] [$box xMax]]
  }
}

# The widest stretch of a macro row's edge that no macro covers, the first of equals
proc widest_span {boxes low high} {
  set best [list $low $low]
  set from $low
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box xl xh
    if {$xl - $from > [lindex $best 1] - [lindex $best 0]} {
      set best [list $from $xl]
    }
    set from [expr {max($from, $xh)}]
  }
  if {$high - $from > [lindex $best 1] - [lindex $best 0]} {
    set best [list $from $high]
  }
  return $best
}
lassign [widest_span $north_boxes [$core xMin] [$core xMax]] north_low north_high
lassign [widest_span $south_boxes [$core xMin] [$core xMax]] south_low south_high

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the ports evenly over a stretch of one edge, the first at the low end.
proc place_side {ports side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [expr {$side in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
  set step [expr {($to - $from) / double([llength $ports])}]
  set at [expr {$from + $step / 2}]
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "Pins: no port $port"
    }
    switch $side {
      west  { set xy [list [$die xMin] $at] }
      east  { set xy [list [$die xMax] $at] }
      north { set xy [list $at [$die yMax]] }
      south { set xy [list $at [$die yMin]] }
    }
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [lmap value $xy {ord::dbu_to_microns [expr {round($value)}]}]
    set at [expr {$at + $step}]
  }
}

# Pass-through straight across the band, bit 0 southmost on both edges. The stream and its clock
# sit on the east edge below the band, beside the dump buffer, or where the settings put them in
# the band, south of the pass-through at the same pitch.
set band_low [expr {$band_bottom + $halo}]
set band_high [expr {$band_top - $halo}]
set stream [concat [bus m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready clk_fmt]
set in_band [expr {[info exists ::env(STREAM_PINS_IN_BAND)] && $::env(STREAM_PINS_IN_BAND)}]
set pass_low $band_low
if {$in_band} {
  set pass_low [expr {$band_low + ($band_high - $band_low) * [llength $stream] / double([llength $stream] + 129)}]
}
place_side [bus pt_in_data 129] west $pass_low $band_high
place_side [bus pt_out_data 129] east $pass_low $band_high
if {$in_band} {
  place_side $stream east $band_low $pass_low
} else {
  place_side $stream east [expr {[$core yMin] + $halo}] [expr {$band_bottom - $halo}]
}

# Channelizer, core clock and core reset in the widest open span of the north edge
set chan [concat chan_valid chan_first [bus chan_i_re 12] [bus chan_i_im 12] [bus chan_q_re 12] \
  [bus chan_q_im 12] [bus chan_r_re 12] [bus chan_r_im 12]]
place_side [concat $chan rst_core_n clk_core] north [expr {$north_low + $halo}] [expr {$north_high - $halo}]

# Ring, scan, ring clock and the other resets in the widest open span of the south edge
set ring [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set scan [concat scan_en [bus scan_in 12] [bus scan_out 12]]
place_side [concat $ring clk_ring rst_ring_n rst_fmt_n $scan] south [expr {$south_low + $halo}] [expr {$south_high - $halo}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "Pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
