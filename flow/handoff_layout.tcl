# Abstract, netlist and pin order of the routed block
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(HANDOFF_DIR)

# Abstract
# Each layer that the block uses is blocked over the whole die, so the chip routes nothing across
# it and reaches the pins only at the edges.
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Netlist without the fill cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
puts "Left out of the netlist: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $out/$name.v

# Pin order
# Pins along the north and south edges are ordered west to east, and along the east and west
# edges south to north.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "[$bterm getName] has [llength $bpins] pin shapes"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } else {
    error "[$bterm getName] is not on the die edge"
  }
  lappend rows [list [lsearch {north east south west} $edge] $along [$bterm getName] \
    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
}
set csv [open $out/${name}_pins.csv w]
puts $csv "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $csv [join [lrange $row 2 end] ,]
}
close $csv
puts "Pins: [llength $rows]"
