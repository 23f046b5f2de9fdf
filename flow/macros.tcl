# Macros in two rows flush with the north and south core edges, pin edges facing the band
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# North row: R0 with pins down, packed against the east edge so that the pin gap is west
set x [$core xMax]
set north {}
foreach wrapper [lreverse $::env(MACROS_NORTH)] {
  set macro [$block findInst $wrapper.u_macro]
  set master [$macro getMaster]
  set x [expr {[$core xMin] + ($x - [$master getWidth] - [$core xMin]) / $site * $site}]
  $macro setOrient R0
  $macro setLocation $x [expr {[$core yMax] - [$master getHeight]}]
  $macro setPlacementStatus FIRM
  lappend north $macro
  set x [expr {$x - $channel}]
}

# South row: MX with pins up, packed against the west edge so that the ring span is east. Where
# the settings split the row after one macro, the macros after it are packed against the east edge
# instead, and the open span lies between the two parts.
set split_after [expr {[info exists ::env(MACRO_SOUTH_SPLIT_AFTER)] ? $::env(MACRO_SOUTH_SPLIT_AFTER) : ""}]
set split_at [expr {$split_after eq "" ? [llength $::env(MACROS_SOUTH)] : [lsearch -exact $::env(MACROS_SOUTH) $split_after] + 1}]
if {$split_at == 0} {
  error "Macros: MACRO_SOUTH_SPLIT_AFTER names $split_after, which is not in the south row"
}
set x [$core xMin]
set south {}
foreach wrapper [lrange $::env(MACROS_SOUTH) 0 [expr {$split_at - 1}]] {
  set macro [$block findInst $wrapper.u_macro]
  set master [$macro getMaster]
  $macro setOrient MX
  $macro setLocation $x [$core yMin]
  $macro setPlacementStatus FIRM
  lappend south $macro
  set x [expr {[$core xMin] + ([[$macro getBBox] xMax] - [$core xMin] + $channel + $site - 1) / $site * $site}]
}
set x [$core xMax]
foreach wrapper [lreverse [lrange $::env(MACROS_SOUTH) $split_at end]] {
  set macro [$block findInst $wrapper.u_macro]
  set master [$macro getMaster]
  set x [expr {[$core xMin] + ($x - [$master getWidth] - [$core xMin]) / $site * $site}]
  $macro setOrient MX
  $macro setLocation $x [$core yMin]
  $macro setPlacementStatus FIRM
  lappend south $macro
  set x [expr {$x - $channel}]
}

# Keep-outs: a halo round each macro and the whole channel between neighbours
foreach macro [concat $north $south] {
  set box [$macro getBBox]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
foreach row [list $north $south] {
  set boxes [lsort -integer -index 0 [lmap macro $row {
    set box [$macro getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    odb::dbBlockage_create $block [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
      [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]
  }
}

foreach macro [concat $north $south] {
  set box [$macro getBBox]
  puts [format "Macro %s %s at (%.2f %.2f)-(%.2f %.2f)" [$macro getName] [$macro getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
