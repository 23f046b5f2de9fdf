# Scan chains stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[[$input getMTerm] getName] in {A CLK}} {
          set source $input
        }
      }
    }
    if {$source eq ""} break
    set net [$source getNet]
  }
  return ""
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "Scan: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Net on a pin, made if the pin has none
proc pin_net {inst name} {
  set iterm [pin $inst $name]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$name"]
  }
  return [$iterm getNet]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A port buffer goes on the core edge next to its pin; detailed placement settles it.
proc place_at_port {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$port getBBox]
  place_near $inst [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
}

# Scan flip-flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set root [clock_root [pin $inst CLK]]
  if {$root eq ""} {
    error "Scan: no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
  set domain_of($inst) $root
}

# Within a domain, columns of 50 um taken in turn, up one column and down the next.
set column [ord::microns_to_dbu 50]
set ordered {}
dict for {root flops} $domains {
  set keyed [lmap flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$x / $column}]
    list $band [expr {$band % 2 ? -$y : $y}] $flop
  }]
  dict set ordered $root [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The largest domain goes in the middle, so that no chain crosses between trees twice.
set by_size [lsort -integer -index 1 [lmap root [dict keys $ordered] {list $root [llength [dict get $ordered $root]]}]]
set sequence {}
foreach entry [concat [lrange $by_size 0 end-2] [lrange $by_size end end] [lrange $by_size end-1 end-1]] {
  lappend sequence {*}[dict get $ordered [lindex $entry 0]]
}

# Chains of equal length, one flop apart at most
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain must not end on the first stage of a synchronizer: the nearest other flop of
# the same domain is moved to the end.
set chains [lmap flops $chains {
  set last [lindex $flops end]
  if {[string match *.meta_q* [$last getName]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      set flop [lindex $flops $i]
      if {$domain_of($flop) eq $domain_of($last) && ![string match *.meta_q* [$flop getName]]} break
    }
    if {$i < 0} {
      error "Scan: chain ends on [$last getName] with no flop to take its place"
    }
    set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
  }
  set flops
}]

# Scan enable, buffered at its port
set tiehi [$db findMaster sg13g2_tiehi]
set buffer [$db findMaster sg13g2_buf_4]
set latch [$db findMaster sg13g2_dllrq_1]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_buffer [odb::dbInst_create $block $buffer scan_en_buffer]
place_at_port $enable_buffer $enable_port
set scan_enable [odb::dbNet_create $block scan_enable]
foreach load [$enable_net getITerms] {
  $load disconnect
  $load connect $scan_enable
}
[pin $enable_buffer A] connect $enable_net
[pin $enable_buffer X] connect $scan_enable

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # Chain input through a port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
  place_at_port $in_buffer $in_port
  [pin $in_buffer A] connect [$in_port getNet]
  set shift_net [odb::dbNet_create $block scan_in_$chain]
  [pin $in_buffer X] connect $shift_net

  set previous ""
  foreach flop $flops {
    [pin $flop SCE] connect $scan_enable

    # Lockup latch where the chain passes from one clock tree to another
    if {$previous ne "" && $domain_of($previous) ne $domain_of($flop)} {
      set name scan_lockup_$chain
      if {[$block findInst $name] ne "NULL"} {
        error "Scan: chain $chain crosses between clock trees twice"
      }
      set lockup [odb::dbInst_create $block $latch $name]
      lassign [$flop getLocation] x y
      place_near $lockup $x $y
      set tie [odb::dbInst_create $block $tiehi ${name}_tie]
      place_near $tie $x $y
      [pin $tie L_HI] connect [odb::dbNet_create $block ${name}_reset_b]
      [pin $lockup RESET_B] connect [[pin $tie L_HI] getNet]
      [pin $lockup D] connect $shift_net
      [pin $lockup GATE_N] connect [[pin $previous CLK] getNet]
      set shift_net [odb::dbNet_create $block ${name}_q]
      [pin $lockup Q] connect $shift_net
      puts $report "chain $chain: lockup latch $name from $domain_of($previous) to $domain_of($flop)"
      incr lockups
    }

    [pin $flop SCD] connect $shift_net
    set shift_net [pin_net $flop Q]
    set previous $flop
  }

  # Chain output: the tie cell that held the port low goes, and a port buffer takes its place.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach driver [$out_net getITerms] {
    if {[$driver isOutputSignal]} {
      set source [$driver getInst]
      if {![string match sg13g2_tielo* [[$source getMaster] getName]]} {
        error "Scan: scan_out\[$chain\] is driven by [$source getName], not by a tie cell"
      }
      odb::dbInst_destroy $source
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  place_at_port $out_buffer $out_port
  [pin $out_buffer A] connect $shift_net
  [pin $out_buffer X] connect $out_net

  puts $report "chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report

global_connect
set lengths [lmap flops $chains {llength $flops}]
puts "Scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
