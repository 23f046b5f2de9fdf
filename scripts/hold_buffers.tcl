# Hold-buffer area by clock domain and by class, against a share of the standard-cell area
set area_limit_pct 8.0
set hold_names $::env(HOLD_BUFFER_NAMES)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

proc um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Standard-cell area of the design's own cells, and the hold buffers in it. Spare cells and their
# tie cells, decap, fill and taps are counted apart and left out of the area. Synthesis bars the
# delay cells, so every delay cell off the clock trees came from hold repair, whatever its name.
# A port buffer that repair turned into a delay cell therefore counts whole.
set cell_area 0.0
set hold_buffers {}
set by_name 0
set by_master 0
array set instances {design 0 spare 0 spare_tie 0 decap 0 fill 0 tap 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr instances(tap)
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr instances([expr {[string match sg13g2_decap_* [$master getName]] ? "decap" : "fill"}])
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr instances([expr {[string match sg13g2_tie* [$master getName]] ? "spare_tie" : "spare"}])
    continue
  }
  incr instances(design)
  set cell_area [expr {$cell_area + [um2 $master]}]
  set named [string match $hold_names [$inst getName]]
  set delay_cell [expr {[string match sg13g2_dlygate* [$master getName]] && ![drives_clock $inst]}]
  if {$named || $delay_cell} {
    lappend hold_buffers $inst
    incr by_name $named
    incr by_master [expr {$delay_cell && !$named}]
  }
}
if {[llength $hold_buffers] == 0} {
  error "Hold buffers: no cell named $hold_names and no delay cell in $::env(LAYOUT_DB)"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Clock domain of every register, latch and SRAM clock pin
array set domain_of {}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  error "Hold buffers: $::env(FUNC_SDC) creates no clock"
}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      set domain_of([get_full_name $pin]) $clock
    }
  }
}

proc pin_name {pin} {
  lindex [split [get_full_name $pin] /] end
}

# Domain of an endpoint: its register's clock pin, the clock pin of its macro port, or for an
# output port the clock of the registers that drive it
proc endpoint_domain {pin} {
  if {[get_property $pin is_port]} {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[info exists ::domain_of([get_full_name $start])]} {
        return $::domain_of([get_full_name $start])
      }
    }
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[[[[ord::get_db_block] findInst $cell_name] getMaster] isBlock]} {
    set clock_pin "$cell_name/[string index [pin_name $pin] 0]_CLK"
    return [expr {[info exists ::domain_of($clock_pin)] ? $::domain_of($clock_pin) : ""}]
  }
  foreach candidate [get_pins -of_objects $cell] {
    if {[info exists ::domain_of([get_full_name $candidate])]} {
      return $::domain_of([get_full_name $candidate])
    }
  }
  return ""
}

# Class of the ports that a hold buffer's input comes from, through any logic: scan for the scan
# ports, ports for the others, and nothing for the clocks or no port
proc source_class {name} {
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set class ""
  foreach start [get_fanin -to $input -startpoints_only -flat] {
    if {![get_property $start is_port] || [string match clk_* [get_full_name $start]]} continue
    if {[string match scan_* [get_full_name $start]]} {
      return scan
    }
    set class ports
  }
  return $class
}

