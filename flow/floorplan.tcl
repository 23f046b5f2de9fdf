# Utilization of the netlist in the frozen outline
source $::env(FLOW_DIR)/checks.tcl
check_constraints

set block [ord::get_db_block]
set die_area [lmap value $::env(DIE_AREA) {expr {double($value)}}]
set core_area [lmap value $::env(CORE_AREA) {expr {double($value)}}]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Cell and macro area, with the growth that the scan swap will bring
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set excluded [lsearch -exact [lmap pattern $::env(SCAN_EXCLUDE) {string match $pattern $name}] 1]
  if {[regexp {^sg13g2_dfrbp} [$master getName]] && $excluded < 0} {
    set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

set used [expr {$cell_area + $scan_growth + $macro_area}]
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um (fixed)" \
  [lindex $die_area 2] [lindex $die_area 3] $core_width $core_height]
puts [format "Floorplan: cells %.0f um2 (scan adds %.0f), macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "Floorplan: utilization %.1f%%, target %.0f%% +- %.0f" [expr {100.0 * $utilization}] \
  [expr {100.0 * $::env(CORE_UTILIZATION_TARGET)}] [expr {100.0 * $::env(CORE_UTILIZATION_MARGIN)}]]

# A netlist that has grown past the margin no longer fits the outline that the chip has placed.
if {$utilization > $::env(CORE_UTILIZATION_TARGET) + $::env(CORE_UTILIZATION_MARGIN)} {
  error [format "Floorplan: the netlist needs %.1f%% of the frozen core, above the target and its margin" [expr {100.0 * $utilization}]]
}
