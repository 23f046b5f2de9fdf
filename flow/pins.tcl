# Pins by side and order, in the spans that the macro rows leave open
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# Open spans, found from the placed macros
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_west [$core xMax]
set band_top [$core yMax]
set band_bottom [$core yMin]
set south_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $centre_y} {
    set north_west [expr {min($north_west, [$box xMin])}]
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set south_east [expr {max($south_east, [$box xMax])}]
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}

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

# Pass-through straight across the band, bit 0 southmost on both edges
set band_low [expr {$band_bottom + $halo}]
set band_high [expr {$band_top - $halo}]
place_side [bus pt_in_data 129] west $band_low $band_high
place_side [bus pt_out_data 129] east $band_low $band_high

# Stream and its clock on the east edge below the band, beside the dump buffer
place_side [concat [bus m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready clk_fmt] east \
  [expr {[$core yMin] + $halo}] [expr {$band_bottom - $halo}]

# Channelizer, core clock and core reset in the north-west pin gap
set chan [concat chan_valid chan_first [bus chan_i_re 12] [bus chan_i_im 12] [bus chan_q_re 12] \
  [bus chan_q_im 12] [bus chan_r_re 12] [bus chan_r_im 12]]
place_side [concat $chan rst_core_n clk_core] north [expr {[$core xMin] + $halo}] [expr {$north_west - $halo}]

# Ring, scan, ring clock and the other resets in the south-east span
set ring [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set scan [concat scan_en [bus scan_in 12] [bus scan_out 12]]
place_side [concat $ring clk_ring rst_ring_n rst_fmt_n $scan] south [expr {$south_east + $halo}] [expr {[$core xMax] - $halo}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "Pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