# Register and macro pins behind an output through buffers, inverters and delay cells, by the
# netlist alone. Timing finds no endpoint behind a net that the constraints hold constant, such as
# the scan enable in functional mode.
proc netlist_endpoints {inst} {
  set endpoints {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending] && [llength $endpoints] < 64} {
    set pending [lassign $pending cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend endpoints [get_pins [$next getName]/[[$load getMTerm] getName]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return $endpoints
}

# Class of each hold buffer, from the endpoints that its output reaches
set classes {ports sram scan crossings other}
array set class_title {ports ports sram "SRAM pins" scan scan crossings crossings other other all all}
array set count {}
array set area {}
set unplaced {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set endpoints [get_fanout -from $output -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    set endpoints [netlist_endpoints $inst]
  }
  set class other
  set domain ""
  set found {}
  foreach pin $endpoints {
    set domain_here [endpoint_domain $pin]
    if {$domain eq ""} {
      set domain $domain_here
    }
    set full [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend found [expr {[string match scan_out* $full] ? "scan" : "ports"}]
    } elseif {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend found sram
    } elseif {[pin_name $pin] in {SCD SCE} || [string match scan_lockup_*/D $full]} {
      lappend found scan
    } elseif {[string match {*meta_q*/D} $full] || [string match {*_cdc_q*/D} $full]} {
      lappend found crossings
    }
  }
  lappend found [source_class $name]
  foreach candidate {sram scan crossings ports} {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  if {$domain eq ""} {
    lappend unplaced $name
    set domain none
  }
  set key $domain,$class
  if {![info exists count($key)]} {
    set count($key) 0
    set area($key) 0.0
  }
  incr count($key)
  set area($key) [expr {$area($key) + [um2 [$inst getMaster]]}]
}

# Table by domain and class, each entry a count and an area in um2
set total_area 0.0
foreach key [array names area] {
  set total_area [expr {$total_area + $area($key)}]
}
set share [expr {100.0 * $total_area / $cell_area}]
set domains $clocks
if {[llength $unplaced]} {
  lappend domains none
}

puts [format "Hold buffers in %s%s" $::env(LAYOUT_DB) [expr {$routed ? "" : ", not routed, so later repair is missing"}]]
puts [format "Instances: %d design cells, %d spare cells, %d spare tie cells, %d decap cells, %d fill cells, %d taps" \
  $instances(design) $instances(spare) $instances(spare_tie) $instances(decap) $instances(fill) $instances(tap)]
puts [format "%d cells named %s and %d other delay cells, design cells' area %.0f um2, entries in cells and um2" $by_name $hold_names $by_master $cell_area]
set header [format "%-10s" class]
foreach domain [concat $domains all] {
  append header [format " %16s" $domain]
}
puts "$header  % cells"
foreach class [concat $classes all] {
  set line [format "%-10s" $class_title($class)]
  set row_count 0
  set row_area 0.0
  foreach domain $domains {
    set cell_count 0
    set cell_sum 0.0
    foreach key [array names count $domain,*] {
      if {$class eq "all" || $key eq "$domain,$class"} {
        incr cell_count $count($key)
        set cell_sum [expr {$cell_sum + $area($key)}]
      }
    }
    append line [format " %6d %9.1f" $cell_count $cell_sum]
    incr row_count $cell_count
    set row_area [expr {$row_area + $cell_sum}]
  }
  puts [format "%s %6d %9.1f  %7.2f" $line $row_count $row_area [expr {100.0 * $row_area / $cell_area}]]
}

set misses 0

# Against the hold-buffer area of another layout, read from this script's log of it, when the
# settings give one (HOLD_AREA_BASE_LOG) and the largest share of it (HOLD_AREA_BASE_SHARE)
if {[info exists ::env(HOLD_AREA_BASE_LOG)] && $::env(HOLD_AREA_BASE_LOG) ne ""} {
  set base_log $::env(HOLD_AREA_BASE_LOG)
  set base_share $::env(HOLD_AREA_BASE_SHARE)
  set channel [open $base_log]
  set base_text [read $channel]
  close $channel
  if {![regexp -line {^Hold buffers in (\S+)} $base_text -> base_db]
      || ![regexp -line {^all\s.*\s(\d+)\s+([0-9.]+)\s+([0-9.]+)$} $base_text -> base_count base_area base_pct]} {
    error "Hold buffers: no table of all hold buffers in $base_log"
  }
  set bound [expr {$base_share * $base_area}]
  set verdict [expr {$total_area <= $bound ? "pass" : "MISS"}]
  puts [format "%s: hold-buffer area %.1f um2, %.1f%% of %.1f um2 in %s (%.0f%% at most)" $verdict $total_area \
    [expr {100.0 * $total_area / $base_area}] $base_area $base_db [expr {100.0 * $base_share}]]
  if {$verdict ne "pass"} {
    incr misses
  }
}

if {[llength $unplaced]} {
  puts "MISS: [llength $unplaced] hold buffers reach no clocked endpoint, such as [lrange $unplaced 0 4]"
  incr misses
}
if {$share <= $area_limit_pct} {
  puts [format "pass: hold buffers %.2f%% of standard-cell area (%.0f%% at most)" $share $area_limit_pct]
} else {
  puts [format "MISS: hold buffers %.2f%% of standard-cell area (%.0f%% at most)" $share $area_limit_pct]
  incr misses
}
if {$misses} {
  exit 1
}
