# Timing ECO on the routed database, in both modes at every corner, on extracted wires
source [file join [file dirname [info script]] modes.tcl]
source $::env(LAYOUT_TOOL_CHECKS)

set work $::env(ECO_WORK)
file mkdir $work

# Libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_FROM)
source [file join [file dirname [info script]] cut_resistance.tcl]
set block [ord::get_db_block]
if {[llength $::env(DONT_USE_CELLS)] == 0} {
  error "ECO: the flow's list of barred cells is empty"
}
set_dont_use $::env(DONT_USE_CELLS)
load_modes

# The rules describe one process corner. Capacitance is scaled through the SPEF's unit, up 12% at
# the slow corner and down 12% at the fast one, as sign-off does with the same rules.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

proc extract {stage} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set nominal $::work/${stage}_nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "ECO: no capacitance unit of 1 PF in $nominal"
    }
    set spef $::work/${stage}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

proc count_violations {scene args} {
  set report $::work/violations.rpt
  {*}$args -scenes $scene > $report
  set file [open $report]
  set count [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return $count
}

# Worst slack in ns and the count of each kind of violation, a row for each mode and corner. The
# total goes to ::violations, and the worst setup and hold slack of all to ::setup_worst and
# ::hold_worst.
proc timing_table {} {
  set rows {}
  set ::violations 0
  set ::setup_worst inf
  set ::hold_worst inf
  foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
      set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
      set paths {-group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end}
      set counts [list \
        [count_violations $scene report_checks -path_delay max {*}$paths] \
        [count_violations $scene report_checks -path_delay min {*}$paths] \
        [count_violations $scene report_check_types -violators -max_slew] \
        [count_violations $scene report_check_types -violators -max_capacitance] \
        [count_violations $scene report_check_types -violators -max_fanout]]
      # A path report shows a slack just under zero as met, so the worst slack has the last word.
      if {$setup < 0 && [lindex $counts 0] == 0} {
        lset counts 0 1
      }
      if {$hold < 0 && [lindex $counts 1] == 0} {
        lset counts 1 1
      }
      lappend rows [format "  %-6s %-6s %9.3f %9.3f %6d %6d %6d %6d %6d" $mode $corner $setup $hold {*}$counts]
      set ::setup_worst [expr {min($::setup_worst, $setup)}]
      set ::hold_worst [expr {min($::hold_worst, $hold)}]
      incr ::violations [tcl::mathop::+ {*}$counts]
    }
  }
  return $rows
}

proc print_table {title rows} {
  puts $title
  puts [format "  %-6s %-6s %9s %9s %6s %6s %6s %6s %6s" \
    mode corner "setup WNS" "hold WNS" setup hold slew cap fanout]
  puts [join $rows \n]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Timing as routed. The database stays as it is only with no violation, setup at least
# ECO_SETUP_MARGIN and hold at least ECO_HOLD_MARGIN in hand everywhere, since a hold path that is
# met by less than the margin can still fail sign-off's timing.
extract routed
set routed_rows [timing_table]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$::violations == 0 && $::setup_worst >= $setup_margin && $::hold_worst >= $hold_margin} {
  print_table "ECO timing as routed (ns, violations)" $routed_rows
  # The copy keeps the time of its source, which make would take for a stale result.
  file copy -force $::env(ECO_FROM) $::env(ECO_OUT)
  file mtime $::env(ECO_OUT) [clock seconds]
  puts "eco: pass, no change: no slew, capacitance or fanout violation, setup at least\
    $setup_margin ns and hold at least $hold_margin ns in every mode and corner"
  exit 0
}
if {$::violations == 0 && $::setup_worst < $setup_margin} {
  puts [format "ECO: worst setup slack %.3f ns is under the margin of %s ns" $::setup_worst $setup_margin]
}
if {$::violations == 0 && $::hold_worst < $hold_margin} {
  puts [format "ECO: worst hold slack %.3f ns is under the margin of %s ns" $::hold_worst $hold_margin]
}

