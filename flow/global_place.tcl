# Ahead of global placement: tool settings and the pass-through regions
source $::env(LAYOUT_TOOL_SETTINGS)

# Pass-through stages at the west edge, the middle and the east edge of the band
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set width [ord::microns_to_dbu $::env(PASSTHROUGH_REGION_WIDTH)]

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
set low [expr {$band_bottom + $halo}]
set high [expr {$band_top - $halo}]

# The global placer would pull all three stages east to the reset and the dump reader, and the bus
# would then cross the band unregistered. Inclusive regions keep each stage in its strip and let
# other cells share it.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set strips [list \
  stage1 [$core xMin] [expr {[$core xMin] + $width}] \
  stage2 [expr {$middle - $width / 2}] [expr {$middle + $width / 2}] \
  stage3 [expr {[$core xMax] - $width}] [$core xMax]]

foreach {stage x_low x_high} $strips {
  set region [odb::dbRegion_create $block passthrough_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $low $x_high $high
  set group [odb::dbGroup_create $region passthrough_$stage]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_passthrough.${stage}_q* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 129} {
    error "Regions: $count flops of pass-through $stage found, not 129"
  }
  puts [format "Regions: pass-through %s in x %.1f-%.1f um, y %.1f-%.1f um" $stage \
    [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}
