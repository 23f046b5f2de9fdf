# Scan flip-flops in place of plain ones, before the power grid is built
set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers stay plain, so that shifting never resets a domain.
set kept 0
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9])$} $master -> q_only drive]} continue
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $::env(SCAN_EXCLUDE) {string match $pattern $name}] 1] >= 0} {
    incr kept
    continue
  }

  set scan_inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${q_only}_$drive] $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

if {$swapped == 0} {
  error "No flip-flop was swapped for a scan flip-flop."
}
puts "Scan: $swapped flip-flops swapped, $kept kept plain"

# Exceptions on the old flops' pins do not carry over to the new ones, so the constraints are read again.
read_sdc $::env(FUNC_SDC)
