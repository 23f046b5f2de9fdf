# After global placement: read-data registers under their SRAM output pins, then the scan chains
# At 8.333 ns the read access leaves no room for a wire or buffer between an SRAM output and the
# register that takes it, and the global placer pulls those registers up to 200 um towards their
# loads. Each register goes beside its own pin, in the first free rows outside the macro's halo,
# and detailed placement makes that legal.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc snap_row {y} {
  set core [[ord::get_db_block] getCoreArea]
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set north [expr {[$box yMin] > $centre_y}]

  # Registers that an output pin drives directly, by the pin's x
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[$inst findITerm CLK] eq "NULL"} continue
      lappend captures [list [lindex [$iterm getAvgXY] 1] $inst]
    }
  }
  if {![llength $captures]} continue

  # Rows outward from the pin edge. A register takes the nearest row whose last register ends
  # before its pin.
  set row_ends {}
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x} {
      incr row
    }
    if {$row == [llength $row_ends]} {
      lappend row_ends 0
    }
    lset row_ends $row [expr {$x + $width}]
    if {$north} {
      set y [snap_row [expr {[$box yMin] - $halo - ($row + 1) * $row_height}]]
    } else {
      set y [snap_row [expr {[$box yMax] + $halo + $row * $row_height + $row_height - 1}]]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "Capture registers: %d beside %s in %d rows" [llength $captures] [$macro getName] [llength $row_ends]]
}
if {!$moved} {
  error "Capture registers: no register found on an SRAM output"
}

source $::env(FLOW_DIR)/scan_stitch.tcl