print_table "Timing as routed (ns, violations)" $routed_rows

# Fill and decap cells make way for the repair. The decap stage places its cells again after
# the repair, and fill cells take what is left.
set decap_masters [dict keys $::env(DECAP_CELLS)]
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && $master ni $decap_masters} {
    lappend fill_masters $master
  }
}
set fill_masters [lsort -unique $fill_masters]
set ::decap_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_masters} {
    lappend ::decap_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Cells and connections as routed
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set place_before($name) [list {*}[$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repair
global_route -start_incremental
repair_design
# Setup is repaired past zero by ECO_SETUP_MARGIN, which is 0 unless a configuration's clock
# needs more in hand.
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
# Hold is repaired past zero by ECO_HOLD_MARGIN, to cover the small differences between this
# timing and sign-off's.
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}[repair_options]

# Only new and resized cells move: every other placed cell is locked while they are legalized.
# Hold repair can shift a neighbour to make room for a buffer, so such a cell goes back to its
# own site first, and its nets are routed again below.
set locked {}
set restored {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    if {$place_before($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lassign $place_before($name) x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend restored $inst
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $restored] > 0} {
  puts "ECO: [llength $restored] cells that the repair shifted put back on their own sites"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Changes
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    lappend added "$name $master"
  } elseif {$master_before($name) ne $master} {
    lappend resized "$name $master_before($name) -> $master"
  } elseif {$place_before($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name $master_before($name)"
  }
}
if {[llength $moved] > 0} {
  error "ECO: [llength $moved] unchanged cells moved, among them [lrange $moved 0 4]"
}

# Wires of every net whose pins changed or whose cells were resized
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [concat [lmap change $resized {$block findInst [lindex $change 0]}] $restored] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires taken up"

# The decap stage runs in a scope of its own, as it does as a hook of the flow. Sourced here at
# the top level, its own variables would overwrite the lists of changes (added among them).
apply {{script} {source $script}} [file join [file dirname [info script]] decap.tcl]

# Routing of the changes
global_route -end_incremental
detailed_route -output_drc $work/eco_route_drc.rpt -verbose 1
filler_placement $fill_masters
global_connect
check_placement

# Rule violations, antennas and wiring faults, counted afresh on the whole layout
set drc_report $work/eco_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set text [read $file]
close $file
set drc_count [regexp -all -line {^\s*violation type:} $text]
if {$drc_count == 0 && [string trim $text] ne ""} {
  error "ECO: $drc_report is not empty, but no violation in it could be read"
}
set antenna_count [check_antennas]
set wiring_count [wiring_faults]

# Timing after the change
extract changed
set changed_rows [timing_table]
puts "Cells added and resized"
foreach change [concat $added $resized] {
  puts "  $change"
}
foreach change $removed {
  puts "  removed $change"
}

print_table "ECO timing as routed (ns, violations)" $routed_rows
print_table "ECO timing after the change (ns, violations)" $changed_rows
if {$::setup_worst < $setup_margin} {
  puts [format "ECO: worst setup slack %.3f ns after the change, under the margin of %s ns" $::setup_worst $setup_margin]
}
if {$::hold_worst < $hold_margin} {
  puts [format "ECO: worst hold slack %.3f ns after the change, under the margin of %s ns" $::hold_worst $hold_margin]
}
puts "ECO changes: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
  [dict size $touched] nets routed again"
puts "ECO routing: $drc_count rule violations, $antenna_count antenna violations, $wiring_count wiring faults"
if {$::violations > 0 || $drc_count > 0 || $antenna_count > 0 || $wiring_count > 0} {
  write_db $work/eco_failed.odb
  puts "eco: FAIL, $::violations timing violations, $drc_count rule violations, $antenna_count antenna\
    violations and $wiring_count wiring faults are left (database in $work/eco_failed.odb)"
  exit 1
}
write_db $::env(ECO_OUT)
puts "eco: pass, [llength $added] cells added and [llength $resized] resized"
