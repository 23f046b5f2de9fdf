# Die and core from the synthesized area
source $::env(FLOW_DIR)/checks.tcl
check_constraints

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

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

set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

# The macro rows set a floor on the size.
set least_width 0.0
foreach row {MACROS_NORTH MACROS_SOUTH} {
  set width [expr {$::env(MACRO_END_GAP) + $::env(MACRO_CHANNEL) * ([llength $::env($row)] - 1)}]
  foreach wrapper $::env($row) {
    set macro [$block findInst $wrapper.u_macro]
    if {$macro eq "NULL"} {
      error "Floorplan: no macro $wrapper.u_macro in the netlist."
    }
    set master [$macro getMaster]
    set width [expr {$width + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set least_width [expr {max($least_width, $width)}]
}
if {$core_width < $least_width} {
  puts "Floorplan: width raised from [format %.1f $core_width] to [format %.1f $least_width] um for the macro rows"
  set core_width $least_width
  set core_height [expr {$core_width / $aspect}]
}

# Die: a margin of a few sites and rows round the core
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2 (scan adds %.0f), macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
